# Supply pins along the die edges
#
# The pad ring's core supply meets the grid at the die edge, so each strap
# that reaches the edge gets a pin there: met5 straps on the west and east
# edges, met4 straps on the north and south edges.

set pin_length 4.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set length [expr {round($pin_length * $dbu)}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set edges {}
            if {$layer eq "met5"} {
                if {[$box xMin] <= [$die xMin]} { lappend edges [list [$box xMin] [$box yMin] [expr {[$box xMin] + $length}] [$box yMax]] }
                if {[$box xMax] >= [$die xMax]} { lappend edges [list [expr {[$box xMax] - $length}] [$box yMin] [$box xMax] [$box yMax]] }
            } elseif {$layer eq "met4"} {
                if {[$box yMin] <= [$die yMin]} { lappend edges [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $length}]] }
                if {[$box yMax] >= [$die yMax]} { lappend edges [list [$box xMin] [expr {[$box yMax] - $length}] [$box xMax] [$box yMax]] }
            }
            foreach edge $edges {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$box getTechLayer] {*}$edge
                $bpin setPlacementStatus FIRM
                incr count
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 911 "$net_name has no strap at the die edge"
    }
    puts "supply_pins: $count pins on $net_name"
}
