# Read-back of the abstract and a netlist

set folder [file normalize $::env(VIEWS_DIR)]
set top $::env(TOP)
set netlist $folder/$::env(NETLIST)
set platform $::env(FLOW_HOME)/platforms/sky130hd

proc fail {message} {
    puts "handoff_read: FAIL $message"
    exit 1
}

proc require {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing view $path"
    }
    return $path
}

# Link the netlist on the cells' and SRAM's views
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_verilog [require $netlist]
link_design $top
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
puts "handoff_read: netlist [file tail $netlist], [llength [$block getInsts]] instances, [llength $ports] ports"

# Read the abstract and match its pins to the ports
if {[info exists ::env(ABSTRACT)]} {
    set abstract $folder/$::env(ABSTRACT)
    read_lef [require $abstract]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "[file tail $abstract] has no macro $top"
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {$pins ne $ports} {
        fail "[file tail $abstract] pins differ from the ports of [file tail $netlist]"
    }

    # Count pin shapes by layer, and list the obstructed layers
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr shapes "[$mterm getSigType] [[$box getTechLayer] getName]"
            }
        }
    }
    set obstructed {}
    foreach box [$master getObstructions] {
        dict incr obstructed [[$box getTechLayer] getName]
    }
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    puts [format "handoff_read: abstract %s, %.2f x %.2f um, %d pins" [file tail $abstract] \
        [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] [llength $pins]]
    puts "handoff_read: abstract pin shapes: [join [lmap {key count} $shapes {concat $key $count}] {, }]"
    puts "handoff_read: abstract obstruction shapes: [join [lmap {layer count} $obstructed {concat $layer $count}] {, }]"
}
