Hit concentrator plan
=====================

The hit concentrator core takes hits from eight wire-chamber links and keeps
the earliest hit of each channel in each window of 32 experiment ticks. It
stores the hits of each link in one SRAM, with 64 slots a window, and sends
one CRC-protected frame per window to the serializer, one 32-bit word per
core cycle. It is one flat block (``hit_concentrator``) in sky130A with the
``sky130_fd_sc_hd`` cells and eight ``sky130_sram_1kbyte_1rw1r_32x256_8``
SRAMs. The targets are those of the Saloon-HMC block implementation
specification, section Targets. What you see at the ports and registers is
specified in the hit concentrator interface specification, and this plan
refers to it for every rule that a testbench checks.


Design
------

A hit passes through the units below in order. Each link has its own copy of
the units from the link capture to the prefetch FIFO, so the eight links meet
only at the merge.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 48

   * - Unit
     - Module
     - Clock
     - Function
   * - Link capture
     - ``link_capture``
     - ``exp_clk``
     - Registers the link's pins and tags each hit with its window
   * - Window timer
     - ``window_timer``
     - ``exp_clk``
     - Counts ticks and windows, handles ``time_sync`` and sends each window
       open to the core
   * - Hit FIFO
     - ``hit_fifo``
     - ``exp_clk`` to ``core_clk``
     - Asynchronous FIFO, 8 entries of 34 bits, Gray pointers
   * - Window control
     - ``window_control``
     - ``core_clk``
     - Acknowledges each window open, drains, and closes windows
   * - Hit pipeline
     - ``hit_pipeline``
     - ``core_clk``
     - Checks, mask, corrected time, window and bin
   * - Ring buffer
     - ``ring_buffer``
     - ``core_clk``, gated
     - Earliest-hit filter, bin occupancy, SRAM port 0 writes
   * - Window budget
     - ``window_budget``
     - ``core_clk``
     - Class counts, remaining slots R and cut bin B at each close
   * - Readout
     - ``readout``
     - ``core_clk``
     - SRAM port 1 reads in bin order, bin sort, transport
   * - Prefetch FIFO
     - ``prefetch_fifo``
     - ``core_clk``
     - Per-link queue at the merge, sized to the credit loop
   * - Merge
     - ``merge``
     - ``core_clk``
     - Frame descriptor queue and eight-way earliest-time merge, one word
       per cycle
   * - Framer
     - ``framer``
     - ``core_clk``, gated
     - Header, hits, trailer and CRC-32 to the ``out_*`` pins
   * - AHB-Lite slave
     - ``ahb_slave``
     - ``fabric_clk``
     - Decodes accesses and carries them to the core by request and
       acknowledge
   * - Register file
     - ``register_file``
     - ``core_clk``
     - Configuration registers and event counters

Shared types and constants (field widths, counter indices, frame word layouts,
register addresses and the drain time D) are held in ``hit_concentrator_pkg``.
Synchronizers, reset synchronizers, clock gates and the SRAM stand behind the
wrappers ``sync_bits``, ``reset_sync``, ``clock_gate`` and ``sram_256x32``.


Windows and hit tags
--------------------

One ``exp_clk`` cycle (23.623 ns) is one tick, and a window is 32 ticks
(755.9 ns). Hit times are given in fine units of 1/32 tick (0.738 ns), and
the 16-bit corrected time covers 64 windows, so the window number has 6 bits.
The corrected time and its split into window, bin and fine time are defined
in the hit concentrator interface specification, section Hit input.

A window is 63.50 core cycles at 84.0 MHz and 66.15 core cycles at 87.5 MHz.
These two figures set every throughput margin below.

The window timer keeps the tick, the window number W, a 2-bit sequence S
that counts every window opened and never jumps, a blank countdown and a
resync flag. Each link capture tags its hit with ``{W, S, blank, prev_ok}``
from the timer state of the sample, so the core judges a hit against the
window in which it was captured and not against the core's own view of time.
This makes the outcome independent of the phase between the clocks. S selects
the ring quarter, so the quarter of a hit is fixed at capture. The flag
``prev_ok`` is set when window W opened by a normal tick wrap and window W-1
was not blank. Only then may a hit tagged W be stored as a late hit of W-1.


Window timer and window control
-------------------------------

Each window open is sent from the window timer to the window control as a
toggle on a request line, with the fields ``{W, S, blank, resync}`` held
stable beside it. The request toggles two ``exp_clk`` cycles after the edge
that samples tick 0 (one cycle to register the open, one to send). The core
synchronizes the toggle in three stages, takes the held fields and toggles its
acknowledge at once, and the timer synchronizes the acknowledge in three
stages. The window number is never sent in Gray code, because a time sync can
make it jump by any amount.

On each accepted open the window control waits the drain time D = 16 core
cycles, then closes windows one per cycle. A request with resync closes every
open window, oldest first. Otherwise the oldest window is closed when two are
open. The new window is then added to the two-entry list of open windows.
Each close sends ``{W, S, blank, first}`` to the window budget and the ring
buffer, 17 core cycles after the accept.

Drain time
~~~~~~~~~~

The last hit that can belong to window N is a late hit tagged N+1, sampled in
the last tick before window N+2 opens. It is written into the hit FIFO at the
edge that samples tick 0 of window N+2, two ``exp_clk`` cycles before the
request toggles. D must cover the rest of its path even without that head
start.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step after the request is seen in the core
     - Core cycles
   * - Write pointer seen later than the request (two 3-stage synchronizers,
       one edge each for the clock phase and a metastable first stage)
     - 2
   * - FIFO read register
     - 1
   * - Lookup, subtraction and assignment stages of the hit pipeline
     - 3
   * - Seen bitmap, occupancy and count update in the ring buffer
     - 1
   * - Total, against the close 17 cycles after the accept
     - 7

The last hit of the window has updated its quarter at least 10 core cycles
before the close, and the occupancy and counts are stable from then until the
quarter is released.

Time sync rule
~~~~~~~~~~~~~~

An accepted ``time_sync`` restarts the count at tick 0 of window 0 and makes
the next window open a resync. It is accepted only on tick 0 and on ticks 12
to 31, counting from the last window open. The rule keeps every open request
apart from the previous one by at least 12 ticks (283.5 ns), which covers the
handshake and the handling in the core.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - 84.0 MHz
     - 87.5 MHz
   * - Open registered and request sent (2 ``exp_clk`` cycles)
     - 47.2 ns
     - 47.2 ns
   * - Request synchronizer and accept (at most 5 core cycles)
     - 59.5 ns
     - 57.1 ns
   * - Acknowledge synchronizer (at most 4 ``exp_clk`` cycles)
     - 94.5 ns
     - 94.5 ns
   * - Round trip, next request possible
     - 201.2 ns (8.5 ticks)
     - 198.8 ns (8.4 ticks)
   * - Handling in the core (drain, two closes, open)
     - 20 cycles
     - 20 cycles
   * - Shortest spacing of two accepts (12 ticks less one cycle of jitter)
     - 22.8 cycles
     - 23.8 cycles

The acknowledge is back well before the next request, and the core has
finished one open before it accepts the next. The timer sends one request per
window open and waits for the acknowledge before the next. A window that
opens while its predecessor is still unsent (only possible after a reset)
opens as a resync instead, so that no window is unknown to the core.

The board's spacing rule, which covers every resync that closes windows
(accepted time syncs and releases of ``exp_rst_n``), is given in the hit
concentrator interface specification, section Time sync. A board that breaks
it still meets the filter above. A time sync on ticks 1 to 11 after an open
is ignored and counted nowhere, and one on tick 12 or later is a resync. One sampled while the core drains the
previous open reaches the core after that drain, so the previous close goes
out first.

Frame descriptor queue
~~~~~~~~~~~~~~~~~~~~~~

Every window close gives one frame descriptor, which the window budget
delivers (``descriptor_valid``) at the end of its pipeline (section Window
budget). The merge and each link's readout keep the descriptors in queues of
``DESCRIPTOR_DEPTH`` = 4 entries. The merge takes a descriptor out when the
window's frame starts, and a readout when it starts to read the window.

The 12-tick filter protects the open handshake, but not these queues. A full
frame is SLOTS + 3 words sent at one word a cycle, so it takes 63 core cycles
at 60 slots and 84.0 MHz and 66 at 63 slots and 87.5 MHz, against a window of
63.50 and 66.15 cycles. Accepted time syncs can come every 12 ticks, which is
23.8 core cycles at 84.0 MHz and 24.8 at 87.5 MHz, and a resync closes up to
two windows at once. While full frames drain, a burst of such time syncs
adds descriptors 2.65 times as fast as frames leave at 84.0 MHz (63 / 23.8)
and 2.66 times at 87.5 MHz (66 / 24.8). The windows that the burst opens are
blank, and their 3-word frames drain faster than they arrive, so the backlog
stops growing once the loaded frames ahead of the burst have gone out. Until
then it grows by more than one and a half descriptors for each full frame. A
depth that never overflows would have to hold every descriptor that arrives
while those frames drain, and it would rest on a bound of their number over
every pattern of time syncs and resets, so the rates alone give no safe
depth.

Within the SLOTS limit only blank windows can find the queue full. The first
resync of a burst closes the two loaded windows W-1 and W while at most the
frame of W-2 waits (section Resync and blank windows). After that, the first
window that can hold hits is the fourth after the window that the last
resync opened. A resync on its tick 12, 140 ticks after the last resync,
closes it at the earliest, and its judgement follows two ``exp_clk`` cycles
plus 27 core cycles later. That is about 309 core cycles after the resync at
84.0 MHz and 321 at 87.5 MHz, while the loaded frames that waited at the
resync are read out by 212 and 221 cycles. Only blank frames of 3 words can
still wait then, so the frame of a loaded window is never dropped. With SLOTS
above its limit the output falls behind under full load, a loaded window can
close on a ring quarter that has not been read out (the ring buffer's
assertion on a close rejects this), and the interface specification leaves
the frames unspecified (section Throughput).

Release 1.0 let a descriptor that found the merge's queue full overwrite a
waiting one (hit concentrator integration notes, section Errata of release
1.0). Release 1.1 drops the frame of that close instead. The outcome at the
ports is specified in the hit concentrator interface specification, section
Time syncs closer than 24 ticks, and is implemented as follows.

* A descriptor that finds four descriptors in the merge's queue
  (``queue_full``) is dropped (``descriptor_drop``). Neither the merge's
  queue nor any readout queue takes it. Otherwise every queue takes it
  (``descriptor_push``). ``queue_full`` leaves out a frame start in the same
  cycle, because ``frame_start`` settles late in the cycle and the drop
  fans out to every link. Release 1.0 took that descriptor, since the frame
  start freed an entry at the same edge.
* The merge counts every close, pushed or dropped, in ``close_sequence``, and
  the framer takes each frame's sequence number from that count (section
  Merge). A drop therefore shows in the frame stream as a gap.
* A dropped loaded window is never read, so the drop (``drop_release``)
  marks its quarter in every link's ring buffer, which releases it as soon as
  its readout releases no quarter (section Hit pipeline and ring buffer). A
  blank window owns no quarter and its drop releases nothing.
* The dropped window's stored hits are reported to each link's BUDGET
  counter (section Merge).

No reset is needed. The next close after the queue has room is queued as
usual, and the hits, trailer and CRC of every frame that goes out are those
that it would have without the drop.

The gate reads only the merge's count, and that covers the readout queues as
well. Every queue takes each descriptor in the same cycle. A readout takes
window N out of its queue in the cycle after it issues the last read or
marker of window N-1. The merge starts frame N only when every link has
popped the last entry of window N-1, and that entry reaches the prefetch
FIFO at least five cycles after its read. Each readout therefore takes every
window out before the merge does, and a readout queue never holds more
descriptors than the merge's. While the merge's queue has room, so does
every readout queue. The readout's assertion checks that no push finds its
queue full, even in a cycle in which the readout takes a window out.

The change is the smallest that removes the overflow. It gates one push,
queues the dropped quarters for the ring buffer's existing quarter clear,
counts closes in place of frames, and adds a dropped window's stored hits to
the budget report with one adder per link. At 48 channels it adds 72 flops
(8 in ``close_sequence``, 32 in ``queue_sequence`` and 4 of ``drop_pending``
in each ring buffer). From 64 channels on the budget report is one bit
wider. The frame format, the register map, the queue depths and the window
timing stay as they are. A deeper queue would add entries to nine queues,
the merge's and eight readouts', and would still rest on a bound of the
backlog rather than remove the overflow. Refusing resyncs while the queue is
full would need the queue state on the ``exp_clk`` side, a new crossing, and
would change the acceptance of time syncs that the board relies on. A
refused resync shifts every later window against the board's time, while a
dropped frame costs one window and is seen in the sequence numbers and
counters.

Spacing in simulation
~~~~~~~~~~~~~~~~~~~~~

The 24 ticks rest on simulation, not on a bound. The table gives the runs
of release 1.0. A variant of the ``sync_breach`` run sent 20 time syncs at a
fixed spacing behind full frames from every start tick 12 to 31, at
84.0 MHz with 60 slots and at 87.5 MHz with 63 slots. At every spacing but
25, 27 and 29 to 31 it also ran at random load from eight start ticks (link
rates of 20 to 60%, 60 to 100% and 95 to 100%, ten seeds each). It ran in
the sign-off's simulator, recorded the largest number of descriptors in the
merge's queue, and compared every frame and counter with the model.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Spacing (ticks)
     - Runs
     - Most descriptors queued
     - Runs with an overflow
     - Runs with a wrong frame or counter
   * - 12
     - 280
     - overflow
     - 279
     - 131
   * - 13
     - 280
     - overflow
     - 265
     - 66
   * - 14
     - 280
     - overflow
     - 233
     - 28
   * - 15
     - 280
     - overflow
     - 129
     - 0
   * - 16
     - 280
     - overflow
     - 93
     - 0
   * - 17
     - 280
     - overflow
     - 32
     - 0
   * - 18 to 22
     - 1,400
     - 4
     - 0
     - 0
   * - 23 to 29
     - 1,240
     - 3
     - 0
     - 0
   * - 30 to 32
     - 360
     - 2
     - 0
     - 0

