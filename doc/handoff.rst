Hand-off views
==============

The hit concentrator core goes to the chip integrator as one hard block,
``hit_concentrator``, with a set of views for each revision. In release 1.4
the views come from the routed release 1.4 layout at 84.0 MHz
(``build/spare/flow``). Each set is read back by the tool that an integrator
uses for it, so a view that is missing or unreadable stops the build.

Building the views
------------------

You build release 1.4's set with::

    make handoff

which is ``make handoff-spare``. It runs the flow first where the database
is out of date, and the views land in ``build/handoff/spare``, with the logs
of every step in ``logs/`` beside them. ``make handoff-release-1.3`` builds
release 1.3's sets in ``build/handoff/compact`` and
``build/handoff/compact_stepping_b``, ``make handoff-release-1.2`` release
1.2's in ``build/handoff/low_power`` and
``build/handoff/low_power_stepping_b``, ``make handoff-release-1.1``
release 1.1's in ``build/handoff/queue_fix`` and
``build/handoff/queue_fix_stepping_b``, and ``make handoff-release-1.0``
release 1.0's in ``build/handoff/base`` and ``build/handoff/stepping_b``. A
step is redone only when its database, scripts or constraints change. The
read-back runs every time, and each step prints its result lines as it
goes. A set takes about 3 minutes on 4 threads, of which the read-back
takes about 2.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - File
     - Content
     - Read back with
   * - ``hit_concentrator.gds``
     - the merged GDS of the revision, unchanged
     - KLayout: top cell and outline, pin shapes by layer
   * - ``hit_concentrator.lef``
     - the abstract: pins on their layers, obstructions, supply straps as
       pins
     - OpenROAD, with the netlist with supplies: pins match its ports
   * - ``hit_concentrator.v``
     - netlist without supply pins, fill and tap cells left out
     - OpenROAD and OpenSTA
   * - ``hit_concentrator.pg.v``
     - netlist with supply pins and every cell
     - OpenROAD
   * - ``hit_concentrator__CORNER.lib``
     - timing model of the functional mode at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95
     - OpenSTA's read_liberty: one cell, pins match the ports; a script
       over the three files: every clock-to-output delay table is ordered
       slow > typical > fast
   * - ``CORNER.spef``
     - parasitics of the routed layout at each corner
     - OpenSTA's read_spef on the netlist: every net with a load annotated
   * - ``hit_concentrator.MODE.sdc``
     - constraints of the ``func`` and ``shift`` modes
     - OpenSTA's read_sdc on the netlist: no warning, three clocks

Every read-back also fails on an error of its tool. The Liberty, SPEF and SDC
reads fail on any warning as well, such as a name that matches nothing.

Abstract
--------

The macro is 2537.76 x 1691.84 um in releases 1.3 and 1.4 (2770.32 x
1846.88 um in releases 1.0 to 1.2). The signal pins lie on met2 (north and
south edges) and met3 (west and east edges), each with its antenna figures.
``VDD`` and ``VSS`` are pins made of every met5 strap and ring side over the
block, and of the 4 um met4 stubs where the met4 straps meet the north and
south edges. The whole die is obstructed on li1 and met1 to met4, where the
block routes its signals. On met5 only the metal fill is obstructed, one
shape for each fill square, so that the straps stay reachable as pins.

Timing models
-------------

Each model is written in a session of its own, from the routed database with
the parasitics of its corner. Extraction uses sky130A's rule files
(``rules.openrcx.sky130A.*.calibre``: max at ss, nom at tt, min at ff) and the
cut resistances of the kit's nominal technology LEF. The session reads the
functional constraints on the built clock tree, with their 5% derates on
cells and nets and 10% on the SRAMs. The SRAM has a typical view only, so the
same view serves every corner and its arcs are estimates.

