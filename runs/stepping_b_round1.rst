Stepping B, round 1
===================

The first timing round of stepping B ran ``eco/round.tcl`` on a copy of the
routed base (``build/flow/final.odb``) with the core clock at 11.428 ns,
through ``make stepping-b`` on 4 threads (34 s for the round, 24 s for the
GDS merge). Timing at the start used the base's sign-off parasitics of each
corner. Timing at the end, on the rerouted layout, used extraction with the
flow's rules.

At the start the slow corner missed setup on 55 endpoints: the budget's bin
sums (``u_window_budget.bin_4``), the framer's CRC register, the t0 lookup
subtraction of the hit pipelines, and every core clock scan port::

    u_window_budget.bin_4[48]$_DFF_P_/D      13.43   13.90   -0.47 (VIOLATED)
    scan_out[5] (output)                      3.81    4.28   -0.47 (VIOLATED)
    u_window_budget.bin_4[99]$_DFF_P_/D      13.20   13.64   -0.44 (VIOLATED)
    scan_out[3] (output)                      3.81    4.24   -0.43 (VIOLATED)
    g_link[2].u_hit_fifo.read_pointer[0]$_DFFE_PP_/SCD
                                             13.07   13.28   -0.20 (VIOLATED)
    g_link[0].u_hit_pipeline.lookup_time[15]$_DFF_P_/D
                                             13.37   13.54   -0.17 (VIOLATED)
    u_framer.crc[21]$_DFFE_PP0P_/D           13.28   13.43   -0.16 (VIOLATED)

Setup repair, limited to sizing and buffering with 0.1 ns in hand, met every
register path by upsizing 115 cells in place (22 full adders of the bin sums,
inverters and buffers on their select nets, three flops). No buffer was
added, no cell moved, and hold needed no repair. Detailed routing rewired
322 nets and ended with no violation.

The scan ports cannot be met by sizing or buffering. The SDC gives them 10 ns
of the core period in functional mode, which at 11.428 ns leaves 1.08 ns
less the uncertainty from the mean clock arrival. A scan output is a chain's
last flop with its port buffer, and the flop's clock-to-output time alone is
0.89 ns at the slow corner, behind a clock arrival 0.28 ns after the mean.
A larger flop is slower at this load (-0.62 ns with sedfxtp_2, -0.99 ns with
sedfxtp_4). A scan input reaches the SCD pin of a flop whose clock arrives
early, against a setup time of 0.5 to 0.6 ns, and no size of that flop meets
it (-0.16 ns to -0.14 ns). The repair therefore leaves the scan ports out of
its setup targets and they keep the base's figures. The base met them at
11.904 ns by 0.03 ns, so stepping B needs a decision on the functional mode
budget of these ports, and this round does not close them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 11.428 ns (sign-off parasitics)
     - Round 1 (extracted, flow's rules)
   * - ss setup WNS, all endpoints (ns)
     - -0.470
     - -0.445 (scan_out[5])
   * - ss setup WNS, register endpoints (ns)
     - -0.470
     - +0.04 (u_framer.crc[6])
   * - ss setup TNS (ns)
     - -8.891
     - -1.936, scan ports only
   * - ss hold WNS (ns)
     - +0.437
     - +0.447
   * - ff setup WNS (ns)
     - +0.570
     - +0.559
   * - ff hold WNS (ns)
     - +0.117
     - +0.130
   * - Cells touched since the base
     - 0
     - 115 resized of 84,645 without taps (0.14%)
   * - Router violations
     - 0
     - 0
