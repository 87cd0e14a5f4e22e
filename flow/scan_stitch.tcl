# Scan chains by location
#
# Six chains run on core_clk and one each on exp_clk and fabric_clk, so that
# no chain crosses a clock. Each clock's flops are cut into upright strips,
# one a chain, and ordered along a serpentine of horizontal bands, south
# through the western half of the strip and back north through the eastern
# half. Both ends of a chain then lie by the scan ports on the north edge,
# which are timed in the functional mode too. No chain ends on the first
# stage of a synchronizer, whose output must feed only the second stage, and
# each ends on a lightly loaded flop.

set chains_of_clock {core_clk {0 1 2 3 4 5} exp_clk {6} fabric_clk {7}}
set band_height 40.0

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

# A flop of a synchronizer or reset synchronizer is its first stage when its
# data does not come from another flop of the same instance
proc is_first_stage {inst} {
    set name [string map {\\ ""} [$inst getName]]
    set owner [string range $name 0 [expr {[string last . $name] - 1}]]
    if {![string match *u_sync* $owner] && ![string match *u_reset_sync* $owner]} { return 0 }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} { return 1 }
    set net [$data getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 1 }
        set cell [[$driver getMaster] getName]
        if {[$driver findITerm CLK] ne "NULL"} {
            set driver_name [string map {\\ ""} [$driver getName]]
            return [expr {[string first $owner. $driver_name] != 0}]
        }
        if {![string match *buf* $cell] && ![string match *inv* $cell] && ![string match *dly* $cell]} { return 1 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 1 }
    }
    return 1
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
    lappend flops($clock) [list $band $key $inst $x]
}

# Give each chain an upright strip of equal count, run a serpentine down its
# western half and up its eastern half, and wire it
set ends {}
dict for {clock chains} $chains_of_clock {
    if {![info exists flops($clock)]} {
        utl::error FLW 932 "no scan flop on $clock"
    }
    set by_x [lsort -integer -index 3 $flops($clock)]
    set count [llength $by_x]
    set pieces [llength $chains]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set chain [lindex $chains $piece]
        set strip [lrange $by_x [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 0 [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]]]
        set up [lsort -integer -index 0 [lsort -real -index 1 [lrange $strip $half end]]]
        set members [lmap item [concat $down $up] {lindex $item 2}]

        # End on a lightly loaded flop in the northern band of the way up
        set tail -1
        set tail_score ""
        for {set index $half} {$index < [llength $members]} {incr index} {
            set inst [lindex $members $index]
            if {[is_first_stage $inst]} continue
            set loads 0
            set output_net [[$inst findITerm Q] getNet]
            if {$output_net ne "NULL"} {
                foreach iterm [$output_net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            }
            lassign [$inst getLocation] x y
            set score [list [expr {$loads <= 2}] $y]
            if {$tail < 0 || [lindex $score 0] > [lindex $tail_score 0] ||
                ([lindex $score 0] == [lindex $tail_score 0] && $y > [lindex $tail_score 1])} {
                set tail $index
                set tail_score $score
            }
        }
        if {$tail < 0} {
            utl::error FLW 933 "chain $chain holds only synchronizer first stages"
        }
        set members [linsert [lreplace $members $tail $tail] end [lindex $members $tail]]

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

# Buffer the scan enable
source [file join [file dirname [info script]] scan_enable_tree.tcl]
