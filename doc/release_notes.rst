Hit concentrator release notes
==============================

The hit concentrator core is the flat digital core of the wire-chamber
trigger hit concentrator, in sky130A with eight 256 x 32 SRAMs. It is
released in pairs of revisions, but for releases 1.4 and 1.5, which have a
base alone. The base runs the core clock at 84.0 MHz (11.904 ns), and stepping B
at 87.5 MHz (11.428 ns) is a timing ECO round on the routed base. Each revision is signed off as a level of its own,
which is a sign-off configuration in ``signoff/``. The RTL of release 1.0 is frozen at commit dc39333. Later
releases apply ``eco/queue_fix.patch`` to a copy of it, and their testbench
is the frozen one with ``eco/queue_fix_bench.patch``. Release 1.5 applies
``eco/window_fix.patch`` and ``eco/window_fix_bench.patch`` after them. Each
earlier release can still be rebuilt from the same checkout.

.. list-table::
   :header-rows: 1
   :widths: 9 27 30 16 18

   * - Release
     - Change
     - Levels (base, stepping B)
     - Die and pins
     - State
   * - 1.5
     - the quarter sweep, by spare cells and new metal
     - ``hit_concentrator_window_fix``
     - release 1.4's, pin-compatible
     - signed off, SIGNOFF PASS with 30 checks, 32 in the release run (``runs/window_fix_release.rst``)
   * - 1.4
     - 2,257 spare cells on release 1.3's die
     - ``hit_concentrator_spare``
     - release 1.3's, pin-compatible
     - signed off, SIGNOFF PASS with 30 checks (``runs/spare_release.rst``)
   * - 1.3
     - release 1.2's function on a die 16.1% smaller
     - ``hit_concentrator_compact``,
       ``hit_concentrator_stepping_b_compact``
     - 2537.76 x 1691.84 um, new pin coordinates
     - signed off, SIGNOFF PASS with 29 and 30 checks (``runs/compact_release.rst``)
   * - 1.2
     - inferred clock gates in a new layout
     - ``hit_concentrator_low_power``,
       ``hit_concentrator_stepping_b_low_power``
     - those of release 1.1
     - signed off (``runs/low_power_release.rst``)
   * - 1.1
     - frame descriptor queue fixed by a functional ECO
     - ``hit_concentrator_queue_fix``,
       ``hit_concentrator_stepping_b_queue_fix``
     - those of release 1.0
     - signed off (``runs/queue_fix_release.rst``)
   * - 1.0
     - first release
     - ``hit_concentrator``, ``hit_concentrator_stepping_b``
     - 2770.32 x 1846.88 um
     - signed off (``runs/base_classes.rst``,
       ``runs/stepping_b_release.rst``)

Setup slacks in these notes are those of the functional mode at
ss_100C_1v60 with 5% OCV, and hold slacks those at ff_n40C_1v95. Figures
that rest on the SRAM's typical-only view are estimates. This holds for
every power and IR drop figure, where each SRAM is taken at 5 mW with both
ports active, and for every timing arc through an SRAM.


Release 1.5
-----------

Release 1.5 fixes a fault of releases 1.0 to 1.4. A hit sampled at the edge
that opens a window, when an ``exp_rst_n`` a few cycles later absorbed that
open, stayed in the window's ring buffer quarter and was sent in a later
window of the restarted timer, in place of that window's own hit on the
channel. The RTL is release 1.4's with ``eco/window_fix.patch``: each ring
buffer clears every quarter that is not closed in the second cycle in which
a single window is open at the core, which holds only after a resync, when
every open window is blank and nothing is stored (hit concentrator plan,
section Release 1.5 quarter sweep). Its level is ``hit_concentrator_window_fix`` at 84.0 MHz,
with release 1.4's limits.

* The change is made by 96 of release 1.4's spare cells and new metal on
  release 1.4's routed layout, two spare flops among them. No cell is
  added, removed, resized or moved, and the sign-off holds pins, pin order,
  outline, placement and clock tree to release 1.4's layout, the two flops'
  clock connections excepted.
* The project's equivalence check proves the layout's netlist equal to the
  patched RTL, register by register, and release 1.4's layout fails it.
* The testbench adds the absorbed open test (``eco/window_fix_bench.patch``),
  which fails on release 1.4's RTL. The level runs it after ``reset_min``.
* The interface specification now gives how a hit of an absorbed window is
  counted, the span in which a reset absorbs an open, and eight more rules
  that it left open.

