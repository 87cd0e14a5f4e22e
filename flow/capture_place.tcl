# SRAM read capture beside the dout1 pins

# A read gets half a core cycle from the falling edge, and the SRAM's weak
# output drivers see the whole wire to their capture flops. Placement had
# left one such wire long enough to break the 1.5 ns slew limit, so each
# capture flop is moved next to its pin, outside the macro's halo, before
# detailed placement legalizes it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {14 * $dbu}]
set moved 0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_link\\?\[(\d)\\?\]} [$inst getName] -> link]} continue
    set box [$inst getBBox]

    # Find each read data pin and the macro edge it lies on
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^dout1\[(\d+)\]$} $pin -> bit]} continue
        set flop [$block findInst "g_link\\\[$link\\\].u_readout.capture\\\[$bit\\\]\$_DFF_P_"]
        if {$flop eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

        # Step away from the nearest edge
        set to_bottom [expr {$y - [$box yMin]}]
        set to_top [expr {[$box yMax] - $y}]
        set to_left [expr {$x - [$box xMin]}]
        set to_right [expr {[$box xMax] - $x}]
        set nearest [lindex [lsort -real [list $to_bottom $to_top $to_left $to_right]] 0]
        if {$nearest == $to_bottom} {
            set y [expr {[$box yMin] - $offset}]
        } elseif {$nearest == $to_top} {
            set y [expr {[$box yMax] + $offset}]
        } elseif {$nearest == $to_left} {
            set x [expr {[$box xMin] - $offset}]
        } else {
            set x [expr {[$box xMax] + $offset}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        incr moved
    }
}
puts "capture_place: moved $moved capture flops beside their SRAM pins"
if {$moved == 0} {
    error "capture_place: no capture flop found beside an SRAM"
}
