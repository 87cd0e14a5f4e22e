# Pin sides
#
# Hit links 0 to 3 enter on the west edge's upper half, link 0 highest, and
# links 4 to 7 on the south edge, each under its SRAM. The frame output
# leaves at mid height on the east edge, facing the serializer. The AHB
# slave, time sync, clocks, resets and test ports are on the north edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc ports {pattern} {
    upvar block block
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# West links, a quarter of the upper half each
set band [expr {$die_height / 8.0}]
for {set link 0} {$link < 4} {incr link} {
    set high [expr {$die_height - $link * $band}]
    set low [expr {$high - $band}]
    set_io_pin_constraint -pin_names [ports hit${link}_*] -region [format "left:%.2f-%.2f" $low $high]
}

# South links, under their SRAMs
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {g_link\\?\[(\d+)\\?\]} [$inst getName] -> link
    if {$link < 4} continue
    set box [$inst getBBox]
    set_io_pin_constraint -pin_names [ports hit${link}_*] \
        -region [format "bottom:%.2f-%.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# Frame output
set_io_pin_constraint -pin_names [ports out_*] \
    -region [format "right:%.2f-%.2f" [expr {0.35 * $die_height}] [expr {0.65 * $die_height}]]

# Control and test ports
set north {}
foreach pattern {ahb_* time_sync *_clk *_rst_n scan_*} {
    lappend north {*}[ports $pattern]
}
set_io_pin_constraint -pin_names $north -region top:*
puts "pins: [llength $north] ports on the north edge"
