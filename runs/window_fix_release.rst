Release 1.5 quarter sweep and sign-off
======================================

Release 1.5 is release 1.4 with the quarter sweep of the hit concentrator
plan, section Release 1.5 quarter sweep: release 1.4's RTL with
``eco/window_fix.patch``, made by spare cells and new metal on release 1.4's
routed layout (``make window-fix-final``). The figures of the edit come from
its own log, timed with the kit's extraction rules. The release's sign-off
figures come from the whole sign-off in the clean ``make signoff
SIGNOFF_ARGS=--record`` of commit 68ed02c
(``runs/excerpts/clean_signoff_window_fix.txt``), and those of the first,
continuous sweep from the clean run of commit 644a954
(``runs/excerpts/clean_signoff_window_fix_continuous.txt``).

The fault
---------

A hit sampled at the edge that opens window 16, followed about two
``exp_clk`` cycles later by a minimum-length ``exp_rst_n``, passed the hit
FIFO before the core saw the reset and was stored in window 16's quarter.
The core absorbed the open, so the quarter was never closed or released,
and window 4 of the restarted timer, which took the same quarter, sent the
old hit (0x01834000) in place of its own, whose channel then counted as
DUPLICATE. The absorbed open test on release 1.4's RTL
(``make window-fix-bench-selftest``) shows it:

.. code-block:: text

   round 6: exp reset 41.5 ns after the open of window 18 in quarter 3
   BENCH FAIL at 105971000 ns (exp cycle 4486): counter 6 of link 3 reads 1, expected 0 to 0
   BENCH FAIL at 106193000 ns (exp cycle 4496): frame mismatch for window 6 (index 142, first 0,
     blank 0, era 6, closed at exp cycle 4451): 8 hits: hit word 0 is 00034800, expected 000318a3

With the sweep the same test passes (48 rounds, every frame matched), and so
does every other run of the testbench at 84.0 MHz.

Edit points
-----------

``scripts/window_fix_points.py`` found one clear net for each of the 32
quarters in the netlist written from release 1.4's routed database: 4 are
the quarter's release or drop match (links 0, 2 and 3), 27 its complement
and one the clear's complement with reset (link 1, quarter 2). Each reaches
the quarter's 120 registers, and all but the last the closed flag too. The
self-test (``make window-fix-points-selftest``) feeds link 0's quarter 1
overflow flag from quarter 0's logic and gets ``FAIL link 0 quarter 0:
_017071_ reaches 120 of its 120 registers and 1 others``.

Layouts of the edit
-------------------

Each row is one run of the edit on release 1.4's routed database, changing
the one above it. Setup is at ss and hold at ff, both with the kit's
extraction rules; release 1.4 itself reads +0.515 and +0.105 ns this way.

.. list-table::
   :header-rows: 1
   :widths: 6 46 12 12 24

   * - Run
     - Change
     - Setup
     - Hold
     - Result
   * - 1
     - Every gate from the island nearest to its pin, one NOR driving the
       eight links' buffers
     - -3.205
     - +0.108
     - the router's antenna repair added 12 cells (diodes), so the edit
       stopped
   * - 2
     - Antenna violations cured by metal bridges alone
       (``-bridge_antennas``): 19 violations, 20 bridges
     - -1.862
     - +0.108
     - no cell added; the NOR took 3.73 ns into its eight loads
   * - 3
     - The NOR drives one ``buf_4``, which drives the eight link buffers
       beside it
     - -1.121
     - +0.108
     - links 4 and 5 shared one island and borrowed gates 270 um away
   * - 4
     - One island a link, nearest pairs first, kept for that link
     - -1.166
     - +0.107
     - link 5's island lies 360 um from its clears, and each link
       inverted the sweep there
   * - 5
     - The complement formed by an OR beside the window control and
       buffered to each link, the sweep itself only to links with a match
       net
     - -0.799
     - +0.108
     - the gate enable ORs, kept off the links' islands, stood up to 415 um
       from their gates (link 4 -0.80, link 7 -0.27 at GATE)
   * - 6
     - Gate enable ORs from the link's island
     - -4.805
     - +0.107
     - link 5's gate stands 850 um from its island
   * - 7
     - A gate enable OR from the link's island only within 200 um of the
       gate, else from the nearest island that no link keeps
     - +0.385
     - +0.107
     - 92 spares, every cell kept; the whole sign-off then failed
       ``electrical``: 28 pins over the 1.5 ns slew limit (worst 2.092 ns
       at link 0's gates) and 6 buffers over their load limit (worst
       408 fF against 353 fF), all on the long links from the window control
   * - 8
     - Each carried signal repeated every 700 um at most; the script counts
       pins over a slew or load limit before and after
     - -0.359
     - +0.108
     - 22 pins over: link 5's island 360 um from its clears, its weak
       drivers carrying the wire
   * - 9
     - Islands assigned so that the farthest link lies nearest (augmenting
       paths): 52 to 186 um
     - +0.011
     - +0.107
     - 5 pins over, at link 1's gate enable driver (a ``nand4_1``) and link
       0's quarter 2 match driver
   * - 10, 11
     - The nearest cell of an island rather than its first, then each
       fallback master counted 100 um farther
     - -1.057, -1.024
     - +0.108
     - link 4's gate enable took an ``or4_1`` (2.1 ns)
   * - 12, 13
     - Only the complement carried, by a tree with two hubs for the far
       islands, the near and far islands on buffers of their own beside the
       window control, a mux's later input on a data pin
     - -1.122, +0.041
     - +0.108
     - 3 pins over, at link 1's gate enable driver
   * - 14
     - The sweep joined at the input of each enable's driver with the most
       setup slack, off the enable's late path
     - +0.511
     - +0.106
     - 4 pins over: link 1's chosen input is driven by a ``nor2_1``
   * - 15
     - Among those inputs, only one with a driver of size 2 or more where
       there is one
     - +0.511
     - +0.106
     - 91 spares, 335 pins moved; one of them an SRAM kit's inverter
   * - 16
     - Logic kit cells only, the SRAM and gate kits kept for the changes
       they were placed for
     - +0.511
     - +0.106
     - the release: 91 spares, 336 pins moved, 194 nets routed again, 8
       antenna violations cured by 9 bridges, no pin over a limit, no
       router violation, every cell kept

