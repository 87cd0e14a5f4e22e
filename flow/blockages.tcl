# Placement blockages around the SRAM rows

set room_density 50
set room_depth 40.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    upvar dbu dbu
    expr {round($value * $dbu)}
}

# SRAM boxes by row, west to east
set rows [dict create north {} south {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {g_link\\?\[(\d+)\\?\]} [$inst getName] -> link
    dict lappend rows [expr {$link < 4 ? "north" : "south"}] [$inst getBBox]
}

# Keep global placement out of the channels between neighbouring SRAMs
foreach row {north south} {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $rows $row]]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set blockage [odb::dbBlockage_create $block \
            [expr {[$left xMax] + [um $halo_x]}] [$left yMin] \
            [expr {[$right xMin] - [um $halo_x]}] [$left yMax]]
        $blockage setSoft
    }
}

# Leave room for repair beside the read ports, where the capture and
# transport stages sit
foreach row {north south} {
    foreach box [dict get $rows $row] {
        if {$row eq "north"} {
            set low [expr {[$box yMin] - [um $halo_y] - [um $room_depth]}]
            set high [expr {[$box yMin] - [um $halo_y]}]
        } else {
            set low [expr {[$box yMax] + [um $halo_y]}]
            set high [expr {[$box yMax] + [um $halo_y] + [um $room_depth]}]
        }
        set blockage [odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $high]
        $blockage setMaxDensity $room_density
    }
}

# Leave room at the merge, east of the rows in the middle channel
set east_edge 0
set middle_low [$core yMax]
set middle_high [$core yMin]
foreach row {north south} {
    foreach box [dict get $rows $row] {
        set east_edge [expr {max($east_edge, [$box xMax])}]
        if {$row eq "north"} {
            set middle_high [expr {max($middle_high, [$box yMin] - [um $halo_y])}]
        } else {
            set middle_low [expr {min($middle_low, [$box yMax] + [um $halo_y])}]
        }
    }
}
set merge [odb::dbBlockage_create $block [expr {$east_edge + [um $halo_x]}] $middle_low [$core xMax] $middle_high]
$merge setMaxDensity $room_density
puts "blockages: [llength [$block getBlockages]] placement blockages"
