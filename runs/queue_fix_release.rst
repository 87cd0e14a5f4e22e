Release 1.1 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--record`` at commit e7a57e0 built release
1.1 on the unchanged release 1.0 base (its stages were up to date), ran the
touch counts and the project's own checks, and then the whole sign-off of
both release 1.1 configurations side by side, 7 threads each. The machine
ran out of memory while both runs and a third sign-off of the base were
open, and the base's run was killed after 13 checks had passed. The base's
whole run was then repeated alone, with the same inputs, at 06:04. Their figures
are in ``runs/signoff.csv``, and excerpts of their reports in
``runs/excerpts/signoff_queue_fix.txt`` (its lines up to the time of writing) and
``runs/excerpts/signoff_stepping_b_queue_fix.txt``.

Own checks
----------

.. code-block:: text

   count_touched: added 813, removed 15, resized 0 (0 of them moved too), moved 0
   count_touched: 828 of 88421 base instances touched (0.936%), limit 1%
   count_touched: added 0, removed 0, resized 2 (0 of them moved too), moved 0
   count_touched: 2 of 89219 base instances touched (0.002%), limit 3%
   equiv: EQUIVALENT (exit 0) ... (both layouts against the patched RTL)
   SCAN FLUSH PASS: 8 chains (both layouts, chain 2 of 2,823 flops)
   XCHECK PASS
   check_targets: PASS
   queue-fix-injection 84.0 MHz: PASS, 87.5 MHz: PASS

Sign-off
--------

The whole run of the release 1.1 base had not ended when this record was written. Its 17 checks reported by then passed: lock, design, size, structure, equiv, bench, crossings, antenna, frozen (the 72 new flops on the clock tree and the 15 removed gates excepted by name), coverage, rtl, grid, electrical, parasitics, corners, slack and placement. Its setup and hold figures below come from that run's timing tables. Its mutants, faults, goals and record, and the report lines of its decks, routing, power, IR drop, clocks and constraints, were still to come, so the base is not yet signed off.

Stepping B of release 1.1 gave SIGNOFF PASS with 31 checks passed, among
them the frozen check against the fixed base (no change of logic, pins,
outline, placement or clock tree), the goals (63 hits a frame, 11.428 ns)
and the fault, which ``sync_sweep`` catches.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 base
     - Release 1.1 base
     - Release 1.1 stepping B
   * - Setup, ``func`` at ss_100C_1v60
     - +0.916 ns
     - +0.539 ns (from the run in progress)
     - +0.238 ns (11.428 ns)
   * - Hold, ``func`` at ff_n40C_1v95
     - +0.105 ns
     - +0.101 ns (from the run in progress)
     - +0.101 ns
   * - Setup, ``shift`` at ss_100C_1v60
     - +5.610 ns
     - not read
     - +5.610 ns
   * - Hold, ``shift`` at ff_n40C_1v95
     - +0.105 ns
     - not read
     - +0.101 ns
   * - Clock-pin slew at tt (at most 150 ps)
     - 117.9 ps
     - passed (slew figure not read)
     - 117.9 ps
   * - Worst slew at ss (at most 1.469 ns at the pin)
     - 1.154 ns
     - passed (figure not read)
     - 1.268 ns (a new gate of the pending logic)
   * - Power at the workload, estimate
     - 158.8 mW
     - not read
     - 162.8 mW
   * - Static IR drop, worst rail, estimate
     - 0.38% (6.78 mV)
     - not read
     - 0.38% (6.91 mV)
   * - Cell area, utilization
     - 1,061,955 um2, 52.7%
     - not read
     - 1,070,026 um2, 52.8%

The worst setup path of stepping B is a new one, from the merge's frame
register through the budget sum into a budget report flop. The worst hold
paths are those of release 1.0.

``signoff run --release`` of stepping B 1.1 gave SIGNOFF PASS with 32 checks passed, its recorded figures matched (``runs/excerpts/release_stepping_b_queue_fix.txt``). The release bars were not run for the base, whose recorded figures do not exist yet.
