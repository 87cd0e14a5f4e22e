# Slew repair on the extracted layout

# Read both corners, the SRAM view in each
set corners {ss_100C_1v60 ff_n40C_1v95}
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $::env(SRAM_LIB)
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set output $::env(OUTPUT_DIR)
file mkdir $output

# Read the functional constraints on the built tree
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract with the slow corner's rules and the kit's cut resistances, as
# sign-off does. The flow's estimates stop at global routing, and detailed
# routing and the antenna diodes after it moved a few long nets over the
# limit.
proc extract {} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
}

# Count the pins over their slew limit at the slow corner, from a report
proc slew_misses {label} {
    set report $::output/$label.rpt
    report_check_types -max_slew -violators -corner ss_100C_1v60 > $report
    set channel [open $report r]
    set pins {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin slew]} { dict set pins $pin $slew }
    }
    close $channel
    set worst 0.0
    dict for {pin slew} $pins { set worst [expr {max($worst, $slew)}] }
    puts [format "slew_repair: %s, %d pins over the slew limit at ss, worst %.3f ns" $label [dict size $pins] $worst]
    return [dict size $pins]
}

proc is_filler {inst} {
    regexp {__(fill|decap|tapvpwrvgnd)_} [[$inst getMaster] getName]
}

# Record each placed cell's master and place
proc cell_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[is_filler $inst]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Time the routed layout
extract
set before_count [slew_misses before]
puts [format "slew_repair: before setup WNS %.3f at ss, hold WNS %.3f at ff" \
    [worst_slack -max -corner ss_100C_1v60] [worst_slack -min -corner ff_n40C_1v95]]

# Keep the clock tree as it is
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend tree_cells [[$iterm getInst] getName] }
    }
}
set_dont_touch [get_cells $tree_cells]

# Remove fillers and metal fill
set before [cell_snapshot]
set pins_before {}
foreach inst [$block getInsts] {
    dict set pins_before [$inst getName] [lmap iterm [$inst getITerms] { $iterm getNet }]
}
remove_fillers
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# Buffer and size against the extracted wires
source flow/pre_global_route.tcl
global_route -start_incremental
# Keep the flow's 20% in hand, which also covers the reroute and the
# antenna diodes that may follow
repair_design -slew_margin 20 -cap_margin 20

# Leave the routed database as it is where the repair changed nothing
set after [cell_snapshot]
if {$after eq $before} {
    puts "slew_repair: no cell changed"
    exit
}

# Place new and resized cells around the cells that stayed
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Destroy the wires of nets whose pins changed or moved
set after [cell_snapshot]
set nets {}
set changed 0
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
dict for {name state} $before {
    if {[dict exists $after $name]} continue
    foreach net [dict get $pins_before $name] {
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "slew_repair: $changed cells added or changed, wires of [dict size $nets] nets destroyed"
global_route -end_incremental

# Route the changed nets and fill the rows again
detailed_route -output_drc $output/route_drc.rpt -verbose 1
if {[file size $output/route_drc.rpt] > 0} {
    error "slew_repair: router violations left in $output/route_drc.rpt"
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# Time the result
extract
set after_count [slew_misses after]
puts [format "slew_repair: after setup WNS %.3f at ss, hold WNS %.3f at ff" \
    [worst_slack -max -corner ss_100C_1v60] [worst_slack -min -corner ff_n40C_1v95]]
write_db $::env(DATABASE)
puts "slew_repair: wrote $::env(DATABASE)"