At 12 ticks under random load a link's readout queue overflowed as well.
Spacings drawn at random from 24 to 40 ticks (360 runs of 40 time syncs) and
from 32 to 48 ticks (240 runs) never queued more than three descriptors and
matched the model. The 24-tick rule lies 7 ticks above the widest spacing
that overflowed, and it kept the queue from overflowing in every pattern that
was run. It does not keep an entry spare. At 87.5 MHz with 63 slots, time
syncs on tick 12 of a loaded window and 44 and 88 ticks later put four
descriptors in the queue, without a drop. The ``sync_breach`` run sends 20
time syncs 24 ticks apart behind full frames, and on release 1.0 the
``sync_overflow`` run reproduces the overflow.

Release 1.1 drops a frame only where a descriptor finds four in the merge's
queue, and up to that point it takes the same decisions as release 1.0. In
the runs of the table from 23 ticks up, where release 1.0 never queued more
than three, release 1.1 therefore drops nothing. At 18 to 22 ticks release
1.0 queued four without an overflow, because a frame start in the cycle of a
push freed an entry at the same edge. Release 1.1 counts that frame as still
waiting, so it could drop a frame there, although none of its runs did. The
24-tick rule lies 2 ticks above the widest spacing at which release 1.0
queued four.

In release 1.1 the runs below check the drop policy, and each compares every
frame, sequence gap and counter with the model. ``sync_sweep`` is on the
sign-off's run list of both release 1.1 configurations, each at its own
clock. It opens with the level of ``sync_overflow``, which stays a run of its
own but is not on the lists, since they are full at twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Stimulus and check
   * - ``sync_overflow``
     - The level of 50 ticks of section Verification. It fails unless a
       frame is dropped.
   * - ``sync_sweep``
     - The same level, then eight time syncs at each spacing from 12 to 24
       ticks behind full frames, from ticks 12 and 22, three time syncs 44
       ticks apart from tick 12 of a loaded window, and four rounds of time
       syncs 24 ticks apart with a minimum-length ``exp_rst_n`` pulse
       between each two, whose releases bring resyncs 15 and 12 ticks
       apart (the testbench's model takes an ``exp_clk`` reset within 4
       ticks of a window open as stimulus that it cannot judge, so they come
       no closer). It fails unless frames are
       dropped at 12 ticks, and if any is dropped or more than three are
       queued at 24 ticks.
   * - ``make queue-fix-injection``
     - ``sync_sweep`` from a copy of the testbench that forces the merge's
       full flag at chosen loaded pushes, since no port stimulus within the
       SLOTS limit drops a loaded window. One drop meets a quarter release
       of link 0 in the next cycle, and the two windows that a resync on
       tick 12 closes are dropped in consecutive pushes. Later loaded
       windows reuse the dropped quarters. The run reaches inside the
       design, which the sign-off's benches may not, so it is one of the
       project's own checks, and ``make queue-fix-injection-selftest``
       shows it failing when the dropped quarter is never reopened.

The figures of these runs were the same at 84.0 MHz with 60 slots and at
87.5 MHz with 63 slots, except at 13 ticks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pattern
     - Frames dropped
     - Most descriptors queued
   * - Level of 50 ticks
     - 1
     - 4
   * - 12 ticks, two bursts of eight
     - 5
     - 4
   * - 13 ticks
     - 3 (84.0 MHz), 4 (87.5 MHz)
     - 4
   * - 14 ticks
     - 3
     - 4
   * - 15 ticks
     - 2
     - 4
   * - 16 and 17 ticks
     - 1
     - 4
   * - 18 to 22 ticks
     - 0
     - 4
   * - 23 and 24 ticks
     - 0
     - 3
   * - 44-tick pattern
     - 0
     - 3
   * - ``exp_rst_n`` bursts
     - 1 (a blank window)
     - 4
   * - Injected loaded drops
     - 3 loaded windows, a dropped quarter waiting one cycle on a release
     - 1

Every dropped frame of the port patterns was that of a blank window. The
44-tick pattern queued three, one fewer than the four that a timing of the
review found for the same pattern with one more frame waiting ahead of the
first time sync.


Hit pipeline and ring buffer
----------------------------

The hit pipeline takes one hit per core cycle per link without a stall. Each
link delivers up to 42.33 Mhit/s into a core that runs at 84.0 MHz, so a
pipeline that took a hit every second cycle (42.0 Mhit/s) would overrun its
FIFO. The stages are the FIFO read register, a lookup stage (parity, channel
range, mask bit, the ``CHANNELS``:1 byte multiplexer of the t0 table and the
offset subtraction), a stage for the t0 subtraction and the check order, and a
stage that assigns the window, quarter and counter. The ring buffer then does
a single-cycle read-modify-write on flops of the seen bitmap and the bin
occupancy, so back-to-back hits on one link see each other's results. The
order of the checks and the counter that each drop increments are given in
the hit concentrator interface specification, section Hit acceptance.

Each link's SRAM holds four quarters of 32 bins with two slots each. A stored
hit is written on port 0 at address ``{quarter[1:0], bin[4:0], slot}`` as the
word ``{9'b0, channel[6:0], corrected[15:0]}``. Per quarter the ring buffer
keeps a seen bitmap (``CHANNELS`` bits), the occupancy (32 bins of 2 bits), a
stored count (7 bits, at most 64) and an overflow flag in flops, and a closed
flag. A quarter is closed by the close of its window and cleared and opened
again by the release from the readout, after the readout has issued its last
read of that window. Blank windows own no quarter and their close changes
none.

A loaded window whose frame is dropped (section Frame descriptor queue) is
never read, so its quarter must be released without the readout. Every
link's ring buffer takes the drop from the top (``drop_valid`` and
``drop_quarter``) and sets the quarter's bit in its 4-bit mask
``drop_pending``. The lowest waiting quarter is released in the first cycle
in which the link's readout releases none. The release that reaches the
quarter clear, the closed flags and the clock gate is then ``reopen_valid``
(``release_valid`` or any bit of ``drop_pending``) with ``reopen_quarter``
(``release_quarter`` while the readout releases, else the lowest waiting
quarter), so two quarters are never released in one cycle. A readout needs
a cycle to take its next window, so it releases at most every second cycle,
and a dropped quarter waits a few cycles at most. Window N's quarter is
needed again only when window N+4 opens, the second open after the close of
window N, which is far later. The ring buffer's assertion checks that a drop
finds its quarter closed, not waiting and not being released.

Four quarters are needed because up to three windows are live while one is
read out. During the drain after window N+2 opens, hits of window N+2 can
reach the filter before window N closes, so windows N, N+1 and N+2 all take
hits while window N-1 is still being read. The seen bitmap is kept per
quarter for the same reason.

The ring buffer logic of each link runs on its own gated clock. The gate is
enabled by a hit in the pipeline, an SRAM write, a close, a release by the
readout or a waiting drop, a read on port 1, and during reset.
``drop_pending`` itself is clocked by the ungated ``core_clk``, so the drop
needs no gate enable in its own cycle.


Window budget
-------------

At each close the window budget latches SLOTS and the class map for that
window, so a register write takes effect at the next close and a frame never
mixes two settings. It then sums the stored counts of the links in each class
and takes the classes in priority order with the remaining slots R. A class
whose count fits in R is admitted whole. The first class that does not fit
while R > 0 is the boundary class, and every class after it, or any class
that starts with R = 0, is skipped. The outcome that the frame shows is
defined in the hit concentrator interface specification, section Frame
contents.

For the boundary class the budget finds the cut bin B from the occupancies of
the closed quarter. It forms the running sum over bins 0 to 31 of the
boundary links' occupancies, and B is the first bin at which the sum reaches
R. The boundary readouts stop after bin B, so at most two surplus entries per
boundary link are read, all in bin B. The merge counts the boundary hits sent
and, once R have been sent, excludes the boundary heads from the pick and
discards their leftovers in parallel with the picks of the admitted links.
Without the cut bin the leftovers of window N would block window N+1 in the
prefetch FIFOs.

For example, take 60 slots, link 0 in class 0 with one hit in each of bins 0
to 19, and links 1 to 7 in class 1 with one hit in every bin. Class 0 (20
hits) is admitted whole and leaves R = 40 for class 1. The running sum of
class 1 grows by 7 a bin and reaches 42 at bin 5, so B = 5. The boundary
links read bins 0 to 5 (42 entries), the merge sends 40 of them and discards
two, and all 20 hits of link 0 are sent, including those in bins 6 to 19 that
come after the boundary class has been cut. The frame holds 60 hits.

The result per window is a mode per link (skip, full, or boundary up to bin
B), R, the number of hits to send, the stored total, and the header and
trailer fields. The budget is a pipeline of seven stages and delivers the
result 7 core cycles after the close.


Readout, merge and framer
-------------------------

Each link's readout reads the closed windows in close order on SRAM port 1.
It reads every occupied bin in bin order (up to B for a boundary link),
skips empty bins by searching the occupancy flops, and reads a bin with two
hits in two cycles. It issues one read per cycle while it holds a credit. The
SRAM drives its read data after the falling edge, so the read gets half a
cycle (5.95 ns at 84.0 MHz, 5.71 ns at 87.5 MHz), and the capture flops stand
directly at ``dout1`` with no logic in between. The bin sort stage puts the
two hits of a bin in fine-time order (slot order on equal fine time). One
transport stage carries the entry about 2.2 mm to the prefetch FIFO at the
merge. Each entry carries the channel, the corrected time, a last flag and an
empty flag, and a link with nothing to send for a window sends one empty
marker.

The readout of window N+1 starts as soon as its budget is known and runs
behind window N in the same prefetch FIFO, so its entries are already on their
way when frame N ends.

Credit loop and prefetch FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge returns one credit per pop over a pipelined wire, and the readout
reads only when it holds a credit. A link that wins every cycle must never
find its FIFO empty, so the FIFO must hold every entry that the merge can pop
while a credit travels round the loop. The loop is counted in rising edges
after the edge p at which the merge pops an entry.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Step of the loop
   * - p
     - Pop at the merge, credit flop at the prefetch FIFO
   * - p + 1
     - Credit flop at the readout
   * - p + 2
     - Read address register
   * - p + 3
     - SRAM input latch, read data after the falling edge
   * - p + 4
     - Capture flops at ``dout1``
   * - p + 5
     - Bin sort register
   * - p + 6
     - Transport register
   * - p + 7
     - FIFO write, the new entry is a head candidate
   * - p + 8
     - Earliest pop of the new entry

The loop is 8 cycles, so a link that wins every cycle pops 8 entries before
the first refill can be popped. The readout issues slot 0 of a two-hit bin
only when it holds two credits, so that slot 1 follows in the next cycle and
the bin sort never waits. That can hold a read back by one cycle, and one
more entry covers it. The prefetch FIFO therefore has 9 entries (the credit
loop plus one), fewer than the 12 that were planned before the loop was laid
out.

Read-to-pin latency
~~~~~~~~~~~~~~~~~~~

