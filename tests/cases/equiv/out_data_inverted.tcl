# Frame output bit 0 inverted at its port

set db [ord::get_db]
set block [ord::get_db_block]
set port [$block findBTerm {out_data[0]}]
if {$port eq "NULL"} { error "no port out_data\[0\]" }

# Put an inverter between the net and the port
set net [$port getNet]
set inverted [odb::dbNet_create $block out_data_0_inverted]
set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_1] out_data_0_inverter]
$port disconnect
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$port connect $inverted
puts "equiv_edit: out_data\[0\] inverted by [$inverter getName]"
