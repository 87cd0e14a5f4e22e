# Three more register stages in front of out_data[5]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1]

# Find the output register's clock behind the port buffer
set port [$block findBTerm "out_data\[5\]"]
set net [$port getNet]
set clock_net NULL
set trace $net
for {set depth 0} {$depth < 4 && $clock_net eq "NULL"} {incr depth} {
    foreach iterm [$trace getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[$driver findITerm CLK] ne "NULL"} {
            set clock_net [[$driver findITerm CLK] getNet]
        } else {
            set trace [[$driver findITerm A] getNet]
        }
    }
}
if {$clock_net eq "NULL"} {
    error "late_output_bit: no register drives out_data\[5\]"
}

# Put the new stages between it and the pin
$port disconnect
for {set stage 0} {$stage < 3} {incr stage} {
    set inst [odb::dbInst_create $block $master "late_output_stage_$stage"]
    [$inst findITerm D] connect $net
    [$inst findITerm CLK] connect $clock_net
    set net [odb::dbNet_create $block "late_output_net_$stage"]
    [$inst findITerm Q] connect $net
}
$port connect $net

write_db $::env(SPOILED)
