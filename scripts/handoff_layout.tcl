# Hand-off abstract and netlists

read_db $::env(DATABASE)
set block [ord::get_db_block]
set top [$block getName]
set output_dir [file normalize $::env(OUTPUT_DIR)]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $output_dir

# Write the netlist with supplies, every cell included
write_verilog -include_pwr_gnd $output_dir/$top.pg.v
puts "handoff_layout: netlist with supplies in $output_dir/$top.pg.v"

# Write the netlist without supplies, fill and taps left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
if {![llength $physical]} {
    error "handoff_layout: no fill or tap master found"
}
write_verilog -remove_cells $physical $output_dir/$top.v
puts "handoff_layout: netlist in $output_dir/$top.v, without [llength $physical] fill and tap masters"

# Give the supply pins every met5 strap
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "handoff_layout: no supply pin $net_name"
    }
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $met5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr count
        }
    }
    if {$count == 0} {
        error "handoff_layout: $net_name has no met5 strap"
    }
    puts "handoff_layout: $count met5 strap shapes on $net_name"
}

# Write the abstract with every used layer blocked over the die
set abstract $output_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $abstract.whole
set channel [open $abstract.whole r]
set text [read $channel]
close $channel
file delete $abstract.whole

# Block met5 only under its fill. The writer covers met5 whole, which would
# bury the strap pins, and met5 carries nothing but the grid and fill.
set fill_rects {}
foreach fill [$block getFills] {
    if {[$fill getTechLayer] ne $met5} continue
    set rect [$fill getRect]
    append fill_rects [format "\n     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
        [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}
set obs_start [string last "\n  OBS\n" $text]
if {$obs_start < 0} {
    error "handoff_layout: the abstract has no obstruction section"
}
set obs [string range $text $obs_start end]
set replaced [regsub {\n *LAYER met5 ;\n *RECT [^;\n]*;} $obs "\n    LAYER met5 ;$fill_rects" obs]
if {$replaced != 1} {
    error "handoff_layout: no whole-die met5 obstruction to replace"
}
if {$fill_rects eq ""} {
    regsub {\n    LAYER met5 ;} $obs "" obs
}
set channel [open $abstract w]
puts -nonewline $channel [string range $text 0 [expr {$obs_start - 1}]]$obs
close $channel
puts "handoff_layout: abstract in $abstract, met5 blocked by [regexp -all {\n     RECT} $fill_rects] fill shapes"