Release 1.5's whole sign-off ran in one clean ``make signoff
SIGNOFF_ARGS=--record`` of commit 68ed02c (record
``runs/window_fix_release.rst``). It gave SIGNOFF PASS with 30 checks. The release bars (``signoff run --release``) then gave SIGNOFF PASS with 32 checks, the lock check included, and the 18 recorded figures matched.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Goal
     - Release 1.5
   * - Verdict
     -
     - SIGNOFF PASS (30 checks)
   * - Power at the workload
     - at most 108.6 mW
     - 108.59 mW (release 1.4 108.53 mW)
   * - Setup slack at ss
     - at least 0
     - +0.581 ns
   * - Hold slack at ff
     - at least 0
     - +0.080 ns
   * - Static IR drop, worst rail
     - at most 2%
     - 0.28%
   * - Clock-pin slew at typical
     - at most 150 ps
     - 116.3 ps
   * - Cells added, removed, resized or moved
     - none
     - none

An earlier form of the release swept for every cycle in which fewer than
two windows were open, 167 of the workload run's 3,348, and its whole
sign-off at commit 644a954 failed the power goal at 110.25 mW. The sweep
now lasts one cycle after each resync, twice in the workload run.

Release 1.5 has no stepping B. Its open items are release 1.4's, but for
the trial's delay cell, which now routes with no diode.

Release 1.4
-----------

Release 1.4 is release 1.3's function and netlist on release 1.3's outline,
pins, SRAM places and power grid, with 2,257 spare cells in 57 islands, so
that a later fix needs new metal only. Its base layers are the base of
every later change of the compact die. Its level is
``hit_concentrator_spare`` at 84.0 MHz, with release 1.3's limits (power at
most 108.6 mW). Stepping B of the compact die with spares comes with the
next release, as a metal-only round on these base layers.

* The netlist is release 1.3's synthesized netlist byte for byte, and the
  floorplan is release 1.3's floorplan byte for byte. The sign-off holds
  pins, pin order and outline to release 1.3's routed base, and the
  project's floorplan check holds the SRAM places and the supply grid to
  release 1.3's floorplan.
* The spares are added after global placement, tied low and held from
  repair: a clock gate, an inverter, two delay cells and two diodes beside
  each of the 16 SRAM clock pins for gating each port by its chip select, a
  buffer, a clock gate and two diodes beside each of the nine RTL clock
  gates, and 73 kits of 25 logic cells sized from release 1.1's queue fix
  (hit concentrator plan, section Release 1.4 spare cells).
* A placement density of 0.555 holds the overflow at global routing to 35
  tracks, against 72 in release 1.3. A repeater feeds each SRAM clock
  driver whose feed starts over 300 um away.
* Clock gate copies were judged on six pairs of near placements and are
  not used.
* ``make spare-trial`` makes both foreseen changes on a copy of the routed
  layout with the spares alone and routes them clean.

