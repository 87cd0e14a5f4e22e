# Hit concentrator core limits, compact die with spare cells at 84.0 MHz

kind = "block"
kit = "sky130hd"

# planned size ceiling, twice the estimate of 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 2.0

# signals on met1 to met4, power straps up to met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# crossings and asynchronous inputs
[timing]
max_delay_ns = 10.0

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.904
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "exp_clk"
modes = ["func"]
period_ns = 23.623
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# hit links and time sync from the pad ring receivers
[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 10.6]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "time_sync"
modes = ["func"]
input_ns = [0.0, 10.6]
driver = "sky130_fd_sc_hd__buf_4"

# frame output to the serializer
[[timing.port]]
name = "out_*"
modes = ["func"]
output_pct = [0.0, 40.0]
load_ff = 20.0

# AHB-Lite bridge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# sustained workload: hits in the least full frame
[[goal]]
figure = "bench_frame_hits"
min = 60

# outline of the compact die: at least 15% under the 5,116,417 um2
# die of release 1.2 (2770.32 x 1846.88 um), 1.5:1
[[goal]]
figure = "die_area_um2"
max = 4348900

# each SRAM at 5 mW with both ports active (an estimate), as in release 1.2
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# no more than release 1.2's base on the same workload (108.6 mW), as release 1.3
[[goal]]
figure = "power_mw"
max = 108.6
