# Clock tree figures at the typical corner

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
}

# Report slew and arrival at the clock pins of flops and SRAMs, by clock
foreach clock {core_clk exp_clk fabric_clk} {
    set slews {}
    set arrivals {}
    set sram_pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock"] {
        set slew [get_property $pin slew_max_rise]
        set arrival [get_property $pin arrival_max_rise]
        set name [get_full_name $pin]
        if {[string match *u_macro/clk* $name]} {
            lappend sram_pins [list $name $arrival $slew]
        } else {
            lappend slews [list $slew $name]
            lappend arrivals [list $arrival $name]
        }
    }
    set slews [lsort -real -index 0 $slews]
    set arrivals [lsort -real -index 0 $arrivals]
    set centre [mean [lmap item $arrivals {lindex $item 0}]]
    puts [format "clock_report: %s %d flops, slew up to %.0f ps (%s)" \
        $clock [llength $slews] [expr {1000 * [lindex $slews end 0]}] [lindex $slews end 1]]
    puts [format "clock_report: %s arrival %.3f to %.3f ns, mean %.3f (latest %s)" \
        $clock [lindex $arrivals 0 0] [lindex $arrivals end 0] $centre [lindex $arrivals end 1]]
    foreach item $sram_pins {
        lassign $item name arrival slew
        puts [format "clock_report:   %s %+.0f ps from the mean, slew %.0f ps" $name [expr {1000 * ($arrival - $centre)}] [expr {1000 * $slew}]]
    }
}


# Count the tree cells and clock gates below each clock port
set block [ord::get_db_block]
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy])}]
foreach clock {core_clk exp_clk fabric_clk} {
    set cells 0
    set gates 0
    set frontier [list [[$block findBTerm $clock] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match *__sdlclkp_* $cell]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                incr gates
                lappend frontier [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {__clk(buf|inv)|__(buf|inv)_} $cell]} {
                incr cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
                }
            }
        }
    }
    puts [format "clock_report: %s %d tree cells, %d clock gates" $clock $cells $gates]
}

# Utilization of the core, taps, SRAMs and fill aside from the cells
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {__(fill|decap|tap)} [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "clock_report: utilization %.2f %% of the core, SRAMs included, taps and fill aside" [expr {100.0 * $area / $core_area}]]
