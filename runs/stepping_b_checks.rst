Stepping B, configuration checks
================================

Stepping B was built again with ``make stepping-b`` on the routed base of
commit 44dc514, on 4 threads. The round ran on parasitics extracted with the
flow's rules, added the same four hold buffers as the third try of
``stepping_b_round1.rst`` and took 33 s, the GDS merge 19 s, with 3.1 GB at
most. The sign-off groups below ran on that layout, each in a folder of its
own, to find what a whole run of stepping B would fail on before one is
made.

Period goal
-----------

The locked ``core_clk`` limit (11.904 ns) is the first entry that matches
the clock, so it binds before the configuration's own 11.428 ns entry. A run
with the period set to the base's by ``-D core_period=11.904`` showed that
the period limit passes it, and that only the design's target period and
the new goal on ``period_ns`` catch it::

    pass period/func: holds at 3 corners
    fail target/core_clk: 11.904 ns (at most 11.428), the shortest period of any mode, against the design's target_ns
    fail period_ns: 11.904 (at most 11.428)

At 11.428 ns the goal gave ``pass 11.428 (at most 11.428)``.

Bench
-----

The first bench run of stepping B's set failed one run::

    fail run/test=workload: BENCH FAIL at 8555000 ns (exp cycle 363): 3 idle cycles between full frames

The sign-off adds the first clock's period to every run, so the 60-slot
workload ran at 87.5 MHz. A 63-word frame then leaves about three idle
cycles in each 66.15-cycle window, which the testbench's rule of at most one
idle cycle between full frames rejects. The run now names 11.904 ns itself,
as the base's set names 11.428 ns for its 63-slot run, and the power check
takes the 63-slot run at 87.5 MHz by name. All twelve runs then passed, with
63 hits in the least full frame of the 63-slot workload and 60 in the
60-slot one.

Touch count
-----------

``make touch`` compared the two DEFs::

    count_touched: build/flow/final.def: 86116 instances, 371912 tap and fill cells left out
    count_touched: added 4, removed 0, resized 0 (0 of them moved too), moved 0
    count_touched: 4 of 86116 base instances touched (0.005%), limit 3%

The frozen check agreed (4 cells added, none removed, resized or moved, 8
nets rerouted). On its spoiled pairs (``make touch-selftest``) the count
failed the pair above the limit (2 of 35, 5.714%), the truncated DEF and the
missing one, and passed the pair within it, whose fill changes are left out.

A second build took the round's starting parasitics from the base's
sign-off extraction, as ``make signoff`` does. The round started at the
sign-off's slack (setup +0.217 ns at ss_100C_1v60), resized two input
buffers and added one hold buffer, and moved no cell of the base: 3 of 86,116
instances touched.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - lock, design
     -
     - pass
   * - bench, twelve runs
     - 11 pass, ``test=workload`` fails
     - 12 pass
   * - goals at 11.904 ns
     - not run
     - ``period_ns`` fails, as intended
   * - goals at 11.428 ns (hits, period)
     - not run
     - pass
   * - slack at 11.428 ns, both modes, three corners
     - pass
     - pass, setup +0.217 ns, hold +0.088 ns
   * - frozen
     - pass
     - pass
   * - placement, macros, grid, routing, antenna
     - not run
     - pass
   * - record
     - not run
     - fails, ``runs/signoff.csv has no row for hit_concentrator_stepping_b``

The record check needs a row that only a whole run with ``--record`` writes,
so it stands in ``signoff/pending`` until that run. Coverage, mutants, gate
simulation, size, equivalence, RTL match, structure, crossings, power, IR
drop, DRC, LVS, corners, clocks, electrical, sdc at 11.428 ns, constrained
and exceptions were not run on stepping B.
