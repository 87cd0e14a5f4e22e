Stepping B, round 1
===================

Round 1 runs ``eco/round.tcl`` on a copy of the routed base
(``build/flow/final.odb``) with the core clock at 11.428 ns, through
``make stepping-b`` on 4 threads (under a minute for the round, 28 s for the
GDS merge). Timing at the end, on the rerouted layout, uses extraction with
the flow's rules.

First try, on the base routed at 16:16
--------------------------------------

Timing at the start used the base's sign-off parasitics. The slow corner
missed setup on 55 endpoints: the budget's bin sums, the framer's CRC
register, the t0 lookup subtraction and every core clock scan port::

    u_window_budget.bin_4[48]$_DFF_P_/D      13.43   13.90   -0.47 (VIOLATED)
    scan_out[5] (output)                      3.81    4.28   -0.47 (VIOLATED)
    g_link[2].u_hit_fifo.read_pointer[0]$_DFFE_PP_/SCD
                                             13.07   13.28   -0.20 (VIOLATED)
    u_framer.crc[21]$_DFFE_PP0P_/D           13.28   13.43   -0.16 (VIOLATED)

Setup repair met every register path by upsizing 115 cells (22 full adders
of the bin sums, inverters and buffers on their select nets, three flops),
and 25 of them were placed again a few sites away. Sign-off then failed only
the scan ports in functional mode::

    setup/func/ss_100C_1v60: -0.231 ns, scan_in[5] to g_link[2].u_hit_fifo.read_pointer[0]$_DFFE_PP_/SCD; 4 of 44674 endpoints miss
    output_setup/func/ss_100C_1v60: -0.2452 ns, g_link[2].u_hit_fifo.read_data[9]$_DFFE_PP_/Q to scan_out[5]; 5 of 77 endpoints miss

Their 10 ns budgets left 1.08 ns of the period less the clock skew. A scan
output is a chain's last flop and its port buffer, and the flop's
clock-to-output time alone is 0.89 ns at the slow corner, while larger flops
are slower at this load (-0.62 ns with sedfxtp_2, -0.99 ns with sedfxtp_4).
No size of the first flop of a chain met its scan input either (-0.16 to
-0.14 ns). The constraints now give the scan ports in functional mode 40% of
their clock, as the frame output has, and the base was routed again.

Second try, on the base routed again at 17:39
---------------------------------------------

The sign-off parasitics were older than this base, so the round extracted
them. Five register paths missed setup at the slow corner, the worst the t0
lookup of link 1, and three scan inputs missed hold at the fast corner under
their new minimum delay of 0::

    g_link[1].u_hit_pipeline.lookup_time[15]$_DFF_P_/D               -0.185 (setup, ss)
    g_link[1].u_hit_fifo.u_sync_write_pointer.stage_q[4]$_DFF_P_/SCD   -0.073 (hold, ff)

Setup repair upsized 8 cells, and hold repair resized 5 and added 7 hold
buffers on the scan input nets. Two resized port buffers (``input933``,
``input934``) were placed again beside their old places and are listed under
``except`` in the frozen table. Detailed routing rewired 50 nets and left no
violation.

Sign-off of the timing groups and the frozen check (``build/so_b_timing``)
passed slack at both corners (setup +0.187 ns, hold +0.023 ns), clocks,
sdc, constrained, exceptions and frozen (logic, pins, outline, placement with
the two listed cells, clock tree). It failed the electrical check on the
scan enable nets, which the rounds do not touch::

    slew/func/ss_100C_1v60: 32 pins over; worst g_link[2].u_readout.capture[13]$_DFF_P_/SCE 2.281 ns (at most 1.5)
    slew/shift/ss_100C_1v60: 32 pins over; same pins

The base's own sign-off of 16:16 failed the same check on the scan enable
buffers (6 pins, worst 2.079 ns), so the slew belongs to the base's scan
enable tree. The bench, equivalence and layout checks of stepping B were
not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 11.428 ns
     - Round 1
   * - ss setup WNS (ns)
     - -0.185
     - +0.217
   * - ss setup TNS (ns)
     - -0.490
     - 0
   * - ss hold WNS (ns)
     - +0.003
     - +0.335
   * - ff setup WNS (ns)
     - +4.286
     - +4.286
   * - ff hold WNS (ns)
     - -0.073
     - +0.043
   * - Cells touched since the base
     - 0
     - 19 of 86,019 without taps (0.02%): 7 added, 12 resized, 2 of them moved
   * - Router violations
     - 0
     - 0

Third try, on the last base (commit 44dc514)
--------------------------------------------

The base of commit 44dc514 already met 11.428 ns at the slow corner by the
flow's extraction (+0.291 ns) and missed nothing, so the round added four
hold buffers at the fast corner and resized nothing. It touched 4 of 86,116
instances (0.005%, against the limit of 3%). The sign-off's timing groups and
frozen check (``build/so_b_timing``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack at 11.428 ns, both corners, both modes
     - pass, setup +0.217 ns, hold +0.088 ns
   * - frozen (logic, pins, outline, placement, clock tree)
     - pass
   * - antenna, sdc, constrained, exceptions
     - pass
   * - electrical
     - fail, the base's 10 slew pins, worst ``_074325_/A2 1.972 ns``
   * - clocks
     - fail, the base's 37 clock pins at up to 151.65 ps

The bench, equivalence, layout, DRC and LVS checks of stepping B were not
run, so stepping B is not signed off.
