First synthesis and the channel count
=====================================

The first synthesis of the full RTL (commit 437938d, slow corner
ss_100C_1v60, every register kept, 8 threads) was run at the planned 64
channels a link, then again at 48. Both runs used the flow's synthesis stage
(``make synth``) with the functional constraints.

.. list-table::
   :header-rows: 1

   * - Channels
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Cell area (um2)
   * - 64
     - 78,683
     - 20,739
     - 2,416,991
     - 891,291
   * - 48
     - 71,473
     - 19,075
     - 2,341,534
     - 815,834

The specification asks for the channel count within 48 to 96 that comes
nearest 38,000 cells. Both counts lie far above it, so 48 was taken, which
is now the default of ``CHANNELS``. The register count is about 20% over the
plan's 16,000. The t0 tables, the four seen bitmaps a link and the event
counters set most of it, and the register file with its read multiplexer is
the largest single unit (about 20,600 cells at 64 channels). The locked size
ceiling of 76,000 cells is met at 48 channels only, with 6% to spare.

The synthesis estimate of the longest path ran from the register file's
address register to an event counter. Placement later met that path (see
the placement record).
