First routed base and the first whole sign-off
==============================================

The flow took the full RTL to GDS (build ``build/flow``, 8 threads, about
2.5 minutes from synthesis to GDS), and the whole sign-off ran on it from
14:38 to 15:16 (37 minutes). The layout met timing: setup +0.051 ns at
ss_100C_1v60 and hold +0.099 ns at ff_n40C_1v95 in functional mode, with
TNS 0 everywhere, and shift mode with more than 5 ns of setup slack. The
router left no violation and the antenna, grid, power and IR checks passed
(IR drop 0.39%).

An earlier exploratory run of the same netlist had missed four paths after
the clock tree::

    u_sync_exp_reset_core.stage_q[0]/D   -1.17 ns  (10 ns bound on the exp reset crossing)
    u_framer.crc[24]/D                   -0.66 ns
    recovery                             -0.12 ns
    scan_out[2]                          -0.19 ns  (output budget)

The reset bound came out met (+6.0 ns) in the later layouts, whose repair
put the partner synchronizer's input five buffers down the exp reset tree.
No script holds it there, so the bound is read again in every run. The CRC
and recovery paths were met after the clock tree's repair, and the scan output was met once each chain ran down
and back up its own strip of the die and ended by the scan pins on the
north edge.

The sign-off failed these checks, none of them in the timing:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Fix
   * - structure
     - ``1 unread input not listed under [[allow]]: ahb_htrans[0]``
     - listed, since only htrans[1] decides a transfer
   * - drc, lvs
     - ``5 shapes of the database missing from the GDS``: metal fill on
       layers the merge made up
     - the merge now maps the fill to the kit's fill layers
   * - sdc
     - ``scan_in[0] ... no [[timing.port]] gives input_ns`` in both modes,
       and every functional port in shift mode
     - port budgets for the scan ports and for shift mode added to the
       configuration
   * - bench, gatesim, coverage, mutants
     - the testbench was being extended during the run
     - passed in separate runs once the new tests were in
   * - record
     - ``runs/signoff.csv has no row``
     - recorded by the next whole run
