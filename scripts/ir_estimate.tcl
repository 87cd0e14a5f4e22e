# Static drop on the supply grid

set sram_power 0.005
set output $::env(OUTPUT)
file mkdir $output

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source constraints/func.sdc

# The SRAM's Liberty gives no figure for a whole access, so each takes a
# fixed share.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    }
}

# Feed each net at its met5 pins on the die edge
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? 1.8 : 0.0}]
    set sources $output/$net_name.sources
    set channel [open $sources w]
    set count 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "met5"} continue
            puts $channel [format "%.3f, %.3f, %.3f, %.2f" \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {min([$box getDX], [$box getDY]) / double($dbu)}] $volts]
            incr count
        }
    }
    close $channel
    puts "ir_estimate: $net_name fed at $count pins"
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $output/$net_name.voltage.csv
}
report_power
