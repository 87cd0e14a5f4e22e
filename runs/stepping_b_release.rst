Stepping B at release
=====================

Stepping B was rebuilt by ``make signoff`` on the release base (layout of
commit d45922a, SIGNOFF PASS, record ``base_classes.rst``). It needs no RTL
or testbench change. Its one round (``eco/round.tcl``) read the base's
sign-off parasitics and ran at 11.428 ns.

Round 1
-------

The round timed the base at the new period before any change. Setup was
already met at both corners, so setup repair found nothing. Hold repair
found no violation either, but padded 21 endpoints that met hold by less
than the router's own allowance for coupling and variation, with 11 hold
buffers and 4 resized cells. No base cell moved.

::

   eco: 1 start ss_100C_1v60 setup WNS 0.437 TNS 0.000 hold WNS 0.415 TNS 0.000
   eco: 1 start ff_n40C_1v95 setup WNS 3.617 TNS 0.000 hold WNS 0.105 TNS 0.000
   eco: round 1 changed 15 cells and removed 0
   eco: since the base 11 added, 4 resized, 0 moved, 0 removed: 15 of 88421 cells without taps (0.02%)
   eco: 1 end ss_100C_1v60 setup WNS 0.247 TNS 0.000 hold WNS 0.427 TNS 0.000
   eco: 1 end ff_n40C_1v95 setup WNS 3.698 TNS 0.000 hold WNS 0.101 TNS 0.000

The start figures use the sign-off's parasitics of the base, the end
figures the round's own extraction of the changed layout with the same
rules, whose resistance and coupling differ from the sign-off's. The
sign-off of the result is the figure to read: setup slack +0.440 ns and hold slack +0.108 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (base at 11.428 ns)
     - End (round 1)
     - Sign-off of stepping B
   * - Setup WNS / TNS, func, ss_100C_1v60
     - +0.437 / 0 ns
     - +0.247 / 0 ns
     - +0.440 / 0 ns
   * - Hold WNS / TNS, func, ff_n40C_1v95
     - +0.105 / 0 ns
     - +0.101 / 0 ns
     - +0.108 / 0 ns
   * - Setup and hold, shift mode (50 ns clocks)
     - as the base: +5.610 ns at ss, +0.105 ns at ff
     - not timed by the round
     - +5.610 ns at ss, +0.108 ns at ff
   * - Instances touched, running total
     - 0
     - 15 of 88,421 (0.02%), of 3% allowed
     - 15 of 88,421 (0.017%), ``make touch``

The worst paths of the sign-off before (the base at 11.904 ns) and after
(stepping B at 11.428 ns) are in ``excerpts/signoff_release_base.txt`` and
``excerpts/signoff_stepping_b.txt``.

Whole sign-off
--------------

The whole sign-off of stepping B (``excerpts/signoff_stepping_b.txt``)
ended SIGNOFF PASS with 30 checks passed and none open. Its bench ran the
twelve runs of its own list with 63 hits a frame, the frozen check found no
change of logic, pins, outline, placement or clock tree against the base, and
equivalence proved every output, register and macro input equal to the
synthesized netlist that the base was built from. The touch count was 15 of
88,421 base instances (0.017%):

::

   count_touched: added 11, removed 0, resized 4 (0 of them moved too), moved 0
   count_touched: 15 of 88421 base instances touched (0.017%), limit 3%

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Stepping B
   * - Period
     - 11.904 ns
     - 11.428 ns
   * - Setup slack, func, ss_100C_1v60
     - +0.916 ns
     - +0.440 ns
   * - Hold slack, ff_n40C_1v95
     - +0.105 ns
     - +0.108 ns
   * - Worst slew, ss_100C_1v60
     - 1.154 ns
     - 1.154 ns
   * - Worst clock-pin slew, tt_025C_1v80
     - 117.92 ps
     - 117.93 ps
   * - Hits in the least full frame
     - 60
     - 63
   * - Power at the workload (estimate)
     - 158.8 mW
     - 162.3 mW
   * - Static IR drop, worst rail (estimate)
     - 0.38% (6.78 mV)
     - 0.38% (6.89 mV)
   * - DRC, LVS, antenna
     - clean
     - clean

The placement and routed pictures of the base (``placement.png``,
``layout.png``) stand for stepping B too, since its placement is frozen and
the round added 11 buffers.

A later ``signoff run --release`` of stepping B
(``excerpts/release_stepping_b.txt``) passed all 31 checks, its recorded
figures among them.
