Closing the slew, clock-slew and congestion classes of the base
===============================================================

The whole sign-off of the layout of commit 44dc514
(``excerpts/signoff_44dc514.txt``) ended SIGNOFF OPEN with 27 checks passed
and two open, both on the pending list: 10 pins over the 1.5 ns slew limit at
ss_100C_1v60 (worst ``_074325_/A2``, 1.972 ns) and 37 clock pins over 150 ps
at tt_025C_1v80 (151.65 ps). Its global routing ended 29,044 tracks over the
adjusted capacity. Setup slack was +0.693 ns and hold slack +0.080 ns.

Slew
----

Every failing net was read in the routed database:

.. list-table::
   :header-rows: 1

   * - Pin
     - Driver
     - Loads
     - Routed wire
   * - ``_074325_/A2``, ``_074345_/B``, ``u_merge.queue[99]`` SCD
     - ``load_slew11667`` (buf_12) at x = 2185 um
     - 3
     - 2,639 um to x = 441 um
   * - ``_085032_/A``
     - ``rebuffer6861`` (buf_8)
     - 7
     - 2,755 um
   * - link 4 SRAM ``clk0``, ``clk1``
     - link 4's clock gate (sdlclkp_4) at (1018, 753) um
     - 3
     - 1,356 um
   * - ``antbuf*``, ``ANTENNA_181``
     - repair buffers
     - 1 to 2
     - 1,980 to 2,401 um

Three causes were found. The flow's estimates used the platform's layer
values, which put the 2.6 mm nets inside the limit, while the extraction
with the kit's slow-corner rules gives 0.55 pF on ``net11659`` and 1.99 ns at
its loads, within 0.02 ns of the sign-off's figure. The buffers and diodes of
the antenna repair came after the last repair of the flow and were never
timed. The clock tree hook that hangs each SRAM clock pin on a leaf of its
own tree read ``bufinv`` cells as buffers, found no leaf of the right
polarity under link 4's gate, and left both pins on the gate's own net across
the channel.

The fixes: every stage's estimates now follow the kit's slow-corner
extraction rules; a slew repair stage after detailed routing extracts the
routed layout with those rules and the kit's cut resistances, repairs 20%
inside the limits, and routes the changed nets again, ahead of the antenna
repair; and the hook counts ``bufinv`` as an inverter and stops the flow
rather than leave a pin on the gate's net. The stage was tried first on the
44dc514 database, where it took the 7 pins it saw down to the two SRAM clock
pins (its repair leaves clock nets alone):

::

   slew_repair: before, 7 pins over the slew limit at ss, worst 1.990 ns
   slew_repair: 90 cells added or changed, wires of 138 nets destroyed
   slew_repair: after, 2 pins over the slew limit at ss, worst 1.570 ns

Clock slew at typical
---------------------

The 37 pins sat behind the gated clock of link 5's ring buffer, on leaves
whose estimated load the tree builder had met with the platform's layer
values. With estimates from the extraction rules the same tree settings
(0.15 ns at the slow corner) gave 103 ps and 118 ps at typical on the two
layouts below, 21% or more inside the 150 ps limit, with the worst pin no
longer behind a clock gate.

Congestion
----------

The map (``congestion_44dc514.png``, grey SRAMs, red overflow) put 78.5% of
the excess in the middle channel between the SRAM columns of links 1 and 2,
13.2% in the north strip, 6.9% in the east strip and 1% between the SRAMs of
a row. Most of it (62%) was on met1, whose adjustment of 0.6 left 6 of
its 15 tracks a gcell after the rails; the router itself reported that every
overflowing edge still had free tracks. The adjustments had been taken from
another design. They are now derived in the plan's section Routing from the
pins that a gcell holds. The other changes came from reading the remaining
overflow on each map, which lay at the SRAM corners and pin edges:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Overflow (tracks)
     - Where
   * - 44dc514
     - base
     - 29,044
     - middle channel 79%
   * - 1
     - estimates from the extraction rules, derived adjustments
     - 49
     - east strip at link 3's SRAM corner, pin edges
   * - 2
     - 1, and global placement sees the adjustments
     - 97
     - west edge pins, middle channel
   * - 3
     - 1, north pin edge 0.8 um above a gcell line, 100 congestion iterations
     - 79
     - a line along the north row's pin edge in the east strip, at the edge
       of the merge room
   * - 4
     - 3, the merge room dropped (the merge sits mid-channel)
     - 32
     - link 3's SRAM corners
   * - 5
     - 4, placement at 30% density 40 um beside the outer SRAMs
     - 23
     - gcells of capacity 3 under the north row's pin edge
   * - 6
     - 5, north pin edge 0.8 um below a gcell line
     - 70
     - scattered at SRAM corners, 1 to 3 tracks each
   * - 7
     - 6, one site of padding in global placement
     - 103
     - scattered
   * - 8
     - 6, placement density 0.5
     - 41
     - scattered
   * - 9
     - 8, routability-driven placement off
     - 41
     - scattered

Layout 3 put the north row's pin edge 0.8 um above a gcell line, the rule
that the south row's top edge keeps, which left a gcell row under the pins
with 0.8 um of channel and a capacity of 3, and overflow there. Layout 6
puts it 0.8 um below a line, so that the gcells under the pins are nearly all
channel, which the floorplan check now holds for both rows. From layout 4 on,
the overflow is a few tracks at a time at scattered gcells near the SRAM
corners, and moves with each placement. Layout 8 was taken, with setup slack
+0.916 ns and hold slack +0.105 ns in the sign-off's timing groups, every
slew 23% inside its limit (worst 1.154 ns) and clock slew 118 ps at typical.
The overflow left (41 tracks, ``congestion.png``) is listed in
``signoff/pending`` with its figure and cause.

Whole sign-off
--------------

The whole sign-off of layout 8, made by ``make signoff SIGNOFF_ARGS=--record``
(``excerpts/signoff_release_base.txt``), ended SIGNOFF PASS with 29 checks
passed and none open. The placement (``placement.png``) and the routed layout
(``layout.png``) stand beside those of 44dc514 (``placement_44dc514.png``,
``layout_44dc514.png``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 44dc514
     - Release base
   * - Verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF PASS, 29 passed
   * - Setup slack, ss_100C_1v60
     - +0.693 ns
     - +0.916 ns
   * - Hold slack, ff_n40C_1v95
     - +0.080 ns
     - +0.105 ns
   * - Worst slew, ss_100C_1v60
     - 1.972 ns, 10 pins over 1.5 ns
     - 1.154 ns
   * - Worst clock-pin slew, tt_025C_1v80
     - 151.65 ps, 37 pins over 150 ps
     - 117.92 ps
   * - Global routing overflow
     - 29,044 tracks
     - 41 tracks
   * - Core-clock port skew, ss_100C_1v60
     - 0.152 ns
     - 0.125 ns
   * - Power at the workload (estimate)
     - 155.0 mW
     - 158.8 mW
   * - Static IR drop, worst rail (estimate)
     - 0.37%
     - 0.38% (6.78 mV, VDD)
   * - Cell area, wire length
     - 1,053,200 um2, 6.47 m
     - 1,062,000 um2, 6.13 m

The bench, mutant and coverage checks of this run used the run list before
``sync_breach`` replaced the second random seed. A later
``signoff run --release`` of the same layout on the release list
(``excerpts/release_base.txt``) passed all 30 checks, the recorded figures
among them.