Release 1.4 is signed off by one clean ``make signoff SIGNOFF_ARGS=--record``
of commit 58e15c9 (record ``runs/spare_release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Goal
     - Release 1.4
   * - Verdict
     -
     - SIGNOFF PASS (30 checks)
   * - Power at the workload
     - at most 108.6 mW
     - 108.53 mW
   * - Setup slack at ss
     - at least 0
     - +0.577 ns
   * - Hold slack at ff
     - at least 0
     - +0.079 ns
   * - Static IR drop, worst rail
     - at most 2%
     - 0.28%
   * - Clock-pin slew at typical
     - at most 150 ps
     - 112.9 ps
   * - Utilization at sign-off
     -
     - 61.0%
   * - Global routing overflow, last report
     - no worse than release 1.3 (72 tracks)
     - 35 tracks on 35 edges

Release 1.4 leaves open its overflow of 35 tracks, its starting utilization
of 55.0% against the specification's 48%, the clock tree's insertion of
3.57 to 3.75 ns against the plan's 3.6 ns and a power margin of 0.07 mW.
The trial's delay cell at the plan's hold margin, which the router's own
antenna repair gave a diode, now routes with bridges alone (record
``runs/spare_release.rst``).

Release 1.3
-----------

Release 1.3 is a compact derivative of release 1.2. It keeps release 1.2's
function on a die at least 15% smaller than the 5,116,417 um2 of release 1.2
(2770.32 x 1846.88 um), which is at most 4,348,900 um2 in a 1.5:1
rectangle. The outline and the pin coordinates are new. The pins stand on
the same edges and in the same order as before, but release 1.3 is not
pin-compatible with release 1.2, and the chip's top level must be changed
to take it.

Its levels are ``hit_concentrator_compact`` at 84.0 MHz and
``hit_concentrator_stepping_b_compact`` at 87.5 MHz. Their limits are those
of release 1.0 with the smaller die, and their power goals are release
1.2's figures on the same workloads (at most 108.6 mW and 109.9 mW).

* The netlist is release 1.2's, synthesized again with the same settings
  and byte for byte the same. No new synthesis setting is used.
* The die is 2537.76 x 1691.84 um (4,293,484 um2, 16.1% under release
  1.2's), with 55.0% utilization at the floorplan. The SRAM strips, gaps and
  channels are sized from release 1.2's routing demand in each region, and
  five layouts were judged at global routing (hit concentrator plan,
  section Release 1.3 compact floorplan).
* Each pin keeps its edge and its place in release 1.2's order, spread over
  the new edges at a least pitch of 6 met2 or 4 met3 tracks.
* Antenna repair puts a buffer beside an SRAM pin that a diode round leaves
  over the sign-off's limits.
* Stepping B's timing round on the routed 1.3 base found nothing to repair
  and touched none of its 80,283 instances.

Both revisions are signed off by one ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone of commit 914ce1f (record ``runs/compact_release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - Base
     - Stepping B
   * - Verdict
     -
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (30 checks)
   * - Power at the workload
     - at most 108.6 and 109.9 mW
     - 108.34 mW
     - 109.68 mW
   * - Setup slack at ss
     - at least 0
     - +1.444 ns
     - +0.968 ns
   * - Hold slack at ff
     - at least 0
     - +0.105 ns
     - +0.105 ns
   * - Static IR drop, worst rail
     - at most 2%
     - 0.28%
     - 0.29%
   * - Clock-pin slew at typical
     - at most 150 ps
     - 130.9 ps
     - 130.9 ps
   * - Utilization at sign-off
     -
     - 60.8%
     - 60.8%

Release 1.3 leaves open its global routing overflow of 72 tracks on 65
edges at SRAM corners, its starting utilization of 55.0% against the
specification's 48%, the clock tree's insertion of 3.82 to 3.99 ns against
the plan's 3.6 ns. The release run of the base passed (SIGNOFF PASS, 31
checks). That of stepping B was stopped unfinished before the release was
recorded, and passed with release 1.4's work (SIGNOFF PASS, 32 checks,
record ``runs/spare_release.rst``).

Release 1.2
-----------

Release 1.2 is release 1.1's function in a new layout with clock gates on
its enable registers. It draws 31.8% less power than release 1.1 at
84.0 MHz and 32.5% less at 87.5 MHz, and it keeps release 1.1's die, pins
and pin order, so the chip's top level takes it unchanged.

What changed
~~~~~~~~~~~~

Release 1.1 signs off at 159.3 mW at 84.0 MHz and 162.8 mW at 87.5 MHz, and
the trigger system carries 36 of these chips. The flops drew 61.6 mW of
that, almost all of it at their clock pins. Of the 19,147 flops, 9,905 load
only under an enable, and a multiplexer or a hold loop kept their value in
place in each cycle. The t0 tables of the register file alone (3,072 flops,
written only over AHB-Lite) drew 12.2 mW. The plan weighs each lever against
release 1.1's whole sign-off (hit concentrator plan, section Release 1.2
power plan) and takes one of them: clock gates that synthesis infers on
enable registers, each gate for at least four bits and none behind another
gate.

* Synthesis infers 673 gates (``sky130_fd_sc_hd__sdlclkp_2``) for 9,393
  bits. The RTL is release 1.1's (``rtl/`` with ``eco/queue_fix.patch``)
  without change. Synthesis times the reset release and the test controls
  with constraints of its own, because with the 10 ns limit of the reset ports
  it took the clear of each reset register as untimed and gated only 87
  bits.
* The test enable of each inferred gate is ``scan_enable``, so these gates
  open while the chains shift. The gates of the RTL keep ``scan_mode``. The
  flow checks hold the test enable of each gate to those two ports.
* The layout is a new run of the flow on release 1.1's outline. Every pin
  shape is copied from the release 1.0 layout, and the SRAMs, rings and
  grid are placed as before. Timing is repaired at the stepping B period,
  so that stepping B needs only a small round. Placement runs at a density
  of 0.55, which kept the window budget's adders out of the strip north of
  links 2 and 3. The record ``runs/low_power_release.rst`` gives the eight
  layouts that set these choices.
* Stepping B is the timing round of ``eco/round.tcl`` on the routed 1.2
  base. It touched 10 of the base's 79,594 instances (0.013%).

Levels
~~~~~~

The levels are ``hit_concentrator_low_power`` (base) and
``hit_concentrator_stepping_b_low_power`` (stepping B). Their limits are
those of release 1.1, with power goals of at most 143.3 mW and 146.4 mW,
10% under release 1.1. The frozen table of the base holds its pins, pin
order and outline to release 1.1's base. Two faults are planted to prove
that the checks catch them: release 1.0's frame descriptor queue, which the
bench must find, and a clock gate that takes another word's enable, which
equivalence must find.

Figures
~~~~~~~

