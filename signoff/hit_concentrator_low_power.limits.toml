# Hit concentrator core limits, low-power revision at 84.0 MHz
#
# Every limit of the base, and the power of the release 1.1 base on the
# same workload (159.3 mW) brought down by at least 10%

include = "signoff/hit_concentrator.limits.toml"

# each SRAM at 5 mW with both ports active (an estimate), as in release 1.1
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[goal]]
figure = "power_mw"
max = 143.3