The late paths were the sweep into the quarter registers, whose clear tree
takes about 3.6 ns at ss after the match net, and the gate enables, whose
latch closes early on the gate's clock branch and whose last gates are
weak. Run 16 uses these spares, every one of a logic kit:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cell
     - Used
     - Function
   * - ``or2_1``
     - 9
     - the sweep's complement, ORs of the clears
   * - ``a21o_1``, ``or4_1``, ``mux2_1``
     - 16, 1, 16
     - ORs and ANDs where an island had no ``or2`` or ``and2`` left, and
       the four match nets' multiplexers
   * - ``and2_1``, ``and3_1``
     - 25, 6
     - ANDs of the complement nets and of the gate enable inputs
   * - ``buf_4``
     - 12
     - the complement's tree: two beside the window control, one trunk,
       two hubs near (1100, 859) um, one at each link's island
   * - ``inv_2``, ``nand2_1``
     - 5, 1
     - the closed flags of the four match nets, the sweep for the true
       enable inputs of links 0 and 4

Links 0 to 7 took their gates from islands s0p1, g1, g0, w0, r1, s4p1, w2
and s6p1, 52 to 186 um from their clears. The sweep joins the gate enables at
an inverted input of their drivers, but for links 0 and 4, whose drivers are
ORs with true inputs, and
the incremental global route left 5 tracks over the adjusted capacity on 5
gcell edges, each with free tracks.

