First placement of the full design
==================================

The first placement of the full RTL at 48 channels (commit 437938d, build
``build/int48``, 8 threads) took the synthesized netlist through the
floorplan, scan swap, global placement, chain stitching, repair and detailed
placement. The floorplan check gave a die of 2766.24 x 1844.16 um (1.5:1)
and 47.92% utilization with taps and SRAMs.

Timing was read at ss_100C_1v60 with ideal clocks, 5% derates, 10% on the
SRAMs, uncertainty and the port budgets, and wires estimated from the
placement. Every clock met: the worst core_clk endpoints were the scan
outputs (+0.07 ns), a mask flop of the register file (+0.13 ns), the ring
buffer occupancy (+0.13 ns), the budget's bin sums (+0.19 ns) and the CRC
register of the framer (+0.20 ns)::

    scan_out[2] (output)                               1.55    1.49    0.07 (MET)
    g_link[4].u_ring_buffer.occupancy[239]/SCD        11.20   11.07    0.13 (MET)
    u_window_budget.bin_4[113]/D                      11.06   10.87    0.19 (MET)
    u_framer.crc[17]/D                                10.81   10.62    0.20 (MET)

The synthesis estimate had put the register file's counter update 2.9 ns
over the period. Placement and repair met it, so no RTL change was needed
to reach the placed target of the trial netlist (within 5% of 11.904 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis estimate
     - Placed
   * - core_clk worst setup slack (ns)
     - -2.93
     - +0.07
   * - Total negative slack (ns)
     - not given
     - 0