When a link wins the merge, its word must reach the output pins within 8 core
cycles of the read address register. In the routed netlist the path has six
register stages after the read address register.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Stage
     - Register
     - Module
   * - 1
     - SRAM input register, read data after the falling edge
     - ``sram_256x32``
   * - 2
     - Capture flops at ``dout1``
     - ``readout``
   * - 3
     - Transport register (the readout's entry output), which drives the
       2.2 mm to the merge
     - ``readout``
   * - 4
     - Prefetch FIFO entry, the head
     - ``prefetch_fifo``
   * - 5
     - Merge word register (winner picked)
     - ``merge``
   * - 6
     - Framer output register, on the ``out_*`` pins
     - ``framer``

The bin sort register stands beside the path between the capture flops and
the transport register. A hit normally spends one cycle in it, while the
next capture is compared with it, so it reaches the pins 7 cycles after its
read address register is loaded. A swapped pair is a two-hit bin whose slot 1
has the earlier fine time. Its slot 1 goes from the capture flops through the
sort multiplexer straight into the transport register and reaches the pins
after 6 cycles, while slot 0 stays a second cycle in the bin sort register
and reaches them after 8 cycles, which is the limit. Every read fills a
transport slot exactly four cycles after its read address (a swapped pair
only exchanges its two hits), and assertions in the readout, merge and
framer check this and each later step on every read.

Merge
~~~~~

The merge keeps an 8 x 8 precedence matrix of the FIFO heads in flops. The
order key is (bin, fine time, link), ascending. Any head can change at an
edge (the winner's refill, or a first entry arriving at an empty FIFO), so
every pair is compared on the values that will be heads after the edge (the
kept head, the next FIFO entry or the arriving entry), from registered inputs.
The winner is the valid head of an unfinished link that precedes every other
valid unfinished head, and it is popped and refilled in the same cycle. A link
is finished for the frame when its last entry has been popped. Empty markers
are popped at once, in parallel across links. The merge waits only while an
unfinished link has an empty FIFO, and the trailer follows when every link is
finished. A boundary link counts as finished once R boundary hits are sent,
so the trailer and CRC word can go out while its leftovers are still being
discarded.

A frame starts when its budget is known, the previous frame has ended, and
every link either holds the last entry of the window or has at most two
credits left. A link then has at least seven entries in its FIFO or on their
way to it, which keeps up with a pick every cycle, so the frame has no idle
cycle inside it.

The merge reads its frame descriptor queue at each frame start. It raises
``queue_full`` while the queue holds four descriptors, whether or not a frame
starts in that cycle, and the top then drops the next descriptor instead of
pushing it (section Frame descriptor queue). The merge counts every close,
pushed (``descriptor_push``) or dropped (``descriptor_drop``), in the 8-bit
``close_sequence``, which ``core_clk`` reset clears. Each push writes the
count into ``queue_sequence`` beside its descriptor, and the entry at the
head gives the framer its sequence number (``header_sequence``).

At a frame end the merge reports each link's unsent hits (stored less sent)
to that link's BUDGET counter in the next cycle. ``frame_end`` comes in the
cycle in which the framer loads the trailer, so the report is registered
with the trailer word and the counter adds it at the edge that puts the CRC
word on the pins. A drop reports the dropped window's stored hits on the
same path and with the same timing, and when a frame end and a drop fall in
one cycle, the two amounts go out as one report.
Each link's report is the sum of the two amounts, each zero when its event
is absent, through one adder. A report is ``BUDGET_WIDTH`` bits wide, 7 below
64 channels and 8 from 64, so that two amounts of up to min(``CHANNELS``, 64)
hits add exactly.

Framer and word formats
~~~~~~~~~~~~~~~~~~~~~~~

The framer sends the header, the hit words, the trailer and a CRC-32 word,
with one 32-bit parallel CRC update per cycle, and runs on a gated clock that
is enabled while a frame is in progress or pending. Its ``frame_sequence``
loads ``header_sequence`` at each frame start, where release 1.0 added one
at each header. The bit layouts are defined in the hit concentrator
interface specification, section Frame format. Their field widths follow
from the sizes above.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Field
     - Bits
     - Reason
   * - Window number
     - 6
     - 64 windows in the 16-bit corrected time
   * - Hits in the frame
     - 8
     - at most 63 (SLOTS has 6 bits)
   * - Hits stored in the window
     - 10
     - at most 8 links x 64 slots = 512
   * - Frame sequence number
     - 8
     - counts 256 window closes before it wraps, far more than can be
       dropped between two frames, so every dropped or lost frame shows as
       a gap
   * - Link, channel, corrected time
     - 3, 7, 16
     - 8 links, channel codes 0 to 127, full corrected time
   * - Overflow and budget flags
     - 8 each
     - one bit per link

A full frame is SLOTS + 3 words.


Throughput and latency
----------------------

A full frame at 60 slots is 63 words in a 63.50-cycle window at 84.0 MHz, and
at 63 slots it is 66 words in a 66.15-cycle window at 87.5 MHz. Frames must
therefore run with no idle cycle inside a frame and at most one idle cycle
between frames. The spare is 0.5 cycle a window at 84.0 MHz and 0.15 cycle at
87.5 MHz. A frame that has to wait for its predecessor finds its reads
already issued and follows at once.

Window N closes as window N+2 opens, and its quarter is written again when
window N+4 opens, two windows later. The close latency, the budget and frame
N must therefore fit in two windows (127 core cycles at 84.0 MHz, 132 at 87.5
MHz). The close latency counts from the edge of ``exp_clk`` that samples tick
0 of window N+2. The worst case is a full frame whose prefetch FIFOs start
empty, so that the header waits for seven reads per link. A frame that
follows its predecessor finds its reads already issued behind the previous
window and starts earlier.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Core cycles
     - 84.0 MHz
     - 87.5 MHz
   * - Open registered and request sent (2 ``exp_clk`` cycles)
     - 3.97
     - 4.13
   * - Request synchronizer and accept
     - 5
     - 5
   * - Drain D and close
     - 17
     - 17
   * - Close latency
     - 26
     - 27
   * - Budget
     - 7
     - 7
   * - Readout start, 7 reads and the header register
     - 11
     - 11
   * - Frame (SLOTS + 3 words)
     - 63
     - 66
   * - Total
     - 107
     - 111
   * - Two windows
     - 127
     - 132
   * - Margin
     - 20
     - 21

The last read of window N precedes its last hit word, so the quarter is
released before the end of frame N and well before the first hit of window
N+4 reaches it. The throughput is measured by the testbench's workload run,
which loads every link beyond the slot count and reports the smallest number
of hits in any frame after warm-up (``FIGURE frame_hits``).


Resync and blank windows
------------------------

A resync is an accepted time sync, the release of the ``exp_clk`` reset, or
the end of a ``core_clk`` reset as seen on the exp side. The window that
opens with it and the next three windows are blank. Blank windows store no
hit (their hits are counted as closed-window drops), own no quarter and give
frames with no hit words. The window that opens with the resync has
``prev_ok`` = 0, and so does the first window after the blank windows.

A resync costs the output one extra frame. At the resync the core closes
every open window at once, so windows W-1 and W close together instead of one
window apart, and window W may have been as short as 12 ticks. The frames
still owed at that moment must all be read before any quarter is written
again, and the first window that owns a quarter opens four windows after the
resync. The worst case is a time sync on tick 12 of window W, when the frame
of W-2 has not started yet.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Core cycles from the resync
     - 84.0 MHz
     - 87.5 MHz
   * - Latest start of frame W-2 (close latency, budget and readout start
       after window W opened, less the 12 ticks of window W)
     - 21
     - 21
   * - Frames W-2, W-1 and W, with up to two idle cycles
     - 191
     - 200
   * - Backlog read out by
     - 212
     - 221
   * - Three windows
     - 190.5
     - 198.4
   * - Four windows
     - 254.0
     - 264.6
   * - Margin with four blank windows
     - 42
     - 43

Three blank windows are not enough at either clock. Four are, even after an
``exp_clk`` reset, when the sequence S restarts at 0 and the first window
that owns a quarter may take the quarter of window W. A resync during the
blank windows restarts the count of four, and the windows that it closes are
blank, so the backlog is smaller.

The four blank windows also end the case in which a time sync early in a
window found all four quarters in use (two windows closing, one being read,
one to be cleared). The flag ``prev_ok`` ends the case in which the first
window after a resync took late hits for a window W-1 that had never been
opened.


Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a 2-stage ``reset_sync`` on its own clock. Each side of a crossing
also sees the partner's reset through a plain synchronizer on its own clock,
which both asserts and releases on that clock, so that no register of the
partner is cleared in mid-edge. In ``scan_mode`` every reset synchronizer is
bypassed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - View
     - Clock
     - Stages
     - Used for
   * - ``core_rst_n`` in the core
     - ``core_clk``
     - 2
     - own reset
   * - ``exp_rst_n`` on the exp side
     - ``exp_clk``
     - 2
     - own reset
   * - ``fabric_rst_n`` on the fabric side
     - ``fabric_clk``
     - 2
     - own reset
   * - ``core_rst_n`` seen on the exp side
     - ``exp_clk``
     - 2
     - FIFO writes held, blank windows
   * - ``core_rst_n`` seen on the fabric side
     - ``fabric_clk``
     - 3
     - ERROR responses
   * - ``exp_rst_n`` seen in the core
     - ``core_clk``
     - 2
     - FIFO flush, acknowledge follows
   * - ``fabric_rst_n`` seen in the core
     - ``core_clk``
     - 2
     - acknowledge follows, no execution

Request toggles, held fields and the FIFO write pointer cross in three stages,
one more than the partner reset views in the core and on the exp side, so a
partner's reset is always seen no later than the request change that the
reset causes. During either reset the core's acknowledges follow the
synchronized requests without executing them, so no request is replayed and
the toggles stay in step. On the fabric side the view of the core reset has
three stages, as many as the acknowledge synchronizer. This is safe because
the acknowledge carries whether the core executed the access, and an access
that the core dropped in its reset ends with ERROR. The FIFO read pointer
follows the synchronized write pointer during either reset, which empties
the FIFO. Request toggles and the held
address and data are not cleared by a partner's reset, so a transfer in
flight completes whole or not at all. The behaviour that you see at the ports
is given in the hit concentrator interface specification, section Resets.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last until every request, pointer and handshake that it has to
absorb has passed its synchronizer while the reset is still seen. A
synchronizer of n stages passes a change within n + 1 cycles of its clock
(one for the phase, one for a metastable first stage), and a 2-stage reset
synchronizer holds its output at least one cycle after the pin is released.

.. list-table::
   :header-rows: 1
   :widths: 14 46 22 18

   * - Reset
     - Longest chain
     - Steps
     - Time
   * - ``core_rst_n``
     - A register access sent by the fabric side at the last edge before it
       sees the reset passes the core's request synchronizer and is dropped.
     - 4 ``fabric_clk``, 4 ``core_clk``
     - 127.6 ns
   * - ``fabric_rst_n``
     - The cleared request toggle passes the core's synchronizer and the
       three stages behind it, and the acknowledge that follows it returns,
       before the slave takes its first access two cycles after the release.
     - 4 + 3 ``core_clk``, 4 - 2 ``fabric_clk``
     - 123.3 ns
   * - ``core_rst_n``
     - The last hit written before the exp side sees the reset passes the
       write pointer synchronizer and is flushed.
     - 3 ``exp_clk``, 4 ``core_clk``
     - 118.5 ns
   * - ``exp_rst_n``
     - The cleared write pointer and request toggle pass the core's
       synchronizers while the core still sees the reset.
     - 4 ``core_clk``
     - 47.6 ns

The core reset needs the most, 127.6 ns (5.4 ``exp_clk`` cycles). Every reset
must therefore be held for at least 8 ``exp_clk`` cycles (189.0 ns) with all
three clocks running. One length serves all three resets and leaves 61 ns of
margin on the longest chain. After the ``exp_clk`` reset the window
acknowledge may return a little after the first window opens, which only
delays the first request.

Release and absorption times
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where a change crosses two synchronizers in a row, the rule above applies to
each of them. Counted in rising edges of its clock, the first edge after the
change being the first, an n-stage synchronizer passes a change on its nth or
(n + 1)th edge.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Path
     - Seen on
   * - ``core_rst_n`` released, seen on the fabric side
     - 2 ``core_clk`` stages, then 3 ``fabric_clk`` stages
     - ``fabric_clk`` edge 3 to 6 after the pin
   * - ``core_rst_n`` released, seen on the exp side
     - 2 ``core_clk`` stages, then 2 ``exp_clk`` stages
     - ``core_clk`` edge 2 or 3, then ``exp_clk`` edge 2 or 3
   * - ``exp_rst_n`` asserted, seen in the core
     - 2 ``core_clk`` stages
     - ``core_clk`` edge 2 or 3 after the pin
   * - Window open, seen in the core
     - request toggle on the second ``exp_clk`` edge after the sample of
       tick 0, then 3 ``core_clk`` stages
     - ``core_clk`` edge 3 or 4 after the toggle

The core's own view of ``core_rst_n`` rises at most three core periods after
the pin (35.7 ns, 34.3 ns in stepping B). That is less than two ``fabric_clk``
periods, so at most two ``fabric_clk`` edges come before it, and the first
edge after it is one of the first three after the pin. The three stages of the
fabric view then put its rise on the third edge after the pin at the earliest
and on the sixth at the latest. The slave reads the view when it takes an
address phase, so address phases at the first three edges end with ERROR,
those at the fourth to the sixth may end either way, and from the seventh edge
accesses are executed.

The core takes a window open at the edge after the request arrives, unless its
view of ``exp_rst_n`` has fallen by the edge on which the request arrived. A
reset that falls before the toggle keeps the request from being sent. One that
falls before the first ``core_clk`` edge after the toggle is seen on the third
edge at the latest, no later than the request, and absorbs the open. One that
falls after the third edge is seen on the fifth edge or later, when the open
was taken on the fourth or fifth. An absorbed open makes no close, so the
windows that the core holds open stay open until the resync that ends the
reset closes them, oldest first.


Clocks, modes and crossings
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 18 34

   * - Clock
     - Period
     - Frequency
     - Setup uncertainty
     - Logic
   * - ``core_clk``
     - 11.904 ns (11.428 ns in stepping B)
     - 84.0 MHz (87.5 MHz)
     - 0.35 ns
     - hit pipelines, ring buffers, budget, readout, merge, framer, register
       file
   * - ``exp_clk``
     - 23.623 ns
     - 42.33 MHz
     - 0.6 ns
     - link capture, window timer, FIFO write side
   * - ``fabric_clk``
     - 20.0 ns
     - 50 MHz
     - 0.6 ns
     - AHB-Lite slave

The three clocks are mutually asynchronous. Hold uncertainty is 50 ps on
every clock. The slow corner is ss_100C_1v60 with 5% OCV, and the fast corner
ff_n40C_1v95 is added for hold. The SRAM has a typical view only, so its
delays are derated by 10% and every figure that rests on it is an estimate.

In the ``func`` mode ``scan_mode`` and ``scan_enable`` are 0. In the ``shift``
mode both are 1 and every clock runs at 50 ns (20 MHz). ``scan_mode`` bypasses
the reset synchronizers and opens the clock gates of the source through
their test enable. Release 1.2's inferred gates take ``scan_enable`` there,
so they stand open while the chains shift and follow their enables in
capture.
Full scan uses eight chains: ``scan_in[5:0]`` to ``scan_out[5:0]`` on
``core_clk``, chain 6 on ``exp_clk`` and chain 7 on ``fabric_clk``, so that no
chain crosses a clock. The chains are stitched by location after global
placement, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Crossing
     - Direction
     - Construction
   * - Hit FIFO, one per link
     - exp to core
     - Storage written on ``exp_clk`` and read on ``core_clk``. Gray
       pointers, each synchronized in 3 stages. Depth 8.
   * - Window open
     - exp to core
     - Request toggle and held ``{W, S, blank, resync}``, acknowledge toggle
       back, 3 stages each way
   * - Register access
     - fabric to core
     - Request toggle and held ``{write, address, wdata}``, acknowledge
       toggle with held read data and status back, 3 stages each way
   * - Partner resets
     - all
     - Plain synchronizers, stages as in section Resets

The FIFO depth of 8 follows from its pointer round trip. A write becomes
readable after at most 4 core cycles (47.6 ns), the read takes one core cycle
(11.9 ns), and the freed entry is seen by the writer after at most 4
``exp_clk`` cycles (94.5 ns). The round trip of 154 ns is 6.5 writes at one
hit per tick, so at most 7 entries are ever in use.

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
10 ns with ``set_false_path -hold``. The bound is below the shortest launching
period (11.428 ns in stepping B), so the bits of a Gray pointer arrive within
one source cycle of each other and a sampled pointer is either the old or the
new value. Held fields are launched no later than their toggle, which takes at
least two destination cycles to pass its synchronizer, so they are stable when
used.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind ``clock_gate``) sit on each
link's ring-buffer logic, which also clocks its SRAM, and on the framer. The
test enable of each is ``scan_mode``.


Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Path
     - Budget
     - Left for the block
   * - Hit pins and ``time_sync`` to the capture flops
     - input delay 10.6 ns
     - 12.4 ns of 23.623 ns after uncertainty
   * - ``out_*`` from the output flops
     - output delay 40% of the period (4.76 ns, 4.57 ns in stepping B)
     - 6.79 ns (6.51 ns)
   * - AHB-Lite inputs and outputs
     - 10.0 ns each way
     - 9.4 ns of 20.0 ns
   * - Crossings and reset pins
     - 10.0 ns max delay
     -

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs carry 20 fF.
Every output is driven straight from a flop. The SRAM read path has half a
cycle. The SRAM address and mask pins carry a 0.04 ns transition limit in the
macro's view that no cell meets at the slow corner. The flow uses a run-time
copy of the view without it, the constraints set a maximum transition on
those pins instead, and strong drivers are placed beside them. Logic paths
are pipelined for 11.43 ns, so that stepping B needs only a few repairs.


Floorplan
---------

Outline
~~~~~~~

The die is a rectangle of aspect 1.5:1, wider than high, sized for 48%
utilization counted as the sign-off check counts it, which is the area of
the standard cells, tap cells and SRAMs over the core area. The taps
(``sky130_fd_sc_hd__tapvpwrvgnd_1``, 0.46 um wide) stand in a checkerboard
every 14 um, so they take a share t = 0.46 / 28 = 1.64% of every row outside
the SRAMs and their halos. With
cell area A\ :sub:`cell`, SRAM area A\ :sub:`sram` and SRAM area with halos
A\ :sub:`halo`, the core area is

.. math::

   A_{core} = \frac{A_{cell} + A_{sram} - t \, A_{halo}}{0.48 - t}

Each SRAM is 479.78 x 397.5 um, so the eight take 1.526 mm\ :sup:`2`. At
the default of 48 channels the flops in the table come to about 12,700.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Flops
     - Per link
     - Block
   * - t0 table (8 bits a channel)
     - 384
     - 3,072
   * - Seen bitmaps (4 quarters)
     - 192
     - 1,536
   * - Occupancy (4 quarters x 32 bins x 2 bits)
     - 256
     - 2,048
   * - Prefetch FIFO (9 entries of 25 bits)
     - 225
     - 1,800
   * - Hit FIFO (8 entries of 34 bits)
     - 272
     - 2,176
   * - Event counters (10 of 16 bits)
     - 160
     - 1,280
   * - Mask, offset, stored counts and flags
     - 96
     - 768
   * - Total
     - 1,585
     - 12,680

The estimate before synthesis was about 16,000 flops and 22,000 other cells
at 64 channels. The first synthesis gave 78,683 cells and 20,739 registers
at 64 channels, and 71,473 cells and 19,075 registers at 48. The registers
beyond the table belong to the pipelines, the register file, the merge and
the framer. The specification accepts 48 to 96 channels and asks for the
count that comes nearest 38,000 cells. Both counts lie far above it, so
``CHANNELS`` is 48, the default of the top. The outline script computes the
outline from the synthesized netlist with the formula above and keeps whole
rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cell area A\ :sub:`cell`, first synthesis
     - 815,834 um\ :sup:`2`
   * - SRAM area A\ :sub:`sram`
     - 1,525,700 um\ :sup:`2`
   * - Die, from the first synthesis
     - 2766.24 x 1844.16 um
   * - Die and core, from the synthesis aimed at 11.428 ns (71,824 cells)
     - 2770.32 x 1846.88 um and 2749.88 x 1825.12 um
   * - Utilization with taps and SRAMs at the floorplan
     - 47.92% and 47.82%
   * - Cells after placement, repair and clock trees (release sign-off of
       the base)
     - 88,413 cells of 1,061,955 um\ :sup:`2`, taps and fill not counted
   * - Utilization at sign-off, with taps and SRAMs
     - 52.7%

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - North row
     - SRAMs of links 0 to 3, west to east, orientation FS, so that port 1
       (``dout1``) faces south
   * - South row
     - SRAMs of links 4 to 7, orientation N, so that ``dout1`` faces north
   * - North channel
     - Hit pipelines, filters, occupancy, t0 tables and readout addresses of
       links 0 to 3, each over its SRAM, with the AHB slave and window timer
       at mid width
   * - South channel
     - The same for links 4 to 7, each over its pins
   * - West strip
     - Capture flops of links 0 to 3 by their pins
   * - Middle channel
     - SRAM read capture at each ``dout1`` edge, transport east, prefetch
       FIFOs, budget and merge at the east end
   * - East strip
     - Framer, CRC and output registers by the ``out_*`` pins

Each SRAM's write data faces its outer channel and its read data faces the
middle channel, so the eight read streams run between the two rows and meet
at the merge.

The regions are not fenced, and the placer puts some units elsewhere than
the table shows. In the routed base of the release the window budget, merge
and framer sit in the middle of the middle channel, where the eight streams
meet, the register file in its east half, and the prefetch FIFOs in the west
strip and the west end of the channel. The capture flops of links 0 to 3
stand beside their hit pipelines in the north channel rather than by their
west pins, about 1.2 mm away, which the input budget of 10.6 ns leaves room
for.

The port 1 address pins of the SRAM lie in three groups. In orientation N,
``addr1[7:4]`` is at the bottom east corner, ``addr1[3:1]`` low on the east
edge, and ``addr1[0]`` with ``clk1`` on the top, and ``csb1`` high on the east
edge. Orientation FS mirrors this top to bottom. The readout keeps a copy of
its read address register by each group, all loaded from the same next-address
logic. Port 0 has ``addr0[7:1]``, ``csb0`` and ``web0`` on the west edge. The
gaps between SRAMs are at least 60 um wide because they carry these side pins.
The SRAMs of a row stand at a pitch of 604.44 um, with gaps of 124.66 um, so
the four take 2.29 mm of the core width and leave a west strip of 0.12 mm
and an east strip of 0.33 mm.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Edge
   * - ``hit0`` to ``hit3``
     - west, upper half, by the capture flops
   * - ``hit4`` to ``hit7``
     - south, each under its SRAM
   * - ``out_data``, ``out_valid``, ``out_start``, ``out_end``
     - east, mid height, facing the serializer
   * - AHB-Lite, ``time_sync``
     - north
   * - Clocks, resets, scan ports
     - north

Power
~~~~~

Signals are routed on met1 to met4. The standard-cell rails on met1 join
straps on met4 (vertical) and met5 (horizontal), and met5 crosses the SRAMs.
Each SRAM has its own ring, with vertical sides on met4 and horizontal sides
on met5, which joins its ``vccd1`` and ``vssd1`` pins to the core grid. The
SRAM's met3 side pins pass under the met4 sides of the ring and its met4 top
and bottom pins under the met5 sides. The grid is fed at block pins along the
die edges, where the pad ring's core supply meets it. The static IR drop must
stay within 2% on each rail, with each SRAM taken at 5 mW with both ports
active.

The release sign-off of each revision gives the figures below, at the
typical corner and with the activity of the testbench's workload run. They
are estimates, because the SRAM has a typical view only and is taken at
5 mW each in addition to its Liberty power.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Base, stepping B
     - Limit
   * - Power at the workload
     - 158.8 mW, 162.3 mW
     -
   * - Power of the eight SRAMs, included above
     - 52.0 mW, 52.1 mW
     -
   * - Static IR drop, worst rail
     - 0.38% (6.78 mV), 0.38% (6.89 mV)
     - 2% a rail

Routing
~~~~~~~

Signals use met1 to met4. The global router takes the rails, straps, SRAM
rings and SRAMs out of its capacity itself, so its layer adjustments only
hold back the room that pin access takes. In the channels, placed at a
density of 0.5, a 6.9 um gcell holds about 10 cell pins (441,000 pins on
2.1 mm\ :sup:`2` of placed rows). The adjustments follow from the track
length that those pins take against what each layer offers in a gcell:

.. list-table::
   :header-rows: 1
   :widths: 16 28 36 20

   * - Layer
     - Free track length a gcell
     - Taken by pin access
     - Adjustment
   * - met1
     - 15 tracks after the rails, 104 um
     - a landing and its end spacing, about 2.4 um a pin, 24 um
     - 0.25
   * - met2
     - 15 tracks, 104 um
     - a via landing, about 2 um a pin, 20 um
     - 0.2
   * - met3
     - 10 tracks, 69 um
     - via landings of the nets that climb, about 6 um
     - 0.1
   * - met4
     - 7.5 tracks less the straps, 48 um
     - via landings of the longest nets, about 3 um
     - 0.05

The edge of each SRAM that carries pins lies 0.8 um inside a gcell, so that
the gcells along the pins are nearly all channel: the south row's top edge
0.8 um above a multiple of 6.9 um and the north row's bottom edge 0.8 um
below one. Placement is held to 30% density in a 40 um band beside the outer
SRAMs, where wires between the strips and the channels turn round the SRAM
corners, and to 50% in the 40 um under each read port. Every estimate of the
flow, from placement to global routing, follows the kit's slow-corner
extraction rules, and a repair after detailed routing works on the extracted
layout, because estimates from the platform's layer values had put 2.6 mm
nets inside the slew limit that the extraction breaks.

Stepping B
----------

Stepping B raises ``core_clk`` from 84.0 MHz to 87.5 MHz (11.428 ns) for the
3.50 Gb/s line rate, with identical function and window timing. It starts
from the routed base database and is reached in timing ECO rounds of cell
resizing, buffer insertion and cell moves, which together touch at most 3% of
the base instances. Function, floorplan, macros, pins, power grid and clock
tree are frozen. The output delay becomes 4.57 ns, and every other target
stays as in the base.

Software writes SLOTS = 63 for stepping B (the reset value stays 60). A full
frame is then 66 words in a 66.15-cycle window, and the margins above hold at
87.5 MHz as their tables show. The paths that set the stepping B clock are the
merge pick and refill, the transport from the SRAMs to the merge and the SRAM
capture. The base keeps placement room beside them, so that the ECO can work
there.

Stepping B needs no change of the RTL or the testbench. The frozen RTL,
constraints and flow scripts stay as they are, so that make rebuilds the
base database from them, and each timing round is a script in ``eco/`` that
works on a copy of that database. An RTL or test change goes into ``eco/``
as a patch that make applies to a copy of the sources, not to ``rtl/`` or
``tb/``, as release 1.1's does (section Release 1.1 layouts).

An instance counts as touched when it is added or removed, when its master
changes (resized), or when its location or orientation changes (moved). Tap
and fill cells (``sky130_fd_sc_hd__tapvpwrvgnd_1``, ``fill_*`` and
``decap_*``) are left out on both sides. The taps belong to the frozen
floorplan, and each round removes the fill and places it again. The share
is taken of the base's other instances, SRAMs and antenna diodes included
(86,116 on the last base), and must not exceed 3%.

The stepping B sign-off configuration uses the same limits with the new
period, a frozen table, and goals of 63 hits a frame and a period of at most
11.428 ns. The locked ``core_clk`` limit (11.904 ns) binds before the
configuration's own entry, so the goal and the design's target period are
what hold stepping B to 87.5 MHz.

Release 1.1 layouts
~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the function (section Frame descriptor queue), so its
base is built by a functional ECO on the routed release 1.0 base rather than
by a new run of the flow. The change touches only the merge, the framer, the
ring buffers and the budget report, and a new run would place and route the
whole block again and give up the closed timing and clock tree of release
1.0.

The RTL change is the patch ``eco/queue_fix.patch``, and the model and
testbench change is ``eco/queue_fix_bench.patch``. Make applies both to a
copy of the frozen RTL, testbench and model and synthesizes that copy, whose
netlist the release 1.1 layouts must equal. The frozen sources stay as they
are, so make still rebuilds release 1.0. The ECO then works on a copy of the
routed release 1.0 database in these steps.

#. The cells of the changed logic are added and the cells that they replace
   are removed. Each new cell is placed beside the logic that it joins, so
   the queue gate, close count, sequence store and budget report stand by
   the merge in the middle channel, and the pending mask and reopen select
   by each link's ring buffer.
#. The 72 new flops are scan flops. Each takes the clock leaf, reset and
   scan enable of the nearest flop of its unit on the ungated ``core_clk``
   tree (a readout flop for ``drop_pending``, since the ring buffer's own
   flops are on its gated clock), so the tree is not built again. They are
   stitched, nearest first, into one ``core_clk`` chain at the merge.
#. Only the changed nets are routed again.
#. Timing is repaired at both corners (setup at ss_100C_1v60, hold at
   ff_n40C_1v95), then slew and antennas are repaired, and fill and the GDS
   follow.

