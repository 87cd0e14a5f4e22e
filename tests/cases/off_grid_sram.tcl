# Link 5 SRAM moved off the manufacturing grid

set expect {{g_link\\\[5\\\]\.u_ring_buffer\.u_sram\.u_macro on the manufacturing grid}}
edit {
    set block [ord::get_db_block]
    set inst [$block findInst {g_link\[5\].u_ring_buffer.u_sram.u_macro}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 1}] $y
    $inst setPlacementStatus FIRM
}
