# SRAM rows
#
# Links 0 to 3 form the north row in orientation MX (FS), so that their read
# ports face the middle channel, and links 4 to 7 the south row in R0 (N).
# The rows stand away from the core edge so that the hit pipelines have an
# outer channel above and below them. The edge of each SRAM that carries its
# pins lies 0.8 um inside a gcell of the router (6.9 um), so that the gcell
# that holds the pins is nearly all channel: the south row's top edge 0.8 um
# above a multiple of 6.9 um and the north row's bottom edge 0.8 um below
# one. With the north row's pin edge in the middle of a gcell, or 0.8 um
# above a line, the gcells along its pins lost their tracks and overflowed.

set least_gap 60.0
set grid_pitch 6.9
set grid_offset 0.8
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Find the SRAMs by link
set srams [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_link\\?\[(\d+)\\?\]} [$inst getName] -> link]} {
        utl::error FLW 901 "SRAM [$inst getName] belongs to no link"
    }
    dict set srams $link $inst
}
if {[dict size $srams] != 8} {
    utl::error FLW 902 "found [dict size $srams] SRAMs, expected 8"
}
set master [[dict get $srams 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Share the spare width among the west strip, the gaps and the east strip
set spare [expr {$core_right - $core_left - 4 * $width}]
set gap [expr {max($least_gap, 0.15 * $spare)}]
set west [expr {max($least_gap, 0.15 * $spare)}]
set east [expr {$spare - $west - 3 * $gap}]
if {$east < $least_gap} {
    utl::error FLW 903 [format "core is %.1f um too narrow for the SRAM rows" [expr {$least_gap - $east}]]
}

# Share the spare height among the north, middle and south channels
set free [expr {$core_top - $core_bottom - 2 * $height}]
set north [expr {0.3 * $free}]
set south [expr {0.3 * $free}]

proc snap_edge {edge offset} {
    upvar grid_pitch pitch
    expr {round(($edge - $offset) / $pitch) * $pitch + $offset}
}

set north_bottom [snap_edge [expr {$core_top - $north - $height}] [expr {-$grid_offset}]]
set south_top [snap_edge [expr {$core_bottom + $south + $height}] $grid_offset]
set north_top [expr {$north_bottom + $height}]
set row_bottom [dict create north $north_bottom south [expr {$south_top - $height}]]

# Place each SRAM
for {set link 0} {$link < 8} {incr link} {
    set inst [dict get $srams $link]
    set column [expr {$link % 4}]
    set row [expr {$link < 4 ? "north" : "south"}]
    set orientation [expr {$link < 4 ? "MX" : "R0"}]
    set x [expr {$core_left + round(($west + $column * ($width + $gap)) / $site_width) * $site_width}]
    set y [dict get $row_bottom $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro_place: link %d at (%.2f %.2f) %s" $link $x $y $orientation]
}

# Keep-out around each SRAM
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}
puts [format "macro_place: west strip %.1f um, gaps %.1f um, east strip %.1f um" $west $gap $east]
puts [format "macro_place: north row top %.2f um, south row top %.2f um" $north_top $south_top]