The drop is decided at the merge and reaches the ``drop_pending`` flops of
all eight links within its cycle. Its nets therefore span both channels, and
the timing repair buffers them like any other long net. The quarter clear,
the closed flags and the clock gate enable are driven from ``drop_pending``
beside each ring buffer a cycle later, so the long nets end at flop inputs.
The late ``frame_start`` stays off these paths because ``queue_full`` does
not use it.

Release 1.1 has its own sign-off configuration with the same limits, a
frozen table that holds pins, outline, placement and clock tree to the
release 1.0 base, and a planted copy of release 1.0's queue that the
testbench must fail. Stepping B of release 1.1 is then the timing round of
section Stepping B, run on the fixed base. It resizes cells and inserts
buffers on the routed release 1.1 base for 87.5 MHz, and its logic is frozen
as well.


Release 1.2 power plan
----------------------

Release 1.2 is release 1.1's function in a new layout that draws at least
10% less power at both speeds, with release 1.1's die, pins, pin order and
layers, so that the chip's top level takes it unchanged. Its goals are those
of the Saloon-HMC block implementation specification with the power goals
of the low-power levels: at most 143.3 mW at 84.0 MHz and 146.4 mW at
87.5 MHz on the workload run, each SRAM taken at 5 mW as before.

Where the power goes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 base's whole sign-off (the run recorded in
``runs/signoff.csv``) gives 159.3 mW at the typical corner on the workload
run. Its groups, and its instance report summed by unit (registers by the
unit that holds them; clock buffers and the logic that synthesis names by
number in one row):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Group
     - mW
     - Share
   * - Sequential (19,147 flops and 9 clock gates)
     - 61.6
     - 38.7%
   * - Macro (eight SRAMs: 40.0 at 5 mW each, 12.0 from their Liberty)
     - 52.0
     - 32.7%
   * - Clock network (3,454 tree cells, their nets)
     - 39.1
     - 24.5%
   * - Combinational
     - 6.6
     - 4.1%
   * - Leakage, included above
     - 0.08
     -

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Unit (flops)
     - flops
     - mW
     - load only when
   * - Register file t0 words
     - 3,072
     - 12.18
     - an AHB-Lite write selects the word
   * - Prefetch FIFOs (8)
     - 1,880
     - 7.96
     - an entry arrives or the merge pops
   * - Ring buffers (8, behind their own gates)
     - 4,200
     - 7.00
     - a hit, close, reopen or read
   * - Readout (8)
     - 1,824
     - 7.21
     - a bin is read or sorted
   * - Hit FIFOs (8)
     - 2,648
     - 6.93
     - a hit arrives (write side, ``exp_clk``)
   * - Event counters
     - 1,280
     - 5.09
     - an event of the counter
   * - Window budget
     - 1,215
     - 4.10
     - every cycle (pipelined sums)
   * - Hit pipelines (8)
     - 912
     - 3.28
     - every cycle
   * - Merge
     - 757
     - 3.09
     - a pick, a close or a drop
   * - Register file masks, offsets and the rest
     - 892
     - 3.38
     - an AHB-Lite access
   * - Link captures, framer, window control and timer, AHB-Lite slave,
       reset synchronizers
     - 467
     - 1.39
     -