The figures of release 1.2 come from the whole sign-offs of both
revisions in one ``make signoff SIGNOFF_ARGS=--record``, started at commit
0720d50 with an empty release 1.2 build folder (record
``runs/low_power_release.rst``). The ``make signoff`` of a fresh clone of
commit 453b4c8 gave the same figures for both. The power at the workload,
by group:

.. list-table::
   :header-rows: 1

   * - Group (mW, estimate)
     - 1.1 base
     - 1.2 base
     - 1.1 stepping B
     - 1.2 stepping B
   * - Clock network
     - 39.1
     - 26.1
     - 40.4
     - 26.8
   * - Sequential
     - 61.6
     - 25.3
     - 63.6
     - 25.8
   * - Combinational
     - 6.6
     - 5.1
     - 6.7
     - 5.2
   * - Eight SRAMs (40.0 of it at 5 mW each)
     - 52.0
     - 52.0
     - 52.1
     - 52.1
   * - Total
     - 159.3
     - 108.6
     - 162.8
     - 109.9
   * - Goal
     -
     - at most 143.3
     -
     - at most 146.4

The targets against the results of both revisions:

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 22 8

   * - Target
     - Limit
     - Base
     - Stepping B
     - Met
   * - Power at the workload, typical corner
     - at most 143.3 mW (base) and 146.4 mW (stepping B)
     - 108.6 mW, estimate
     - 109.9 mW, estimate
     - yes
   * - Setup at ss_100C_1v60 with 5% OCV
     - 11.904 ns (base), 11.428 ns (stepping B)
     - +0.801 ns
     - +0.325 ns
     - yes
   * - Hold at ff_n40C_1v95, all clocks
     - slack at least 0
     - +0.083 ns
     - +0.090 ns
     - yes
   * - Experiment and fabric clocks, shift mode
     - 42.33 MHz, 50 MHz, 20 MHz shift
     - slack check passes in both modes
     - as the base
     - yes
   * - Port budgets (hits and time sync 10.6 ns, output 40%, AHB-Lite
       10 ns)
     - as specified
     - sdc, constraint and port skew checks pass
     - as the base
     - yes
   * - Clock-pin slew at typical
     - at most 150 ps
     - 106.0 ps
     - 106.0 ps
     - yes
   * - Slew, capacitance and fanout
     - Liberty and 1.5 ns
     - electrical check passes
     - as the base
     - yes
   * - Antenna rules, DRC, LVS
     - clean
     - clean
     - clean
     - yes
   * - Outline and pins
     - release 1.1's die, pins, pin order and layers
     - frozen check passes against the release 1.1 base, 46.34%
       utilization at the floorplan and 51.1% at sign-off
     - frozen check passes against the release 1.2 base
     - yes
   * - Signal and supply layers
     - signals on met1 to met4, straps on met4 and met5 with a ring for
       each SRAM
     - routing and grid checks pass
     - as the base
     - yes
   * - Static IR drop
     - within 2% a rail
     - 0.32% (5.73 mV), estimate
     - 0.32% (5.78 mV), estimate
     - yes
   * - Hits in the least full frame at saturation
     - 60 (base), 63 (stepping B)
     - 60
     - 63 (workload at 11.428 ns)
     - yes
   * - Frames at any time sync pattern
     - well-formed and equal to the model's, losses visible
     - ``sync_sweep`` passes
     - ``sync_sweep`` passes at 87.5 MHz
     - yes
   * - Cells
     - planned ceiling 76,000
     - 64,980 synthesized, 673 of them inferred clock gates
     - the same netlist
     - yes
   * - Ring buffer read to the output pins
     - at most 8 core cycles
     - 6 register stages (``make low-power-targets``)
     - the same logic
     - yes
   * - Full scan
     - eight chains, none across a clock
     - six on ``core_clk`` (2,763 or 2,764 flops), 2,479 flops on
       ``exp_clk``, 89 on ``fabric_clk``, flushed through the gated clocks
       (``make low-power-scan-flush``)
     - the same chains, flushed
     - yes
   * - Stepping B ECO
     - at most 3% of the base, equivalent to it
     -
     - 10 of 79,594 instances (0.013%), equivalence and frozen checks pass
     - yes
   * - Global routing overflow
     - none (closure target of the base)
     - 33 tracks on 31 gcell edges
     - routing kept
     - no

Sign-off record
~~~~~~~~~~~~~~~

Both revisions of release 1.2 are signed off. The ``make signoff
SIGNOFF_ARGS=--record`` started at commit 0720d50 rebuilt release 1.2 in
about 6 minutes, with DEFs and netlist byte for byte those of the build
before it. It then ran the touch count and the project's own checks, which
all passed, and the two whole sign-offs one after the other.

