Release 1.1 sign-off
====================

One ``make signoff SIGNOFF_ARGS=--record`` at commit e7a57e0 built release
1.1 on the unchanged release 1.0 base (its stages were up to date), ran the
touch counts and the project's own checks, and then the whole sign-off of
both release 1.1 configurations side by side, 7 threads each. The machine
ran out of memory while both runs and a third sign-off of the base were
open, and the base's run was killed after 13 checks had passed; stepping B's
run ended with SIGNOFF PASS. A repeat of the base's run alone was stopped
unfinished by the end of a working session.

``make signoff`` now runs the two whole sign-offs one after the other
(``SIGNOFF_JOBS=1``). One ``make signoff SIGNOFF_ARGS=--record``, started
at commit c0c72e3 with the layout inputs of commit e7a57e0 (every stage up
to date by content), ran the touch counts, the project's own checks and both
whole sign-offs in turn: the base's gave SIGNOFF PASS with 31 checks passed,
and stepping B's gave SIGNOFF PASS with 31 checks passed, its figures
equal to those of its earlier run. ``make signoff`` ended without a
failure. Their figures are in ``runs/signoff.csv``, and excerpts of their reports in ``runs/excerpts/signoff_queue_fix.txt`` and
``runs/excerpts/signoff_stepping_b_queue_fix.txt``.

Clean rebuild
-------------

A fresh clone of commit e113fae with an empty build folder rebuilt every
stage of ``make signoff`` up to the sign-offs in about 6 minutes (the
release 1.0 base in 2 min 40 s, the functional ECO and its repair 2 min,
stepping B 1 min 12 s, then the touch counts and the own checks, all
passing). Its databases are byte-for-byte those of the run above: the
release 1.0 base, the ECO'd base and stepping B each have the same DEF and
(for the base) ODB, and the same GDS records once the creation dates in
the library and structure headers are set aside; the synthesized patched
netlist is identical as well (SHA-256 of each file; for the GDS, of its
records with the BGNLIB and BGNSTR dates zeroed). A second fresh clone, of
commit a2d94a7, with an empty build folder and an empty HOME, ran one
``make signoff`` from start to end: every stage, the touch counts, the own
checks and both whole sign-offs one after the other, exit 0 after 8,601 s
(2 h 23 min). The base and stepping B each gave SIGNOFF PASS with 32 checks
passed; run without ``--record``, their record check compared the figures
with ``runs/signoff.csv`` and they matched (``runs/excerpts/clean_signoff.txt``).
Its databases, ODB files of the ECO and stepping B included, are those of
the build above (``make compare-builds``: 10 files the same). Its base sign-off, started beside stepping B's
run of the make signoff above, was killed when the two ran the machine out
of memory (46.7 GB) after 8 checks had passed, and ``make signoff`` then
stopped without starting its stepping B run (its sub-make now carries on
past a failed sign-off).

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

The release 1.1 base gave SIGNOFF PASS with 31 checks passed, among them
the frozen check against the release 1.0 base (the 72 new flops on the clock
tree and the 15 removed gates excepted by name, nothing else changed in
outline, pins, grid, macros or clock tree), the goals on the frozen check's
figures (812 cells added, 15 removed, none resized or moved, 1,925 nets
rerouted) and the fault, which ``sync_sweep`` catches. The frozen check
counts one added cell fewer than ``make touch`` (813): the ECO added one
antenna diode, the only added cell that is neither fill nor logic, and the
difference matches it. Mutants: 29 of 30 caught, 20 of 20 in control logic;
coverage 99.16% of lines and 98.37% of branches.

Stepping B of release 1.1 gave SIGNOFF PASS with 31 checks passed, among
them the frozen check against the fixed base (no change of logic, pins,
outline, placement or clock tree), the goals (63 hits a frame, 11.428 ns)
and the fault, which ``sync_sweep`` catches.

