# Timing of a saved stage at the slow corner

set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)

# Constraints and wire estimates
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
source constraints/func.sdc
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Summary and worst paths
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]
puts "report_timing: worst setup slack [format %.3f [sta::worst_slack_cmd max]] ns"
puts "report_timing: total negative slack [format %.3f [sta::total_negative_slack_cmd max]] ns"
report_tns
report_wns
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