A model written with several corners loaded takes the slow corner's
clock-to-output delays into the fast view, which hides hold misses where the
block is used. The read-back therefore compares the smallest entry of each
clock-to-output delay table across the three models and fails unless slow >
typical > fast holds for every one (308 tables on 77 outputs in release
1.4 and both 1.3 revisions, the fast entry at most 0.34 of the slow one in
release 1.4, 0.36 in release 1.3 and 0.33 in release 1.2). ``make
handoff-selftest`` writes a fast model from the slow one and sees this check
fail, as it sees a truncated model fail the Liberty read.

The models hold setup and hold checks at the inputs, clock-to-output arcs at
the outputs, and the clock tree delay, minimum period and pulse width of each
clock. ``scan_mode`` and ``scan_enable`` carry no arc, because the functional
mode holds them at 0, and neither does ``ahb_htrans[0]``, which the slave
does not read. The resets have a setup check only, since their hold is false.
The bounds between clocks name clocks on both sides, so the model leaves them
out. They govern only paths between registers inside the block, which the
model does not contain.

The ports are left undriven while a model is written, because the tool counts
a clock port's driving cell into every arc. The session prints its worst
slacks in that state. An undriven input switches faster, so the hold slack
that it prints at ff is +0.005 ns in release 1.4, -0.033 ns in release 1.3
and -0.040 ns in release 1.2 (there ``hit0_data`` into its capture flops),
against the positive hold slacks of the sign-offs with the ``buf_4``
drivers of the constraints.

Netlists and parasitics
-----------------------

In release 1.4 ``hit_concentrator.v`` holds the 81,987 cells that carry
logic, the 2,257 spares, antenna diodes and SRAMs included, with 81,444
nets. ``hit_concentrator.pg.v`` adds the supply pins and the fill and tap
cells (347,232 instances). The SPEF files are extracted as for the timing
models. 2,608 cell outputs drive no load (the spares' outputs, unused SRAM
read bits, adder carries and tie cell outputs) and have no entry
(``runs/excerpts/handoff_spare.txt``). Release 1.3's netlist held 80,283
cells with 81,755 nets, and 571 unloaded outputs
(``runs/excerpts/handoff_compact.txt``).

Constraints
-----------

The hand-off SDC of each mode is written from ``constraints/func.sdc`` or
``constraints/shift.sdc`` and names only ports and clocks. Its header says so.
It holds:

* the three clocks on their ports, with their uncertainty (``core_clk`` at
  11.904 ns in the base and 11.428 ns in stepping B);
* the mode's case analysis on ``scan_mode``, ``scan_enable`` and, in shift
  mode, the resets;
* the port budgets of the constraints, port loads of 20 fF, and
  ``sky130_fd_sc_hd__buf_4`` drivers named by cell alone, so that any corner
  of the cell library serves;
* the slew limit and the 5% derates;
* the 10 ns bounds between clocks and from the resets, with hold left out on
  those paths.

The port delays count from each clock's edge at its port. The block's own
sign-off counts them from the mean clock arrival at its registers, which is
later by the clock insertion delay. In release 1.2's base the mean arrival on ``core_clk`` is 4.06 ns at ss
(sign-off), against 3.37 ns in release 1.1, so the shift below grows by
0.7 ns there. In the release 1.0 base, whose clock tree
release 1.1 keeps, that is 3.24 ns on
``core_clk`` at ss and 1.18 ns at ff (``exp_clk`` 1.89 and 0.75 ns,
``fabric_clk`` 0.98 and 0.37 ns). If you time the block flat from its
netlist, parasitics and this SDC, every input has that much less hold margin
and every output that much less setup margin than in the sign-off. In that
base, ``out_end`` then misses setup at ss by 0.164 ns, and inputs miss hold
at ff by up to 1.02 ns (``scan_in[3]``) and 0.68 ns (``hit0_data``). The
timing models carry the insertion delay in their arcs, so you time the block
at the top from its models and read the SDC for its budgets. The SRAM derate
names library cells inside the block, so it is left to the models.
