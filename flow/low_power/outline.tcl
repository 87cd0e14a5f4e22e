# Die and core of release 1.1

# Release 1.2 keeps release 1.1's outline, so that the top level takes it
# unchanged, though clock gates made its netlist smaller than the 48%
# starting utilization would size.
set ::env(DIE_AREA) "0 0 2770.320 1846.880"
set ::env(CORE_AREA) "10.120 10.880 2760.000 1836.000"
puts "outline: die 2770.320 x 1846.880 um, core 2749.880 x 1825.120 um, as release 1.1"
