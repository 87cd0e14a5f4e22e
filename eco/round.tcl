# Stepping B timing round

source eco/load.tcl
set round $::env(ROUND)
set output $::env(OUTPUT_DIR)
file mkdir $output
set record [open $output/figures.tsv w]

proc is_filler {inst} {
    regexp {__fill_} [[$inst getMaster] getName]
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

# Write down the base's cells once
set base_cells_file $::env(BASE_CELLS)
if {![file exists $base_cells_file]} {
    set channel [open $base_cells_file w]
    dict for {name state} [cell_snapshot] { puts $channel [list $name {*}$state] }
    close $channel
    puts "eco: wrote the base's cells to $base_cells_file"
}

# Time the start
load_parasitics
foreach {corner figures} [report_corners "$round start"] {
    puts $record [join [list start $corner {*}$figures] \t]
}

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
puts "eco: [llength $tree_cells] clock tree cells kept"

# Remove fillers and metal fill
set before [cell_snapshot]
set pins_before {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set pins_before [$inst getName] [lmap iterm [$inst getITerms] { $iterm getNet }]
}
remove_fillers
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts "eco: $fills fill shapes removed"

# Repair setup, then hold, by sizing and buffering
source flow/pre_global_route.tcl
global_route -start_incremental
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.1}]
set_opt_config -keep_logic 1 -area_per_period 30

# Leave the scan ports out of setup repair. Their paths are a port, its
# buffers and one flop, which sizing cannot shorten, and a repair whose worst
# end it cannot mend gives up on all the others.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_false_path -setup -from $scan_inputs
set_false_path -setup -to $scan_outputs
repair_timing -setup -sequence {size buffer} -setup_margin $setup_margin -verbose
unset_path_exceptions -setup -from $scan_inputs
unset_path_exceptions -setup -to $scan_outputs
repair_timing -hold -hold_margin 0.0 -skip_size_down -verbose

# Place new and resized cells around the cells that stayed
set after [cell_snapshot]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} continue
    set status [$inst getPlacementStatus]
    if {$status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Count the cells changed in this round
set after [cell_snapshot]
set changed {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend changed $name }
}
set removed [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]
puts "eco: round $round changed [llength $changed] cells and removed [llength $removed]"

# Destroy the wires of nets whose pins changed or moved
set nets {}
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
foreach name $removed {
    foreach net [dict get $pins_before $name] {
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: wires of [dict size $nets] nets destroyed"
global_route -end_incremental

# Route, fill and connect the supplies
detailed_route -output_drc $output/route_drc.rpt -verbose 1
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
global_connect
check_placement

# Count the cells touched since the base
set base {}
set channel [open $base_cells_file r]
while {[gets $channel line] >= 0} { dict set base [lindex $line 0] [lrange $line 1 end] }
close $channel
set final [cell_snapshot]
set added 0
set resized 0
set moved 0
dict for {name state} $final {
    if {![dict exists $base $name]} { incr added; continue }
    set old [dict get $base $name]
    if {[lindex $old 0] ne [lindex $state 0]} { incr resized } elseif {$old ne $state} { incr moved }
}
set gone [llength [lmap name [dict keys $base] { expr {[dict exists $final $name] ? [continue] : $name} }]]

# List the base cells that left their places, for the frozen check
set channel [open $output/moved.txt w]
dict for {name state} $final {
    if {[dict exists $base $name] && [lrange [dict get $base $name] 1 end] ne [lrange $state 1 end]} { puts $channel $name }
}
close $channel
set touched [expr {$added + $resized + $moved + $gone}]
set logic [llength [lmap state [dict values $base] { expr {[string match *tapvpwrvgnd* [lindex $state 0]] ? [continue] : 1} }]]
set percent [expr {100.0 * $touched / $logic}]
puts [format "eco: since the base %d added, %d resized, %d moved, %d removed: %d of %d cells without taps (%.2f%%)" \
    $added $resized $moved $gone $touched $logic $percent]
puts $record [join [list touched $added $resized $moved $gone $touched $logic [format %.2f $percent]] \t]

# Time the routed result
extract_corners
foreach {corner figures} [report_corners "$round end"] {
    puts $record [join [list end $corner {*}$figures] \t]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner ss_100C_1v60
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -corner ff_n40C_1v95
close $record

# Write the round's database and DEF
write_db $output/eco.odb
write_def $output/eco.def
puts "eco: round $round written to $output"