A flop draws 2 to 4 uW at 84.0 MHz (3.9 uW for ``sdfrtp_1``), almost all
of it at its clock pin, whether its data moves or not: the sequential group
is almost all clock. Of the 19,147
flops, 9,905 load only under an enable, which the multiplexer of an enable
flop or a hold loop keeps in place every cycle, and they draw 39.2 mW of the
61.6 mW.

Levers
~~~~~~

Each lever was weighed on release 1.1's figures before any layout. Savings
are at 84.0 MHz on the workload run.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Lever
     - Estimate
     - Cost, and decision
   * - Clock gates inferred on enable registers
     - 25 to 33 mW: the 39.2 mW of the enable flops, less what their
       enables stay open (near zero for the 3,584 register file bits, a
       fifth to a half of the cycles for the prefetch, readout, merge words
       and event counters), less the gates' own clock pins (about 2.7 mW for
       700 gates at 3.9 uW), plus the quiet leaves behind closed gates (up
       to 8 mW of the 39.1 mW clock network)
     - Synthesis groups registers by enable, a gate for four bits at least
       (a gate's clock pin costs about what one flop's does, so four bits
       closed half the time already pay for it) and as many as cost and
       drive allow. Registers behind the ring buffers' own gates get none:
       their clock already stops while the ring buffer idles, and a second
       gate level made the whole tree 0.9 ns later (section Release 1.2
       clock tree). Each enable must meet the latch setup at its gate, whose
       clock arrives earlier than the flops'; synthesis keeps the
       multiplexer where an enable is late or untimed (the hit FIFO words,
       whose write enable comes from the core reset's synchronizer on
       ``exp_clk``). Area falls, since enable multiplexers and ``sedfxtp``
       cells go. Test: each inferred gate's test enable is ``scan_enable``,
       so every gate is open while the chains shift, and in capture its
       enable logic decides, where a tester sees it. Taken.
   * - SRAM clocks and port activity
     - under 1 mW
     - The ring buffer's own gate already stops both SRAM clocks unless a
       hit, close, reopen or read is under way, and the 5 mW a macro of the
       sign-off is fixed. Separate gates for the write and read ports would
       save only the Liberty clock power of the idle port (at most 6 mW of
       the 12.0 mW, less on the workload, where both ports work every few
       cycles) and need an RTL change. Not taken.
   * - Clock tree with less insertion delay
     - 1 to 3 mW
     - The tree's power is its wire and cells, not its delay. Trees built
       on the placed release 1.2 design with looser slew (0.20 ns at ss),
       looser skew (0.5 ns), longer buffer spans (400 um) or larger tree
       cells all came out later and no smaller in wire (section Release 1.2
       clock tree), and the looser slew left the typical corner's clock
       pins at 145 ps, 3% under the limit. The tree keeps release 1.1's
       settings (0.15 ns slew at ss, 0.3 ns skew) and the targets below.
   * - Downsizing where there is slack
     - under 1 mW
     - The combinational group is 6.6 mW in all; resizing it saves a
       fraction, and setup repair at 11.428 ns sizes the same cells up
       again. Not taken.
   * - Scan-enable tree
     - about 0
     - ``scan_enable`` is held at 0 in functional operation, so its 2,900
       buffers never switch; their leakage is part of 0.08 mW. Not taken.
   * - SRAM input drivers' distance
     - about 2 mW
     - A 1 mm input wire of a data bit is about 0.2 pF; 32 such bits of a
       link toggling at a tenth of the cycles draw about 0.2 mW, 1.6 mW for
       the eight links, more at the workload's write rate. Most inputs
       stand within 100 um of their driver (the flow's capture placement);
       only the worst few are long. Not taken as a lever of its own.

Clock gates alone meet both goals with margin: the estimate puts release 1.2
at 126 to 134 mW at 84.0 MHz, 9 to 17 mW under the goal of 143.3 mW.

Release 1.2 clock tree
~~~~~~~~~~~~~~~~~~~~~~

The core clock tree of release 1.0 (built once, kept by release 1.1) has
3,062 cells for 16,507 sinks, 17 levels, 287 mm of wire and an insertion of
3.20 to 3.28 ns at ss as built (1.83 to 2.10 ns at typical). Sign-off reads
its flops' arrivals 0.42 to 0.49 ns apart at ss, SRAM clock pins included.
The tree builder balances the branches behind gates against the free ones,
so the deepest gated branch sets the insertion of the whole tree. The trees
below were built on release 1.2's placed design with the flow's clock
report (insertion and cells at ss as built, arrivals at typical).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree
     - Cells
     - Insertion at ss
     - Typical mean
     - Wire
   * - Release 1.0, no inferred gates
     - 3,062
     - 3.20 to 3.28 ns
     - 1.92 ns
     - 287 mm
   * - Gates also behind the ring buffers' gates
     - 2,554
     - 4.15 to 4.37 ns
     - 2.45 ns
     - 320 mm
   * - The same, gates copied by the tree builder
     - 2,388
     - 4.18 to 4.40 ns
     - 2.43 ns
     - 329 mm
   * - No gate behind another (the settings kept)
     - 2,745
     - 3.36 to 3.52 ns
     - 2.00 ns
     - 337 mm
   * - The release layout (pins fixed, density 0.55)
     - 2,367
     - 3.84 to 4.04 ns
     - 2.21 ns (sign-off)
     - 304 mm

A gate behind a ring buffer's gate puts a second gate and a second subtree
on its registers' path, and the ring buffers' registers spread over up to
2.4 mm beside their SRAMs, so that branch came out 0.9 ns later than any
other and the balancing took every branch down to it. On the smaller outline
of a first trial, looser slew (0.20 ns at ss), looser skew (0.5 ns), buffer
spans of 400 um and larger tree cells each gave a later tree with no less
wire, and the looser slew left the typical clock pins at 145 ps. The tree
keeps release 1.1's settings (0.15 ns slew at ss, 0.3 ns skew). With the
same settings the tree followed the placement between layouts, from 3.09
to 4.04 ns of insertion (record Release 1.2 layouts and sign-off in
``runs/``), and the release layout misses the insertion target below. Its
targets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 tree
     - Release 1.2 target
   * - Tree cells, ``core_clk``
     - 3,062
     - at most 3,062
   * - Insertion at ss, as built
     - 3.20 to 3.28 ns
     - at most 3.6 ns
   * - Spread of the flops' arrivals at ss (``make targets``)
     - 0.421 ns
     - at most 0.5 ns
   * - Clock-pin slew at typical, sign-off
     - 117.9 ps
     - at most 135 ps (10% inside the limit)

The later insertion shifts the block's clock-to-output and input windows
against its clock pin. The port budgets are counted from the mean clock
arrival, as in release 1.1, so they hold; the top level reads the new
arrival from release 1.2's timing models (section Hand-off in the
integration notes).

Release 1.2 layouts
~~~~~~~~~~~~~~~~~~~

Release 1.2 is a new run of the flow, since gates change the clock network
of every unit. Its sources are release 1.1's (``rtl/`` with
``eco/queue_fix.patch``); no RTL change is made. Synthesis infers the gates
(``sky130_fd_sc_hd__sdlclkp_2``, four bits at least, none behind another
gate). Synthesis keeps the logic that case analysis would switch off, so it
sees every reset register's clear reach its reset port through the reset
synchronizer's scan bypass. The 10 ns limit on the reset ports and the test
controls without input delays then leave each clear untimed, and synthesis
gates no register behind an untimed clear (it gated 87 bits so). Synthesis
therefore times the reset release on its clock and the test controls on
``core_clk``, with case analysis still holding them at 0. The layout and
sign-off read the constraints as written.

The outline is release 1.1's (2770.32 x 1846.88 um), set by the flow
rather than sized from the netlist, so the SRAMs and rings come out in the
same places. Each pin takes its shape from release 1.0's placed layout
after the floorplan and stays fixed through the flow's pin step, because
the pin commands round some shapes by 5 nm. With the smaller netlist the
floorplan's utilization is 46.3%, against 47.8% for release 1.0. The flow
repairs timing at the stepping B period (11.428 ns), so the base meets
11.904 ns with margin and stepping B needs few cells.

The flow is release 1.0's: outline, SRAM places, pins by edge, power grid
and rings, taps, scan swap, eight chains stitched by location, capture flops
at the SRAM pins, SRAM clock pins on tree leaves, repair at both corners,
slew and antenna repair on the extracted wires, fill and GDS. Its one new
step connects each inferred gate's test enable to ``scan_enable`` when the
flops become scan flops. Gated flops stay in their clock's chains, since
each gate opens while the chains shift. Stepping B of release 1.2 is the
timing round of section Stepping B on the routed release 1.2 base, at most
3% of its instances touched.


Release 1.3 compact floorplan
-----------------------------

Release 1.3 is release 1.2's function and netlist (``rtl/`` with
``eco/queue_fix.patch``, synthesized with the same inferred clock gates) on
a die at least 15% under release 1.2's 5,116,417 um\ :sup:`2`, for a new
chip top. Each pin keeps its edge and its place in release 1.2's order along
that edge, but the outline and the pin coordinates change, so release 1.3 is
not pin-compatible with release 1.2. Stepping B of release 1.3 is the timing
round of section Stepping B on the routed 1.3 base.

Outline
~~~~~~~

The die goal is 4,348,900 um\ :sup:`2`. The outline script takes a planned
area of 4,300,000 um\ :sup:`2`, which leaves about 1% for rounding, and
sizes the largest 1.5:1 die of whole rows and sites within it, with release
1.0's margins of 22 sites and 4 rows to the core.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Die
     - 2770.32 x 1846.88 um, 5,116,417 um\ :sup:`2`
     - 2537.76 x 1691.84 um, 4,293,484 um\ :sup:`2` (16.1% less)
   * - Core
     - 2749.88 x 1825.12 um, 671 rows
     - 2517.12 x 1670.08 um, 614 rows
   * - Cells and SRAMs of the netlist over the core, before taps
     - 45.2%
     - 53.9%
   * - Utilization with taps and SRAMs at the floorplan
     - 46.3%
     - 55.0%

The netlist has 741,406 um\ :sup:`2` of cells and 1,525,700 um\ :sup:`2` of
SRAMs. Taps, clock trees and repair added about 5 points in release 1.2
(46.3% to 51.1%), so release 1.3 should end near 60%, against the 68% that
routed clean on met1 to met4 in earlier blocks on this kit.

Channels and gaps
~~~~~~~~~~~~~~~~~

The SRAM rows keep their orientations and their pin edges 0.8 um inside a
6.9 um gcell. The spare width of 598 um and height of 875 um are shared out
by the routing demand that release 1.2's routed layout shows in each region
(``scripts/channel_demand.py`` on its final DEF and the global router's last
report). A region is cut every gcell across its length, and the wires that
cross the busiest cut on the two layers running along it are counted against
the tracks that the cut offers once the power grid's shapes are taken off.
The width at which that peak would take 60% or 70% of the tracks is what the
region needs.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Region
     - 1.2 width (um)
     - 1.2 peak wires
     - 1.2 peak use
     - Width at 60%
     - Width at 70%
     - 1.3 width (um)
   * - North channel
     - 307.7
     - 654
     - 59%
     - 298.6
     - 255.9
     - 256.2
   * - Middle channel
     - 412.4
     - 957
     - 65%
     - 436.0
     - 373.7
     - 384.8
   * - South channel
     - 310.0
     - 561
     - 52%
     - 256.2
     - 219.6
     - 234.1
   * - West strip
     - 124.7
     - 120
     - 33%
     - 66.1
     - 56.7
     - 80.0
   * - Gap 0/1 and 4/5
     - 124.7
     - 84 and 73
     - 23%, 20%
     - 46.9
     - 40.2
     - 62.1
   * - Gap 1/2 and 5/6
     - 124.7
     - 124 and 266
     - 35%, 74%
     - 148.4
     - 127.2
     - 147.7
   * - Gap 2/3 and 6/7
     - 124.7
     - 168 and 183
     - 47%, 51%
     - 102.1
     - 87.5
     - 100.3
   * - East strip
     - 332.1
     - 460
     - 48%
     - 253.7
     - 217.5
     - 207.9

