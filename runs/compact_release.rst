Release 1.3 compact layout and sign-off
=======================================

Release 1.3 is release 1.2's netlist in a new layout on a die 16.1% smaller
(hit concentrator plan, section Release 1.3 compact floorplan). Synthesis
with release 1.2's settings gave a netlist byte for byte release 1.2's
(64,972 cells). Release 1.2's figures below come from its whole sign-offs
in the fresh-clone ``make signoff`` of commit 453b4c8, and release 1.3's
from the whole sign-offs in the clean ``make signoff SIGNOFF_ARGS=--record``
of commit 914ce1f, unless a row names another run.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Die
     - 2770.32 x 1846.88 um, 5,116,449 um2
     - 2537.76 x 1691.84 um, 4,293,484 um2
   * - Core
     - 2749.88 x 1825.12 um, 5,018,861 um2
     - 2517.12 x 1670.08 um, 4,203,792 um2
   * - Utilization at the floorplan, taps and SRAMs (``make targets``)
     - 46.3%
     - 55.0%
   * - Utilization at sign-off
     - 51.1%
     - 60.8%
   * - Cell area at sign-off
     - 980,884 um2
     - 989,238 um2
   * - Placed cells at sign-off
     - 79,586
     - 80,275

Channels and overflow
---------------------

Widths, wire and the busiest cut come from ``scripts/channel_demand.py`` on
each routed layout. Overflow is in tracks over the router's adjusted
capacity, from its main report and its last report (after the repairs that
follow global routing).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Region
     - Width (um), 1.2 and 1.3
     - Wire (mm), 1.2 and 1.3
     - Busiest cut, 1.2
     - Busiest cut, 1.3
     - Overflow, 1.2 (main, last)
     - Overflow, 1.3 (main, last)
   * - North channel
     - 307.7, 256.2
     - 1,319.6, 1,369.5
     - 654 wires, 59%
     - 560 wires, 62%
     - 17, 11
     - 24, 18
   * - Middle channel
     - 412.4, 384.8
     - 2,773.6, 2,457.6
     - 957 wires, 65%
     - 898 wires, 63%
     - 16, 11
     - 26, 29
   * - South channel
     - 310.0, 234.1
     - 946.3, 916.6
     - 561 wires, 52%
     - 448 wires, 55%
     - 6, 3
     - 10, 10
   * - West strip, south and north rows
     - 124.7, 80.0
     - 32.9, 119.4
     - 120 wires, 33%
     - 172 wires, 74%
     - 0, 0
     - 0, 0
   * - Gap 0/1 and 4/5
     - 124.7, 62.1
     - 61.1, 75.7
     - 84 wires, 23%
     - 103 wires, 59%
     - 0, 0
     - 0, 0
   * - Gap 1/2 and 5/6
     - 124.7, 147.7
     - 163.2, 139.9
     - 266 wires, 74%
     - 226 wires, 53%
     - 15, 8
     - 5, 4
   * - Gap 2/3 and 6/7
     - 124.7, 100.3
     - 144.6, 100.7
     - 183 wires, 51%
     - 163 wires, 56%
     - 0, 0
     - 0, 0
   * - East strip, south and north rows
     - 332.1, 207.9
     - 184.1, 385.6
     - 460 wires, 48%
     - 456 wires, 77%
     - 0, 0
     - 11, 11
   * - Whole layout
     -
     - 5,657, 5,601
     -
     -
     - 54, 33
     - 76, 72

The busiest cut of a strip or a pair of gaps is that of the busier row.
Release 1.3 moves the gap traffic from the through route at gap 5/6 into
the east strip, where the register file's nets run down the east side
(391 of the 456 nets at its busiest cut), and met4 there takes 101% of its
free tracks at link 3's south-east corner. That corner holds 17 of the 72
tracks of the last report. The rest lie one to three at a time at link 5's
east side by gap 5/6, in the middle channel and in the north channel above
links 2 and 3. Every such edge still has free tracks, and detailed routing
ended with 0 violations.

Layouts
-------

Each layout ran from the floorplan to global routing with the settings of
``flow/compact/config.mk`` changed as the table gives, and was judged by the
router's last report and the congestion map (``make
compact-congestion-map``). The insertion is the tree builder's report at ss
as built.

.. list-table::
   :header-rows: 1
   :widths: 8 28 20 26 18

   * - Layout
     - West strip, gaps, east strip (um)
     - North, middle, south (um)
     - Overflow, last report
     - Insertion at ss
   * - 1
     - 100, 110 110 110, 168
     - 263, 350, 262
     - 1,687 tracks, 86% in gaps 5/6, the west strip by link 4 and the east
       strip (``runs/congestion_compact_layout1.png``)
     - 3.62 to 3.85 ns
   * - 2 (release)
     - 80, 62 148 100, 208
     - 256, 385, 234
     - 72 tracks on 65 edges (``runs/congestion_compact.png``)
     - 3.82 to 3.99 ns
   * - 3
     - 76, 62 148 94, 218
     - 263, 385, 227
     - 428 tracks, 396 in gap 6/7 (``runs/congestion_compact_layout3.png``)
     - 3.69 to 3.88 ns
   * - 4
     - 80, 62 128 100, 228
     - 256, 392, 227
     - 131 tracks, 103 in the gaps
     - 4.07 to 4.25 ns
   * - 5
     - 70, 62 148 100, 218
     - 256, 385, 234
     - 176 tracks, 98 in the middle channel and 63 in the east strip
     - 4.08 to 4.28 ns

