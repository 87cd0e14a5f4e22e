# SRAM rows of the compact floorplan

# Links 0 to 3 form the north row in MX (FS), their read ports facing the
# middle channel, and links 4 to 7 the south row in R0 (N)
source [file join [file dirname [info script]] geometry.tcl]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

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

# Place each SRAM
for {set link 0} {$link < 8} {incr link} {
    set inst [dict get $srams $link]
    set x [lindex $sram_columns [expr {$link % 4}]]
    if {$link < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $north_bottom] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_bottom] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    puts [format "macro_place: link %d at (%.2f %.2f)" $link $x [expr {$link < 4 ? $north_bottom : $south_bottom}]]
}

# Keep-out around each SRAM
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}
puts [format "macro_place: west strip %.1f um, gaps %s um, east strip %.1f um" $west_strip $sram_gaps $east_strip]
puts [format "macro_place: north channel %.1f um, middle %.1f um, south %.1f um" \
    [expr {$core_top - $north_top}] $middle_channel [expr {$south_bottom - $core_bottom}]]
