Release 1.2 layouts and sign-off
================================

Release 1.2 is release 1.1's function with clock gates that synthesis
infers on enable registers, in a new layout on release 1.1's outline and
pins (hit concentrator plan, sections Release 1.2 power plan to Release 1.2
layouts). This record gives the layouts that decided its settings, the
final layouts, and the whole sign-off of both revisions.

Synthesis
---------

The first synthesis with gates enabled gated 87 bits. Every register with a
reset was refused a gate, because synthesis keeps the reset synchronizers'
scan bypass, which case analysis would switch off, so each clear reaches its
reset port, and the 10 ns limit on the reset ports and the test controls'
missing input delays leave that clear untimed. Removing the reset ports'
limit alone, or the input delays alone, changed nothing; both together gave
724 gates for 9,905 bits. Synthesis now times the reset release and the test
controls itself (``tools/synth.tcl``); the layout and the sign-off read the
constraints as written.

A gate behind a ring buffer's own gate put a second gate and subtree on its
registers' path, and the tree builder balanced every branch to it. Without
such gates the netlist has 682 gates (673 inferred, and the source's nine
of the ring buffers and the framer) for 9,393 inferred bits. It leaves 116
bits in sets under four and 2,251 bits whose enable synthesis found
untimed, the hit FIFO words on ``exp_clk``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Flops behind gates
   * - Release 1.1, patched RTL
     - 71,612
     - 2,343,741
     - 4,144 (ring buffers) and 79 (framer)
   * - Release 1.2, gates also behind gates
     - 64,540
     - 2,263,920
     - 9,905 inferred
   * - Release 1.2, no gate behind another (release)
     - 64,980
     - 2,267,106
     - 9,393 inferred

Layouts
-------

Each layout below ran the flow from the floorplan to GDS in about 4 minutes
(stepping B 1 minute more). Clock tree figures are the tree builder's at ss
as built, and overflow is that of global routing. The first layout was sized
from the netlist; every later one has release 1.1's outline.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree cells
     - Insertion at ss
     - Overflow
     - Result
   * - 1: outline from the netlist (2721.36 x 1814.24 um), test enables on
       ``scan_mode``
     - 2,675
     - 3.47 to 3.64 ns
     - not read
     - 107.6 mW (``--only power``), but a smaller die and other pins
   * - 2: release 1.1's outline, pins from the pin step, gates behind gates
     - 2,554
     - 4.15 to 4.37 ns
     - 435 (69% in the middle channel)
     - frozen check: 193 pins moved
   * - 3: as 2, no gate behind another
     - 2,745
     - 3.36 to 3.52 ns
     - not routed
     - the 0.9 ns of the nested gates found
   * - 4: as 3, pins by the pin commands from release 1.0's list
     - 2,499
     - 3.50 to 3.63 ns
     - 57
     - stepping B round missed 11.428 ns by 11 ps after touching 3,175
       cells (4.00%)
   * - 5: as 4, repaired at 11.428 ns
     - 2,194
     - 3.09 to 3.26 ns
     - 64
     - stepping B 2 cells; frozen check: 211 pin shapes 5 nm off
   * - 6: pin shapes copied exactly, not fixed
     - 2,804
     - 3.63 to 3.82 ns
     - 1,206 (96% between the SRAMs of links 2 and 3)
     - window budget adders placed north of links 2 and 3
   * - 7: as 6, placement density 0.55
     - 3,029
     - 3.21 to 3.40 ns
     - 48
     - frozen check: the pin step had moved the pins again
   * - 8: as 7, pins fixed before the pin step (release)
     - 2,367
     - 3.84 to 4.04 ns
     - 33
     - see below

Layout 4 showed that the base needed margin at the stepping B period: it
met 11.904 ns by 0.41 ns in the flow but started stepping B at -0.061 ns,
and the round's repair, which keeps 0.1 ns in hand, resized and buffered
3,175 cells, over the 3% limit, and still missed. The flow of release 1.2
therefore repairs at 11.428 ns.

