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

# Thin the cells along the outer SRAMs' sides that face the east and west
# strips, where wires between the strips and the channels turn round the
# SRAM corners
set side_depth 40.0
set side_density 30
foreach row {north south} {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $rows $row]]
    set west_box [lindex $boxes 0]
    set east_box [lindex $boxes end]
    foreach {x_low x_high box} [list \
        [expr {[$west_box xMin] - [um $halo_x] - [um $side_depth]}] [expr {[$west_box xMin] - [um $halo_x]}] $west_box \
        [expr {[$east_box xMax] + [um $halo_x]}] [expr {[$east_box xMax] + [um $halo_x] + [um $side_depth]}] $east_box] {
        set blockage [odb::dbBlockage_create $block [expr {max($x_low, [$core xMin])}] \
            [expr {[$box yMin] - [um $side_depth]}] [expr {min($x_high, [$core xMax])}] [expr {[$box yMax] + [um $side_depth]}]]
        $blockage setMaxDensity $side_density
    }
}

puts "blockages: [llength [$block getBlockages]] placement blockages"
