Release 1.1 functional ECO
==========================

Release 1.1 fixes the frame descriptor queue of release 1.0 (hit
concentrator plan, section Frame descriptor queue) by a functional ECO on the
routed release 1.0 base. The RTL change is ``eco/queue_fix.patch``, 132 lines
added and 24 removed in eight files: the merge drops a close that finds four
frames waiting, numbers the frames by close, and adds a dropped window's
stored hits to the budget report, the framer takes each frame's number from
the queue, and each ring buffer reopens a dropped window's quarter through a
pending mask. ``make queue-fix-eco`` applies the patch to a copy of the
sources, synthesizes it (71,604 cells, the netlist that the sign-off's
equivalence check holds the layout to) and runs ``eco/queue_fix.tcl`` on
``build/flow/final.odb``. The figures below are those of the layout that the
release 1.1 sign-off judged (commit abce60d and later, whose ECO inputs are
unchanged).

Method
------

The script edits the database at the registers that the patch changes,
found by name, and at the nets that their logic reads:

* the descriptor valid flop's output is split, and an ``and2b`` gives the
  merge and the eight readouts the push, while the full flag, the drop and
  the drop's quarter decode are new gates on the queue count and the
  budget's job register;
* 8 close-number flops with an incrementer, 32 queue-number flops and a
  4:1 selection per bit feed the framer's 8 sequence flops, whose old
  incrementer (15 gates) is removed;
* each of the 56 budget report flops gets the dropped window's stored count
  added by carry lookahead, with the late frame end selecting after the sum,
  and each budget valid flop an OR of the drop's nonzero count;
* each link's three release flops are split, and a 4-bit pending mask (4
  flops), a lowest-quarter select and two multiplexers take the readout's
  place at the ring buffer.

The 72 new flops are scan flops. Each hangs on the nearest core clock leaf
that has taken fewer than two new sinks and has no more than twelve, stands
among that leaf's sinks, and takes its reset and scan enable from the
nearest flop of its unit. They are stitched, nearest first, into chain 2 at
the merge, which grows from 2,751 to 2,823 flops. The new cells are placed at
the middle of the cells that they join and legalized around the locked base.
Only the nets whose pins changed are routed again. Timing is then repaired
at both corners on the extracted wires, with every base cell held, in rounds
until none misses. Slew repair, antenna repair, metal fill and the GDS
merge follow as in the base flow.

Cells and nets
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Cells
     - Nets routed again
   * - Gate edits of the patch
     - 618 added, 15 removed
     - 858
   * - First repair round (the edited nets had no buffers yet)
     - 190 added
     - 493
   * - Slew repair on the extracted wires
     - 5 added, 4 resized new cells
     - 17
   * - Antenna repair
     - none needed
     - none
   * - Since the release 1.0 base (``make queue-fix-touch``)
     - 813 added, 15 removed, 0 resized, 0 moved: 828 of 88,421 (0.936%),
       limit 1%
     -

Of the added cells, 543 are the patch's gates, 3 buffers of the late frame
start and the read pointer, 72 its flops, 190 the repair round's (112
rebuffers, 71 slew buffers, 4 capacitance buffers and 3 load and diode cells)
and 5 the slew repair's. ``runs/queue_fix_eco_map.png`` shows where the
ECO script's cells stand: around the merge and the window budget in the middle
channel, and in the channels between the SRAMs where the links' readouts and
release flops stand.

.. image:: queue_fix_eco_map.png
   :width: 480
   :alt: Die with the eight SRAMs in grey and the ECO's cells in red

Timing
------

With the script's own extraction (kit rules, 11.904 ns, no OCV):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - Setup at ss
     - Hold at ff
     - Setup at ff
   * - Release 1.0 base
     - +0.723
     - +0.101
     - +3.936
   * - Edits routed, before repair
     - -11.708
     - +0.098
     - +3.927
   * - After the repair round
     - +0.442
     - +0.098
     - +3.922
   * - End of the ECO script
     - +0.432
     - +0.099
     - +3.922

Tries that failed
-----------------

The first runs read a flop's output net by name after splitting it, so the
new gate drove the flop's own net (a loop of 25 gates, -21 ns). Taking the
frame start into the full flag put a late signal (7.1 ns after the clock)
ahead of 65 loads (-10.9 ns), so the patch counts a frame that starts in the
push cycle as waiting, and 1.0's extra entry at 18 to 22 ticks is given up.
A ripple of full adders in the budget sum missed by 0.3 to 0.7 ns, and the
lookahead behind the frame end select met it. Repair with the base free
resized 154 base cells, so the base is held. Scan data pins behind the
descriptor valid flop's inverter pair were left on the gated side at first,
and chain 2 ended there (``make queue-fix-scan-flush``). New names written
with bare brackets became bits of a bus in the netlist, so they are escaped
as the netlist's own are. New flops spread over a few leaves broke the
clock-pin slew check (541 ps, then 288 ps, against 150 ps at typical), which
the placement among a lightly loaded leaf's sinks cured.

Not checked here
----------------

The script's own timing has no OCV and no shift mode. The sign-off judges
both (``runs/queue_fix_release.rst``).