Layout 1 gave every gap the same width. Layout 2 sized each region from
release 1.2's demand. Layouts 3, 4 and 5 each took width for the east strip
and the north channel, whose peaks in layout 2 asked for it, from gap 6/7
and the south channel, from gap 5/6, and from the west strip, and each
moved more traffic into another region than it took out. The first
detailed route of layout 2 left one antenna violation that three diode
rounds did not clear: a met4 jumper in gap 6/7 on the net of link 7's
SRAM pin ``addr0[0]``, for which the sign-off's checker gave the diodes no
credit (partial side-area ratio 4,243 against 400 in every round). The
antenna repair now puts a buffer beside such an SRAM pin from the second
round, and that net was clean after it (one diode and one buffer added).

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - ``core_clk`` buffers that the tree builder created (target at most
       3,062)
     - 2,367
     - 2,981
   * - ``core_clk`` clock wire
     - 304 mm
     - 309 mm
   * - Insertion at ss, as built
     - 3.84 to 4.04 ns
     - 3.82 to 3.99 ns
   * - Mean ``core_clk`` arrival at ss, sign-off
     - 4.064 ns
     - 3.992 ns
   * - Port register skew on ``core_clk`` at ss, sign-off
     - 0.132 ns
     - 0.072 ns
   * - Clock-pin slew at typical, sign-off
     - 106.0 ps
     - 130.9 ps

The plan's target of at most 3.6 ns of insertion is missed again. Each ring
buffer's gated registers lie on both sides of its SRAM: the seen bitmap and
the write word and address by its outer edge and the hit pipeline, the
occupancy and closed flags with the readout by the read port, and the
stored counts toward the window budget. On release 1.2's placement the
branch of link 3's gate ran 2.09 ns below the gate, because link 3's
readout had been placed 1.3 mm from its SRAM. Copies of each wide gate, one
for each group of its registers placed at the group (the prototype hook
kept in no flow), brought every gated branch within 1.07 ns of its gate
and cut the clock wire by 10% (274 against 304 mm). Over five placements a
few micrometres apart the insertion then came out 3.33 to 3.84 ns, against
3.46 to 4.04 ns with no change, so the gates stay as synthesized. The tree
builder's own spread sets the figure more than the gated branches do.

Power
-----

The power at the workload run, at the typical corner, by group (estimates,
with each SRAM at 5 mW in addition to its Liberty power):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group (mW)
     - 1.2 base
     - 1.3 base
     - 1.2 stepping B
     - 1.3 stepping B
   * - Clock network
     - 26.09
     - 25.73
     - 26.82
     - 26.45
   * - Sequential
     - 25.34
     - 25.34
     - 25.84
     - 25.84
   * - Combinational
     - 5.15
     - 5.25
     - 5.20
     - 5.31
   * - SRAMs
     - 52.02
     - 52.02
     - 52.09
     - 52.09
   * - Total (goal)
     - 108.60 (143.3)
     - 108.34 (108.6)
     - 109.94 (146.4)
     - 109.68 (109.9)
   * - Of the total: internal, switching, leakage
     - 49.76, 18.76, 0.08
     - 47.98, 20.28, 0.08
     - 50.69, 19.18, 0.08
     - 48.89, 20.72, 0.08

The release 1.3 base draws 1.5 mW more switching power and 1.8 mW less
internal power than release 1.2's, on 1% less wire, and ends 0.26 mW under
it, within its goal by 0.26 mW.

