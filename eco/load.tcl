# Stepping B database and timing

set corners {ss_100C_1v60 ff_n40C_1v95}
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Read both corners, the SRAM view in each
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# Read the stepping B constraints on the built tree
set ::core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Read parasitics
# The sign-off SPEF fits only the layout it was extracted from, so it is read
# for the base alone and every later layout is extracted with the flow's rules.
proc load_parasitics {} {
    set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
    set found 0
    foreach corner $::corners {
        if {$spef_dir ne "" && [file exists $spef_dir/$corner.spef]} { incr found }
    }
    if {$found == [llength $::corners]} {
        foreach corner $::corners {
            read_spef -corner $corner $spef_dir/$corner.spef
        }
        puts "eco: parasitics from $spef_dir"
    } else {
        extract_corners
        puts "eco: parasitics extracted with the kit's rules"
    }
}

# Extract each corner with the kit's rules for it, the slow corner with the
# largest capacitance and the fast one with the smallest, and the kit's cut
# resistances
proc extract_corners {} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    foreach {corner rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        set spef $::env(OUTPUT_DIR)/$corner.spef
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

# Report setup and hold at each corner
proc report_corners {label} {
    set figures {}
    foreach corner $::corners {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set tns [total_negative_slack -max -corner $corner]
        set hold_tns [total_negative_slack -min -corner $corner]
        puts [format "eco: %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $label $corner $setup $tns $hold $hold_tns]
        lappend figures $corner [list $setup $tns $hold $hold_tns]
    }
    return $figures
}