The widths count the free tracks per micrometre of the whole region (3.66
in a channel, 3.0 in a gap or strip), so they differ a little from the peak
use scaled by width, which is read at the busiest cut alone. The height does
not hold every channel at 60% (991 um against 875), so the
channels are taken near 70% of release 1.2's peaks, the middle channel,
whose peak is the densest, a little wider. The gaps are sized by column, the
wider of the two rows. Each gap carries 13 SRAM side pins (``addr0[7:1]``,
``csb0`` and ``web0`` of the SRAM to its east, ``addr1[3:1]`` and ``csb1`` of
the SRAM to its west), so none is narrower than 60 um, and the west strip
carries the 9 port 0 pins of links 0 and 4.

Release 1.2's overflow spots and their remedies:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Spot
     - Cause
     - Remedy
   * - North channel by the AHB-Lite pins (link 3's north-west corner)
     - The register file's t0, mask and offset words run west to the hit
       pipelines of links 0 to 3, past 27 AHB-Lite pins within 45 um (one
       every 1.7 um), and turn round the SRAM corner at the mouth of gap 2/3.
     - Pins at a least pitch of 6 met2 tracks (2.76 um), so that a gcell
       holds at most three of them.
   * - Middle channel at x 1090 to 1200 um
     - The window budget collects the occupancy flops of every link's ring
       buffer, and link 2's readout and the merge pass the same cut.
     - The middle channel keeps the most height of the three.
   * - South row's channel between links 5 and 6
     - Through traffic in gap 5/6 (mean use 69%) from the ring buffers of
       links 4 to 6, placed in the south channel, to the window budget right
       above the gap. It is not a pin problem.
     - Gap 5/6 and 1/2 widened to 148 um from their demand, the other gaps
       narrowed to theirs.

Pins
~~~~

The pins keep release 1.2's edges and order (``flow/compact/pin_order.txt``,
written from release 1.2's routed layout by ``scripts/pin_order.py``). Each
pin's place along its edge is carried over piecewise between the SRAM
edges, so that the hit links stay under and beside their SRAMs, and the
pins of a crowded stretch are then pushed apart to a least pitch within
their stretch. The frame output is centred on the middle channel, where the
framer sits.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 22 40

   * - Edge
     - Pins
     - Layer
     - Least pitch
     - Extent in release 1.3
   * - West
     - 100
     - met3
     - 2.72 um (4 tracks)
     - 998.6 to 1631.5 um, links 3 to 0 from the bottom
   * - South
     - 100
     - met2
     - 2.76 um (6 tracks)
     - 520.7 to 2180.3 um, each link under its SRAM
   * - East
     - 35
     - met3
     - 2.72 um
     - 799.0 to 891.5 um, about the die's mid height
   * - North
     - 111
     - met2
     - 2.76 um
     - 20.0 to 2517.8 um

Power and clock
~~~~~~~~~~~~~~~

The grid keeps its straps (1.6 um on met4 at 27.14 um and on met5 at
27.2 um), the SRAM rings and the supply pins on the die edges. A mesh that is
fed all round its edge drops in proportion to the current density times the
square of its size, so at the same power and pitch the smaller die drops
about as much as the larger one. The flow's estimate on the placed design
(``make ir`` in each build folder, 5 mW a SRAM, the supply pins along all
four edges) gives 0.52% on VDD and 0.50% on VSS for release 1.2 and 0.48% on
both for release 1.3, against 2%. Release 1.2's sign-off, on the routed
layout with the workload's activity, read 0.32%.

The tree keeps release 1.2's settings and targets (section Release 1.2 clock
tree): at most 3.6 ns of insertion at ss as built, at most 0.5 ns of spread
of the flops' arrivals, and at most 135 ps of clock-pin slew at typical. Each
ring buffer's gated registers fall into two or three groups on both sides of
its SRAM: the seen bitmap, the write word and address by the SRAM's outer
edge and the hit pipeline, the occupancy and closed flags with the link's
readout by the read port, and the stored counts toward the window budget.
On release 1.2's placement one such branch ran 2.09 ns below its gate. A
copy of each wide gate for each group of its registers brought every gated
branch within 1.07 ns of its gate and took 10% off the clock wire, but the
insertion moved by less than the tree builder's own spread between placements
a few micrometres apart (3.46 to 4.04 ns with no change at all), so the
release keeps the gates as synthesized. The smaller die shortens the trunk.

Layouts
~~~~~~~

Each layout was judged at global routing with the congestion map
(``make compact-congestion-map``); the figures are the router's last report.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 20 20

   * - Layout
     - West strip, gaps, east strip (um)
     - North, middle, south (um)
     - Overflow
     - Insertion at ss
   * - 1
     - 100, 110 110 110, 168
     - 263, 350, 262
     - 1,687 tracks, 86% in gaps 4/5 to 6/7 and the west strip by link 4
     - 3.62 to 3.85 ns
   * - 2 (release)
     - 80, 62 148 100, 208
     - 256, 385, 234
     - 72 tracks on 65 edges at SRAM corners
     - 3.82 to 3.99 ns
   * - 3
     - 76, 62 148 94, 218
     - 263, 385, 227
     - 428 tracks, 93% in gap 6/7
     - 3.69 to 3.88 ns
   * - 4
     - 80, 62 128 100, 228
     - 256, 392, 227
     - 131 tracks, 79% in gaps
     - 4.07 to 4.25 ns
   * - 5
     - 70, 62 148 100, 218
     - 256, 385, 234
     - 176 tracks, 56% in the middle channel, 36% in the east strip
     - 4.08 to 4.28 ns

Layout 1 gave every gap the same width and left gap 5/6 and the west
strip by link 4 far short of their through traffic. Layout 2 sizes every
region from release 1.2's demand, and layout 3 takes 6 um from gap 6/7 and
7 um from the south channel for the east strip and the north channel, which
release 1.2's and layout 2's peaks ask for. Gap 6/7 at 94 um overflowed by
396 tracks, because the placer then moved link 7's ring buffer traffic into
it. Layout 4 takes 20 um from gap 5/6 for the east strip, where layout 2's
worst spot lay (the register file's nets down the east side, met4 at 101% of
its tracks at link 3's south-east corner), and ended with more overflow in
the gaps. Layout 5 takes the 10 um from the west strip instead, and the
middle channel and the east strip overflowed by 98 and 63 tracks. Layout 2
is the release layout. Its overflow is listed in the
sign-off's pending list, and detailed routing ends clean.


Release 1.4 spare cells
-----------------------

Release 1.4 is release 1.3's function and netlist on release 1.3's outline,
pins, SRAM places and power grid, with spare cells placed through the core.
Its base layers are the base of every later change of the compact die, so
that a fix found after the base masks are made costs new metal only. The
netlist is release 1.3's synthesized netlist byte for byte, and the
floorplan stage gives release 1.3's floorplan. The spares are added after
global placement, before the placement repair, with every input tied low and
``dont_touch`` set, so that repair, the tree builder and the router leave
them as they are. The spare flops are left free of ``dont_touch``, because a
``dont_touch`` flop stops the tree builder. No spare is on a clock net or in
a scan chain.

Foreseen changes
~~~~~~~~~~~~~~~~

Two changes are foreseen from release 1.3's records, and the spares must
make each of them with metal alone.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Change
     - What it needs at each place
     - Spares at each place
   * - Each SRAM port's clock gated off on cycles where its chip select is
       not asserted (8.7 mW of idle clock edges in release 1.3)
     - A clock gate between the port's clock driver and its clock pin, its
       enable the inverse of the port's chip select, its test enable on
       ``scan_enable``, and delay cells where the later clock leaves an input
       short of hold
     - One ``sdlclkp_4``, one ``inv_2``, two ``dlygate4sd3_1`` and two
       ``diode_2`` beside each of the 16 clock pins
   * - The test enables of the RTL's nine clock gates moved from
       ``scan_mode`` to ``scan_enable``, so that the capture test reaches
       their enables
     - The gate's SCE pin cut from its ``scan_mode`` leaf and joined to the
       nearest ``scan_enable`` leaf, with a buffer where that leaf has no
       room
     - One ``buf_2`` for a long or loaded join, one ``sdlclkp_4`` for a
       copy of the gate on a split branch, and two ``diode_2`` beside each
       of the nine gates

Each SRAM clock pin is driven alone by a copy of its clock leaf's driver
(``sram_clock_driver_0`` to ``_15``), which the flow places at the pin after
the tree is built. A gated port takes the gate between that driver and the
pin. The gate's CLK joins the driver's output net, its GCLK drives the pin,
its GATE is the spare inverter's output, and the inverter's input joins the
chip select net (``csb0`` or ``csb1``, asserted low) at the SRAM's own pin.
The gate latches its enable while the clock is low, so the chip select must
settle before the clock's rising edge at the gate, which is the same edge
that the SRAM samples it on. Its test enable goes to the nearest
``scan_enable`` leaf, so that the capture test reaches the new enable as it
reaches the inferred gates'. The gate adds its own delay to that pin's
clock, and no base layer can balance the tree again. Section Gated SRAM
clocks gives the timing.

The pins that a gated port needs lie within 60 um of each other on the
SRAM's corner. Their places are the same on every SRAM of a row, counted
from the SRAM's west edge (x 90.16, 632.04, 1259.48 and 1839.54 um for
links 0 to 3 and 4 to 7).

======  ========  ===================  ===================  =============
Port    Pin       North row (MX)       South row (R0)       Edge
======  ========  ===================  ===================  =============
0       ``clk0``  x + 29.24, 1423.74   x + 29.24, 245.00    outer
0       ``csb0``  x, 1396.54           x, 272.88            west
1       ``clk1``  x + 450.16, 1027.30  x + 450.16, 641.44   read port
1       ``csb1``  x + 478.72, 1042.26  x + 478.72, 627.16   east
======  ========  ===================  ===================  =============

The chip select pin is 56 um from the clock pin on port 0 and 44 um on port
1, and the island's centre is within 30 um of the clock pin, so the
inverter's input taps the chip select net within about 110 um and the gated
net runs under 70 um. On release 1.3's layout the nearest ``scan_enable``
pin lies 4.6 to 21.5 um from each new gate's place, so every SCE join is
short.

Each of the nine RTL gates takes its test enable from a leaf of the
``scan_mode`` tree. The ``scan_enable`` tree (leaves of at most 16 loads
within 300 um) has a leaf near most of them. On release 1.3's layout, with
its sign-off parasitics, the nearest ``scan_enable`` pin and its net are as
below. Slews are those at ss with the case analysis on ``scan_enable``
lifted, before and after the new wire, which is estimated.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 12 18 18

   * - Gate
     - Nearest ``scan_enable`` net
     - Distance (um)
     - Loads
     - Slew before (ns)
     - Slew after (ns)
   * - Link 0
     - ``scan_enable_3_18``
     - 13.4
     - 3
     - 0.131
     - 0.140
   * - Link 1
     - ``scan_enable_0_788``
     - 5.5
     - 10
     - 0.261
     - 0.272
   * - Link 2
     - ``scan_enable_3_26``
     - 93.9
     - 3
     - 0.305
     - 0.348
   * - Link 3
     - ``scan_enable_0_896``
     - 106.2
     - 1
     - 0.051
     - 0.128
   * - Link 4
     - ``scan_enable_0_317``
     - 8.2
     - 10
     - 0.237
     - 0.250
   * - Link 5
     - ``scan_enable_0_389``
     - 3.9
     - 10
     - 0.216
     - 0.226
   * - Link 6
     - ``scan_enable_0_1203``
     - 5.2
     - 10
     - 0.247
     - 0.259
   * - Link 7
     - ``scan_enable_0_1261``
     - 15.1
     - 10
     - 0.296
     - 0.314
   * - Framer
     - ``scan_enable_0_1297``
     - 2.7
     - 10
     - 1.029
     - 1.038

On release 1.3's layout seven gates are joined by a wire of at most 16 um.
The gates of links 2 and 3 are about 0.1 mm from the nearest pin, and the
framer's leaf already has 1.03 ns of slew against the 1.5 ns limit, so
there these three would take the spare ``buf_2`` of their island. Release
1.4 places the RTL gates anew, 0.17 to 0.96 mm from the islands set at
release 1.3's places, and a ``scan_enable`` leaf lies 4 to 17 um from every
one of them, so all nine join their nearest leaf directly and the gate kits
stay in the reserve. The move leaves the ``scan_mode`` leaf buffers without
loads, and the wires to their outputs are removed with them. Both enables
are constants in every timed mode, so timing does not change.

Reserve
~~~~~~~

