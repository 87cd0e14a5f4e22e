# Hand-off parasitics and timing model of one corner

set corner $::env(CORNER)
set output_dir [file normalize $::env(OUTPUT_DIR)]
file mkdir $output_dir

# Extraction rules by corner, as the sign-off reads them
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rules_of {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}
if {![dict exists $rules_of $corner]} {
    error "handoff_corner: no extraction rules for $corner"
}
set rules $rules_dir/rules.openrcx.sky130A.[dict get $rules_of $corner].calibre

# Read the corner's cells, the typical SRAM view and the layout
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set top [$block getName]

# Take the cut resistances from the kit's nominal technology LEF. The
# platform's LEF has none, and the extraction rules hold metal only.
set kit_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set channel [open $kit_lef r]
set kit_text [read $channel]
close $channel
foreach cut {mcon via via2 via3 via4} {
    if {![regexp "\nLAYER $cut\n(.*?)\nEND $cut\n" $kit_text -> body]
        || ![regexp {RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
        error "handoff_corner: no resistance of $cut in $kit_lef"
    }
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# Extract and write the corner's parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $output_dir/$corner.spef
read_spef $output_dir/$corner.spef
puts "handoff_corner: $corner parasitics from [file tail $rules] in $output_dir/$corner.spef"

# Read the functional constraints on the built tree with the ports left
# undriven. The model's arcs start at the block's pins, and the tool would
# count a driving cell on the clock ports into every arc.
set ::clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
puts [format "handoff_corner: %s core_clk %.3f ns, worst setup slack %.3f ns, hold %.3f ns with the ports undriven" \
    $corner [get_property [get_clocks core_clk] period] [worst_slack -max] [worst_slack -min]]

# Write the timing model
set model $output_dir/${top}__$corner.lib
write_timing_model -library_name ${top}__$corner -cell_name $top $model
puts "handoff_corner: $corner timing model in $model"