Layouts 6 and 7 differ in the placement density alone. At 0.5, on release
1.1's outline with a netlist 3.4% smaller, the placer put the window
budget's full adders in the strip north of links 2 and 3, and their wires
to the middle of the die ran down the channel between those SRAMs, which
took 96% of the overflow. At 0.55 they stayed in the middle.

The clock tree varied between layouts 5, 6, 7 and 8 with the same tree
settings, from 3.09 to 4.04 ns of insertion and 2,194 to 3,029 cells,
following the placement. Looser slew (0.20 ns at ss), looser skew (0.5 ns),
buffer spans of 400 um, larger tree cells and copies of gates, each tried on
the placements of layouts 1 and 2, gave no earlier tree and no less wire.
The deepest branches of layout 8 are those of the ring buffers' own gates,
whose 518 registers each spread over up to 2.3 mm, and of a few inferred
gates that serve registers of several links (the readout queue writes).

Release layouts
---------------

Layout 8 is the release base. Stepping B's round on it (``eco/round.tcl``)
started at +0.348 ns of setup slack at 11.428 ns by its own extraction and a
hold slack of +0.083 ns at ff, under its 0.1 ns aim, and buffered and
resized 10 cells for hold (0.013% of 79,594 instances, limit 3%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 base
     - Release 1.2 base
     - Source
   * - Core clock tree cells, as built
     - 3,062 (release 1.0 tree)
     - 2,367
     - tree builder's report
   * - Clock gates
     - 9
     - 682 (673 inferred)
     - the flow's clock report
   * - Insertion at ss, as built
     - 3.20 to 3.28 ns
     - 3.84 to 4.04 ns
     - tree builder's report
   * - Mean core clock arrival at ss, sign-off
     - 3.369 ns
     - 4.064 ns
     - whole sign-offs
   * - Spread of the core flops' arrivals at ss
     - 0.421 ns
     - 0.497 ns
     - ``make targets``, ``make low-power-targets``
   * - Clock-pin slew at typical, sign-off
     - 117.9 ps
     - 106.0 ps
     - whole sign-offs
   * - Global routing overflow
     - 41 tracks
     - 33 tracks on 31 edges
     - the router's last report, ``runs/congestion_low_power.png``
   * - Cell area at sign-off
     - 1,070,021 um2
     - 980,884 um2
     - whole sign-offs
   * - Wire length
     - 6,265,965 um
     - 5,657,134 um
     - whole sign-offs

Sign-off
--------

One ``make signoff SIGNOFF_ARGS=--record``, started at commit 0720d50 with
the release 1.2 build folder empty (release 1.0 and 1.1 stages up to date),
rebuilt release 1.2 in about 6 minutes, byte for byte the DEFs and netlist
of the build before it, ran the touch count and the project's own checks
(all passing) and the two whole sign-offs one after the other.

The base gave SIGNOFF PASS with 31 checks passed in 65 minutes
(``runs/excerpts/signoff_low_power.txt``):

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 763 s
   PASS  slack        42 of 42 items passed, 2224 s
   PASS  power        5 of 5 items passed, 2342 s
   PASS  faults       2 of 2 items passed, 1047 s
   figures: ... power_mw=108.6 period_ns=11.904 setup_slack_ns=0.80076 hold_slack_ns=0.083121 ...
   SIGNOFF PASS hit_concentrator_low_power: 31 passed; not applicable: rebuilt, levels, record

Both faults were caught: the planted clock gate enable by equiv (16 of
19,155 registers' next states differ, those of the t0 word that took the
other word's enable), and release 1.0's queue by the bench (``sync_sweep``).

Stepping B of release 1.2 gave SIGNOFF PASS with 31 checks passed in 77
minutes, the last 28 of them beside the base's release run
(``runs/excerpts/signoff_stepping_b_low_power.txt``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 811 s
   PASS  slack        42 of 42 items passed, 1971 s
   PASS  power        5 of 5 items passed, 2212 s
   PASS  faults       2 of 2 items passed, 1086 s
   figures: bench_frame_hits=63 ... power_mw=109.94 period_ns=11.428 setup_slack_ns=0.32476 hold_slack_ns=0.090178 ...
   SIGNOFF PASS hit_concentrator_stepping_b_low_power: 31 passed; not applicable: rebuilt, levels, record

Its frozen check held logic, pins, pin order, outline, placement and clock
tree to the release 1.2 base, with 5 cells added and 5 resized, and the
same two faults were caught.

``signoff run --release`` on the base, with 4 threads after the record,
gave SIGNOFF PASS with 32 checks, its recorded figures matched
(``runs/excerpts/release_low_power.txt``). The same run on stepping B was
first started beside it; with both side by side the machine reached 44.2 GB
of its 47 GB, so it was stopped after 9 checks had passed. Run again alone
with 7 threads, from the same layout and at commit b61a92c, it gave SIGNOFF
PASS with 32 checks in 72 minutes, its recorded figures matched
(``runs/excerpts/release_stepping_b_low_power.txt``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 997 s
   PASS  faults       2 of 2 items passed, 1124 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_frame_hits=63 ... power_mw=109.94 period_ns=11.428 setup_slack_ns=0.32476 hold_slack_ns=0.090178 ...
   SIGNOFF PASS hit_concentrator_stepping_b_low_power: 32 passed; not applicable: rebuilt, levels

A fresh clone of commit 453b4c8, with an empty build folder and an empty
HOME, then ran one ``make signoff`` (no ``--record``, so the record check
compared its figures with ``runs/signoff.csv``) from start to end in
11,135 s, exit 0 (``runs/excerpts/clean_signoff_low_power.txt``). It
built release 1.0's base and release 1.1's fixed base, which release 1.2
takes its patched sources and pin places from, then release 1.2 and its
stepping B round, passed the touch count (10 instances) and the own checks
(flow and floorplan checks, equivalence of both layouts, scan flush of
both, capture test of both, four-state outputs, targets), and ran the two
whole sign-offs one after the other:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 1023 s
   PASS  slack        42 of 42 items passed, 3092 s
   PASS  faults       2 of 2 items passed, 1357 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hit_concentrator_low_power: 31 passed; not applicable: lock, rebuilt, levels
   PASS  frozen       6 of 6 items passed, 1109 s
   PASS  slack        42 of 42 items passed, 2310 s
   PASS  faults       2 of 2 items passed, 1190 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hit_concentrator_stepping_b_low_power: 31 passed; not applicable: lock, rebuilt, levels

The lock check is not applicable in a clone that has no copy of the lock
beside it; ``signoff run --only lock`` in the checkout at the same commit
passed for both configurations. The base's run took 87 minutes (65 in
the recorded run; for its first 40 minutes the checkout's build and the
clone's release 1.1 checks ran beside it) and stepping B's 85 (77), both
with 7 threads. ``make queue-fix-stepping-b`` in the clone and
``make compare-builds`` against a checkout of the same commit built from
an empty build folder then found all 15 compared files the same: release
1.0's DEF, database and GDS, release 1.1's netlist and both its layouts,
and release 1.2's netlist and both its layouts (GDS header dates aside).

Capture test of the clock gates
-------------------------------

``make low-power-capture`` (``scripts/capture_enables.py`` with z3 4.13.3)
took each 1.2 layout's netlist and asked, for every clock gate, whether a
scan pattern finds its enable stuck at 0 and stuck at 1: flops loaded by
the chains and inputs free, ``scan_enable`` 0 and ``scan_mode`` 1, one
capture edge, and some flop behind the gate that would capture a value
other than its own. Both layouts, as built at commit 0720d50, gave the
same answer in about 15 seconds each (``build/low_power/dft/capture``
and ``capture_b``, ``gates.txt`` one line a gate):

.. code-block:: text

   capture_enables: 682 clock gates, 13600 flops and 16 other clock loads behind them
   capture_enables: 9 gates held open in capture by their test enable, their 18 enable faults not testable: 9 allowed (*.u_clock_gate.u_cell), 0 not
   capture_enables: 673 gates tested, 1266 of 1346 enable stuck-at faults detected, 80 redundant (no capture state makes them change a flop), 0 undecided
   capture_enables: redundant stuck at 1 (gate open): 80 gates of 16 flops, first \clockgate$_572
   capture_enables: PASS

The 80 redundant faults are the event counters' gates stuck open: a counter
loads on a clear or a count (hit concentrator interface specification,
section Registers), and otherwise its next state is its own value, so a
gate that never shuts changes nothing a test can see and costs only power.
The nine gates held open are the RTL's own (the ring buffers' and the
framer's), whose test enable is ``scan_mode``; their enables go untested in
capture, which stands open in the README. The 16 other clock loads are the
SRAM clock pins behind the ring buffers' gates. The self-test moves one
inferred gate's test enable to ``scan_mode`` in the placed netlist, and the
check then names it and fails.

Timing
------

Worst slacks of the whole sign-offs in ns, setup and hold, at each corner
(5% OCV, the SRAM's delays derated by 10% from its typical view):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base setup
     - Base hold
     - Stepping B setup
     - Stepping B hold
   * - func, ss_100C_1v60
     - +0.801
     - +0.325
     - +0.325
     - +0.325
   * - func, tt_025C_1v80
     - +4.451
     - +0.141
     - +4.165
     - +0.141
   * - func, ff_n40C_1v95
     - +4.932
     - +0.083
     - +4.694
     - +0.090
   * - shift, ss_100C_1v60
     - +5.920
     - +0.325
     - +5.920
     - +0.325
   * - shift, ff_n40C_1v95
     - +8.775
     - +0.083
     - +8.775
     - +0.090

The hold slacks at ss were read again from the sign-off reports of the
fresh-clone ``make signoff`` of commit 453b4c8. Both revisions give
0.32496 ns for hold at ss in both modes, on the path from
``g_link[4].u_readout.address_corner[4]`` to its SRAM's ``addr1[4]``, which
the timing round does not touch. Stepping B's setup at ss is 0.32476 ns, on
the window budget's ``job[23]`` to ``bin_4[108]``. The two agree to three
places by chance, and the table stands.

The worst setup paths of the base at ss are the window budget's sums
(``job`` to ``bin_4``, +0.801 ns) and the cable offset into the hit
pipeline's lookup (+0.985 ns); its worst hold paths at ff are the hit
inputs into the capture flops (+0.083 ns, ``hit0_data[4]``) and the SRAM
input registers of link 4. No clock gate's enable is among them: the
worst enable slack is +1.668 ns of setup at ss (the ring buffer gate of
link 5) and +0.380 ns of hold at ff (an inferred gate of link 1's readout),
from ``scripts/gate_slacks.py`` on the sign-off's timing tables
(``runs/excerpts/gate_slacks_low_power.txt``).

.. code-block:: text

   slack (ns)  check      startpoint -> endpoint
       0.8008  setup      u_window_budget.job[23]$_DFF_P_/Q -> u_window_budget.bin_4[108]$_DFF_P_/D
       0.8789  setup      u_window_budget.job[22]$_DFF_P_/Q -> u_window_budget.bin_4[123]$_DFF_P_/D
       0.9847  setup      u_register_file.g_link[7].offset_q[1]$_DFFE_PP0P_/Q -> g_link[7].u_hit_pipeline.lookup_time[13]$_DFF_P_/D
       1.1146  setup      u_merge.finished[7]$_DFF_PP1_/Q -> u_framer.crc[27]$_DFFE_PP0P_/D
       0.0831  hold       hit0_data[4] -> g_link[0].u_capture.pin_data_q[4]$_DFF_P_/D
       0.0913  hold       g_link[4].u_hit_pipeline.hit_time[10]$_DFF_P_/Q -> g_link[4].u_ring_buffer.write_word[10]$_DFFE_PP_/D
       0.0914  hold       g_link[4].u_readout.address_corner[4]$_DFFE_PP_/Q -> g_link[4].u_ring_buffer.u_sram.u_macro/addr1[4]

The worst paths of stepping B at 11.428 ns are the same (the budget sums at
+0.325 ns, the cable offset at +0.509 ns; hold +0.090 ns at
``hit0_data[23]``), and its worst enable slacks +1.192 ns of setup and
+0.380 ns of hold (``runs/excerpts/gate_slacks_stepping_b_low_power.txt``).

Power
-----

Power at the workload, typical corner, from the whole sign-offs (the SRAMs
at 5 mW each with their Liberty power, so an estimate). Release 1.1's
figures are its recorded whole sign-offs (``runs/queue_fix_release.rst``).

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 1.1 base
     - 1.2 base
     - 1.1 stepping B
     - 1.2 stepping B
   * - Clock network
     - 39.06
     - 26.09
     - 40.37
     - 26.82
   * - Sequential
     - 61.60
     - 25.34
     - 63.63
     - 25.84
   * - Combinational
     - 6.61
     - 5.15
     - 6.67
     - 5.20
   * - Macro (eight SRAMs, 40.0 of it at 5 mW each)
     - 52.03
     - 52.02
     - 52.10
     - 52.09
   * - Leakage, included above
     - 0.08
     - 0.08
     - 0.08
     - 0.08
   * - Total
     - 159.30
     - 108.60
     - 162.77
     - 109.94

By unit, the instance reports summed by ``scripts/power_by_unit.py``
(cells only; the 40.0 mW of the SRAMs' sign-off allowance is not in an
instance). Numbered cells are the clock tree and the logic that synthesis
names by number.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - 1.1 base
     - 1.2 base
     - 1.1 stepping B
     - 1.2 stepping B
   * - Numbered cells (clock tree and unnamed logic)
     - 45.61
     - 31.19
     - 46.98
     - 31.97
   * - Ring buffers, their SRAMs' Liberty power included
     - 19.08
     - 19.05
     - 19.20
     - 19.17
   * - Register file, t0 tables, masks and offsets
     - 14.21
     - 0.00
     - 14.80
     - 0.00
   * - Prefetch FIFOs
     - 7.96
     - 0.50
     - 8.28
     - 0.50
   * - Readout
     - 7.21
     - 3.08
     - 7.50
     - 3.20
   * - Hit FIFOs
     - 6.93
     - 5.98
     - 7.00
     - 6.00
   * - Event counters
     - 5.09
     - 0.14
     - 5.30
     - 0.14
   * - Window budget
     - 4.10
     - 3.79
     - 4.27
     - 3.95
   * - Hit pipelines
     - 3.28
     - 3.29
     - 3.41
     - 3.41
   * - Merge
     - 3.09
     - 0.34
     - 3.21
     - 0.36
   * - Register file, the rest
     - 1.35
     - 0.06
     - 1.41
     - 0.06
   * - Link captures, framer, window control and timer, AHB-Lite slave,
       synchronizers
     - 1.39
     - 1.16
     - 1.41
     - 1.17

The clock gates gave all of the saving, as the plan expected. The
sequential group fell by 36.3 mW: the register file's t0 tables, masks and
offsets (14.2 mW in release 1.1) and the event counters (5.1 mW) now draw
almost nothing, and the prefetch FIFOs fell from 8.0 to 0.5 mW. The clock
network fell by 13.0 mW, since the leaves behind closed gates are quiet,
although the tree is deeper. No other lever was taken.

