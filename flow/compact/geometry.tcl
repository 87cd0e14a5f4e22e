# SRAM columns and rows of the compact floorplan

# The west strip, the three gaps between neighbouring SRAMs and the north and
# south channels are set in the flow settings. The east strip and the
# middle channel take the rest. The north row's pin edge lies 0.8 um below
# a line of the router's 6.9 um gcells and the south row's 0.8 um above
# one, so that the gcells along the pins are nearly all channel.
set sram_width 479.78
set sram_height 397.5
set least_gap 60.0
set gcell 6.9
set gcell_offset 0.8
set site_step 0.46

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set west_strip $::env(SRAM_WEST_STRIP)
set sram_gaps $::env(SRAM_GAPS)
set north_channel $::env(NORTH_CHANNEL)
set south_channel $::env(SOUTH_CHANNEL)

set east_strip [expr {$core_right - $core_left - $west_strip - [tcl::mathop::+ {*}$sram_gaps] - 4 * $sram_width}]
if {[llength $sram_gaps] != 3 || $east_strip < $least_gap || [tcl::mathfunc::min {*}$sram_gaps] < $least_gap} {
    error [format "geometry: east strip %.1f um or a gap of %s um under %.0f um" $east_strip $sram_gaps $least_gap]
}

# Columns, on whole sites from the core's west edge
set sram_columns {}
set offset $west_strip
for {set column 0} {$column < 4} {incr column} {
    lappend sram_columns [expr {$core_left + round($offset / $site_step) * $site_step}]
    if {$column < 3} {
        set offset [expr {$offset + $sram_width + [lindex $sram_gaps $column]}]
    }
}

# Rows, their pin edges snapped to the gcell lines
set north_bottom [expr {round(($core_top - $north_channel - $sram_height + $gcell_offset) / $gcell) * $gcell - $gcell_offset}]
set south_top [expr {round(($core_bottom + $south_channel + $sram_height - $gcell_offset) / $gcell) * $gcell + $gcell_offset}]
set south_bottom [expr {$south_top - $sram_height}]
set north_top [expr {$north_bottom + $sram_height}]
set middle_channel [expr {$north_bottom - $south_top}]