After release 1.2 had landed, the release 1.1 base's whole sign-off was run
again in a fresh clone of commit 453b4c8 (``make queue-fix-signoff-base``,
run alone with 7 threads, 86 minutes), after ``make signoff`` there had
rebuilt release 1.1 from an empty build folder and its own checks had
passed: SIGNOFF PASS with 31 checks, figures equal to the record (setup
+0.539 ns, hold +0.101 ns, 159.3 mW), the lock check not applicable in the
clone and passing in the checkout (``runs/excerpts/clean_signoff_low_power.txt``).
Release 1.1's stepping B was not signed off again; its build in that clone
is byte for byte the signed-off one (``make compare-builds``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 base
     - Release 1.1 base
     - Release 1.1 stepping B
   * - Setup, ``func`` at ss_100C_1v60
     - +0.916 ns
     - +0.539 ns
     - +0.238 ns (11.428 ns)
   * - Hold, ``func`` at ff_n40C_1v95
     - +0.105 ns
     - +0.101 ns
     - +0.101 ns
   * - Setup, ``shift`` at ss_100C_1v60
     - +5.610 ns
     - +5.610 ns
     - +5.610 ns
   * - Hold, ``shift`` at ff_n40C_1v95
     - +0.105 ns
     - +0.101 ns
     - +0.101 ns
   * - Clock-pin slew at tt (at most 150 ps)
     - 117.9 ps
     - 117.9 ps
     - 117.9 ps
   * - Worst slew at ss (at most 1.469 ns at the pin)
     - 1.154 ns
     - 1.268 ns (a new gate of the pending logic)
     - 1.268 ns (the same gate)
   * - Power at the workload, estimate
     - 158.8 mW
     - 159.3 mW
     - 162.8 mW
   * - Static IR drop, worst rail, estimate
     - 0.38% (6.78 mV)
     - 0.38% (6.80 mV)
     - 0.38% (6.91 mV)
   * - Cell area, utilization
     - 1,061,955 um2, 52.7%
     - 1,070,021 um2, 52.8%
     - 1,070,026 um2, 52.8%

In both revisions the worst setup paths are new ones, from the merge's
frame register through the budget sum into the dropped window's budget
count (``budget_drop_count``). The worst hold paths are those of release
1.0, into scan data inputs and capture flops. The ten worst of each in the
base's run (``make worst-paths``, from its timing tables):

.. code-block:: text

   51040 endpoints, max slacks, worst 10:
   slack (ns)  check      startpoint -> endpoint
       0.5390  setup      u_merge.frame[50]$_DFFE_PP_/Q -> u_merge.budget_drop_count[48]$_DFFE_PP_/D
       0.5852  setup      u_merge.frame[57]$_DFFE_PP_/Q -> u_merge.budget_drop_count[55]$_DFFE_PP_/D
       0.8103  setup      u_merge.frame[22]$_DFFE_PP_/Q -> u_merge.budget_drop_count[20]$_DFFE_PP_/D
       0.8692  setup      g_link[3].u_hit_pipeline.hit_quarter[1]$_DFF_P_/Q -> g_link[3].u_ring_buffer.count_index[2]$_DFF_P_/D
       0.8766  setup      u_window_budget.class_1[5]$_DFFE_PP_/Q -> u_window_budget.half_2[25]$_DFF_P_/D
       0.8778  setup      g_link[3].u_hit_pipeline.hit_quarter[1]$_DFF_P_/Q -> g_link[3].u_ring_buffer.count_index[1]$_DFF_P_/D
       0.8880  setup      u_window_budget.job[22]$_DFF_P_/Q -> u_window_budget.bin_4[33]$_DFF_P_/D
       0.9157  setup      u_window_budget.job[23]$_DFF_P_/Q -> u_window_budget.bin_4[23]$_DFF_P_/D
       0.9159  setup      u_window_budget.lower_half_6[0]$_DFF_P_/Q -> u_window_budget.cut_bin_7[4]$_DFF_P_/D
       0.9237  setup      u_window_budget.job[23]$_DFF_P_/Q -> u_window_budget.bin_4[144]$_DFF_P_/D
   50630 endpoints, min slacks, worst 10:
   slack (ns)  check      startpoint -> endpoint
       0.1013  hold       u_window_budget.job[36]$_DFF_P_/Q -> g_link[6].u_ring_buffer.stored_count[12]$_SDFFE_PP0P_/SCD
       0.1065  hold       scan_in[0] -> g_link[0].u_ring_buffer.write_word[5]$_DFFE_PP_/SCD
       0.1085  hold       hit6_data[15] -> g_link[6].u_capture.pin_data_q[15]$_DFF_P_/D
       0.1097  hold       u_register_file.u_event_counters.g_link[4].g_counter[9].value_q[5]$_DFFE_PP0P_/Q -> u_register_file.u_event_counters.g_link[4].g_counter[9].value_q[9]$_DFFE_PP0P_/SCD
       0.1124  hold       g_link[5].u_hit_pipeline.hit_counter[1]$_DFF_P_/Q -> g_link[5].u_ring_buffer.count_index[1]$_DFF_P_/D
       0.1130  hold       u_register_file.g_link[2].g_t0_word[11].t0_q[19]$_DFFE_PP0P_/Q -> g_link[3].u_ring_buffer.write_word[6]$_DFFE_PP_/SCD
       0.1137  hold       g_link[5].u_hit_pipeline.hit_counter[0]$_DFF_P_/Q -> g_link[5].u_ring_buffer.count_index[0]$_DFF_P_/D
       0.1152  hold       g_link[7].u_hit_pipeline.lookup_parity_error$_DFF_P_/Q -> g_link[6].u_ring_buffer.seen[89]$_SDFFE_PP0P_/SCD
       0.1157  hold       g_link[5].u_hit_pipeline.hit_counter[0]$_DFF_P_/Q -> g_link[5].u_hit_pipeline.hit_counter[3]$_DFF_P_/SCD
       0.1162  hold       g_link[7].u_hit_pipeline.hit_time[14]$_DFF_P_/Q -> g_link[6].u_ring_buffer.write_word[3]$_DFFE_PP_/SCD

Stepping B's, from its run:

.. code-block:: text

   51040 endpoints, max slacks, worst 10:
   slack (ns)  check      startpoint -> endpoint
       0.2381  setup      u_merge.frame[50]$_DFFE_PP_/Q -> u_merge.budget_drop_count[48]$_DFFE_PP_/D
       0.2846  setup      u_merge.frame[57]$_DFFE_PP_/Q -> u_merge.budget_drop_count[55]$_DFFE_PP_/D
       0.3343  setup      u_merge.frame[22]$_DFFE_PP_/Q -> u_merge.budget_drop_count[20]$_DFFE_PP_/D
       0.3932  setup      g_link[3].u_hit_pipeline.hit_quarter[1]$_DFF_P_/Q -> g_link[3].u_ring_buffer.count_index[2]$_DFF_P_/D
       0.4009  setup      u_window_budget.class_1[5]$_DFFE_PP_/Q -> u_window_budget.half_2[25]$_DFF_P_/D
       0.4018  setup      g_link[3].u_hit_pipeline.hit_quarter[1]$_DFF_P_/Q -> g_link[3].u_ring_buffer.count_index[1]$_DFF_P_/D
       0.4120  setup      u_window_budget.job[22]$_DFF_P_/Q -> u_window_budget.bin_4[33]$_DFF_P_/D
       0.4397  setup      u_window_budget.job[23]$_DFF_P_/Q -> u_window_budget.bin_4[23]$_DFF_P_/D
       0.4399  setup      u_window_budget.lower_half_6[0]$_DFF_P_/Q -> u_window_budget.cut_bin_7[4]$_DFF_P_/D
       0.4477  setup      u_window_budget.job[23]$_DFF_P_/Q -> u_window_budget.bin_4[144]$_DFF_P_/D
   50630 endpoints, min slacks, worst 10:
   slack (ns)  check      startpoint -> endpoint
       0.1013  hold       u_window_budget.job[36]$_DFF_P_/Q -> g_link[6].u_ring_buffer.stored_count[12]$_SDFFE_PP0P_/SCD
       0.1065  hold       scan_in[0] -> g_link[0].u_ring_buffer.write_word[5]$_DFFE_PP_/SCD
       0.1085  hold       hit6_data[15] -> g_link[6].u_capture.pin_data_q[15]$_DFF_P_/D
       0.1097  hold       u_register_file.u_event_counters.g_link[4].g_counter[9].value_q[5]$_DFFE_PP0P_/Q -> u_register_file.u_event_counters.g_link[4].g_counter[9].value_q[9]$_DFFE_PP0P_/SCD
       0.1124  hold       g_link[5].u_hit_pipeline.hit_counter[1]$_DFF_P_/Q -> g_link[5].u_ring_buffer.count_index[1]$_DFF_P_/D
       0.1130  hold       u_register_file.g_link[2].g_t0_word[11].t0_q[19]$_DFFE_PP0P_/Q -> g_link[3].u_ring_buffer.write_word[6]$_DFFE_PP_/SCD
       0.1137  hold       g_link[5].u_hit_pipeline.hit_counter[0]$_DFF_P_/Q -> g_link[5].u_ring_buffer.count_index[0]$_DFF_P_/D
       0.1152  hold       g_link[7].u_hit_pipeline.lookup_parity_error$_DFF_P_/Q -> g_link[6].u_ring_buffer.seen[89]$_SDFFE_PP0P_/SCD
       0.1157  hold       g_link[5].u_hit_pipeline.hit_counter[0]$_DFF_P_/Q -> g_link[5].u_hit_pipeline.hit_counter[3]$_DFF_P_/SCD
       0.1162  hold       g_link[7].u_hit_pipeline.hit_time[14]$_DFF_P_/Q -> g_link[6].u_ring_buffer.write_word[3]$_DFFE_PP_/SCD

``signoff run --release`` gave SIGNOFF PASS with 32 checks passed for each
1.1 revision, its recorded figures matched: the base's after the make
signoff above, with its own output folder
(``runs/excerpts/release_queue_fix.txt``), and stepping B's after its
earlier whole run (``runs/excerpts/release_stepping_b_queue_fix.txt``).