Of the 52.0 mW that the eight SRAMs draw in both releases, 40.0 mW is the
fixed estimate of 5 mW each, which the sign-off adds whatever the activity,
and 12.0 mW (1.50 mW each) comes from the SRAM's Liberty. Nearly all of that
is clock pin power: the view gives 9.59 pJ for each edge of ``clk0`` and
``clk1``, the same whether the port's chip select is asserted or not. Both
pins run on the ring buffer's gated clock, which the workload run clocks in
46.3% of the core cycles (7.78 x 10\ :sup:`7` edges a second, read from the
sign-off's activity of the 1.3 base), while ``csb0`` is asserted in 20.1% of
the cycles and ``csb1`` in 5.0%. Of the clocked cycles, 57% are therefore
idle on port 0 and 89% on port 1, and those idle edges draw 0.42 and
0.67 mW an SRAM, 8.7 mW for the eight. The chip selects' own pins add no
measurable internal power in the view. A gate that closed the SRAM clocks on
idle cycles would save up to 8.7 mW by the Liberty's figures, and would not
change the 40 mW estimate.

Timing
------

Worst slacks of the whole sign-offs in ns, setup and hold, at each corner
(5% OCV, the SRAM's delays derated by 10% from its typical view). A setup
figure is the worst of the register and the output checks.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Mode, corner
     - 1.2 base setup, hold
     - 1.3 base setup, hold
     - 1.2 stepping B setup, hold
     - 1.3 stepping B setup, hold
   * - func, ss_100C_1v60
     - +0.801, +0.325
     - +1.444, +0.460
     - +0.325, +0.325
     - +0.968, +0.460
   * - func, tt_025C_1v80
     - +4.451, +0.141
     - +4.324, +0.197
     - +4.165, +0.141
     - +4.086, +0.197
   * - func, ff_n40C_1v95
     - +4.932, +0.083
     - +4.644, +0.105
     - +4.694, +0.090
     - +4.406, +0.105
   * - shift, ss_100C_1v60
     - +5.920, +0.325
     - +5.713, +0.460
     - +5.920, +0.325
     - +5.713, +0.460
   * - shift, ff_n40C_1v95
     - +8.775, +0.083
     - +8.702, +0.105
     - +8.775, +0.090
     - +8.702, +0.105

The worst paths of the 1.3 base:

.. code-block:: text

   setup  func ss   1.4436  u_merge.finished[3]$_DFF_PP1_/Q -> u_framer.crc[7]$_DFFE_PP0P_/D
   setup  func tt   4.3239  g_link[4].u_ring_buffer.u_sram.u_macro/dout1[8] -> g_link[4].u_readout.capture[8]$_DFF_P_/D
   output func ss   2.8723  g_link[5].u_ring_buffer.write_word[20]$_DFFE_PP_/Q -> scan_out[2]
   hold   func ss   0.45998 g_link[5].u_readout.address_edge[3]$_DFFE_PP_/Q -> g_link[5].u_ring_buffer.u_sram.u_macro/addr1[3]
   hold   func ff   0.10469 hit1_valid -> g_link[1].u_capture.pin_valid_q$_DFF_PP0_/D
   hold   shift ff  0.10469 hit1_valid -> g_link[1].u_capture.pin_valid_q$_DFF_PP0_/D
   slew   func ss   1.318   clkbuf_5_0__f__000519_/Y (limit 1.497)

Stepping B's worst paths are the base's, with the setup paths at ss 0.476
ns shorter by the period (``u_merge.finished[3]`` into ``u_framer.crc[7]``
at +0.968 ns), since its round changed no cell.

The window budget's sums, release 1.2's worst setup path at ss (+0.801 ns),
have 1.444 ns or more in release 1.3. The worst now runs from the merge into
the framer's CRC. Hold at ff is worst at the hit link inputs into their
capture flops in both releases, where the input budget leaves the margin.

Sign-off
--------

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
914ce1f, with an empty build folder and an empty HOME, ran from 06:55 to
10:01 and ended with exit 0 (``runs/excerpts/clean_signoff_compact.txt``).
It built release 1.3 alone, from synthesis to stepping B's GDS in about 6
minutes, passed the touch count (0 of 80,283 instances) and every own check
(flow and floorplan checks, equivalence of both layouts with the inferred
gates standing for their enables, scan flush and capture test of both
layouts, four-state outputs, targets), and signed off both revisions one
after the other:

* The base gave SIGNOFF PASS with 29 checks from 07:03 to 08:36
  (``runs/excerpts/signoff_compact.txt``): power 108.34 mW against at most
  108.6, setup +1.444 ns at ss, hold +0.105 ns at ff, die 4,293,484 um2.
* Stepping B gave SIGNOFF PASS with 30 checks from 08:37 to 10:01
  (``runs/excerpts/signoff_stepping_b_compact.txt``): power 109.68 mW
  against at most 109.9, setup +0.968 ns at ss at 11.428 ns, hold +0.105
  ns at ff, 63 hits a frame, and its frozen check found no change of
  logic, pins, pin order, outline, placement or clock tree.

Each caught both planted faults: release 1.0's queue (the bench, run
``sync_sweep``) and a clock gate that takes another word's enable
(equivalence, 16 registers' next states differ). The lock check was not
applicable in the clone, which has no lock beside it. The record check had
no earlier figures to compare, and the run wrote them to
``runs/signoff.csv``. ``make compare-builds-compact`` found the clone's
netlist and both layouts byte for byte those of the checkout's build
(GDS header dates aside).

A first clean run, at commit 4814596, stopped at stepping B's GDS merge,
which looked for release 1.0's technology file in a build folder that held
no release 1.0. Commit 914ce1f merges it with release 1.3's own views.

``signoff run --release`` on the base, in the checkout with 4 threads on
the same layout and beside the clean run's stepping B, gave SIGNOFF PASS
with 31 checks from 08:42 to 10:32, the lock check passing and the 18
recorded figures matched (``runs/excerpts/release_compact.txt``).

The same run on stepping B was started at 10:16 and stopped at 11:03,
after the first nine of its checks had passed, because it could not end before the
release was landed. Stepping B's release run passed later, with release
1.4's work (SIGNOFF PASS, 32 checks, record Release 1.4 spare cells and
sign-off). Not
run either: the trial layouts' own ``--only`` timing and power runs (layouts 1 and 3 to 5 were judged by their overflow and
tree alone, layout 2 by the flow's timing and then the whole sign-offs).
