# SRAM clock gate study

source eco/load.tcl
load_parasitics
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set slow ss_100C_1v60
set fast ff_n40C_1v95
set output $::env(OUTPUT_DIR)
set nets_dir $output/nets
file mkdir $nets_dir
puts "spare_study: release database and its parasitics read, core clock $::core_period ns"

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc pin_xy {iterm} {
    lrange [$iterm getAvgXY] 1 2
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc plain {name} {
    string map {\\ {}} $name
}

proc sta_pins {iterms} {
    lmap iterm $iterms { sta::db_to_sta_pin $iterm }
}

# Find each SRAM port from its clock driver
set ports {}
for {set n 0} {$n < 16} {incr n} {
    set driver [$block findInst sram_clock_driver_$n]
    set clock_net [$block findNet sram_clock_$n]
    if {$driver eq "NULL" || $clock_net eq "NULL"} {
        error "spare_study: sram_clock_driver_$n or sram_clock_$n is missing"
    }
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} {
        error "spare_study: sram_clock_$n has [llength $loads] loads"
    }
    set clock_iterm [lindex $loads 0]
    set macro [$clock_iterm getInst]
    set side [string index [[$clock_iterm getMTerm] getName] end]
    set input_pattern [expr {$side == 0 ? {^(csb0|web0|addr0\[|din0\[|wmask0\[)} : {^(csb1|addr1\[)}}]
    set inputs {}
    set outputs {}
    set output_loads 0
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL"} continue
        if {[regexp $input_pattern $name]} { lappend inputs $iterm }
        if {[string match dout$side\\\[* $name]} {
            lappend outputs $iterm
            incr output_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
    }
    set csb_iterm [$macro findITerm csb$side]
    set link [lindex [regexp -inline {g_link\\?\[(\d+)\\?\]} [$macro getName]] 1]
    dict set ports $n [dict create driver $driver clock_net $clock_net clock_iterm $clock_iterm \
        macro $macro side $side link $link inputs $inputs outputs $outputs output_loads $output_loads \
        csb_iterm $csb_iterm csb_net [$csb_iterm getNet] label "link $link port $side"]
    puts "spare_study: sram_clock_$n drives [plain [$macro getName]]/clk$side from [[$driver getMaster] getName], [llength $inputs] input pins, [llength $outputs] output pins with $output_loads loads"
}

# Timing figures

proc worst_end {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}

proc end_slack {end} {
    expr {$end eq "" ? "" : [$end slack] * 1e9}
}

proc capture_latency {end} {
    expr {$end eq "" ? "" : [[$end target_clk_path] arrival] * 1e9}
}

# Measure one port at the checks on its SRAM inputs and on the paths that
# leave its outputs. A hold check takes the late clock and a setup check the
# early one, so the late arrival at ss comes from the ss hold check and the
# early arrival at ff from the ff setup check.
proc port_figures {port} {
    set inputs [sta_pins [dict get $port inputs]]
    set outputs [sta_pins [dict get $port outputs]]
    set figures {}
    dict set figures setup_in [end_slack [worst_end -to $inputs -path_delay max -corner $::slow]]
    dict set figures hold_in [end_slack [worst_end -to $inputs -path_delay min -corner $::fast]]
    dict set figures late_ss [capture_latency [worst_end -to $inputs -path_delay min -corner $::slow]]
    dict set figures early_ff [capture_latency [worst_end -to $inputs -path_delay max -corner $::fast]]
    set setup_out ""
    set hold_out ""
    if {[llength $outputs]} {
        set setup_out [end_slack [worst_end -through $outputs -path_delay max -corner $::slow]]
        set hold_out [end_slack [worst_end -through $outputs -path_delay min -corner $::fast]]
    }
    dict set figures setup_out $setup_out
    dict set figures hold_out $hold_out
    return $figures
}

# Measure the added gate's arc and enable check
proc gate_figures {gate} {
    set clock [sta::db_to_sta_pin [$gate findITerm CLK]]
    set gated [sta::db_to_sta_pin [$gate findITerm GCLK]]
    set enable [sta::db_to_sta_pin [$gate findITerm GATE]]
    set edge [lindex [get_timing_edges -from $clock -to $gated] 0]
    set figures {}
    # The slowest corner gives the largest arc delay and the fastest the least
    dict set figures delay_ss [get_property $edge delay_max_rise]
    dict set figures delay_ff [get_property $edge delay_min_rise]
    dict set figures gate_setup [end_slack [worst_end -to $enable -path_delay max -corner $::slow]]
    dict set figures gate_hold [end_slack [worst_end -to $enable -path_delay min -corner $::fast]]
    return $figures
}

# Record the starting figures
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
set before {}
dict for {n port} $ports {
    dict set before $n [port_figures $port]
}
puts [format "spare_study: starting figures of 16 ports taken, design setup WNS %.3f, hold WNS %.3f" $start_setup $start_hold]

# Place the new cells

# Collect the scan enable tree nets and the pins on them
set tree_pins {}
foreach inst [$block getInsts] {
    if {![string match scan_enable_buffer_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        lappend tree_pins [list [pin_xy $iterm] $net $iterm]
    }
}
puts "spare_study: [llength $tree_pins] pins on the scan enable tree"

proc nearest_tree_pin {xy} {
    set best ""
    set distance ""
    foreach item $::tree_pins {
        set d [manhattan $xy [lindex $item 0]]
        if {$distance eq "" || $d < $distance} {
            set distance $d
            set best $item
        }
    }
    list [lindex $best 1] [lindex $best 2] $distance
}

# Gather what blocks placement near each clock pin. Filler cells do not
# count, since the spare cells would take their place.
set reach [expr {20 * $dbu}]
set margin [expr {40 * $dbu}]
set windows {}
dict for {n port} $ports {
    lassign [pin_xy [dict get $port clock_iterm]] x y
    dict set windows $n [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
    dict set blocked $n {}
}
set bottom [tcl::mathfunc::min {*}[lmap window [dict values $windows] {lindex $window 1}]]
set top [tcl::mathfunc::max {*}[lmap window [dict values $windows] {lindex $window 3}]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$y1 <= $bottom || $y0 >= $top} continue
    if {[string match *__fill_* [[$inst getMaster] getName]]} continue
    dict for {n window} $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
            dict lappend blocked $n [list $x0 $y0 $x1 $y1]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {n window} $windows {
        dict lappend blocked $n [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x1 > $ox0 && $x0 < $ox1 && $y1 > $oy0 && $y0 < $oy1} { return 1 }
    }
    return 0
}

# List the sites for a master whose centre lies within reach of the pin,
# cheapest first, the cost being the distance to the targets
proc sites {master pin targets} {
    set width [$master getWidth]
    set height [$master getHeight]
    lassign $pin px py
    set found {}
    foreach row $::rows {
        lassign $row x0 y0 x1 y1 orient step
        set cy [expr {$y0 + $height / 2.0}]
        if {abs($cy - $py) > $::reach} continue
        set first [expr {$x0 + max(0, int(ceil(($px - $::reach - $width - $x0) / double($step)))) * $step}]
        for {set x $first} {$x + $width <= $x1 && $x <= $px + $::reach} {incr x $step} {
            set cx [expr {$x + $width / 2.0}]
            if {hypot($cx - $px, $cy - $py) > $::reach} continue
            set cost 0
            foreach target $targets { set cost [expr {$cost + [manhattan [list $cx $cy] $target]}] }
            lappend found [list $cost $x $y0 $orient [list $x $y0 [expr {$x + $width}] [expr {$y0 + $height}]]]
        }
    }
    lsort -real -index 0 $found
}

proc place_at {inst site} {
    lassign $site cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc centre_distance {inst xy} {
    set box [$inst getBBox]
    expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - [lindex $xy 0], ([$box yMin] + [$box yMax]) / 2.0 - [lindex $xy 1])}
}

# Take the nearest free site, or else the nearest one over logic cells
proc choose_site {candidates blocked} {
    foreach site $candidates {
        if {![overlaps [lindex $site 4] $blocked]} { return [list $site free] }
    }
    if {[llength $candidates]} { return [list [lindex $candidates 0] "over cells"] }
    error "spare_study: no row site within reach"
}

set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set inverter_master [$db findMaster sky130_fd_sc_hd__inv_2]
dict for {n port} $ports {
    set clock_xy [pin_xy [dict get $port clock_iterm]]
    set csb_xy [pin_xy [dict get $port csb_iterm]]
    set port_blocked [dict get $blocked $n]

    # Put the gate next to the clock pin
    set gate [odb::dbInst_create $block $gate_master sram_clock_gate_$n]
    lassign [choose_site [sites $gate_master $clock_xy [list $clock_xy]] $port_blocked] gate_site gate_state
    place_at $gate $gate_site
    lappend port_blocked [lindex $gate_site 4]

    # Put the inverter between the chip select pin and the gate enable
    set enable_xy [pin_xy [$gate findITerm GATE]]
    set inverter [odb::dbInst_create $block $inverter_master sram_enable_inverter_$n]
    lassign [choose_site [sites $inverter_master $clock_xy [list $csb_xy $enable_xy]] $port_blocked] inverter_site inverter_state
    place_at $inverter $inverter_site

    lassign [nearest_tree_pin [pin_xy [$gate findITerm SCE]]] scan_net scan_iterm scan_distance
    set gate_box [$gate getBBox]
    set inverter_box [$inverter getBBox]
    dict set ports $n gate $gate
    dict set ports $n inverter $inverter
    dict set ports $n gate_state $gate_state
    dict set ports $n inverter_state $inverter_state
    dict set ports $n gate_reach [centre_distance $gate $clock_xy]
    dict set ports $n inverter_reach [centre_distance $inverter $clock_xy]
    dict set ports $n scan_net $scan_net
    dict set ports $n scan_iterm $scan_iterm
    dict set ports $n scan_distance $scan_distance
    puts [format "spare_study: sram_clock_gate_%d at (%.1f, %.1f) %s, inverter at (%.1f, %.1f) %s, test enable from %s %.1f um away" \
        $n [microns [$gate_box xMin]] [microns [$gate_box yMin]] $gate_state \
        [microns [$inverter_box xMin]] [microns [$inverter_box yMin]] $inverter_state \
        [$scan_net getName] [microns $scan_distance]]
}

# Find the nearest scan enable net of each link and framer clock gate
set rtl_gates {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![regexp {^(g_link\[\d\]\.u_ring_buffer|u_framer)\.u_clock_gate\.u_cell$} $name]} continue
    set sce [$inst findITerm SCE]
    lassign [nearest_tree_pin [pin_xy $sce]] scan_net scan_iterm scan_distance
    dict set rtl_gates $name [dict create inst $inst sce $sce mode_net [$sce getNet] \
        scan_net $scan_net scan_iterm $scan_iterm scan_distance $scan_distance]
}
puts "spare_study: [dict size $rtl_gates] link and framer clock gates found"
if {[dict size $rtl_gates] != 9} {
    error "spare_study: expected 9 link and framer clock gates"
}

# Read the extracted nets

# Collect the nets and instances that the changes touch
set wanted {}
dict for {n port} $ports {
    foreach key {clock_net csb_net scan_net} {
        dict set wanted [plain [[dict get $port $key] getName]] 1
    }
    foreach key {clock_iterm csb_iterm scan_iterm} {
        dict set wanted [plain [[[dict get $port $key] getInst] getName]] 1
    }
}
dict for {name gate} $rtl_gates {
    dict set wanted [plain [[dict get $gate scan_net] getName]] 1
    dict set wanted [plain [[[dict get $gate scan_iterm] getInst] getName]] 1
    dict set wanted $name 1
}

# Read the name map and the wanted nets of one corner's file. Couplings go to
# ground on the net's own node, as the timer counts them when it reads the
# whole file.
proc read_extracted {file} {
    set channel [open $file]
    fconfigure $channel -buffersize 4194304
    set header {}
    set section header
    set current ""
    set nets {}
    array set names {}
    set index_of {}
    while {[gets $channel line] >= 0} {
        switch -- $section {
            header {
                if {$line eq "*NAME_MAP"} {
                    set section map
                } elseif {$line ne ""} {
                    lappend header $line
                }
            }
            map {
                if {[string match {\*PORTS*} $line] || [string match {\*D_NET *} $line]} {
                    set section body
                    foreach {index name} [array get names] {
                        set key [plain $name]
                        if {[dict exists $::wanted $key]} { dict set index_of $key $index }
                    }
                    set wanted_index {}
                    dict for {key index} $index_of { dict set wanted_index $index $key }
                } elseif {[regexp {^\*(\d+) (.+)$} $line -> index name]} {
                    set names($index) $name
                }
            }
        }
        if {$section ne "body"} continue
        if {$current eq ""} {
            if {[regexp {^\*D_NET \*(\d+) } $line -> index] && [dict exists $wanted_index $index]} {
                set current $index
                set lines {}
            }
        } elseif {$line eq "*END"} {
            dict set nets [dict get $wanted_index $current] [parse_net $current $lines]
            set current ""
        } else {
            lappend lines $line
        }
    }
    close $channel
    return [dict create header $header names [array get names] index_of $index_of nets $nets]
}

# Split a net into its connections, ground capacitances and resistors
proc parse_net {index lines} {
    set conn {}
    set pins {}
    set caps {}
    set resistors {}
    set section ""
    foreach line $lines {
        if {[string index $line 0] eq "*"} {
            set section [lindex $line 0]
            if {$section in {*I *P}} {
                lappend conn $line
                lappend pins [lindex $line 1]
            }
            continue
        }
        if {$line eq ""} continue
        switch -- $section {
            *CAP {
                if {[llength $line] == 3} {
                    lappend caps [lrange $line 1 2]
                } else {
                    lassign $line id first second value
                    set own [expr {[own_node $index $pins $first] ? $first : $second}]
                    lappend caps [list $own $value]
                }
            }
            *RES { lappend resistors [lrange $line 1 3] }
        }
    }
    dict create index $index conn $conn caps $caps resistors $resistors
}

proc own_node {index pins node} {
    expr {$node in $pins || $node eq "*$index" || [string match "\\*$index:*" $node]}
}

set extracted {}
foreach corner $corners {
    set start [clock seconds]
    dict set extracted $corner [read_extracted $::env(SPEF_DIR)/$corner.spef]
    puts "spare_study: [dict size [dict get $extracted $corner nets]] nets read from the $corner parasitics in [expr {[clock seconds] - $start}] s"
}

# Write parasitics

# Take each corner's signal wire values, in ohm and pF per micron
foreach corner $corners {
    dict set wire_resistance $corner [expr {[rsz::wire_signal_resistance $corner] * 1e-6}]
    dict set wire_capacitance $corner [expr {[rsz::wire_signal_capacitance $corner] * 1e6}]
    puts [format "spare_study: estimated wires at %s take %.3f ohm/um and %.4f fF/um" $corner \
        [dict get $wire_resistance $corner] [expr {[dict get $wire_capacitance $corner] * 1e3}]]
}

# Node of an instance pin, by name map index where the file has one
proc pin_node {corner iterm} {
    set name [plain [[$iterm getInst] getName]]
    set index_of [dict get $::extracted $corner index_of]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $index_of $name]} {
        return "*[dict get $index_of $name]:$pin"
    }
    return "$name:$pin"
}

proc net_node {corner net} {
    set index_of [dict get $::extracted $corner index_of]
    set name [plain [$net getName]]
    if {[dict exists $index_of $name]} {
        return "*[dict get $index_of $name]"
    }
    return $name
}

proc conn_line {corner iterm} {
    set direction [expr {[$iterm isOutputSignal] ? "O" : "I"}]
    return "*I [pin_node $corner $iterm] $direction *D [[[$iterm getInst] getMaster] getName]"
}

# A wire between two pins as a T section, its length the pins' distance
proc wire_net {corner net driver load} {
    set length [expr {max(1.0, [microns [manhattan [pin_xy $driver] [pin_xy $load]]])}]
    set resistance [expr {$length * [dict get $::wire_resistance $corner] / 2}]
    set middle "[net_node $corner $net]:1"
    dict create net $net name [net_node $corner $net] \
        conn [list [conn_line $corner $driver] [conn_line $corner $load]] \
        caps [list [list $middle [expr {$length * [dict get $::wire_capacitance $corner]}]]] \
        resistors [list [list [pin_node $corner $driver] $middle $resistance] [list $middle [pin_node $corner $load] $resistance]]
}

# An extracted net with a wire added from one of its pins to a new load
proc tapped_net {corner parasitics tap load} {
    set index [dict get $parasitics index]
    set length [expr {max(1.0, [microns [manhattan [pin_xy $tap] [pin_xy $load]]])}]
    set resistance [expr {$length * [dict get $::wire_resistance $corner] / 2}]
    set middle "*$index:[expr {[last_node $parasitics] + 1}]"
    dict lappend parasitics conn [conn_line $corner $load]
    dict lappend parasitics caps [list $middle [expr {$length * [dict get $::wire_capacitance $corner]}]]
    dict lappend parasitics resistors [list [pin_node $corner $tap] $middle $resistance] [list $middle [pin_node $corner $load] $resistance]
    return $parasitics
}

proc extracted_net {corner net} {
    set name [plain [$net getName]]
    if {![dict exists $::extracted $corner nets $name]} {
        error "spare_study: $name is not in the $corner parasitics"
    }
    set parasitics [dict get $::extracted $corner nets $name]
    dict set parasitics net $net
    dict set parasitics name "*[dict get $parasitics index]"
    return $parasitics
}

proc last_node {parasitics} {
    set last 0
    set prefix "*[dict get $parasitics index]:"
    foreach item [concat [dict get $parasitics caps] [dict get $parasitics resistors]] {
        foreach node [lrange $item 0 end-1] {
            if {[string match "\\$prefix*" $node]} {
                set last [expr {max($last, [string range $node [string length $prefix] end])}]
            }
        }
    }
    return $last
}

# Write nets to a file and read it for one corner, where it replaces what
# those nets had. Check that the timer took each net's capacitance.
proc load_nets {corner nets file} {
    set names [dict get $::extracted $corner names]
    set used {}
    set body {}
    set totals {}
    foreach parasitics $nets {
        set total 0.0
        foreach cap [dict get $parasitics caps] { set total [expr {$total + [lindex $cap 1]}] }
        lappend totals [list [dict get $parasitics net] $total]
        lappend body "*D_NET [dict get $parasitics name] $total" *CONN {*}[dict get $parasitics conn] *CAP
        set count 0
        foreach cap [dict get $parasitics caps] { lappend body "[incr count] [join $cap]" }
        lappend body *RES
        set count 0
        foreach resistor [dict get $parasitics resistors] { lappend body "[incr count] [join $resistor]" }
        lappend body *END ""
        foreach line [concat [list [dict get $parasitics name]] [dict get $parasitics conn] [dict get $parasitics caps] [dict get $parasitics resistors]] {
            foreach word $line {
                if {[regexp {^\*(\d+)} $word -> index]} { dict set used $index 1 }
            }
        }
    }
    set channel [open $file w]
    puts $channel [join [dict get $::extracted $corner header] \n]
    puts $channel "\n*NAME_MAP"
    foreach index [lsort -integer [dict keys $used]] {
        puts $channel "*$index [dict get $names $index]"
    }
    puts $channel ""
    puts $channel [join $body \n]
    close $channel
    read_spef -corner $corner $file
    set scene [sta::find_corner $corner]
    foreach item $totals {
        lassign $item net total
        set taken [expr {[[sta::db_net_to_sta $net] wire_capacitance $scene max] * 1e12}]
        if {abs($taken - $total) > 1e-6 + 1e-3 * $total} {
            error [format "spare_study: %s at %s has %.5f pF, its file %.5f pF" [$net getName] $corner $taken $total]
        }
        incr ::checked_nets
    }
}
set checked_nets 0

# Lift dont_touch from the objects that a change edits, and give it back
proc release {objects} {
    set states {}
    foreach object $objects {
        lappend states [list $object [$object isDoNotTouch]]
        $object setDoNotTouch 0
    }
    return $states
}

proc hold_back {states} {
    foreach state $states {
        lassign $state object touch
        $object setDoNotTouch $touch
    }
}

# Gate one port

proc gate_port {n} {
    set port [dict get $::ports $n]
    dict with port {
        set ::released [release [list $clock_net $csb_net $scan_net $macro]]
        set gated [odb::dbNet_create $::block sram_gated_clock_$n]
        set enable [odb::dbNet_create $::block sram_enable_$n]
        $clock_iterm disconnect
        $clock_iterm connect $gated
        [$gate findITerm GCLK] connect $gated
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm GATE] connect $enable
        [$gate findITerm SCE] connect $scan_net
        [$inverter findITerm Y] connect $enable
        [$inverter findITerm A] connect $csb_net
        set driver_pin [$driver findITerm [expr {[$driver findITerm X] ne "NULL" ? "X" : "Y"}]]
        foreach corner $::corners {
            load_nets $corner [list \
                [wire_net $corner $clock_net $driver_pin [$gate findITerm CLK]] \
                [wire_net $corner $gated [$gate findITerm GCLK] $clock_iterm] \
                [wire_net $corner $enable [$inverter findITerm Y] [$gate findITerm GATE]] \
                [tapped_net $corner [extracted_net $corner $csb_net] $csb_iterm [$inverter findITerm A]] \
                [tapped_net $corner [extracted_net $corner $scan_net] $scan_iterm [$gate findITerm SCE]]] \
                $::nets_dir/gate_${n}_$corner.spef
        }
    }
}

# Take the gate out again and give the nets back their extracted parasitics
proc ungate_port {n} {
    set port [dict get $::ports $n]
    dict with port {
        set gated [$::block findNet sram_gated_clock_$n]
        set enable [$::block findNet sram_enable_$n]
        foreach pin {CLK GCLK GATE SCE} { [$gate findITerm $pin] disconnect }
        foreach pin {A Y} { [$inverter findITerm $pin] disconnect }
        $clock_iterm disconnect
        $clock_iterm connect $clock_net
        odb::dbNet_destroy $gated
        odb::dbNet_destroy $enable
        hold_back $::released
        foreach corner $::corners {
            load_nets $corner [list [extracted_net $corner $clock_net] [extracted_net $corner $csb_net] \
                [extracted_net $corner $scan_net]] $::nets_dir/restore_${n}_$corner.spef
        }
    }
}

# Gate each port alone, measure, and restore
set after {}
set gates {}
set restore_error 0.0
dict for {n port} $ports {
    gate_port $n
    dict set after $n [port_figures $port]
    dict set gates $n [gate_figures [dict get $port gate]]
    set figures [dict get $after $n]
    puts [format "spare_study: %s gated, clock pin %+.3f ns at ss, input hold at ff %.3f ns, enable setup %.3f, hold %.3f" \
        [dict get $port label] [expr {[dict get $figures late_ss] - [dict get $before $n late_ss]}] \
        [dict get $figures hold_in] [dict get $gates $n gate_setup] [dict get $gates $n gate_hold]]
    ungate_port $n
    dict for {key value} [port_figures $port] {
        set original [dict get $before $n $key]
        if {$value ne "" && $original ne ""} {
            set restore_error [expr {max($restore_error, abs($value - $original))}]
        } elseif {$value ne $original} {
            set restore_error inf
        }
    }
}
set end_setup [worst_slack -max]
set end_hold [worst_slack -min]
puts [format "spare_study: ports restored, largest difference from the start %.4f ns, design setup WNS %.3f, hold WNS %.3f, %d net loads checked" \
    $restore_error $end_setup $end_hold $checked_nets]

# Move the link and framer gates' test enables

# Lift the case analysis to see the enable tree's slews
unset_case_analysis [get_ports scan_enable]

proc worst_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {!([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
        set pin [sta::db_to_sta_pin $iterm]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

dict for {name gate} $rtl_gates {
    set scan_net [dict get $gate scan_net]
    dict set rtl_gates $name slew_before [worst_net_slew $scan_net]
    dict set rtl_gates $name fanout [expr {[llength [$scan_net getITerms]] - 1}]
    dict set rtl_gates $name mode_fanout [expr {[llength [[dict get $gate mode_net] getITerms]] - 1}]
}

# Connect each test enable to its nearest tree pin's net, with a wire from
# that pin
set taps {}
dict for {name gate} $rtl_gates {
    dict with gate {
        release [list $mode_net $scan_net $inst]
        $sce disconnect
        $sce connect $scan_net
        dict lappend taps [$scan_net getName] [list $scan_iterm $sce]
    }
}
foreach corner $corners {
    set nets {}
    dict for {net_name net_taps} $taps {
        set parasitics [extracted_net $corner [$block findNet $net_name]]
        foreach tap $net_taps {
            set parasitics [tapped_net $corner $parasitics {*}$tap]
        }
        lappend nets $parasitics
    }
    load_nets $corner $nets $nets_dir/test_enable_$corner.spef
}
dict for {name gate} $rtl_gates {
    dict set rtl_gates $name slew_after [worst_net_slew [dict get $gate scan_net]]
}
puts "spare_study: link and framer test enables moved to [dict size $taps] scan enable nets"

# Write the tables

proc figure {value} {
    if {$value eq ""} { return none }
    format %.3f $value
}

proc change {after before} {
    if {$after eq "" || $before eq ""} { return none }
    format %+.3f [expr {$after - $before}]
}

proc row {widths values} {
    set line ""
    foreach width $widths value $values {
        append line [format "%-${width}s" $value]
    }
    string trimright $line
}

proc table {channel title widths heading rows} {
    puts $channel "$title\n"
    puts $channel [row $widths $heading]
    puts $channel [string repeat - [expr {[tcl::mathop::+ {*}$widths] - 2}]]
    foreach values $rows { puts $channel [row $widths $values] }
    puts $channel ""
}

# Print text wrapped at 78 columns
proc paragraph {channel text} {
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length $line] + [string length $word] >= 78} {
            puts $channel $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    puts $channel "$line\n"
}

proc short {master} {
    string map {sky130_fd_sc_hd__ {}} [$master getName]
}

set result [open $output/result.txt w]
puts $result "SRAM clock gate study on the release 1.3 layout\n"
paragraph $result [format "The core clock is %.3f ns. Setup is timed at %s and hold at %s, with the\
    sign-off parasitics of the release 1.3 layout and the functional constraints. The SRAM has a typical\
    view only, so every figure of a path that starts or ends at an SRAM pin is an estimate." $::core_period $slow $fast]

# Starting figures
set widths {4 6 6 12 9 9 9 9 9 9}
set heading {N Link Port Driver "Clk ss" "Clk ff" "In su" "In hd" "Out su" "Out hd"}
set lines {}
dict for {n port} $ports {
    set figures [dict get $before $n]
    lappend lines [list $n [dict get $port link] [dict get $port side] [short [[dict get $port driver] getMaster]] \
        {*}[lmap key {late_ss early_ff setup_in hold_in setup_out hold_out} { figure [dict get $figures $key] }]]
}
table $result "Table 1. Starting figures (ns)" $widths $heading $lines
paragraph $result "N is the number of the clock net sram_clock_N and of its driver sram_clock_driver_N.\
    Clk ss is the late rising arrival at the SRAM clock pin at ss, and Clk ff the early one at ff, both\
    counted from the core clock edge that makes the pin rise. In su and In hd are the worst setup (ss)\
    and hold (ff) slacks of paths that end at the port's inputs, and Out su and Out hd those of paths that\
    start at its data outputs."
set unloaded [lmap {n port} $ports { expr {[dict get $port output_loads] == 0 ? [dict get $port label] : [continue]} }]
set read_write [lmap {n port} $ports { expr {[dict get $port side] == 0 ? [dict get $port label] : [continue]} }]
if {$unloaded eq $read_write} {
    paragraph $result "Every dout0 pin is unloaded, so port 0 of each link launches no timed path (none)."
} elseif {[llength $unloaded]} {
    paragraph $result "The data outputs of [join $unloaded {, }] drive no load, so these ports launch no\
        timed path (none)."
}

# Figures with the gate
set widths {4 6 6 9 9 9 9 9 9 8 8 10 10}
set heading {N Link Port "Clk ss" "Clk ff" "In su" "In hd" "Out su" "Out hd" "Arc ss" "Arc ff" "Gate su" "Gate hd"}
set lines {}
dict for {n port} $ports {
    set figures [dict get $after $n]
    set gate [dict get $gates $n]
    lappend lines [list $n [dict get $port link] [dict get $port side] \
        {*}[lmap key {late_ss early_ff setup_in hold_in setup_out hold_out} { figure [dict get $figures $key] }] \
        {*}[lmap key {delay_ss delay_ff gate_setup gate_hold} { figure [dict get $gate $key] }]]
}
table $result "Table 2. With a clock gate at the port (ns)" $widths $heading $lines
paragraph $result "Arc ss and Arc ff are the gate's CLK to GCLK rising delay at each corner, without\
    derating. Gate su and Gate hd are the setup (ss) and hold (ff) slacks of the clock gating check at\
    its GATE pin."

# Changes
set widths {4 6 6 9 9 9 9 9 9 10}
set heading {N Link Port "Clk ss" "Clk ff" "In su" "In hd" "Out su" "Out hd" "Hold cell"}
set lines {}
set worst_hold ""
set worst_setup ""
set needing {}
set figure_names {hold_in "input hold" hold_out "output hold" setup_in "input setup" setup_out "output setup"}
dict for {n port} $ports {
    set old [dict get $before $n]
    set new [dict get $after $n]
    set label [dict get $port label]
    foreach key {hold_in hold_out setup_in setup_out} {
        if {[dict get $new $key] eq "" || [dict get $old $key] eq ""} continue
        set delta [expr {[dict get $new $key] - [dict get $old $key]}]
        set kind [expr {[string match hold* $key] ? "worst_hold" : "worst_setup"}]
        if {[set $kind] eq "" || $delta < [lindex [set $kind] 0]} {
            set $kind [list $delta "$label [dict get $figure_names $key]"]
        }
    }
    set low 0
    foreach value [list [dict get $new hold_in] [dict get $new hold_out] [dict get $gates $n gate_hold]] {
        if {$value ne "" && $value < 0.05} { set low 1 }
    }
    if {$low} { lappend needing $label }
    lappend lines [list $n [dict get $port link] [dict get $port side] \
        {*}[lmap key {late_ss early_ff setup_in hold_in setup_out hold_out} { change [dict get $new $key] [dict get $old $key] }] \
        [expr {$low ? "needed" : "no"}]]
}
table $result "Table 3. Change from the gate (ns)" $widths $heading $lines
paragraph $result "A port needs a hold delay cell when a hold slack at ff after gating, at its inputs, its\
    outputs or the gate's enable, is below 0.05 ns."

# Placement
set widths {4 6 6 20 8 8 20 8 8 22 8}
set heading {N Link Port "Gate at (um)" "To pin" "Site" "Inverter at (um)" "To pin" "Site" "Test enable net" "Tap um"}
set lines {}
dict for {n port} $ports {
    set gate_box [[dict get $port gate] getBBox]
    set inverter_box [[dict get $port inverter] getBBox]
    lappend lines [list $n [dict get $port link] [dict get $port side] \
        [format "(%.2f, %.2f)" [microns [$gate_box xMin]] [microns [$gate_box yMin]]] \
        [format %.1f [microns [dict get $port gate_reach]]] [dict get $port gate_state] \
        [format "(%.2f, %.2f)" [microns [$inverter_box xMin]] [microns [$inverter_box yMin]]] \
        [format %.1f [microns [dict get $port inverter_reach]]] [dict get $port inverter_state] \
        [[dict get $port scan_net] getName] [format %.1f [microns [dict get $port scan_distance]]]]
}
table $result "Table 4. Placement of the added cells" $widths $heading $lines
paragraph $result "Each sky130_fd_sc_hd__sdlclkp_4 gate takes the row site nearest its SRAM clock pin.\
    Each sky130_fd_sc_hd__inv_2 takes the site within 20 um of that pin that is nearest the chip select\
    pin and the gate's enable. A free site holds filler cells only, and an occupied one would be marked\
    \"over cells\". To pin is the distance from the cell's centre to the clock pin, and Tap um the\
    Manhattan distance from the gate's SCE pin to the nearest pin on the scan enable tree net."

# Link and framer gates
set widths {46 11 20 15 8 20 34 8 8 8 8}
set heading {Gate Cell "At (um)" "SCE net now" Loads "Enable net" "Driver" "Tap um" Fanout "Slew" "After"}
set lines {}
dict for {name gate} $rtl_gates {
    set inst [dict get $gate inst]
    set driver [net_driver [dict get $gate scan_net]]
    lassign [$inst getLocation] x y
    lappend lines [list $name [short [$inst getMaster]] [format "(%.2f, %.2f)" [microns $x] [microns $y]] \
        [[dict get $gate mode_net] getName] [dict get $gate mode_fanout] [[dict get $gate scan_net] getName] \
        "[$driver getName] [short [$driver getMaster]]" [format %.1f [microns [dict get $gate scan_distance]]] \
        [dict get $gate fanout] [format %.3f [dict get $gate slew_before]] [format %.3f [dict get $gate slew_after]]]
}
table $result "Table 5. Test enables of the link and framer clock gates" $widths $heading $lines
paragraph $result "Loads counts the loads of the gate's scan_mode net now, and a net with one load is\
    left without any after the move. Enable net is the scan enable tree net with the pin nearest the\
    gate's SCE pin, and Tap um the Manhattan distance to that pin. Fanout counts that net's loads before\
    the move. Slew and After are the worst slews in ns on the net's pins over both corners, which are\
    those at ss, with the case analysis on scan_enable lifted, before and after the move. The added wire\
    is estimated from the tap pin."

# Method and summary
puts $result "Method\n"
paragraph $result "Each port was gated alone in the same session and restored before the next, and\
    nothing was written back. The gate's SCE joins the nearest scan enable tree net, which the\
    functional constraints hold at 0. The new nets, and the clock net from its driver to the gate, were\
    estimated as a wire of their pins' Manhattan distance with the platform's signal wire resistance and\
    capacitance. The chip select and scan enable nets kept their extracted parasitics, and only the wire\
    added from their nearest existing pin to the new pin was estimated."
paragraph $result [format "Each time a file of nets was read, the timer's wire capacitance of every net in it\
    was checked against the file (%d checks). After each port was restored, its figures were taken\
    again, and the largest difference from the starting figures was %.4f ns. The design's setup WNS was\
    %.3f ns and its hold WNS %.3f ns at the start, and %.3f ns and %.3f ns after the last port was\
    restored." $checked_nets $restore_error $start_setup $start_hold $end_setup $end_hold]

set hold_text [format "%+.3f ns (%s)" {*}$worst_hold]
set setup_text [format "%+.3f ns (%s)" {*}$worst_setup]
switch [llength $needing] {
    0 { set need_text "no port needs a hold delay cell after gating" }
    1 { set need_text "one port needs a hold delay cell after gating ([lindex $needing 0])" }
    default { set need_text "[llength $needing] ports need a hold delay cell after gating ([join $needing {, }])" }
}
set summary "Summary: worst hold change $hold_text, worst setup change $setup_text, $need_text."
puts $result $summary
close $result
puts "spare_study: $summary"
puts "spare_study: tables written to $output/result.txt"
