# Hit concentrator core sign-off configuration

include = "signoff/hit_concentrator.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/hit_concentrator.v"
def = "build/flow/orfs/results/sky130hd/hit_concentrator/base/6_final.def"
gds = "build/flow/orfs/results/sky130hd/hit_concentrator/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
max_slew_ns = 1.5

# SRAM views
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["g_link*.u_ring_buffer.u_sram.u_macro/addr0*", "g_link*.u_ring_buffer.u_sram.u_macro/wmask0*", "g_link*.u_ring_buffer.u_sram.u_macro/addr1*"]
reason = "the kit's Liberty gives these pins a 0.04 ns max transition that no cell meets at the slow corner, so the SDC holds them to 1.5 ns and strong drivers stand beside them"

# Scan
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are built after synthesis, on the placed design"

# Power: each SRAM at 5 mW with both ports active (an estimate)
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
