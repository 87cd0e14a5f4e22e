# Hit concentrator release 1.5 sign-off configuration, 84.0 MHz
#
# The quarter sweep made by spare cells and new metal on the routed release
# 1.4 layout: release 1.4's RTL with eco/window_fix.patch

include = "signoff/hit_concentrator_spare.limits.toml"
design = "designs/hit_concentrator_window_fix.json"
patience = 4

[files]
synth = "build/window_fix/reference/synth/hit_concentrator.v"
def = "build/window_fix/eco/final.def"
gds = "build/window_fix/eco/final.gds"

# A change of metal only: every cell keeps its master and place, the spares
# that it uses included, and the clock tree keeps its cells and places. Its
# sinks gain the two spare registers that hold the sweep, on the core clock
# leaf nearest to them.
[frozen]
start = "build/spare/flow/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_m0_22_sdfrtp_1", "spare_m0_23_sdfrtp_1"]
reason = "release 1.5 is a metal-only change of release 1.4, whose spare cells take the new logic, so that its base layers and the integrator's top are unchanged; two spare registers of island m0 hold the sweep's state and take a clock leaf, which adds two sinks to the clock tree and no cell"

# No cell is added, removed or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.0's frame descriptor queue, planted back, overwrites a queued frame
[[fault]]
name = "queue_overwrite"
build = "sed 's#build/queue_fix/src#build/window_fix/src#g' tests/faults/queue_overwrite.patch | patch -s -p1"
fails = "bench"

# Without the sweep a hit of an absorbed open comes out in a later window
[[fault]]
patch = "tests/faults/lost_sweep.patch"
fails = "bench"

# One inferred clock gate takes the enable of another register word, so
# that its registers miss their own load condition
[[fault]]
name = "clock_gate_enable"
build = "python3 tests/faults/clock_gate_enable.py build/window_fix/reference/synth/hit_concentrator.v"
fails = "equiv"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
max_slew_ns = 1.5

# Port budgets of the scan ports, and of the functional ports while shifting.
# The tester drives and strobes the scan ports 10 ns from the clock. In
# functional mode the scan ports have the frame output's share of their
# clock, and the functional budgets stand in shift mode as in func.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [10.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [10.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "hit*"
modes = ["shift"]
input_ns = [0.0, 10.6]

[[timing.port]]
name = "time_sync"
modes = ["shift"]
input_ns = [0.0, 10.6]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM views
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/spare/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/spare/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["g_link*.u_ring_buffer.u_sram.u_macro/addr0*", "g_link*.u_ring_buffer.u_sram.u_macro/wmask0*", "g_link*.u_ring_buffer.u_sram.u_macro/addr1*"]
reason = "the kit's Liberty gives these pins a 0.04 ns max transition that no cell meets at the slow corner, so the SDC holds them to 1.5 ns and strong drivers stand beside them"

# Scan
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are built after synthesis, on the placed design"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike and answers IDLE and BUSY alike, so only htrans[1] decides"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "exp_rst_n", "fabric_rst_n"]
to = ["u_reset_sync_core.stage_q", "u_reset_sync_exp.stage_q", "u_reset_sync_fabric.stage_q"]
reason = "each reset pin is asserted asynchronously and released through the 2-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.stage_q[1]", "u_reset_sync_exp.stage_q[1]", "u_reset_sync_fabric.stage_q[1]"]
reason = "each domain's reset reaches its partner domains through synchronizers on the partner clock, which assert and release it there"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_hit_fifo.write_pointer_gray", "u_ahb_slave.request_q", "u_register_file.acknowledge_q", "u_window_control.acknowledge_toggle", "u_window_timer.request_toggle"]
reason = "Gray write pointers of the hit FIFOs, and the request and acknowledge toggles of window opens and register accesses, each through three stages"

[[crossing]]
scheme = "qualified"
from = ["u_window_timer.request"]
reason = "the window fields are held from before the request toggle until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.write_q", "u_ahb_slave.address_q", "u_ahb_slave.wdata_q"]
reason = "a register access is held from before its request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.ok_q", "u_register_file.rdata_q"]
reason = "read data and status are held from before the acknowledge toggle until the next request"

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_hit_fifo.memory"]
reason = "a FIFO word is read only after the Gray write pointer that covers it has passed its synchronizer"