.. list-table::
   :header-rows: 1

   * - Run
     - Base (``hit_concentrator_low_power``)
     - Stepping B (``hit_concentrator_stepping_b_low_power``)
   * - Whole sign-off, ``make signoff`` at 0720d50
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 32 checks, figures matched
       (``runs/excerpts/release_low_power.txt``)
     - SIGNOFF PASS, 32 checks, figures matched, run alone at commit
       b61a92c (``runs/excerpts/release_stepping_b_low_power.txt``)
   * - ``make signoff`` in a fresh clone of 453b4c8
     - SIGNOFF PASS, 31 checks, figures equal to the record
     - SIGNOFF PASS, 31 checks, figures equal to the record

Each whole sign-off caught both planted faults, and the frozen check held
the base's pins, pin order and outline to release 1.1's base. The first
release run of stepping B, beside that of the base, was stopped when the
two reached 44.2 GB of the machine's 47 GB.

The fresh clone of commit 453b4c8 had an empty build folder and an empty
HOME, and its ``make signoff`` ran from start to end in 3 h 6 min (exit 0).
It built releases 1.0, 1.1 and 1.2 and passed the touch count and all of the
project's checks. The lock check needs the lock beside the clone, so it was not
applicable there, and in the checkout it passed for both revisions. The
clone's databases of all three releases are byte for byte those of a
checkout built from an empty build folder (``make compare-builds``, 15
files, ``runs/excerpts/clean_signoff_low_power.txt``).

In CI at commit 453b4c8, ``.ci/run`` in a clean clone with an empty HOME
ended with 10 passed and 0 failed in about 17 minutes, of which the
sign-off's function checks took 745 s.

Release 1.2 closed these items:

* the power plan with release 1.1's breakdown by group and unit, each lever
  weighed, and the review of the plan (findings P1 to P15 in the design
  review, section Release 1.2, each with its check or run)
* synthesis with inferred clock gates, and equivalence of both layouts with
  the patched RTL (the sign-off's rtl and equiv checks, and ``make
  low-power-equiv`` with the gates taken as enables)
* the function checks on release 1.1's locked testbench and run list,
  ``sync_sweep`` included, with coverage and mutants as in release 1.1
* the new layout on release 1.1's outline and pins, its stepping B round,
  the touch count, the scan flush through the gated clocks, the four-state
  outputs, the targets, and the check that the test enable of each clock
  gate reaches a test port, with its self-test
* the capture test of the enable of each clock gate on both 1.2 layouts
  (``make low-power-capture``, among the project's checks in ``make
  signoff``), in which each enable fault of an inferred gate is detected
  or proven redundant, with its self-test in CI
* the hand-off views of both 1.2 revisions, read back by the tools that
  consume them

Releases 1.1 and 1.0 build as before. After release 1.2's changes to the
shared scripts they synthesize byte-identical netlists, each later stage
of theirs stays up to date, and their layouts in the fresh clone are byte
for byte the signed-off ones. Of these, only release 1.1's base was signed
off again with release 1.2.

Open items
~~~~~~~~~~

Two items stand in ``signoff/pending``:

* Global routing of the release 1.2 base ends 33 tracks over the router's
  adjusted capacity, on 31 gcell edges, one to three tracks at a time. They
  lie in the north strip by the AHB-Lite pins, in the middle channel and in
  the south row's channel between links 5 and 6
  (``runs/congestion_low_power.png``). The eight layouts of release 1.2 left
  between 33 and 1,206 tracks, the worst with the window budget's adders
  north of links 2 and 3, which a placement density of 0.55 cured. Every
  such edge still has free tracks, and detailed routing ends clean.
* ``make sync-overflow`` fails on the sources of release 1.0, its listed
  defect (section Release 1.0).

These items fail no sign-off check and are not listed there:

* The core clock tree misses the plan's insertion target (at most 3.6 ns at
  ss as built, hit concentrator plan, section Release 1.2 clock tree) with
  3.84 to 4.04 ns. With the same settings the tree followed the placement
  from 3.09 to 4.04 ns between layouts. Its deepest branches are those
  behind the ring buffers' own gates, whose registers spread over 2.3 mm,
  and those behind inferred gates shared by several links. The port budgets
  follow the mean arrival, and every timing check passes.
* In capture mode the nine clock gates of the RTL (those of the ring
  buffers and the framer) stand open, because their test enable is
  ``scan_mode``. No scan pattern therefore tests their enables, and ``make
  low-power-capture`` allows them by name and counts them.
* Of the 1,346 enable stuck-at faults of the inferred gates, 1,266 are
  detected by a capture pattern and 80 are redundant. These are the event
  counters' gates stuck open, and the counters hold their value without
  them, so no logic test can find them and they would cost power only. No
  ATPG was run on the rest of the logic.

The open items of releases 1.1 and 1.0 that concern verification, the
hand-off and the scripts stand at release 1.2 as well (sections Release 1.1
and Release 1.0).

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

