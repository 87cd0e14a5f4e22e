# After the clock trees

set block [ord::get_db_block]

proc is_tree_cell {inst} {
    regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {__(clk|buf)?inv} [[$inst getMaster] getName]
}

proc input_of {inst} {
    $inst findITerm A
}

proc output_of {inst} {
    set output [$inst findITerm X]
    expr {$output eq "NULL" ? [$inst findITerm Y] : $output}
}

proc is_flop_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]}
}

# Hang each SRAM clock pin on its own net's tree, beside the leaf nearest to
# it that clocks registers in the same polarity, through a copy of the leaf's
# driver on the level above. Even a short wire onto the leaf itself broke the
# slew of its registers.
set power [$block findNet VDD]
set ground [$block findNet VSS]
set added 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set root [$block findNet $net_name]

    # Walk down through tree buffers and inverters
    set leaf $root
    set leaf_driver "NULL"
    set best -1
    set frontier [list [list $root 0]]
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net inverted
            set clocks_flops 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_inst [$load getInst]
                if {[is_tree_cell $load_inst]} {
                    set output_net [[output_of $load_inst] getNet]
                    if {$output_net ne "NULL"} {
                        lappend next [list $output_net [expr {$inverted ^ [is_inverter $load_inst]}]]
                    }
                } elseif {[is_flop_clock $load]} {
                    set clocks_flops 1
                }
            }
            set driver [$net getFirstOutput]
            if {!$clocks_flops || $inverted || $driver eq "NULL"} continue
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
            if {$best < 0 || $distance < $best} {
                set leaf $net
                set leaf_driver [$driver getInst]
                set best $distance
            }
        }
        set frontier $next
    }

    # A pin left on the gate's own net would take its slew from a wire across
    # the channel
    if {$best < 0 || ![is_tree_cell $leaf_driver]} {
        utl::error FLW 952 "$inst_name/$pin: no leaf of [$root getName] clocks registers in its polarity"
    }

    # Copy the leaf's driver beside the pin
    set copy [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_driver_$added]
    set net [odb::dbNet_create $block sram_clock_$added]
    $net setSigType CLOCK
    [input_of $copy] connect [[input_of $leaf_driver] getNet]
    [output_of $copy] connect $net
    $iterm connect $net
    foreach {supply nets} [list VPWR $power VPB $power VGND $ground VNB $ground] {
        [$copy findITerm $supply] connect $nets
    }
    $copy setLocation $pin_x $pin_y
    $copy setPlacementStatus PLACED
    incr added
    puts "post_cts: $inst_name/$pin through a copy of [$leaf_driver getName] ([[$leaf_driver getMaster] getName])"
}
puts "post_cts: $added SRAM clock drivers"

# Port budgets on the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper

# Buffer again each input port whose buffer repair took away, and keep it
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set dbu [$block getDbUnitsPerMicron]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ![regexp {__(clk)?(buf|inv|dly|clkdlybuf)} $cell]} { set bare 1 }
    }
    if {!$bare} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    lappend port_buffers [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [get_ports $name]] \
        -location $location -buffer_name port_buffer -net_name port_net]
    puts "post_cts: buffer put back at $name"
}
if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
}
detailed_placement
