Hit concentrator integration notes
==================================

The hit concentrator core is one flat hard block (``hit_concentrator``) in
sky130A with the ``sky130_fd_sc_hd`` cells and eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` SRAMs. In releases 1.3 and 1.4 the die
is a 2537.76 x 1691.84 um rectangle (releases 1.0 to 1.2: 2770.32 x 1846.88 um)
with signal pins on all four edges, one supply domain (``VDD`` and ``VSS``)
and three asynchronous clocks. You place it inside the pad ring with the
hit link receivers to the west and south, the serializer to the east, and
the AHB-Lite bridge, time sync, clocks, resets and test controls to the
north. The behaviour at the ports and registers is given in the hit
concentrator interface specification, and the design behind it in the hit
concentrator plan.

Release 1.5's figures come from its whole sign-off in the clean ``make
signoff`` of commit 68ed02c (record Release 1.5 quarter sweep and sign-off
in ``runs/``). Release 1.4's figures come from its whole sign-off in the clean ``make signoff``
of commit 58e15c9 (record Release 1.4 spare cells
and sign-off in ``runs/``). The other figures in these notes come from the
whole sign-off of each release 1.3 revision in the clean ``make signoff``
of commit 914ce1f (record Release 1.3 compact layout and sign-off), where
they differ from release 1.2. Release 1.2's own figures stand in its
record, and those of releases 1.1 and 1.0 in theirs.

Figures that rest on the SRAM's typical-only view are estimates. This holds
for the power and IR drop figures, and for every timing arc through an SRAM,
because the SRAM's delays at the slow and fast corners are its typical
delays derated by 10%.


Release 1.5
-----------

Release 1.5 is release 1.4 with the quarter sweep of the hit concentrator
plan, section Release 1.5 quarter sweep, made by spare cells and new metal
on release 1.4's routed layout. A hit of a window whose open a reset absorbed
is no longer sent in a later window (hit concentrator interface
specification, section Resets). Every cell keeps its master and place, so
release 1.5 is pin-compatible with releases 1.4 and 1.3 and has release
1.4's base layers.

* The outline, pins, pin order, SRAM places, supply grid and clock tree are
  release 1.4's. The sign-off holds pins, pin order, outline, placement and
  clock tree to release 1.4's routed layout (its ``frozen`` check), and adds,
  removes and resizes no cell.
* The frame format and the clock gates are release 1.4's. Two spare flops
  now hold the window control's ``single_open_before_n`` and ``sweep`` and
  keep their spare names (``spare_m0_22_sdfrtp_1`` and
  ``spare_m0_23_sdfrtp_1``), and they stand in one of the core clock's scan
  chains, which is two flops longer. Your test patterns must come from the
  release 1.5 netlist, because 96 spare cells now carry logic.
* Time the chip with release 1.5's hand-off views. The clock tree is
  release 1.4's, whose mean ``core_clk`` arrival at the flops is 3.799 ns
  at ss_100C_1v60.
* Power at the workload is 108.59 mW against release 1.4's 108.53 mW and
  the goal of at most 108.6 mW. The sweep opens the ring buffers' clock
  gates for one cycle after each resync.

Release 1.5 has no stepping B.

Release 1.4
-----------

Release 1.4 is release 1.3's function and netlist on release 1.3's die,
with spare cells through the core for later changes of metal only. It is
pin-compatible with release 1.3. You place it in the same spot of your
floorplan and route to the same pins, and nothing at the block's boundary
changes.

* The outline, every signal pin's edge, layer, place and order, the supply
  pins, the SRAM places and the supply grid are release 1.3's. The sign-off
  holds pins, pin order and outline to release 1.3's routed base (its
  ``frozen`` check), and ``make spare-ci-flow`` holds the SRAMs' places and
  orientations and every strap, ring and rail of both supplies to release
  1.3's floorplan.
* The registers, the frame format, the clock gates and the scan chains'
  lengths and ports are release 1.3's. The chains are stitched again by
  location, so your test patterns must come from the release 1.4 netlist.
* Time the chip with release 1.4's hand-off views. On ``core_clk`` the mean
  arrival at the flops is 3.799 ns at ss_100C_1v60 (release 1.3:
  3.992 ns).
* The 2,257 spare cells are tied and drive nothing. They draw no switching
  power, and the netlist carries them as ``spare_*`` instances.

Release 1.4 has no stepping B. Stepping B of the compact die with spares
comes with the next release, as a change of metal only on release 1.4's
base layers.

Release 1.3
-----------

Release 1.3 is release 1.2's function and netlist in a new layout on a die
16.1% smaller, for a new chip top. The function, the registers, the frame
format, the clock gates and the scan structure are release 1.2's. The block
is not pin-compatible with release 1.2, and you change the following.

* The outline is 2537.76 x 1691.84 um (4,293,484 um2), against 2770.32 x
  1846.88 um. Cut the block's place in your floorplan to the new abstract.
* Every signal pin keeps its edge, its layer and its place in release 1.2's
  order along the edge, but its coordinates change (section Pins). Route
  your pad ring and top-level wires to the new pin places, which the
  abstract of ``make handoff`` gives exactly.
* The supply pins stand where the straps meet the die edges, as before, but
  at the new outline: 612 shapes on ``VDD`` and 616 on ``VSS``, against 672
  each.
* Time the chip with release 1.3's hand-off views. On ``core_clk`` the mean
  arrival at the flops is 3.992 ns at ss_100C_1v60 (release 1.2: 4.064 ns),
  and every budget that you shift by the block's latency takes the new
  figure (section Port budgets).
* The chains are stitched again by location, with release 1.2's lengths but
  a new order of flops, so your test patterns must come from the release
  1.3 netlist.

==============================  ==============  ==============
Power at the workload           84.0 MHz        87.5 MHz
==============================  ==============  ==============
Release 1.0                     158.8 mW        162.3 mW
Release 1.1                     159.3 mW        162.8 mW
Release 1.2                     108.6 mW        109.9 mW
Release 1.3                     108.3 mW        109.7 mW
Release 1.4                     108.5 mW        none
==============================  ==============  ==============


Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function with clock gates on
its enable registers. It draws less power and keeps release 1.1's die,
core, pins, pin order, pin layers, SRAM places, supply pins and grid, so
you change nothing at the pins to take it in place of release 1.1. The
function, the registers and the frame format are release 1.1's.

What changes for you is timing and test:

* The clock trees are new. On ``core_clk`` the mean arrival at the flops is
  4.064 ns at ss_100C_1v60 (release 1.1: 3.369 ns), so every budget that
  you shift by the block's latency (section Port budgets) takes the new
  figure, and you time the chip with release 1.2's hand-off views, not
  release 1.1's.
* The 673 inferred gates open while the chains shift, through
  ``scan_enable``. In capture (``scan_mode`` at 1, ``scan_enable`` at 0)
  each gated register loads only when its functional enable is true, so
  your test patterns must come from the release 1.2 netlist.

Revisions and hand-off views
----------------------------

Release 1.4 is delivered as one revision at 84.0 MHz (11.904 ns), built by
``make spare-final`` into ``build/spare/flow``, with its views in
``build/handoff/spare`` from ``make handoff``. Its SLOTS register takes its
reset value of 60, as release 1.3's base does.

Two revisions are delivered in release 1.3. They share the function, the
floorplan, the SRAM placement, the pins, the power grid and the clock tree,
so one chip floorplan serves both. The base is a new layout of release
1.2's netlist on the compact outline. Stepping B
is that base after a timing ECO round of cell resizing and buffer
insertion, which may touch at most 3% of its instances, and its frozen
check compares logic, pins, outline, placement and clock tree with the
base.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Item
     - Base
     - Stepping B
   * - Core clock
     - 84.0 MHz (11.904 ns)
     - 87.5 MHz (11.428 ns)
   * - Output line rate
     - 3.36 Gb/s
     - 3.50 Gb/s
   * - SLOTS register
     - 60, the reset value
     - 63, written by software after each ``core_rst_n``
   * - Built by
     - ``make compact-final``
     - ``make compact-stepping-b``
   * - Layout
     - ``build/compact/flow/final.*``
     - ``build/compact/stepping_b/final.*``
   * - Hand-off views
     - ``build/handoff/compact``
     - ``build/handoff/compact_stepping_b``
   * - Instances
     - 80,283, a new layout
     - none of the base's touched
   * - Setup slack at ss
     - +1.444 ns
     - +0.968 ns
   * - Hold slack at ff
     - +0.105 ns
     - +0.105 ns
   * - Power at the workload
     - 108.3 mW
     - 109.7 mW
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The base ships first, because the trigger board's receiver is qualified at
3.36 Gb/s only. Use stepping B once the receiver has been requalified at
3.50 Gb/s. With either revision SLOTS must not exceed the value in the
table, since a frame of SLOTS + 3 words must fit in a window of 63.50 core
cycles at 84.0 MHz and 66.15 at 87.5 MHz.

``make handoff`` builds the views of both revisions from their layouts, and
each folder holds the same set.

==========  ==================================================================
View        Contents
==========  ==================================================================
GDS         the whole layout, merged with the SRAMs and the metal fill
LEF         abstract with the outline, signal and supply pins and
            obstructions
Liberty     timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
Netlist     Verilog of the routed design, once without and once with the
            supply pins
SPEF        extracted parasitics, one file for each corner
SDC         constraints of the ``func`` and the ``shift`` mode
==========  ==================================================================


Pins
----

The 346 signal pins stand on the four edges, in release 1.2's order along
each edge. ``flow/compact/pins.tcl`` carries each pin's place from release
1.2's layout over to the new outline piecewise between the SRAM edges, and
then spreads crowded pins to a least pitch of 2.76 um (6 met2 tracks) on
the north and south edges and 2.72 um (4 met3 tracks) on the west and east
edges. The frame output is centred on the middle channel. The exact pin
rectangles are in the LEF that ``make handoff`` writes. Pins on the west
and east edges are on met3 and those on the north and south edges on met2,
as before.

The spans below are those of the pins' centres in release 1.3, in um from
the lower left corner of the die, with release 1.2's beside them. The south
groups stay under the SRAMs of links 4 to 7.

=====  ====  ====================  ====================  ====================================
Edge   Pins  Release 1.3 (um)      Release 1.2 (um)      Ports
=====  ====  ====================  ====================  ====================================
west   25    y 1566.4 to 1633.0    y 1718.0 to 1776.5    ``hit0_valid``, ``hit0_data[23:0]``
west   25    y 1452.1 to 1517.4    y 1583.4 to 1616.0    ``hit1_valid``, ``hit1_data[23:0]``
west   25    y 1076.1 to 1297.1    y 1155.0 to 1384.8    ``hit2_valid``, ``hit2_data[23:0]``
west   25    y 1005.4 to 1073.4    y 1121.0 to 1153.6    ``hit3_valid``, ``hit3_data[23:0]``
south  25    x 500.7 to 567.0      x 591.8 to 613.9      ``hit4_valid``, ``hit4_data[23:0]``
south  25    x 1043.0 to 1109.3    x 1196.2 to 1218.3    ``hit5_valid``, ``hit5_data[23:0]``
south  25    x 1670.5 to 1736.7    x 1800.7 to 1822.8    ``hit6_valid``, ``hit6_data[23:0]``
south  25    x 1991.1 to 2140.2    x 2099.7 to 2243.2    ``hit7_valid``, ``hit7_data[23:0]``
east   35    y 788.5 to 880.9      y 1153.6 to 1199.9    ``out_data[31:0]``, ``out_valid``,
                                                         ``out_start``, ``out_end``
north  86    x 20.0 to 2511.4      x 2.1 to 2699.5       AHB-Lite slave (``ahb_*``)
north  9     x 1245.0 to 2349.0    x 1331.5 to 2490.7    ``time_sync``, the clocks, the
                                                         resets, ``scan_mode``,
                                                         ``scan_enable``
north  16    x 215.1 to 2390.4     x 259.7 to 2522.9     ``scan_in[7:0]``, ``scan_out[7:0]``
=====  ====  ====================  ====================  ====================================

The constraints take every input as driven by ``sky130_fd_sc_hd__buf_4`` and
every output as loaded with 20 fF, with at most 1.5 ns transition. Every
output is driven straight from a flop. Place your receivers and drivers so
that their wires to the pins stay within that drive and load, or time the
chip with the block's netlist and SPEF.


Clocks
------

The three clocks are mutually asynchronous, and the block needs no phase
relation between them. Every crossing is synchronized inside the block, and
its paths are bounded by a 10 ns maximum delay with no hold check. The core
clock is a fortieth of the output line rate. One ``exp_clk`` cycle is one
tick, so a window of 32 ticks lasts 755.9 ns. In the ``shift`` mode every
clock runs at 50 ns.

========================  ===========  =========  ===========  ===========
Clock                     Period (ns)  Frequency  Setup        Hold
                                       (MHz)      uncertainty  uncertainty
                                                  (ns)         (ns)
========================  ===========  =========  ===========  ===========
``core_clk``              11.904       84.0       0.35         0.05
``core_clk``, stepping B  11.428       87.5       0.35         0.05
``exp_clk``               23.623       42.33      0.6          0.05
``fabric_clk``            20.0         50         0.6          0.05
========================  ===========  =========  ===========  ===========

``core_clk`` runs the hit pipelines, ring buffers, readout, merge, framer and
registers, ``exp_clk`` the link capture and window timer, and ``fabric_clk``
the AHB-Lite slave. The clock trees were built for 0.15 ns slew at the
slow corner, and the sign-off holds every clock pin to 150 ps at the typical
corner, where the release 1.3 base reaches 130.9 ps (release 1.2:
106.0 ps). In its sign-off ``core_clk`` had 3.992 ns mean latency at
ss_100C_1v60 (release 1.2: 4.064 ns), and its port registers 0.072 ns
skew. Clock gates (``sky130_fd_sc_hd__sdlclkp``) stand on
the ring buffer logic of each link, which also clocks its SRAM, and on the
framer, and in release 1.2 in front of 9,393 further flops with enables
(673 gates, 672 on ``core_clk`` and one on ``fabric_clk``).


Time sync
---------

Your board must keep to the pulse length and spacing rule of the hit
concentrator interface specification, section Time sync. The rule applies to
every resync that can close windows, which is an accepted time sync or a
release of ``exp_rst_n``. A board that keeps its time syncs apart but pulses
``exp_rst_n`` between them can therefore break it. A sync on ticks 1 to 11
after a window opens is ignored. With the rule kept no frame is lost.

A board that breaks the rule can make the block drop frames, following the
rules of the hit concentrator interface specification, section Time syncs
closer than 24 ticks. A dropped frame is left out whole, and every frame
that goes out is complete and correct, so your receiver never has to discard
a frame because of a drop. With SLOTS within its limit only the frames of
blank windows are dropped, so no hit is lost. The block recovers by itself,
and no reset is needed.

A window's frame is dropped when it finds four frames waiting, even if the
oldest of them starts in that cycle, two core cycles before its header
appears. Release 1.0 kept such a window's frame, so release 1.1 can drop
frames at 18 to 22 ticks, where release 1.0 queued four frames in
simulation and lost none. A board that lost no frame below 24 ticks with
release 1.0 can therefore lose frames with release 1.1.

Your receiver finds the drops in the frame sequence number of each header,
which counts window closes, dropped ones included. A step of k + 1 from one
frame to the next means that the k windows closed between those two frames
lost their frames, in the order in which they closed. The stream tells you
how many windows were lost but not always which.

* Their window numbers follow from the frames on either side of the gap
  only when no resync lies inside it. A dropped window is most often the
  window 0 that a time sync opened, and when that frame is lost the window
  numbers restart without a frame that has the first bit set.
* A ``core_clk`` reset restarts the sequence number at 0, which looks like
  a gap. Your receiver must learn of these resets from the board.
* The stored hits of a dropped window are added to the BUDGET counter of
  their link, on top of the hits cut by the slot budget, and the counter
  cannot tell the two apart. A dropped blank window adds nothing, so with
  SLOTS within its limit BUDGET counts slot-budget cuts alone.


Port budgets
------------

The budgets of both modes are set in ``constraints/common.sdc``. The
sign-off checks them against the ``[[timing.port]]`` entries of the locked
limits (``signoff/hit_concentrator_compact.limits.toml`` in release 1.3) and
of the configurations of each release, in release 1.3
``signoff/hit_concentrator_compact.toml`` and
``signoff/hit_concentrator_stepping_b_compact.toml``. A budget is the delay outside
the block, counted from the clock edge as it arrives at the block's
registers (the mean arrival of its tree) rather than at the clock pin. At
chip level every budget is therefore shifted by the block's own clock
latency, which is 3.992 ns on ``core_clk`` at ss_100C_1v60 in the release
1.3 base's sign-off (4.064 ns in release 1.2's, 3.345 ns in release 1.0's). The netlist with its SPEF and the Liberty views of
``make handoff`` include the latency. The SDC of the hand-off views gives
the budgets from the clock edge at the port, so if you time the block flat
with that SDC, shift its port delays by the latency first (the hand-off
views' notes give the figures).

===================================  ==========  =========  ================
Ports                                Clock       ``func``,  ``shift``, max
                                                 max        and min
===================================  ==========  =========  ================
``hit*``, ``time_sync``              exp_clk     in 10.6    in 10.6, 0
``out_*``                            core_clk    out 4.76   out 20.0, 0
AHB-Lite inputs                      fabric_clk  in 10.0    in 10.0, 0
AHB-Lite outputs                     fabric_clk  out 10.0   out 10.0, 0
``scan_in[5:0]``, ``scan_out[5:0]``  core_clk    4.76       10.0, 10.0
``scan_in[6]``, ``scan_out[6]``      exp_clk     9.45       10.0, 10.0
``scan_in[7]``, ``scan_out[7]``      fabric_clk  8.0        10.0, 10.0
``*_rst_n``                          own clock   10.0       held at 1
``scan_mode``, ``scan_enable``       static      held at 0  held at 1
===================================  ==========  =========  ================

Figures are in ns, and the minimum delays in the ``func`` mode are 0. The
frame output and the core clock scan ports get 40% of the core period, which
is 4.57 ns in stepping B. In the ``func`` mode the scan ports carry no
function and get 40% of their clock, as the frame output does, while in the
``shift`` mode the tester drives and strobes them 10 ns from the clock. A
reset pin is bounded by a 10 ns maximum delay to the first stage of its
synchronizer, with no hold check.


Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a 2-stage synchronizer on its own clock. The rules below
are those of the hit concentrator interface specification, section Resets,
which also gives what a reset in the middle of traffic does.

* Hold every reset low for at least 8 ``exp_clk`` cycles (189 ns) with all
  three clocks running. One length serves all three, and it is derived in
  the hit concentrator plan, section Minimum reset length.
* The order of the three resets is free. Resets asserted together or
  overlapping in any order give the union of their effects, so at power-up
  you can assert all three together and release them in any order.
* Keep every reset released (1) in the ``shift`` mode. ``scan_mode`` takes
  the reset synchronizers out, so a reset pin would clear its flops in the
  middle of a shift.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Clock
     - First transfer after the release
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - The bus master leaves the first two ``fabric_clk`` cycles idle. An
       access in them completes as a zero-wait OKAY with no effect. One in
       the third cycle is lost as well when ``fabric_rst_n`` rises within the
       recovery time of the reset synchronizer's first flop before an edge,
       so that the release is taken one edge late. From the fourth cycle on
       every access takes effect.
   * - ``core_rst_n``
     - ``core_clk``
     - Address phases taken at the first three ``fabric_clk`` edges after
       ``core_rst_n`` rises end with ERROR, the fourth to the sixth may end
       either way, and from the seventh edge accesses are executed. The
       first frame has sequence number 0. Software writes SLOTS again for
       stepping B.
   * - ``exp_rst_n``
     - ``exp_clk``
     - The window timer restarts at window 0, and the first frame that can
       carry hits is that of window 4.


Supplies and power grid
-----------------------

The block has one supply domain. The standard cells' ``VPWR`` and ``VPB``
and the SRAMs' ``vccd1`` join ``VDD``, and ``VGND``, ``VNB`` and ``vssd1``
join ``VSS``, so the SRAMs are fed through the block's own pins.
``flow/supply_pins.tcl`` puts a pin wherever a strap of the grid meets the
die edge. You connect the pad ring's core supply to these pins along every
edge.

=======  ==========================  ==================  =====================
Pin      Voltage (ss, tt, ff)        Pins at release     Pin shapes
=======  ==========================  ==================  =====================
``VDD``  1.60 V, 1.80 V, 1.95 V      one, 612 shapes     1.6 x 4.0 um at each
                                                         strap end, met5 on
                                                         the west and east
                                                         edges, met4 on the
                                                         north and south
``VSS``  0 V                         one, 616 shapes     as ``VDD``
=======  ==========================  ==================  =====================

The grid is built by ``flow/pdn.tcl``. Signals are routed on met1 to met4
only, and met5 over the block carries the block's own straps.

==============  ==========  =========  ========  ============================
Layer           Direction   Width      Pitch     Use
==============  ==========  =========  ========  ============================
met1            horizontal  0.48 um    row       standard-cell rails
met4            vertical    1.6 um     27.14 um  core straps, out to the north
                                                 and south edges
met5            horizontal  1.6 um     27.2 um   core straps, out to the west
                                                 and east edges, and straps
                                                 across each SRAM
met4 and met5   ring        1.6 um     one per   2.0 um from the SRAM inside
                                       SRAM      its 10 um keep-out, 1.6 um
                                                 apart, vertical sides on
                                                 met4, horizontal on met5,
                                                 joined to the core straps
==============  ==========  =========  ========  ============================


Power and IR drop
-----------------

The sign-off of each release 1.3 revision measured power and static IR drop at
the typical corner with the activity of the testbench's workload run, in
which every link is loaded beyond the slot count. Each SRAM is taken at
5 mW with both ports active in addition to its Liberty power, so these
figures are estimates. The IR drop limit is 2% on each rail and counts from
the block's supply pins. It is the block's share alone, and the drop of the
chip's grid up to those pins adds to it.

==============================  ================  ================
Figure (estimate)               Base              Stepping B
==============================  ================  ================
Power at the workload           108.3 mW          109.7 mW
Of which the eight SRAMs        52.0 mW           52.1 mW
Static IR drop, worst rail      0.28% (5.09 mV)   0.29% (5.14 mV)
==============================  ================  ================

Release 1.2 drew 108.6 mW (base) and 109.9 mW (stepping B) on the same
workload, release 1.1 159.3 mW and 162.8 mW, and release 1.0 158.8 mW and
162.3 mW (section Release 1.3).


Scan test
---------

Full scan uses eight chains, one per ``scan_in`` and ``scan_out`` bit, and
no chain crosses a clock. The chains are stitched by location after global
placement. Each runs down one strip of the die and back, so both of its
ends lie by the scan pins on the north edge. The SRAMs are outside the
chains, and the block holds no memory self-test. The chain lengths below
are those of release 1.3, as of release 1.2, and its scan flush shifted a
pattern through every chain of both routed netlists, through the gated
clocks (``make compact-scan-flush``). The order of the flops in each chain
follows the new placement.

=======  ==============  ====================  ==============================
Chain    Clock           Flops                 Ports
=======  ==============  ====================  ==============================
0 to 5   ``core_clk``    2,763 each, chain 5   ``scan_in[5:0]``,
                         2,764                 ``scan_out[5:0]``
6        ``exp_clk``     2,479                 ``scan_in[6]``, ``scan_out[6]``
7        ``fabric_clk``  89                    ``scan_in[7]``, ``scan_out[7]``
=======  ==============  ====================  ==============================

To shift, you set ``scan_mode`` and ``scan_enable`` to 1, hold every reset
at 1, and run each clock at 50 ns (20 MHz) or slower. ``scan_mode`` bypasses
the reset synchronizers and opens the gates of the ring buffers and the
framer through their test enable, and ``scan_enable`` opens release 1.2's
inferred gates.
In functional operation you tie ``scan_mode`` and ``scan_enable`` to 0.


Open items
----------

Both revisions of release 1.3 are signed off (SIGNOFF PASS), as are those
of releases 1.2, 1.1 and 1.0. The items below stand in ``signoff/pending`` or in the README.

* Global routing of release 1.3 ends 72 tracks over the router's adjusted
  capacity (release 1.2: 33, releases 1.0 and 1.1: 41), a few tracks at a
  time at SRAM corners. Every such gcell edge still has free tracks and
  detailed routing is clean, so nothing of it reaches the views.
* Release 1.3 starts at 55.0% utilization, against the specification's
  starting utilization of 48%, because its die goal leaves no 48% outline.
* The power and IR drop figures and every timing arc through an SRAM rest
  on the SRAM's typical view, with its 5 mW estimate for power.
* The GDS carries its pin shapes on datatype 16 only. Copy them to the pin
  datatype that your top-level flow reads before you route to them.
* One mutant of the window control survives, and the equivalence self-test
  catches its CRC gate case only as an undecided proof. Neither changes
  what you see at the ports.


Errata of release 1.0
---------------------

Release 1.0 has one defect, which release 1.1 removes. Both releases read
the same ID value, so keep the release of each part on record.

Accepted time syncs 12 to 17 ticks apart, while frames of loaded windows are
waiting to be sent, can overflow the four-entry frame descriptor queue of the
merge. Five time syncs 12 ticks apart behind full frames, or ``time_sync``
held at 1 for 49 ticks or more, overflow it at the fifth window open. A new
descriptor then overwrites a waiting one, and at 12 to 14 ticks one frame
can be corrupted, as follows.

* Its header is that of a blank resync window (window 0, first and blank bits
  set, hit count 0), and up to 64 hit words of a loaded window follow it.
* Its trailer has every budget flag set and 0 hits stored.
* The BUDGET counters end 107 to 127 too high, on all eight links when the
  frames are full.

The frames before and after it are correct, and the block recovers without a
reset. The queue can also overflow at 15 to 17 ticks, with no effect known
at the ports. Below 24 ticks, while frames of loaded windows are waiting,
the frame contents and counters of release 1.0 are therefore not specified.

The workaround is the spacing rule of section Time sync, which counts the
releases of ``exp_rst_n`` as well. No simulation of release 1.0 with time
syncs at least 24 ticks apart overflowed the queue (hit concentrator plan,
section Spacing in simulation), and release 1.0 then behaves as release 1.1.
In release 1.0 the frame sequence number grows by one for each frame sent,
which equals the count of closes while no frame is lost.