At release 1.2, ``make signoff`` built release 1.1's base (for the frozen
pins), the release 1.2 layout and its stepping B round, ran the touch count
and the project's own checks on the 1.2 layouts, and then both whole
sign-offs. Each whole sign-off takes about an hour and up to 30 GB. From
release 1.3 on, ``make signoff-release-1.2`` runs these sign-offs again.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make low-power-synth``, ``low-power-place``, ``low-power-cts``,
       ``low-power-grt``, ``low-power-final``
     - the synthesis and layout of release 1.2, stage by stage, under
       ``build/low_power/flow``
   * - ``make low-power-stepping-b``, ``low-power-touch``
     - the stepping B round on the release 1.2 base under
       ``build/low_power/stepping_b``, and its touch count (at most 3%)
   * - ``make low-power-checks``
     - the flow and floorplan checks of the placed design, equivalence of
       both layouts with the patched RTL, scan flush, the capture test,
       four-state outputs and targets
   * - ``make low-power-capture``, ``low-power-capture-placed``,
       ``low-power-capture-selftest``
     - the capture test of the enable of each clock gate on both routed
       layouts and on the placed design, and its self-test on a netlist in
       which one inferred gate's test enable is moved to ``scan_mode``,
       which must fail (``scripts/capture_enables.py``, one line a gate in
       ``gates.txt``)
   * - ``make low-power-picture``, ``low-power-congestion-map``
     - the routed layout, and its global routing overflow drawn over the die
   * - ``make handoff``
     - the hand-off views of both revisions under ``build/handoff``, each
       read back by the tool that consumes it (document Hand-off views). ``make
       handoff-selftest`` shows that a truncated timing model, and a fast
       model that carries the slow corner's delays, each fail the read-back.
   * - ``make worst-paths``
     - the ten worst setup paths at ss and hold paths at ff of the last
       whole sign-off of each revision (``WORST_PATH_RUNS`` names others)
   * - ``make compare-builds OTHER=DIR``, ``compare-builds-selftest``
     - the release databases, the patched netlist and the GDS files of this
       build against another build folder, such as that of a clean
       checkout, with the GDS header dates set aside. The self-test spoils
       a netlist and a GDS and must fail.


Release 1.1
-----------

Release 1.1 fixes the frame descriptor queue of release 1.0 by a functional
ECO on the routed release 1.0 base, on the same die and pins.

What changed
~~~~~~~~~~~~

Release 1.0 shipped with a listed defect. Time syncs 12 to 17 ticks apart
behind loaded frames overflowed the merge's four-entry frame descriptor
queue. One frame then went out under a blank header with up to 64 hit words
of a loaded window, and the BUDGET counter of every link ended 107 to 127
too high. A board with a glitching time sync line would do this in the
field.

Release 1.1 drops the frame of a window close that finds four frames
waiting, in the merge and in the readout of all links at once. Frames are
numbered by window close, so a gap in the sequence number tells the
receiver how many frames were dropped. The stored hits of a dropped window
are added to the BUDGET counters of their links, so each hit still counts
once and BUDGET stays a subset of STORED. The ring buffer quarter of a
dropped window is reopened through a pending mask. No reset is needed to
recover, and a board that keeps its resyncs 24 ticks apart lost nothing in
any pattern that was run. The behaviour is given in the hit concentrator
interface specification, section Time syncs closer than 24 ticks. The plan
gives the policy, its derivation and the choice against a deeper queue
(section Frame descriptor queue), and the design review its cases (section
Release 1.1).

The change is a patch in ``eco/`` that make applies to a copy of the frozen
sources, so ``rtl/``, ``model/``, ``tb/`` and the flow scripts stay as they
are and still rebuild release 1.0. The functional ECO
(``eco/queue_fix.tcl``) puts the patch's gates into the routed release 1.0
database, with new scan flops on existing core clock leaves in chain 2. It
routes the changed nets again, repairs timing at both corners on the
extracted wires, and then runs slew repair, antenna repair, fill and the GDS
merge (record ``runs/queue_fix_eco.rst``).

Levels
~~~~~~

The levels are ``hit_concentrator_queue_fix`` (base) and
``hit_concentrator_stepping_b_queue_fix`` (stepping B), with the limits of
release 1.0. The frozen table of the base compares it with the release 1.0
base and excepts by name only the patch's new flops and the removed gates
of the old sequence increment. The planted fault puts release 1.0's queue
back, and ``sync_sweep`` must catch it.

Figures
~~~~~~~

