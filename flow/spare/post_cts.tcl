# After the clock trees

source [file join [file dirname [file normalize [info script]]] .. post_cts.tcl]

# Feed each SRAM clock driver through a repeater where the net above it
# starts far away. The driver is copied beside its pin onto the level above,
# which the tree builder sized for its own loads, and one such wire of
# 0.83 mm reached 3.1 ns of slew at ss after routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {300 * $dbu}]
set repeaters {}
foreach inst [$block getInsts] {
    if {![string match sram_clock_driver_* [$inst getName]]} continue
    set input [$inst findITerm A]
    set source [[$input getNet] getFirstOutput]
    if {$source eq "NULL"} continue
    lassign [$inst getLocation] x y
    lassign [[$source getInst] getLocation] source_x source_y
    set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
    if {$distance <= $reach} continue
    set name [$inst getName]
    lappend repeaters [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins $name/A] \
        -location [list [expr {double($source_x) / $dbu}] [expr {double($source_y) / $dbu}]] \
        -buffer_name sram_clock_repeater -net_name sram_clock_feed]
    puts [format "post_cts: %s fed through a repeater at its source %.1f um away" $name [expr {double($distance) / $dbu}]]
}
if {[llength $repeaters]} {
    set_dont_touch $repeaters
    detailed_placement
}
puts "post_cts: [llength $repeaters] SRAM clock repeaters"
