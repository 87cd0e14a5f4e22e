# Link 1 SRAM moved onto link 0

set expect {{g_link\\\[1\\\]\.u_ring_buffer\.u_sram\.u_macro overlaps another SRAM}}
edit {
    set block [ord::get_db_block]
    set first [$block findInst {g_link\[0\].u_ring_buffer.u_sram.u_macro}]
    set second [$block findInst {g_link\[1\].u_ring_buffer.u_sram.u_macro}]
    lassign [$first getLocation] x y
    $second setPlacementStatus PLACED
    $second setLocation [expr {$x + 100000}] $y
    $second setPlacementStatus FIRM
}
