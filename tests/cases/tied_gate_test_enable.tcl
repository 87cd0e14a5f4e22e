# Link 3 ring buffer's clock gate with its test enable tied low

set expect {{clock gates with their test enable on scan_enable or scan_mode \(1 not: g_link\\\[3\\\]\.u_ring_buffer\.u_clock_gate\.u_cell\)}}
edit {
    set block [ord::get_db_block]
    set gate [$block findInst {g_link\[3\].u_ring_buffer.u_clock_gate.u_cell}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] selftest_tie]
    foreach {pin supply} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
        [$tie findITerm $pin] connect [$block findNet $supply]
    }
    set net [odb::dbNet_create $block selftest_tie_low]
    [$tie findITerm LO] connect $net
    set test_enable [$gate findITerm SCE]
    $test_enable disconnect
    $test_enable connect $net
}