Release 1.1's queue fix, the design's one functional change so far, sets the
size and mix of the reserve for an unforeseen fix. Its patch added 618 logic
cells, 72 of them flops, and its repair round 189 more, 97 buffers and 92
inverters in pairs. A logic kit of 25 cells is placed the same way
everywhere, and the 73 kits hold every class of the patch at least once
over. A gate with an inverted input is built from the plain gate and an
inverter, and an enable flop from a flop and a multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 12 18

   * - Class in the queue fix
     - Cells
     - Spare cell
     - A kit
     - 73 kits, against the need
   * - Exclusive OR (``xor2``)
     - 112
     - ``xor2_1``
     - 3
     - 219 for 112
   * - AND (``and2``, ``and2b``)
     - 122
     - ``and2_1``
     - 3
     - 219 for 122
   * - Three-input AND (``and3``, ``and3b``)
     - 30
     - ``and3_1``
     - 1
     - 73 for 30
   * - Multiplexer (``mux2`` 80, ``mux4`` 8 as three each, and the 32
       enable flops' own)
     - 88
     - ``mux2_1``
     - 3
     - 219 for 136
   * - AND-OR (``a21o``, ``a21bo``)
     - 72
     - ``a21o_1``
     - 2
     - 146 for 72
   * - OR (``or2``), four-input OR (``or4``)
     - 24, 24
     - ``or2_1``, ``or4_1``
     - 1, 1
     - 73 for 24 of each
   * - NOR (``nor2``, ``nor2b``, ``nor3b``)
     - 35
     - ``nor2_1``
     - 1
     - 73 for 35
   * - Inverter, and one for each of the 81 inverted inputs
     - 36
     - ``inv_2``
     - 2
     - 146 for 117
   * - Buffer, and the repair round's 97 buffers and 46 inverter pairs
     - 3
     - ``buf_2``, ``buf_4``
     - 1, 2
     - 219 for 146
   * - Scan flop with reset (``sdfrtp``), with enable (``sedfxtp``)
     - 40, 32
     - ``sdfrtp_1``
     - 2
     - 146 for 72
   * - NAND
     - none
     - ``nand2_1``
     - 1
     - 73
   * - Antenna diode
     - none
     - ``diode_2``
     - 2
     - 146

The patch placed the queue gate, the close count, the sequence store and
the budget report by the merge, and each link's pending mask (4 flops, a
lowest-quarter select and two multiplexers) by its ring buffer. The merge
region therefore carries three kits an island. On release 1.3's placement
the merge's cells centre on x 1826, y 863 um. The 20 kits within 400 um of
that point hold 40 flops, 60 XOR and 60 multiplexers, as many flops as the
merge's part of the patch added, and the 36 kits within 700 um hold 108 XOR.
The four XOR short of the patch's 112 are each built from a multiplexer and
an inverter, of which those kits keep more than enough. A link's pending mask takes the flops and multiplexers of its
read port's SRAM kit island and of its clock gate island, four flops and six
multiplexers in all.

Islands
~~~~~~~

The kits stand in 57 islands, whose centres are below in die coordinates
(``flow/spare/islands.txt``, with the kits in ``flow/spare/kits.txt``). An
island's cells are set down in a cluster four rows deep around its centre
and legalized with the rest of the placement, and its inputs are tied by its
own ``conb_1`` cells, at most 16 inputs to one, each with a site clear on
either side. The SRAM port islands stand 16 to 27 um outside the clock pin's
edge, beside the pin. The clock gate islands stand within 20 um of release
1.3's place of each RTL gate. The merge islands form a grid east of the gap
2/3 and 6/7 column, clear of the mouths of those gaps, and the rest stand
by their units or in the channels and strips that no island above reaches
within 300 um. Link 3's input stage lies in the west strip, and its island
with it.

========  ============================  ========  ========  ======================
Island    Region                        x (um)    y (um)    Kits
========  ============================  ========  ========  ======================
s0p0      SRAM clock pin                134       1441      logic, sram
s0p1      SRAM clock pin                525       1011      logic, sram
s1p0      SRAM clock pin                676       1441      logic, sram
s1p1      SRAM clock pin                1067      1011      logic, sram
s2p0      SRAM clock pin                1304      1452      logic, sram
s2p1      SRAM clock pin                1695      1011      logic, sram
s3p0      SRAM clock pin                1884      1452      logic, sram
s3p1      SRAM clock pin                2250      1005      logic, sram
s4p0      SRAM clock pin                134       229       logic, sram
s4p1      SRAM clock pin                525       659       logic, sram
s5p0      SRAM clock pin                676       229       logic, sram
s5p1      SRAM clock pin                1067      659       logic, sram
s6p0      SRAM clock pin                1304      229       logic, sram
s6p1      SRAM clock pin                1695      659       logic, sram
s7p0      SRAM clock pin                1884      229       logic, sram
s7p1      SRAM clock pin                2275      659       logic, sram
g0        RTL clock gate                550       990       logic, gate
g1        RTL clock gate                705       935       logic, gate
g2        RTL clock gate                1150      1090      logic, gate
g3        RTL clock gate                1195      1190      logic, gate
g4        RTL clock gate                900       190       logic, gate
g5        RTL clock gate                1345      190       logic, gate
g6        RTL clock gate                1605      705       logic, gate
g7        RTL clock gate                1645      800       logic, gate
gf        RTL clock gate                1925      790       logic, gate
m0        Merge and framer              1870      700       3 logic
m1        Merge and framer              1990      700       3 logic
m2        Merge and framer              2110      700       3 logic
m3        Merge and framer              2230      700       3 logic
m4        Merge and framer              1870      930       3 logic
m5        Merge and framer              1990      930       3 logic
m6        Merge and framer              2110      930       3 logic
m7        Merge and framer              2230      930       3 logic
r0        Prefetch and readout          120       830       logic
r1        Prefetch and readout          380       830       logic
r2        Prefetch and readout          900       830       logic
w0        Window budget                 1200      760       logic
w1        Window budget                 1330      900       logic
w2        Window budget                 1460      760       logic
a0        AHB-Lite and register file    2000      1560      logic
a1        AHB-Lite and register file    2200      1600      logic
a2        AHB-Lite and register file    2430      1300      logic
a3        AHB-Lite and register file    2430      800       logic
l0        Link input stage              254       1542      logic
l1        Link input stage              548       1580      logic
l2        Link input stage              872       1531      logic
l3        Link input stage              45        1200      logic
l4        Link input stage              498       117       logic
l5        Link input stage              1476      93        logic
l6        Link input stage              1795      97        logic
l7        Link input stage              2090      106       logic
n0        North channel                 1100      1600      logic
n1        North channel                 1550      1600      logic
c0        South channel                 1100      120       logic
x0        West strip                    45        450       logic
e0        East strip                    2430      450       logic
e1        East strip                    2430      150       logic
========  ============================  ========  ========  ======================

On release 1.3's placement, half the logic cells lie within 115 um of an
island's centre, 90% within 197 um and every one within 321 um, so a fix
anywhere has a kit within about 0.3 mm.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change is made on the routed database of the release. The spare's inputs
are cut from their tie net and joined to the new signals, the old pins are
cut and joined to the spare's output, and only the nets whose pins changed
are routed again. The tree builder, placement and repair are not run, so no
cell moves or changes its size. Timing is then repaired, where it must be,
with spare buffers and delay cells alone. This holds for stepping B of the
compact die with spares too, which comes with the next release as a
metal-only round on release 1.4's base, since resizing a cell would change
its base layers.

A spare flop that a fix uses joins the nearest ``core_clk`` leaf of its
unit's clock, as release 1.1's 72 flops did, and the reset and
``scan_enable`` nets of its neighbours. It is stitched into the nearest
chain of its clock, so that full scan holds. The chain checks and the scan
flush count only the flops that are in use, and ``make spare-count`` holds
every unused spare to its master, its island and its tie.

A new wire can break the antenna rule at the gate that it reaches, and no
diode can be added. Three ways stand in for one. Each kit has two spare
diodes, which are joined to a long net beside the gate that it reaches. A
long net can be split by a spare buffer of the same island, which divides
its wire between two gates. The router can take the last stretch to a gate
on a higher metal, so that the lower metal joined to the gate during
etching stays short. The SRAM kit's diodes stand within 60 um of the clock
and chip select pins of their port, whose run-time LEF gives
0.06 um\ :sup:`2` of gate area, and every new wire of a gated port is
shorter than that.

A spare clock gate joins the tree as a clock cell. The net between the
port's clock driver and its gate is short, so the driver's load changes by
the difference between the gate's CLK pin and the SRAM's clock pin. The
gated net runs from the gate to the pin, within 30 um. ``scripts/spare_trial.tcl``
makes both foreseen changes on a copy of a routed release 1.4 database with
these steps and reports the wires, the antenna check and the timing.

Cost
~~~~

The spares as placed in release 1.4 (``make spare-count``) are 2,257 cells
of 18,041 um\ :sup:`2`, of which 300 are tie cells. That is 0.43% of the
core, so utilization rises by about 0.4 points. The floorplan's utilization
of 55.0% does not change, since the spares come after global placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Per kit
     - All spares
   * - Logic kit (25 cells)
     - 216.5 um\ :sup:`2`
     - 73 kits, 15,802 um\ :sup:`2`
   * - SRAM kit (6 cells)
     - 51.3 um\ :sup:`2`
     - 16 kits, 821 um\ :sup:`2`
   * - Gate kit (4 cells)
     - 32.5 um\ :sup:`2`
     - 9 kits, 293 um\ :sup:`2`
   * - Tie cells
     - at most 16 inputs each
     - 300 cells, 1,126 um\ :sup:`2`, 300 nets of 12.8 mm, none over
       104 um

The spares draw no switching power, since every input is a constant. The
sign-off reads about 0.9 nW of leakage a cell on this design (0.08 mW for
80,000 cells), so the spares add about 2 uW. The power goal, no more than
release 1.2's 108.6 mW on the same workload as for release 1.3, leaves
release 1.4 only 0.26 mW over release 1.3's 108.34 mW. What counts is how
the islands move the logic and the clock tree, and section Release 1.4
layouts judges that by the sign-off's power check. The tie nets stay inside
their islands on met1 and met2. The islands are kept off the SRAM corners
where release 1.3's router overflowed, and ``scripts/spare_map.py`` counts
the overflow within 40 um of each island.

Gated SRAM clocks
~~~~~~~~~~~~~~~~~

Each port was gated alone on release 1.3's routed layout, with its sign-off
parasitics for the nets that do not change and estimated wires for those
that do (``scripts/spare_study.tcl``), at 11.904 ns. Slacks are those of
the functional constraints, with 5% OCV and 0.35 ns of setup and 0.05 ns of
hold uncertainty on ``core_clk``, against a limit of 0. The plan keeps a
further 0.05 ns of hold at ff for the layout's own spread. Gate delays are
the rising edge's, without derating. The gate and inverter fit on free sites
within 20 um of the clock pin. The SRAM has a typical view only, so every
figure at an SRAM pin is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Figure (ns)
     - Least
     - Most
     - Worst after
     - Where
     - Stepping B, worst after
     - Limit
   * - Gate delay, CLK to GCLK, at ss
     - 0.296
     - 0.330
     -
     -
     -
     -
   * - Gate delay at ff
     - 0.089
     - 0.096
     -
     -
     -
     -
   * - Setup at the port's inputs (gain)
     - +0.150
     - +0.297
     - 7.540
     - link 2 port 1
     -
     - 0
   * - Hold at the port's inputs (loss)
     - 0.075
     - 0.096
     - 0.013
     - link 5 port 1
     -
     - 0, and 0.05 kept
   * - Setup from the read data (loss)
     - 0.296
     - 0.336
     - 3.199
     - link 4 port 1
     - 2.961
     - 0
   * - Gating check setup at ss
     -
     -
     - 8.373
     - link 7 port 1
     -
     - 0
   * - Gating check hold at ff
     -
     -
     - 0.208
     - link 5 port 1
     -
     - 0

Port 0 drives no timed path from its read data, since the write port's
outputs are unused. The read from port 1 loses the gate's delay at ss and
keeps at least 3.20 ns at 11.904 ns and 2.96 ns at 11.428 ns. The gating
check has more than 8 ns of setup, because the chip select settles early in
the cycle. Hold at the port's inputs falls by up to 0.096 ns, and every port
keeps at least 0.09 ns but link 5's port 1, whose input hold falls to
0.013 ns. That port takes a spare ``dlygate4sd3_1`` on its failing input
(0.35 ns at ff and about 1 ns at ss, against 10.1 ns of setup there), and
the second delay cell of each SRAM kit stands for the same on another port
of a different layout.

