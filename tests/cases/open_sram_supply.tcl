# Link 6 SRAM with its vccd1 left open

set expect {{every supply pin on its net \(1 open: g_link\\\[6\\\]\.u_ring_buffer\.u_sram\.u_macro/vccd1\)}}
edit {
    set block [ord::get_db_block]
    [[$block findInst {g_link\[6\].u_ring_buffer.u_sram.u_macro}] findITerm vccd1] disconnect
}
