# SRAM ring joins
#
# The grid builder keeps the core grid out of each SRAM grid's area, rings
# included, and trims the cut straps back to their last via, so the rings
# come out cut off from the core. Each core strap that stops short of a ring
# is carried on across the ring sides to the far edge of its own net's side,
# and a second pass of the builder puts the vias on the crossings.

set gap_limit 40.0
set clearance 1.6
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$block getTech]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set gap [expr {round($gap_limit * $dbu)}]
set space [expr {round($clearance * $dbu)}]
set reach_x [expr {round($halo_x * $dbu)}]
set reach_y [expr {round($halo_y * $dbu)}]

# Gather the supply shapes by net and layer
set shapes [dict create]
foreach net_name {VDD VSS} {
    foreach layer {met4 met5} {
        dict set shapes $net_name,$layer {}
    }
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met4 met5}} continue
            dict lappend shapes $net_name,$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set joins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set outer_x1 [expr {$x1 - $reach_x}]
    set outer_y1 [expr {$y1 - $reach_y}]
    set outer_x2 [expr {$x2 + $reach_x}]
    set outer_y2 [expr {$y2 + $reach_y}]

    # Find the ring sides of each net inside the keep-out
    set sides [dict create]
    foreach net_name {VDD VSS} {
        foreach shape [dict get $shapes $net_name,met4] {
            lassign $shape a b c d
            if {$b > $y1 || $d < $y2 || $b < $outer_y1 || $d > $outer_y2} continue
            if {$a >= $outer_x1 && $c <= $x1} { dict set sides $net_name,west $shape }
            if {$a >= $x2 && $c <= $outer_x2} { dict set sides $net_name,east $shape }
        }
        foreach shape [dict get $shapes $net_name,met5] {
            lassign $shape a b c d
            if {$a > $x1 || $c < $x2 || $a < $outer_x1 || $c > $outer_x2} continue
            if {$b >= $outer_y1 && $d <= $y1} { dict set sides $net_name,south $shape }
            if {$b >= $y2 && $d <= $outer_y2} { dict set sides $net_name,north $shape }
        }
    }
    if {[dict size $sides] != 8} {
        utl::error FLW 941 "[$inst getName] has [dict size $sides] of its 8 ring sides"
    }

    # Bound the ring, and the span between its sides that a join may cross
    set ring_x1 [expr {min([lindex [dict get $sides VDD,west] 0], [lindex [dict get $sides VSS,west] 0])}]
    set ring_x2 [expr {max([lindex [dict get $sides VDD,east] 2], [lindex [dict get $sides VSS,east] 2])}]
    set ring_y1 [expr {min([lindex [dict get $sides VDD,south] 1], [lindex [dict get $sides VSS,south] 1])}]
    set ring_y2 [expr {max([lindex [dict get $sides VDD,north] 3], [lindex [dict get $sides VSS,north] 3])}]
    set clear_x1 [expr {max([lindex [dict get $sides VDD,west] 2], [lindex [dict get $sides VSS,west] 2]) + $space}]
    set clear_x2 [expr {min([lindex [dict get $sides VDD,east] 0], [lindex [dict get $sides VSS,east] 0]) - $space}]
    set clear_y1 [expr {max([lindex [dict get $sides VDD,south] 3], [lindex [dict get $sides VSS,south] 3]) + $space}]
    set clear_y2 [expr {min([lindex [dict get $sides VDD,north] 1], [lindex [dict get $sides VSS,north] 1]) - $space}]

    foreach net_name {VDD VSS} {
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]

        # Carry met5 straps across the west and east sides
        set west_edge [lindex [dict get $sides $net_name,west] 2]
        set east_edge [lindex [dict get $sides $net_name,east] 0]
        foreach shape [dict get $shapes $net_name,met5] {
            lassign $shape a b c d
            if {$b < $clear_y1 || $d > $clear_y2} continue
            if {$c < $ring_x1 && $c >= $ring_x1 - $gap} {
                odb::dbSBox_create $swire $met5 [expr {$c - $space}] $b $west_edge $d STRIPE
                incr joins
            }
            if {$a > $ring_x2 && $a <= $ring_x2 + $gap} {
                odb::dbSBox_create $swire $met5 $east_edge $b [expr {$a + $space}] $d STRIPE
                incr joins
            }
        }

        # Carry met4 straps across the south and north sides
        set south_edge [lindex [dict get $sides $net_name,south] 3]
        set north_edge [lindex [dict get $sides $net_name,north] 1]
        foreach shape [dict get $shapes $net_name,met4] {
            lassign $shape a b c d
            if {$a < $clear_x1 || $c > $clear_x2} continue
            if {$d < $ring_y1 && $d >= $ring_y1 - $gap} {
                odb::dbSBox_create $swire $met4 $a [expr {$d - $space}] $c $south_edge STRIPE
                incr joins
            }
            if {$b > $ring_y2 && $b <= $ring_y2 + $gap} {
                odb::dbSBox_create $swire $met4 $a $north_edge $c [expr {$b + $space}] STRIPE
                incr joins
            }
        }
    }
}
puts "ring_joins: $joins straps carried into the SRAM rings"

# Add vias on the crossings, from the wires as they stand
pdngen -reset
define_pdn_grid -existing
add_pdn_connect -layers {met4 met5}
pdngen