The figures come from the whole sign-offs of record
``runs/queue_fix_release.rst``, and the touch counts from the ECO's record
``runs/queue_fix_eco.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (84.0 MHz)
     - Stepping B (87.5 MHz)
   * - Instances touched
     - 828 of the release 1.0 base's 88,421 (0.936%, limit 1%): 813 added,
       15 removed, none resized or moved
     - 2 of the fixed base's 89,219 (0.002%, limit 3%)
   * - Setup slack
     - +0.539 ns
     - +0.238 ns
   * - Hold slack
     - +0.101 ns
     - +0.101 ns
   * - Power at the workload (estimate)
     - 159.3 mW
     - 162.8 mW
   * - Clock-pin slew at typical
     - 117.9 ps
     - 117.9 ps
   * - Static IR drop, worst rail (estimate)
     - 0.38% (6.80 mV)
     - 0.38% (6.91 mV)
   * - Cell area
     - 1,070,021 um2
     - 1,070,026 um2
   * - Global routing overflow
     - 41 tracks, the routing of the release 1.0 base
     - routing kept

The frozen check of the sign-off counts 812 cells added, one fewer than the
touch count. The difference is the one antenna diode among the added cells.
The function checks ran twelve runs each for the base and stepping B, all
passing, among them ``sync_sweep`` (time syncs 12 to 24 ticks apart behind
full frames, a 44-tick pattern and ``exp_clk`` reset bursts, each frame and
counter compared with the model). Coverage was 99.16% of lines and 98.37% of
branches, and 29 of 30 mutants were caught (all 20 in control logic).

Sign-off record
~~~~~~~~~~~~~~~