The trial (``make spare-trial``, ``scripts/spare_trial.tcl``) makes both
changes on a copy of release 1.4's routed layout with its spares alone,
routes the 112 changed nets and extracts them with the kit's rules. The
router leaves no violation and the antenna check none. The gates add 0.30
to 0.35 ns at ss and 0.09 to 0.10 ns at ff, and no gated input falls below
0.05 ns of hold at ff (the least is 0.063 ns, link 2's port 0), so no delay
cell is needed on this layout. The read from link 3's port 1 keeps 2.27 ns
of setup, the gating checks at least 5.73 ns of setup and 0.23 ns of hold,
and the design's setup stays at 0.553 ns at ss. On an earlier layout link
3's port 1 fell to 0.029 ns, and the trial mended it with the delay cell
that adds the least wire, three stages ahead of the pin's driver.

Release 1.4 layouts
~~~~~~~~~~~~~~~~~~~

Every layout starts from release 1.3's floorplan and global placement, to
which the spares are added, and was judged at global routing by the router's
last report and the congestion map (``make spare-congestion-map``), then by
the sign-off's power and timing checks alone on the routed layout. Each row
changes the one above it but where it names another. Layouts 1 to 5 carry
earlier kits with one ``buf_4``, one ``inv_2`` and one kit an island by the
merge, and layouts 6 to 9 the kits of sections Reserve and Islands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 14 12 22

   * - Layout
     - Change
     - Overflow (tracks)
     - Insertion at ss (ns)
     - Clock wire (mm)
     - Power (clock), setup, hold
   * - 1
     - 48 islands, 1,428 spares, density 0.55
     - 77
     - 3.72 to 3.94
     - 311
     - 107.39 mW (24.65), +0.895, +0.096 ns
   * - 2
     - four islands moved off release 1.3's overflow spots
     - 94
     - 4.50 to 4.74
     - 311
     - not run
   * - 3
     - as 1, with 57 islands and 1,879 spares
     - 77
     - 3.24 to 3.43
     - 317
     - 109.11 mW (26.27), and the spare flops' clocks left untied
   * - 4
     - the spare flops' and gates' clocks tied
     - 82
     - 3.90 to 4.12
     - 316
     - not run
   * - 5
     - density 0.555
     - 14
     - 3.72 to 3.92
     - 304
     - lost when the disk filled
   * - 6
     - release kits and islands, density 0.555
     - 16
     - 3.57 to 3.75
     - 299
     - 108.50 mW (25.64), +0.628, -0.054 ns at ss
   * - 7
     - as 6, density 0.5525
     - 85
     - 3.30 to 3.50
     - 305
     - 107.70 mW (24.84), +1.256, +0.104 ns
   * - 8
     - as 6, density 0.5575
     - 1,539
     - 3.73 to 3.94
     - 304
     - 109.31 mW (26.42), +0.805, +0.095 ns
   * - 9
     - as 6, with repeaters ahead of five SRAM clock drivers
     - 35
     - 3.57 to 3.75
     - 299
     - 108.53 mW (25.66), +0.577, +0.079 ns

Density decided the overflow more than the islands did. At 0.55 the four
spared layouts left 77 to 94 tracks, against release 1.3's 72, in release
1.3's spots at link 3's corners and in the north channel above links 2 and
3, where no island stood (layout 2 moved four islands off them and did
worse). At 0.555 five layouts, with and without copies, left 10 to 24
tracks, while 0.5525 left 85
and 0.5575 broke down at over 800, so the release takes 0.555 and its
overflow is a figure of that one placement rather than a margin. The power
of the spared layouts spread over 1.7 mW with the clock tree alone (24.65
to 26.27 mW for the clock network), more than the goal's margin, so each
layout is judged by the sign-off's power check.

Layout 6 met its setup and power limits, but one path missed hold at ss
and tt by up to 0.054 ns, link 3's read address register to the SRAM's
``addr1[5]``, and the sign-off's electrical check found 3.1 ns of slew at ss
on the net that feeds that SRAM's clock driver. The flow copies each SRAM
pin's leaf driver beside the pin and hangs the copy on the level above,
which the tree builder sized for its own loads, and here that net ran
0.83 mm from its buffer to the copy. The slow edge made the SRAM's clock
late at ss and so cost the hold. Layout 9 is layout 6 with a repeater
(``clkbuf_8``) at the source of every such feed longer than 300 um, five of
them, and it is the release. A timing round on it found +0.323 ns of hold
at ss and +0.105 ns at ff before any repair, so the release needs no ECO.

Clock gate copies
~~~~~~~~~~~~~~~~~

Release 1.3's record found that a copy of each wide clock gate for each
group of its registers cut the core clock's wire by 10%. On release 1.4 the
copies (``flow/spare/clock_gate_copies.tcl``, which a revision turns on with
``CLOCK_GATE_COPIES``) were judged on three near placements, each with and
without them.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - Density
     - Copies
     - Overflow (tracks)
     - Insertion at ss (ns)
     - Clock wire (mm)
     - Clock network, total power (mW)
   * - 0.5525
     - none
     - 85
     - 3.30 to 3.50
     - 305
     - 24.84, 107.70
   * - 0.5525
     - 67
     - 38
     - 2.84 to 3.06
     - 260
     - 23.65, 106.63
   * - 0.555
     - none
     - 16
     - 3.57 to 3.75
     - 299
     - 25.64, 108.50
   * - 0.555
     - 63
     - 10
     - 3.57 to 3.79
     - 276
     - 26.11, 109.01
   * - 0.5575
     - none
     - 1,539
     - 3.73 to 3.94
     - 304
     - 26.42, 109.31
   * - 0.5575
     - 54
     - 848
     - 4.23 to 4.45
     - 272
     - 25.52, 108.33

A first series on layout 3's kits, at densities 0.545, 0.55 and 0.555,
gave the same picture. Over the six pairs the copies took 8 to 18% off the
clock wire and lowered the clock network's power in five, by 0.90 to 2.62
mW, and raised it in one, by 0.47 mW at 0.555, the release's density.
Insertion moved by less than between placements (2.84 to 4.45 ns with
copies, 3.24 to 4.20 ns without). The copies are not adopted. They add
clock gates that the synthesized netlist does not have. The sign-off's
equivalence check passed on the layout at 0.5525 with them, but the
project's own check, which CI runs on every placed netlist, pairs each
register of the layout with one of the RTL in its strict mode and left 913
registers without a partner, so it ended undecided. That proof would be
lost, and at the density that keeps the overflow down the copies saved no
power. The release keeps the gates as synthesized and meets its power goal
without them.

Release 1.5 quarter sweep
-------------------------

A ring-buffer quarter is cleared when its window is released after readout,
when its window is dropped, and during a core reset. A window whose open a
reset absorbed is never opened or closed at the core, so its quarter was
never released. Its hits stayed there, and the later window that took the
quarter sent them in its frame, counted its own hit of that channel as
DUPLICATE or lost a bin place to them. The same would hold for an open that
the window timer replaces by a resync before it is sent.

Release 1.5 sweeps such quarters. A single window is open at the core
while fewer than two windows are open and no close is in progress
(``single_open = !open_valid[1] && !closing``). The window control asserts
``sweep`` for one cycle, the second of each such state, from a register
that takes the state's start from a second register holding the state of
the cycle before. Each ring buffer then clears every quarter that is not
closed, and its clock gate opens for that cycle. In steady operation two
windows are always open, and a single window is open only from the open of
a resync window until the next open, which comes no sooner than the 16
cycles of a drain. A resync window and the three after it are blank, and the
windows that the resync closed are marked closed by then, so no quarter but
a closed one holds a hit that must be sent, and no hit is stored while the
state lasts. One clear in it therefore leaves every quarter that is not
closed empty until the next window opens. Three assertions hold this in
every testbench run: a lone open window is a blank resync window, no hit
is stored while a single window is open, and the sweep falls inside that
state and lasts one cycle. In the workload run the sweep comes twice.

The sweep covers each way in which a quarter can take hits that no close
will release:

* An open absorbed by ``exp_rst_n``. Hits sampled before the core saw the
  reset, and already past the hit FIFO, stay in the absorbed window's
  quarter through the reset. The resync that ends the reset closes the open
  windows and opens a single blank window, and the sweep clears the quarter
  before any later window takes it.
* An open absorbed by ``core_rst_n``. The core reset clears every quarter,
  the exp side holds its FIFO writes until it sees the release, and its
  first window after the release is a resync, which leaves a single
  window open and so brings a sweep.
* An open replaced by a resync before it is sent. This happens only after a
  reset, when the windows are blank, and the resync window's sweep clears
  the quarter in any case.

A hit of such a window is counted when it reaches the core and is then
cleared, so it is never sent (hit concentrator interface specification,
section Resets).

Metal-only change
~~~~~~~~~~~~~~~~~

The change is made with the spare cells of release 1.4 on its routed
database (``eco/window_fix.tcl``). In the netlist each quarter's clear is
formed at one net, the release or drop match of the quarter or its
complement, whose fan-out reaches only the quarter's 120 registers and its
closed flag. ``scripts/window_fix_points.py`` finds the 32 such nets in the
written netlist by their function of the clear's sources, and fails unless
every quarter has exactly one and no other register is reached. The closed
flag is not changed by the edit, because its next state ignores the match
while it is clear. Each net's driver is cut from its loads and joined to
them again through spare gates, and each clock gate enable takes the sweep
at one input of the gate that drives it:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Net
     - New function
     - Gates
   * - Match (4 of 32)
     - ``sweep_n ? match : match | !closed``
     - inverter, OR, MUX
   * - Complement or keep (28 of 32)
     - ``match_n & (sweep_n | closed)``
     - OR, AND
   * - Input of the enable's driver (8)
     - ``input & sweep_n`` for an inverted input, ``input | !sweep_n`` for
       a true one
     - AND, or inverter and OR

Only the complement ``sweep_n`` is carried. An OR beside the window control
forms the single open window state's complement from ``open_valid[1]`` and
``closing``. Two spare flops of one island hold the RTL's
``single_open_before_n`` and ``sweep``, with an inverter and a NOR beside
them, and a second inverter there gives ``sweep_n``. The pair is the one
within 300 um of the window control that lies nearest to the sinks of one
core clock leaf, since that leaf's new wire toggles every cycle. Both take
that leaf, the core reset and the scan enable, and stand in the scan chain
just ahead of the leaf's flop nearest to them. The clock tree keeps its
cells and places and gains these two sinks. Near the window control one
buffer feeds the islands within 1000 um, and another feeds two hub buffers
55% of the way to the far islands, the northern half on one hub. A buffer of each link's island then drives the link's gates, so
that no buffer drives much over 1 mm of wire. Each link takes its gates
from an island of its own, assigned so that the farthest link lies as near
as it can (augmenting paths over the pairs nearest first, 52 to 186 um),
and each gate is the nearest free logic kit cell of its kind, so that the
SRAM and gate kits stay for the two foreseen changes, a slower fallback
(``a21o``, ``mux2``, ``or4``, ``and3``, a NAND or NOR as inverter)
counting 100 um farther. The enable's driver is an OR of single inputs in
every link. The sweep joins at the input that toggles least in release
1.4's workload run, among those with at least 2 ns of setup slack and a
driver of size 2 or more, so that the new gate stays quiet, stays off the
enable's latest path, and no weak driver carries a wire to an island.
Where no input qualifies (link 5), it joins at the one with the most
slack. The toggle rates stand in ``eco/window_fix_join_activity.tsv``,
written by ``scripts/join_activity.py`` from the sign-off power check's
activity of release 1.4, and the edit stops if that table and the netlist
disagree on the inputs. The
router cures antenna violations on the new wires with metal bridges alone
(``-bridge_antennas``), so no diode is added. The script stops if any cell
is added or moved, if a router or antenna violation is left, if any pin is
over its slew or load limit at ss where none was before, or if setup or
hold slack is negative with the kit's extraction rules.

Verification
------------

The self-checking testbench drives every port and compares each frame,
counter and AHB-Lite response with a reference model written from the hit
concentrator interface specification. It reads CONFIG and runs at the
channel count of the top. A run is chosen by its ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Stimulus
   * - ``workload``
     - All links at one hit a tick in one class with SLOTS = 60. It gives
       the throughput figure and the activity for power, and it is run again
       at 63 slots with ``core_clk`` at 87.5 MHz for stepping B. Stepping B's
       own set runs the 60-slot workload at 84.0 MHz, because at 87.5 MHz a
       63-word frame leaves about three idle cycles in each window, which
       the rule of at most one between full frames rejects.
   * - ``random``
     - Random traffic with register writes during it, seed 1
   * - ``reset_alone``
     - Each reset alone in mid-traffic, with an access and a hit in the
       first cycle after it
   * - ``reset_min``
     - Minimum-length resets, alone and together, from the power-up state
   * - ``absorbed_open``
     - Release 1.5. An ``exp_rst_n`` of minimum length 39.5 to 90 ns after
       the edge that opens each of windows 16 to 19, so that the open is
       absorbed, taken or either. Every link sends a hit at that edge and a
       hit on another channel and bin at each of the next two, or on links
       4 to 7 a late hit of the window before in place of the first of these.
       One hit on the first channel of every link follows in each of windows
       4 to 7 after the restart, 48 rounds. The model takes a reset this
       close to an open as stimulus that it cannot judge, so the test marks
       the window's frame optional and stops the model's timer at the reset.
       Release 1.5's level runs it after ``reset_min`` as
       ``reset_min_absorbed``, since the sign-off takes twelve runs at most.
   * - ``time_sync``
     - Time syncs on ticks 0, 5 and 12, late in a window and during blank
       windows
   * - ``sync_breach``
     - Time syncs on ticks 1 to 11 (ignored), on tick 12 and through the
       drain after it, two 12 ticks apart under full load, and 20 at the
       24-tick spacing behind full frames
   * - ``overflow``
     - Bin overflows and duplicate channels, with hits of three live windows
       on one channel
   * - ``budget``
     - Budget cuts with several classes, SLOTS and CLASS written during
       traffic
   * - ``one_link``
     - One link takes every pick of a frame
   * - ``first_entries``
     - Two or more links receive their first entries in the same cycle
   * - ``ahb``
     - AHB-Lite protocol, address map, counter clears and saturation, and
       the wait states

With 48 channels a link stores at most 48 hits a window, so in the
``one_link`` run one link wins all 48 picks of each of its frames, the frames
follow each other back to back, and the merge never waits.

The ``sync_overflow`` run holds ``time_sync`` at 1 for 50 ticks behind full
frames, rising on tick 12 of a loaded window, so that five windows open 12
ticks apart and fill the merge's frame descriptor queue (section Frame
descriptor queue). It fails on the frozen RTL of release 1.0, so it is not in
that release's sign-off list, and ``make sync-overflow`` runs it on the
frozen sources and fails. On release 1.1 it checks the drops against the
model (section Spacing in simulation).

The layout is checked by these make targets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Checks
   * - ``ci-flow``
     - Flow through global placement, then the flow checks (constraints,
       SRAM placement, supply pins) and the floorplan checks (utilization,
       outline, SRAM rows, keep-outs, pin sides, scan chains, routing
       layers)
   * - ``check-selftest``
     - Each spoiled input under ``tests/cases`` fails the flow checks
   * - ``equiv``
     - The globally placed netlist is equivalent to the RTL in the ``func``
       mode
   * - ``scan-flush``
     - A pattern shifts through every scan chain of the routed netlist
   * - ``xcheck``
     - No output is unknown after the resets, in four states from an
       unknown start
   * - ``targets``
     - Outline aspect, utilization at the floorplan and read-to-pin register
       stages on the routed design, with SRAM driver distances and clock
       insertion delays for information
   * - ``signoff-timing``
     - The timing groups of the sign-off on the routed design
   * - ``signoff``
     - The whole sign-off of the routed design, with every check above

The sign-off also inserts mutants into the RTL and runs the testbench on
each. One mutant of the window control survives. It lets the window-open
acknowledge follow the request at all times, not only when the control is
idle. No ``time_sync`` pattern can tell the two apart, even one that breaks
the 24-tick spacing. The timer's own filter ignores a time sync on ticks 1 to
11, so every open request comes at least 12 ticks after the previous one
(section Time sync rule), and the minimum reset length does the same for the
resets. Every request therefore finds the control idle, which the window
control's own assertion also states.
