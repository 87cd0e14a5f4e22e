# Scan chains by location
#
# Six chains run on core_clk and one each on exp_clk and fabric_clk, so that
# no chain crosses a clock. Flops are ordered along a serpentine of
# horizontal bands and each clock's order is cut into its chains. No chain
# ends on the first stage of a synchronizer, whose output must feed only the
# second stage.

set chains_of_clock {core_clk {0 1 2 3 4 5} exp_clk {6} fabric_clk {7}}
set ::first_stage_patterns {*u_sync*.stage1* *u_reset_*.stage?0?*}
set band_height 40.0
set fanout 16

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port that drives a clock pin, through buffers and clock gates
proc clock_port {net} {
    global clock_of_net
    set start [$net getName]
    if {[info exists clock_of_net($start)]} { return $clock_of_net($start) }
    set port ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    set clock_of_net($start) $port
    return $port
}

proc is_first_stage {name} {
    global first_stage_patterns
    set name [string map {\\ ""} $name]
    foreach pattern $first_stage_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc net_of {iterm name} {
    upvar block block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Group the scan flops by clock
array set flops {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains_of_clock $clock]} {
        utl::error FLW 931 "scan flop [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops($clock) [list $band $key $inst]
}

# Cut each clock's serpentine into its chains and wire them
set ends {}
dict for {clock chains} $chains_of_clock {
    if {![info exists flops($clock)]} {
        utl::error FLW 932 "no scan flop on $clock"
    }
    set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $flops($clock)]] {lindex $item 2}]
    set count [llength $order]
    set pieces [llength $chains]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set chain [lindex $chains $piece]
        set members [lrange $order [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]

        # Move a first stage away from the chain's end
        set last [expr {[llength $members] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![is_first_stage [[lindex $members $index] getName]]} break
        }
        if {$index < 0} {
            utl::error FLW 933 "chain $chain holds only synchronizer first stages"
        }
        if {$index != $last} {
            set tail [lindex $members $index]
            set members [linsert [lreplace $members $index $index] end $tail]
        }

        # Scan input, flop to flop, scan output
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach inst $members {
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
            $scan_data connect $previous
            set previous [net_of [$inst findITerm Q] "scan_chain_${chain}_[llength $ends]_[$inst getId]"]
        }
        set output [$block findBTerm "scan_out\[$chain\]"]
        set tie [$output getNet]
        $output disconnect
        if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tie getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads == 0} {
                foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tie
            }
        }
        $output connect $previous
        lappend ends $chain [[lindex $members end] getName]
        puts [format "scan_stitch: chain %d on %s, %d flops, ends at %s" $chain $clock [llength $members] [[lindex $members end] getName]]
    }
}

# Buffer tree for the scan enable, built from the leaves up by location
set port_net [[$block findBTerm scan_enable] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
set level 0
set leaf_buffer [$db findMaster sky130_fd_sc_hd__buf_4]
set trunk_buffer [$db findMaster sky130_fd_sc_hd__buf_8]
while {[llength $sinks] > $fanout} {
    set placed {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set band [expr {int($y / ($band_height * $dbu * ($level + 1)))}]
        lappend placed [list $band [expr {$band % 2 ? -$x : $x}] $iterm $x $y]
    }
    set placed [lsort -integer -index 0 [lsort -real -index 1 $placed]]
    set drivers {}
    set master [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]
    for {set start 0} {$start < [llength $placed]} {incr start $fanout} {
        set group [lrange $placed $start [expr {$start + $fanout - 1}]]
        set index [llength $drivers]
        set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item band key iterm x y
            $iterm disconnect
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        foreach pin {VPWR VPB} { [$buffer findITerm $pin] connect [$block findNet VDD] }
        foreach pin {VGND VNB} { [$buffer findITerm $pin] connect [$block findNet VSS] }
        [$buffer findITerm A] connect $port_net
        lappend drivers [$buffer findITerm A]
    }
    puts "scan_stitch: scan enable level $level, [llength $drivers] buffers"
    set sinks $drivers
    incr level
}
set_dont_touch [get_cells scan_enable_buffer_*]