Both revisions of release 1.1 are signed off. One ``make signoff
SIGNOFF_ARGS=--record``, which then served release 1.1, ran the touch
counts, the project's own checks and the two whole sign-offs one after the
other. It was started at commit c0c72e3 with the layout inputs of commit
e7a57e0 (record ``runs/queue_fix_release.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Base (``hit_concentrator_queue_fix``)
     - Stepping B (``hit_concentrator_stepping_b_queue_fix``)
   * - Whole sign-off, ``make signoff``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 32 checks, figures matched
       (``runs/excerpts/release_queue_fix.txt``)
     - SIGNOFF PASS, 32 checks, figures matched
       (``runs/excerpts/release_stepping_b_queue_fix.txt``)
   * - ``make signoff`` in a fresh clone with an empty build folder
     - SIGNOFF PASS, 32 checks, figures equal to the record
     - SIGNOFF PASS, 32 checks, figures equal to the record
   * - Whole sign-off in the fresh clone of 453b4c8, with release 1.2
     - SIGNOFF PASS, 31 checks, figures equal to the record
     - not run again

The fresh clone, of commit a2d94a7 with an empty HOME, ran ``make
signoff`` from start to end in 2 h 23 min, on
databases byte for byte those of the recorded run (``make
compare-builds``, ``runs/excerpts/clean_signoff.txt``). The project's own
checks on both 1.1 layouts passed, and what is now ``make
handoff-release-1.1`` built and read back the views of both
(``runs/excerpts/handoff_queue_fix.txt``). In the fresh clone of commit
453b4c8 that signed off release 1.2, the project's checks of release 1.1 passed
before its base was signed off again
(``runs/excerpts/clean_signoff_low_power.txt``). The whole sign-off of
release 1.1's stepping B was not run again there, because its layout in
that clone is byte for byte the signed-off one.

Open items
~~~~~~~~~~

* Global routing of the base ends 41 tracks over the router's adjusted
  capacity, on 40 gcell edges, since release 1.1 keeps the routing of
  release 1.0 and routes only its changed nets again (section Release 1.0).
* The loaded-drop logic (the pending mask and the BUDGET add of a dropped
  window) is exercised only by the error injection run (``make
  queue-fix-injection``), since no port stimulus within the SLOTS limit
  reaches it. The sign-off's coverage therefore misses its two lines in the
  ring buffer, and a mutant drawn there would survive the sign-off's
  benches.
* The ECO scripts share a few lines of structure with
  ``flow/slew_repair.tcl`` (keeping the clock tree, locking cells around
  legalization). No procedure holds them, because that would change the
  inputs of release 1.0's stages and force its layouts to be rebuilt and
  signed off again.
* The port-only SDC of the hand-off counts budgets from the clock edge at
  the port. The hit concentrator integration notes (section Port budgets)
  say how to shift them by the clock latency.

The surviving mutant and the CRC gate case of the equivalence self-test,
both from release 1.0, stay open in release 1.1.

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

``make signoff-release-1.1`` builds release 1.0's base, the functional ECO
and stepping B on it, runs the touch counts and the project's own checks,
and then both whole sign-offs of release 1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make signoff-release-1.1``, ``handoff-release-1.1``
     - the sign-offs and the hand-off views of release 1.1
   * - ``make queue-fix-src``, ``queue-fix-synth``
     - the patched sources under ``build/queue_fix/src`` and their synthesis
   * - ``make queue-fix-eco``, ``queue-fix-final``
     - the functional ECO on the routed base, then slew and antenna repair,
       fill and GDS, under ``build/queue_fix/eco``
   * - ``make queue-fix-stepping-b``
     - the stepping B timing round on the fixed base and its GDS, under
       ``build/queue_fix/stepping_b``
   * - ``make queue-fix-touch``, ``touch-selftest``
     - the instances that the functional ECO touched in the release 1.0
       base (at most 1%) and that stepping B touched in the fixed base (at
       most 3%), and the count on the spoiled pairs under
       ``tests/cases/touch``
   * - ``make queue-fix-checks``
     - equivalence of both layouts with the patched RTL, scan flush,
       four-state outputs, targets, and the error injection run
   * - ``make queue-fix-picture``, ``queue-fix-map``
     - the routed layout, and the ECO's cells drawn over the die


Release 1.0
-----------

Release 1.0 is the first release, on a die of 2770.32 x 1846.88 um. It
stays buildable and signed off as it was, and its RTL is the frozen RTL of
commit dc39333.

Levels and figures
~~~~~~~~~~~~~~~~~~

The levels are ``hit_concentrator`` (base) and
``hit_concentrator_stepping_b`` (stepping B). The base figures come from
its whole sign-off in record ``runs/base_classes.rst``, and those of
stepping B from record ``runs/stepping_b_release.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (84.0 MHz)
     - Stepping B (87.5 MHz)
   * - Setup slack
     - +0.916 ns
     - +0.440 ns
   * - Hold slack
     - +0.105 ns
     - +0.108 ns
   * - Hits in the least full frame
     - 60
     - 63
   * - Power at the workload (estimate)
     - 158.8 mW
     - 162.3 mW
   * - Clock-pin slew at typical
     - 117.92 ps
     - 117.93 ps
   * - Static IR drop, worst rail (estimate)
     - 0.38% (6.78 mV)
     - 0.38% (6.89 mV)
   * - Cell area
     - 1,061,955 um2
     - not recorded
   * - Instances touched
     -
     - 15 of the base's 88,421 (0.017%): 11 hold buffers added, 4 cells
       resized, none moved
   * - Global routing overflow
     - 41 tracks
     - routing frozen

Sign-off record
~~~~~~~~~~~~~~~

The whole sign-offs ran in one ``make signoff`` on the layout of commit
d45922a. The base gave SIGNOFF PASS with 29 checks and stepping B with 30
checks. ``signoff run --release`` then passed for both in the checkout of
commit ba76ad1, and the result was recorded at commit 3be14c5 (excerpts
``runs/excerpts/release_base.txt`` and
``runs/excerpts/release_stepping_b.txt``). The whole run of the base judged
the bench, mutants and coverage on the run list before ``sync_breach``
replaced its second random seed. The release runs, stepping B's whole run
and CI judged them on the release list, and passed.

Release 1.0 was not signed off again with release 1.2. Its layouts in the
fresh clone of commit 453b4c8 are byte for byte the signed-off ones.

Open items
~~~~~~~~~~

* The defect of the frame descriptor queue (section Release 1.1) is
  described for the integrator in the hit concentrator integration notes,
  section Errata of release 1.0. ``make sync-overflow`` holds ``time_sync``
  for 50 ticks behind full frames, which opens five windows 12 ticks apart,
  and it still fails on the sources of release 1.0. The run is kept out of
  the sign-off list, and ``sync_sweep`` of release 1.1 holds the same
  pattern.
* Global routing ends 41 tracks over the adjusted capacity, on 40 gcell
  edges scattered near the SRAM corners and the pin edges, where the target
  is none. Nine layouts took it from 29,044 tracks to between 23 and 103
  (``runs/base_classes.rst``), with estimates from the extraction rules,
  derived pin-access adjustments, pin edges inside a gcell, side density at
  the outer SRAMs, padding and two placement densities. Every such edge
  still has free tracks, and detailed routing ends clean.
* One mutant survives (the window-open acknowledge following its request at
  all times), because no ``time_sync`` or reset pattern reaches the case it
  changes.
* The CRC gate case of the equivalence self-test ends as an undecided proof
  that names the differing point, and it is counted as caught only in that
  form (``tools/README.rst``).

Building release 1.0
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``, ``floorplan``, ``global-place``, ``place``, ``cts``,
       ``grt``, ``route``, ``final``
     - the release 1.0 base, stage by stage, each saving its database under
       ``build/flow``
   * - ``make signoff-release-1.0``, ``handoff-release-1.0``
     - the sign-offs and the hand-off views of release 1.0
   * - ``make sync-overflow``
     - the ``sync_overflow`` run on the sources of release 1.0, which fails
   * - ``make picture``, ``picture-routed``, ``congestion-map``
     - the placement and the routed layout of the base, and the global
       router's overflow drawn over the die