Sign-off of the continuous sweep
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
644a954 with an empty build folder and an empty HOME. It built release
1.4's layout, byte for byte the checkout's, made the edit (its DEF byte for
byte the checkout's too), and passed every own check: the layout's
equivalence with the patched RTL (strict, register by register) and the
failure of release 1.4's layout against it, the scan flush, the capture
test, four-state outputs, the targets, the absorbed open test failing on
release 1.4's RTL, and the edit points' self-test. The whole sign-off then
gave SIGNOFF FAIL: 29 checks passed, among them ``frozen`` (pins, pin
order, outline, placement and clock tree as release 1.4's), ``electrical``,
``slack``, ``drc``, ``lvs``, ``antenna``, ``bench``, ``mutants`` and
``faults`` (the frame queue overwrite and the lost sweep caught by the
testbench, the clock gate enable fault by equivalence), and ``goals``
failed on power alone.

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 110.25 (at most 108.6)
   PASS  faults       3 of 3 items passed, 1604 s
   SIGNOFF FAIL hit_concentrator_window_fix (not signed off): 29 passed; failed: goals; ...

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - Release 1.4
     - Release 1.5
   * - Power at the workload (mW)
     - at most 108.6
     - 108.53
     - 110.25
   * - Clock network, sequential, combinational (mW)
     -
     - 25.66, 25.33, 5.51
     - 26.07, 25.79, 5.54
   * - SRAMs (mW)
     -
     - 52.02
     - 52.86
   * - Setup slack at ss (ns)
     - at least 0
     - +0.577
     - +0.581
   * - Hold slack at ff (ns)
     - at least 0
     - +0.079
     - +0.080
   * - Static IR drop, clock-pin slew at typical
     - 2%, 150 ps
     - 0.28%, 112.9 ps
     - 0.28%, 116.5 ps
   * - Cells added, removed, resized, moved
     - none
     - 
     - 0, 0, 0, 0
   * - Nets routed again (sign-off's count), router violations
     -
     -
     - 460, 0

The power rises by 1.72 mW because the sweep opens every ring buffer's
clock gate while it lasts. In the workload run it lasts from 0.82 to 1.29
us and from 1.31 to 2.04 us, 167 of the run's 3,348 core cycles, while the
first windows after the reset open, and the ring buffers' registers and
SRAM clock pins, idle there in release 1.4, are clocked. The spares
themselves draw 9.4 uW. The power row went to ``signoff/pending``, and
the sweep was cut to one cycle (next section).

One-cycle sweep
---------------

The sweep of commit 644a954 held every ring buffer's clock gate open for
each cycle in which fewer than two windows were open, 167 of the workload
run's 3,348 core cycles, and missed the power goal by 1.65 mW. Since no hit
is stored while a single window is open, one clear in that state does the
same work. ``eco/window_fix.patch`` now makes ``sweep`` a register that is
high in the second cycle of each such state, set from ``single_open`` and a
second register that holds ``!single_open`` of the cycle before. In the
workload run the sweep comes twice. Three assertions hold the argument in
every testbench run (no store while a single window is open, the sweep
inside that state, the sweep one cycle long). A planted fault that sweeps
for the whole state passes every frame check and fails the last assertion
in the workload run:

.. code-block:: text

   ERROR: src/rtl/window_control.sv:150: [ProcAssertFail] concurrent assertion failed

The twelve runs of the level and ``absorbed_open`` pass with the change,
and the lost sweep fault still fails ``reset_min_absorbed``. The RTL was
read again with the same documents as the first review, and worked by
hand through both resets, time syncs, drops and releases in the sweep
cycle, and the state's length (at least 17 cycles, the 16 of a drain and
the acceptance). No functional fault was found, and the stale documents
that the reading named are mended here (design review, section Release
1.5).

Each row is a run of the edit with the change, as before on release 1.4's
routed database. Power is the sign-off's ``power`` check alone, on its own
``--out``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 11 11 28

   * - Run
     - Change
     - Setup
     - Hold
     - Result
   * - 17
     - The sweep formed without a register (``single_open`` ANDed with
       the register of the cycle before), one spare flop beside the window
       control
     - -0.698
     - +0.106
     - a second OR on the late path from ``closing``, taken 174 um away
   * - 18
     - The sweep from a register in the state's second cycle, two flops of
       island m4 on the closing register's clock leaf, scanned ahead of it
     - +0.510
     - +0.106
     - power 108.601 mW, 0.7 uW over the goal; the leaf's wire grew to
       227 um; ``frozen`` named the flops' two clock connections, now
       excepted by name
   * - 19
     - The pair of flops nearest to any core clock leaf's sinks (island m0,
       leaf 204, 28 um), their gates beside them
     - +0.511
     - +0.106
     - power 108.591 mW (the gates first stood at the window control, and a
       ``nor2_1`` there drove 178 um over the slew limit)
   * - 20
     - The sweep joined at the quietest input of each enable's driver, by
       release 1.4's toggle rates
     - -0.771
     - +0.108
     - link 4's quiet input comes late through a ``nand4_1``, and a
       ``nor2_1`` drove link 1's new wire over the slew limit
   * - 21
     - The quietest input among those with 2 ns of slack and a driver of
       size 2 or more, else the previous rule
     - +0.510
     - +0.107
     - the release: power 108.589 mW, 96 spares, 356 pins moved, 205 nets
       routed again, 5 tracks over on 5 gcell edges, no router violation
   * - 22
     - The join gates from the island nearest to the input, another link's
       excepted
     - +0.512
     - +0.108
     - gates from 400 to 456 um away, 3 pins over the slew limit; not kept

The toggle rates come from the sign-off power check's activity of release
1.4 (``signoff run signoff/hit_concentrator_spare.toml --only power``,
108.53 mW, as recorded), read by ``scripts/join_activity.py`` into
``eco/window_fix_join_activity.tsv``. The joins moved from inputs toggling
6.4 and 39.5 million times a second to 2.6 million at links 2 and 3. The
edit stops when the table and the netlist disagree, and a table without
link 3's input B stopped it with ``eco: FAIL ... has no toggle rate for
link 3 input _072803_/B``. ``make window-fix-join-table`` runs the power
check of release 1.4 and the script again, and wrote the committed table
byte for byte at commit f9bf82a.

Against release 1.4's power check, run 21 draws 61.5 uW more, by instance:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Instances
     - Added power (uW)
   * - The two spare flops, clocked every cycle
     - 8.0
   * - The other spares, mostly the join gates of links 4, 5 and 7, whose
       inputs toggle 32 to 40 million times a second
     - 7.5
   * - Clock buffers, the gated trees clocked in the two sweep cycles and
       the new leaf wire
     - 18.2
   * - SRAMs, clocked in the two sweep cycles
     - 7.7
   * - Ring buffer registers and the rest
     - 20.1

Sign-off of the one-cycle sweep
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
68ed02c with an empty build folder and an empty HOME, from 05:06 to 06:57.
It built release 1.4's layout and made the edit, and
``scripts/compare_builds.py`` found the clone's release 1.4 database, DEF
and GDS, the edit's database, DEF and GDS and the reference netlist byte
for byte those of the checkout (GDS header dates aside). Every own check passed: the layout's equivalence with the
patched RTL (strict, register by register, the two spare flops paired with
``single_open_before_n`` and ``sweep`` without a name table) and release
1.4's layout failing it, the scan flush (the core chain 3 two flops
longer), the capture test, four-state outputs, the targets, the absorbed
open test failing on release 1.4's RTL, and the edit points' self-test. The
whole sign-off gave SIGNOFF PASS with 30 checks
(``runs/excerpts/clean_signoff_window_fix.txt``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1044 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  power        5 of 5 items passed, 3186 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 1494 s
   SIGNOFF PASS hit_concentrator_window_fix: 30 passed; not applicable: lock, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Goal
     - Release 1.4
     - Continuous sweep
     - One-cycle sweep
   * - Power at the workload (mW)
     - at most 108.6
     - 108.53
     - 110.25
     - 108.589
   * - Clock network, sequential, combinational (mW)
     -
     - 25.66, 25.33, 5.51
     - 26.07, 25.79, 5.54
     - 25.68, 25.35, 5.54
   * - SRAMs (mW)
     -
     - 52.02
     - 52.86
     - 52.03
   * - Setup slack at ss (ns)
     - at least 0
     - +0.577
     - +0.581
     - +0.581
   * - Hold slack at ff (ns)
     - at least 0
     - +0.079
     - +0.080
     - +0.080
   * - Static IR drop, clock-pin slew at typical
     - 2%, 150 ps
     - 0.28%, 112.9 ps
     - 0.28%, 116.5 ps
     - 0.28%, 116.3 ps
   * - Spares used, cells added, removed, resized, moved
     - none added
     - 
     - 91, 0, 0, 0, 0
     - 96, 0, 0, 0, 0
   * - Nets routed again (sign-off's count)
     -
     -
     - 460
     - 487

``signoff run --release`` then ran in the checkout at commit 68ed02c, on
its build of the same layout and with the clean run's figures in
``runs/signoff.csv``, from 06:59 to 08:21, and gave SIGNOFF PASS with 32
checks. The lock check passed, and the 18 recorded figures matched
(``runs/excerpts/release_window_fix.txt``).

The power goal is met by 11 uW. The two mutants that survive are those of
the continuous sweep's draw: release 1.4's acknowledge mutant, and the ring
buffer's ``!reset_n`` term inverted, which the first sweep after a core
reset now masks, since it clears every quarter before any hit is stored.


What was not run or stays open
------------------------------

* The power goal is met by 11 uW, so a further metal change of release 1.5
  has almost no power to spend.
* Release 1.5 has no stepping B. With the kit's extraction rules at 11.428
  ns its layout has +0.041 ns of setup slack at ss and +0.105 ns of hold at
  ff, from a timing run of the edit's database alone.
* The model of the testbench takes an ``exp_rst_n`` within 4 ticks of a
  window open as stimulus that it cannot judge, so the absorbed open test
  marks that window's frame optional and stops the model's timer at the
  reset, and sends no second hit on one channel beside such a reset.
* Two mutants survive (above). No test can show the second, since it
  changes only when the ring buffers' clock gates open.
* The join table's toggle rates are those of release 1.4's workload run;
  they are not measured again on release 1.5.
* The edit's own timing uses the kit's extraction rules; the sign-off's
  figures are above.
