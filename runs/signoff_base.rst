Whole sign-off of the routed base
=================================

The base was rebuilt from commit 5354d5b (RTL as of dc39333, synthesis aimed
at 11.428 ns, layout closed at 11.904 ns) with ``make final`` in about 3.5
minutes on 8 threads, and the whole sign-off ran on it from 16:18 to 17:13
with ``--record``. The verdict was SIGNOFF FAIL, with 27 checks passed and two
failed. The report lines are kept in ``runs/excerpts/signoff_base.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss_100C_1v60
     - +0.007 ns
   * - Hold slack, func, ff_n40C_1v95
     - +0.109 ns
   * - Setup slack, shift, ss_100C_1v60
     - +5.86 ns
   * - Clock skew and latency (core_clk, sign-off figures)
     - 0.352 ns and 2.817 ns
   * - Port skew
     - 0.238 ns
   * - Clock-pin slew at typical
     - 130.5 ps (limit 150)
   * - Power at the workload
     - 152.1 mW (SRAMs 52.0 mW), estimate
   * - Static IR drop
     - 0.37% (6.7 mV), limit 2%
   * - Utilization (cells, taps and SRAMs)
     - 52.3%
   * - Router violations, DRC, LVS
     - 0, pass, pass
   * - Coverage
     - 99.6% of lines, 98.9% of branches
   * - Mutants caught
     - 96.7% of 30, 100% of 20 in control logic

The two failures:

* antenna: ``net3971 on met4 at g_link[0].u_ring_buffer.u_sram.u_macro/din0[14]
  (ratio 798.13, at most 400.00)``. The router put a met4 jumper on the net,
  and the pin-side met3 and met4 piece then touches no diffusion while met4 is
  etched. The flow's own checker credited the driver through the jumper and
  repaired nothing. A post-route step now runs the sign-off's own antenna
  rules on the routed design and puts a diode beside each SRAM pin that fails
  them, then re-routes only those nets. On a copy of this layout it cleared
  the net (41.7 against an allowed 2952) with one diode and no change in
  timing.
* electrical: ``6 pins over; worst scan_enable_buffer_4_1/A 2.079 ns (at
  most 1.5)`` at ss_100C_1v60 in both modes. The upper levels of the
  scan-enable tree are too weak for their wires.

The setup margin of 7 ps is thin. It comes from the core_clk paths of the
window budget's bin sums, the hit pipeline's offset subtraction and the CRC,
which stepping B also has to repair.
