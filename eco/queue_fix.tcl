# Frame queue fix on the routed release 1.0 base

source eco/load.tcl
set output $::env(OUTPUT_DIR)
file mkdir $output
set tech_db [ord::get_db]
set added_cells {}
set edited_nets {}
set swept 0

proc is_filler {inst} {
    regexp {__fill_} [[$inst getMaster] getName]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error ECO 1 "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { utl::error ECO 2 "no net $name" }
    return $net
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error ECO 3 "$inst_name/$pin is unconnected" }
    return $net
}

proc mark {net} {
    dict set ::edited_nets [$net getName] $net
    return $net
}

# Names with brackets are kept escaped, as the netlist's own are, so that
# writers take them as names and not as bits of a bus
proc escaped {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

# Add a cell of the kit with its pins on nets, creating nets named by string
proc add_cell {master name connections} {
    set name [escaped $name]
    set cell_master [$::tech_db findMaster sky130_fd_sc_hd__$master]
    if {$cell_master eq "NULL"} { utl::error ECO 4 "no cell $master" }
    # A gate's name must differ from its nets' names in a Verilog netlist
    if {[string match eco_* $name]} { set name ${name}_gate }
    set inst [odb::dbInst_create $::block $cell_master $name]
    if {$inst eq "NULL"} { utl::error ECO 5 "cannot add $name" }
    foreach {pin net_name} $connections {
        set net_name [escaped $net_name]
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { utl::error ECO 6 "$master has no pin $pin" }
        $iterm connect $net
        mark $net
    }
    lappend ::added_cells $inst
    return $inst
}

# Give a net's driver a new net, so that a cell added after it drives the old
# one. Scan data pins stay on the driver's own value.
proc split_driver {net_name raw_name} {
    set net [find_net $net_name]
    set raw [odb::dbNet_create $::block $raw_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $raw
        }
    }
    foreach load [scan_loads $net] {
        lassign $load iterm inverted
        if {$inverted} { utl::error ECO 9 "a scan data pin behind $net is inverted" }
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $raw
        mark $old
        sweep $old
    }
    mark $net
    mark $raw
    return $raw
}

# Scan data pins on a net or behind its buffers and inverters, each with the
# number of inversions on the way
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list $iterm $inverted]
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
            set out [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            if {$out ne "NULL"} { lappend found {*}[scan_loads $out [expr {$inverted ^ [string match *inv* $master]}]] }
        }
    }
    return $found
}

# Move a flop's data pin onto a new net, and remove the logic left unread
proc move_pin {inst_name pin net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
    $iterm connect $net
    mark $net
    mark $old
    return $old
}

proc sweep {net} {
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    if {[llength [$net getBTerms]] > 0} return
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[regexp {__(s?e?df|dl)} $master]} return
    }
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        }
        lappend ::removed_cells [$inst getName]
        odb::dbInst_destroy $inst
        incr ::swept
        foreach input $inputs {
            if {$input ne "NULL"} { mark $input; sweep $input }
        }
    }
    dict unset ::edited_nets [$net getName]
    odb::dbNet_destroy $net
}
set removed_cells {}

# Record the base's cells and their pins
proc cell_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[is_filler $inst]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set base_cells [cell_snapshot]
set channel [open $output/base_cells.txt w]
dict for {name state} $base_cells { puts $channel [list $name {*}$state] }
close $channel

# Time the start
load_parasitics
report_corners "queue fix start"

# Remove fillers and metal fill
remove_fillers
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
source flow/pre_global_route.tcl
global_route -start_incremental

# Names of the registers that the patch reads
set valid_flop {u_window_budget.descriptor_valid$_DFF_PP0_}
proc q_of {name} { [pin_net $name Q] getName }
set count [lmap bit {0 1 2} { q_of "u_merge.queue_count\[$bit\]\$_DFF_PP0_" }]
set write [lmap bit {0 1} { q_of "u_merge.queue_write\[$bit\]\$_DFFE_PP0P_" }]
set read [lmap bit {0 1} { q_of "u_merge.queue_read\[$bit\]\$_DFFE_PP0P_" }]
set blank [q_of {u_window_budget.job_7[1]$_DFF_P_}]
set quarter [lmap bit {2 3} { q_of "u_window_budget.job_7\[$bit\]\$_DFF_P_" }]
set frame_start [[pin_net {u_merge.frame[96]$_DFFE_PP_} DE] getName]

# Drop a close that finds the merge's queue full
set push [q_of $valid_flop]
set close_valid [[split_driver $push eco_descriptor_close] getName]
add_cell nor3b_1 eco_queue_full [list A [lindex $count 0] B [lindex $count 1] C_N [lindex $count 2] Y eco_queue_full]
add_cell and2b_1 eco_descriptor_push [list A_N eco_queue_full B $close_valid X $push]
add_cell and2_4 eco_descriptor_drop [list A $close_valid B eco_queue_full X eco_descriptor_drop]
add_cell and2b_1 eco_drop_release [list A_N $blank B eco_descriptor_drop X eco_drop_release]
lassign $quarter q0 q1
add_cell nor3b_1 eco_drop_quarter_0 [list A $q0 B $q1 C_N eco_drop_release Y eco_drop_quarter_0]
add_cell and3b_1 eco_drop_quarter_1 [list A_N $q1 B $q0 C eco_drop_release X eco_drop_quarter_1]
add_cell and3b_1 eco_drop_quarter_2 [list A_N $q0 B $q1 C eco_drop_release X eco_drop_quarter_2]
add_cell and3_1 eco_drop_quarter_3 [list A $q0 B $q1 C eco_drop_release X eco_drop_quarter_3]

# Number every close, dropped ones included
set sequence [lmap bit {0 1 2 3 4 5 6 7} { set bit "u_merge.close_sequence\[$bit\]" }]
set carry $close_valid
for {set bit 0} {$bit < 8} {incr bit} {
    add_cell xor2_1 eco_sequence_sum_$bit [list A [lindex $sequence $bit] B $carry X eco_sequence_next_$bit]
    if {$bit < 7} {
        add_cell and2_1 eco_sequence_carry_$bit [list A [lindex $sequence $bit] B $carry X eco_sequence_carry_$bit]
        set carry eco_sequence_carry_$bit
    }
    add_cell sdfrtp_1 "u_merge.close_sequence\[$bit\]\$_DFFE_PP0P_" [list D eco_sequence_next_$bit Q [lindex $sequence $bit]]
}

# Keep each queued frame's number, and give the framer the head's
set write_enable {}
lassign $write w0 w1
add_cell nor3b_1 eco_sequence_write_0 [list A $w0 B $w1 C_N $push Y eco_sequence_write_0]
add_cell and3b_1 eco_sequence_write_1 [list A_N $w1 B $w0 C $push X eco_sequence_write_1]
add_cell and3b_1 eco_sequence_write_2 [list A_N $w0 B $w1 C $push X eco_sequence_write_2]
add_cell and3_1 eco_sequence_write_3 [list A $w0 B $w1 C $push X eco_sequence_write_3]
for {set entry 0} {$entry < 4} {incr entry} {
    for {set bit 0} {$bit < 8} {incr bit} {
        set index [expr {8 * $entry + $bit}]
        add_cell sedfxtp_1 "u_merge.queue_sequence\[$index\]\$_DFFE_PP_" \
            [list D [lindex $sequence $bit] DE eco_sequence_write_$entry Q "u_merge.queue_sequence\[$index\]"]
    }
}
lassign $read r0 r1

# Buffer the late frame start and the read pointer for the new loads
add_cell buf_2 eco_frame_start_buffer [list A $frame_start X eco_frame_start]
add_cell buf_2 eco_read_buffer_0 [list A $r0 X eco_read_0]
add_cell buf_2 eco_read_buffer_1 [list A $r1 X eco_read_1]
set frame_start eco_frame_start
set r0 eco_read_0
set r1 eco_read_1
for {set bit 0} {$bit < 8} {incr bit} {
    add_cell mux4_1 eco_header_sequence_$bit [list \
        A0 "u_merge.queue_sequence\[$bit\]" A1 "u_merge.queue_sequence\[[expr {8 + $bit}]\]" \
        A2 "u_merge.queue_sequence\[[expr {16 + $bit}]\]" A3 "u_merge.queue_sequence\[[expr {24 + $bit}]\]" \
        S0 $r0 S1 $r1 X eco_header_sequence_$bit]
    set flop "u_framer.frame_sequence\[$bit\]\$_DFFE_PP0P_"
    set old [move_pin $flop D eco_frame_sequence_next_$bit]
    add_cell mux2_1 eco_frame_sequence_$bit [list A0 [q_of $flop] A1 eco_header_sequence_$bit S $frame_start X eco_frame_sequence_next_$bit]
    sweep $old
}

# Add a dropped window's stored hits to the budget report of each link
# The frame end comes late, so it selects between the sum and the drop alone
# after the adder instead of gating the adder's input.
for {set link 0} {$link < 8} {incr link} {
    set any {}
    for {set bit 0} {$bit < 7} {incr bit} {
        set index [expr {7 * $link + $bit}]
        set flop "u_merge.budget_drop_count\[$index\]\$_DFFE_PP_"
        set stored [q_of "u_window_budget.frame_descriptor\[[expr {8 + $index}]\]\$_DFF_P_"]
        if {$bit == 0} {
            set frame_end [[pin_net $flop DE] getName]
            add_cell or2_1 eco_budget_load_$link [list A $frame_end B eco_descriptor_drop X eco_budget_load_$link]
        }
        set difference [[move_pin $flop D eco_budget_next_${link}_$bit] getName]
        add_cell and2_1 eco_budget_drop_${link}_$bit [list A $stored B eco_descriptor_drop X eco_budget_drop_${link}_$bit]
        lappend any eco_budget_drop_${link}_$bit
        # Sum by carry lookahead through a21o gates, since a ripple of full
        # adders missed the cycle by 0.3 to 0.7 ns at the slow corner
        add_cell xor2_1 eco_budget_propagate_${link}_$bit [list A $difference B eco_budget_drop_${link}_$bit X eco_budget_propagate_${link}_$bit]
        if {$bit < 6} {
            add_cell and2_1 eco_budget_generate_${link}_$bit [list A $difference B eco_budget_drop_${link}_$bit X eco_budget_generate_${link}_$bit]
        }
        if {$bit == 0} {
            set sum eco_budget_propagate_${link}_0
            set carry eco_budget_generate_${link}_0
        } else {
            add_cell xor2_1 eco_budget_add_${link}_$bit [list A eco_budget_propagate_${link}_$bit B $carry X eco_budget_sum_${link}_$bit]
            set sum eco_budget_sum_${link}_$bit
            if {$bit < 6} {
                add_cell a21o_1 eco_budget_carry_${link}_$bit [list A1 eco_budget_propagate_${link}_$bit A2 $carry \
                    B1 eco_budget_generate_${link}_$bit X eco_budget_carry_${link}_$bit]
                set carry eco_budget_carry_${link}_$bit
            }
        }
        add_cell mux2_1 eco_budget_select_${link}_$bit [list A0 eco_budget_drop_${link}_$bit A1 $sum \
            S $frame_end X eco_budget_next_${link}_$bit]
        move_pin $flop DE eco_budget_load_$link
    }
    add_cell or4_1 eco_budget_any_low_$link [list A [lindex $any 0] B [lindex $any 1] C [lindex $any 2] D [lindex $any 3] X eco_budget_any_low_$link]
    set flop "u_merge.budget_drop_valid\[$link\]\$_DFF_PP0_"
    set report [move_pin $flop D eco_budget_valid_$link]
    add_cell or4_1 eco_budget_valid_$link [list A [$report getName] B eco_budget_any_low_$link C [lindex $any 4] D [lindex $any 5] X eco_budget_valid_or_$link]
    add_cell or2_1 eco_budget_valid_last_$link [list A eco_budget_valid_or_$link B [lindex $any 6] X eco_budget_valid_$link]
}

# Reopen a dropped window's quarter when the readout releases none
for {set link 0} {$link < 8} {incr link} {
    set prefix "g_link\[$link\].u_readout"
    set reopen_valid [q_of "$prefix.release_valid\$_DFF_PP0_"]
    set reopen_quarter [lmap bit {0 1} { q_of "$prefix.release_quarter\[$bit\]\$_DFFE_PP_" }]
    set release_valid [split_driver $reopen_valid eco_release_valid_$link]
    set release_quarter {}
    foreach bit {0 1} {
        lappend release_quarter [split_driver [lindex $reopen_quarter $bit] eco_release_quarter_${link}_$bit]
    }
    set pending [lmap quarter {0 1 2 3} { set quarter "g_link\[$link\].u_ring_buffer.drop_pending\[$quarter\]" }]
    lassign $pending p0 p1 p2 p3

    # Lowest waiting quarter and its release
    add_cell or4_1 eco_pending_any_$link [list A $p0 B $p1 C $p2 D $p3 X eco_pending_any_$link]
    add_cell nor2_1 eco_select_high_$link [list A $p0 B $p1 Y eco_select_high_$link]
    add_cell and2b_1 eco_select_third_$link [list A_N $p1 B $p2 X eco_select_third_$link]
    add_cell nor2_1 eco_select_low_$link [list A $p0 B eco_select_third_$link Y eco_select_low_$link]
    add_cell or2_1 eco_reopen_valid_$link [list A [$release_valid getName] B eco_pending_any_$link X $reopen_valid]
    add_cell mux2_1 eco_reopen_quarter_${link}_0 [list A0 eco_select_low_$link A1 [[lindex $release_quarter 0] getName] \
        S [$release_valid getName] X [lindex $reopen_quarter 0]]
    add_cell mux2_1 eco_reopen_quarter_${link}_1 [list A0 eco_select_high_$link A1 [[lindex $release_quarter 1] getName] \
        S [$release_valid getName] X [lindex $reopen_quarter 1]]

    # Set on a drop, clear when released
    add_cell nor2b_1 eco_pending_apply_$link [list A [$release_valid getName] B_N eco_pending_any_$link Y eco_pending_apply_$link]
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        switch $quarter {
            0 { add_cell nor3b_1 eco_pending_clear_${link}_0 [list A eco_select_low_$link B eco_select_high_$link C_N eco_pending_apply_$link Y eco_pending_clear_${link}_0] }
            1 { add_cell and3b_1 eco_pending_clear_${link}_1 [list A_N eco_select_high_$link B eco_select_low_$link C eco_pending_apply_$link X eco_pending_clear_${link}_1] }
            2 { add_cell and3b_1 eco_pending_clear_${link}_2 [list A_N eco_select_low_$link B eco_select_high_$link C eco_pending_apply_$link X eco_pending_clear_${link}_2] }
            3 { add_cell and3_1 eco_pending_clear_${link}_3 [list A eco_select_low_$link B eco_select_high_$link C eco_pending_apply_$link X eco_pending_clear_${link}_3] }
        }
        add_cell a21bo_1 eco_pending_next_${link}_$quarter [list A1 [lindex $pending $quarter] A2 eco_pending_clear_inverted_${link}_$quarter \
            B1_N eco_drop_quarter_inverted_$quarter X eco_pending_next_${link}_$quarter]
        add_cell inv_1 eco_pending_keep_${link}_$quarter [list A eco_pending_clear_${link}_$quarter Y eco_pending_clear_inverted_${link}_$quarter]
        add_cell sdfrtp_1 "g_link\[$link\].u_ring_buffer.drop_pending\[$quarter\]\$_DFFE_PP0P_" \
            [list D eco_pending_next_${link}_$quarter Q [lindex $pending $quarter]]
    }
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
    add_cell inv_1 eco_drop_quarter_invert_$quarter [list A eco_drop_quarter_$quarter Y eco_drop_quarter_inverted_$quarter]
}
puts "eco: [llength $added_cells] cells added, $swept cells of the old sequence logic removed"

# Place each new cell at the middle of the cells it joins
proc joined_places {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[dict exists $placed [$neighbour getName]] || [lsearch -exact $::added_cells $neighbour] < 0} {
                lappend points [$neighbour getLocation]
            }
        }
    }
    return $points
}
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added_cells {
        set points [joined_places $inst $placed]
        if {[llength $points] == 0} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $added_cells]} { utl::error ECO 7 "[expr {[llength $added_cells] - [dict size $placed]}] new cells have no place" }

# Hang each new flop on the nearest core clock leaf with room, and on the
# reset and scan enable of its nearest flop in the same unit
set new_flops [lmap inst $added_cells { expr {[regexp {__s.*df} [[$inst getMaster] getName]] ? $inst : [continue]} }]
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {![regexp {^(g_link\[\d+\]\.)?u_[a-z_]+} $name unit]} { return "" }
    return $unit
}
set candidates {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added_cells $inst] >= 0} continue
    if {![regexp {__sd?e?df} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_core_clk [$clock getName]]} continue
    dict lappend candidates [unit_of [$inst getName]] $inst
}
puts "eco: flops on core clock leaves by unit: [llength [dict keys $candidates]] units, for example [lrange [dict keys $candidates] 0 5]"

# Core clock leaves by the middle of their sinks, with their sink counts
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
        incr sinks
    }
    if {$sinks > 0} { lappend leaves [list $net [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}] $sinks 0] }
}
puts "eco: [llength $leaves] core clock leaves"

# Take the nearest leaf that is not among the fullest and has taken fewer
# than two new sinks. The leaves' pin slew stood at up to 118 ps of the 150
# allowed at typical, and adding ten sinks to one leaf broke it.
proc nearest_leaf {x y} {
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $::leaves]} {incr index} {
        lassign [lindex $::leaves $index] net leaf_x leaf_y sinks added
        if {$sinks > 12 || $added >= 2} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} { utl::error ECO 10 "no clock leaf has room" }
    lset ::leaves $best 4 [expr {[lindex $::leaves $best 4] + 1}]
    return [list [lindex $::leaves $best 0] $best_distance [lindex $::leaves $best 1] [lindex $::leaves $best 2]]
}

set farthest_leaf 0
foreach flop $new_flops {
    set unit [unit_of [$flop getName]]
    if {[string match *u_ring_buffer $unit]} { set unit [string map {u_ring_buffer u_readout} $unit] }
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 0
    foreach other [dict get $candidates $unit] {
        if {[$other findITerm RESET_B] eq "NULL" && [$flop findITerm RESET_B] ne "NULL"} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error ECO 8 "no flop of $unit for [$flop getName]" }
    lassign [nearest_leaf $x $y] leaf leaf_distance leaf_x leaf_y
    set farthest_leaf [expr {max($farthest_leaf, $leaf_distance)}]

    # Stand among the leaf's sinks, so that its clock wire stays short
    $flop setLocation $leaf_x $leaf_y
    foreach pin {CLK SCE RESET_B} {
        set iterm [$flop findITerm $pin]
        if {$iterm eq "NULL"} continue
        # Clock and scan enable nets are kept from repair, not from new sinks
        set net [expr {$pin eq "CLK" ? $leaf : [[$best findITerm $pin] getNet]}]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect [mark $net]
        $net setDoNotTouch $kept
    }
}

puts [format "eco: %d new flops on core clock leaves, the farthest %.1f um from the middle of its leaf" \
    [llength $new_flops] [expr {$farthest_leaf / double([$block getDbUnitsPerMicron])}]]

# Stitch the new flops, nearest first, into the core chain link nearest to them
set core_links {}
foreach inst [dict get $candidates u_merge] {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { lappend core_links $inst }
}
lassign [[lindex $new_flops 0] getLocation] x y
set target ""
foreach inst $core_links {
    lassign [$inst getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$target eq "" || $distance < $target_distance} {
        set target $inst
        set target_distance $distance
    }
}
set order {}
set left $new_flops
set here [$target getLocation]
while {[llength $left] > 0} {
    set best_index 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [[lindex $left $index] getLocation] ox oy
        set distance [expr {abs($ox - [lindex $here 0]) + abs($oy - [lindex $here 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_index $index
            set best_distance $distance
        }
    }
    set flop [lindex $left $best_index]
    lappend order $flop
    set here [$flop getLocation]
    set left [lreplace $left $best_index $best_index]
}
set target_data [$target findITerm SCD]
set previous [$target_data getNet]
$target_data disconnect
mark $previous
foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
}
$target_data connect $previous
mark $previous
puts "eco: [llength $order] new flops stitched ahead of [$target getName]"

# Keep the clock tree as it is
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend tree_cells [[$iterm getInst] getName] }
    }
}
set_dont_touch [get_cells $tree_cells]
puts "eco: [llength $tree_cells] clock tree cells kept"

# Legalize the new cells around the locked base
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

# Route the changed nets again
proc route_edited {label} {
    set routed 0
    dict for {name net} $::edited_nets {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr routed
    }
    puts "eco: $label, wires of $routed nets destroyed"
    global_route -end_incremental
    detailed_route -output_drc $::output/route_drc_$label.rpt -verbose 1
    return $routed
}
set routed [route_edited edit]

# Repair setup, then hold, at both corners on the extracted wires, until a
# round leaves no miss. The repair's own wire estimates are a little
# optimistic here, so one round did not always close the new paths.
set base_insts [lmap inst [$block getInsts] { expr {[dict exists $base_cells [$inst getName]] ? [$inst getName] : [continue]} }]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
for {set round 1} {$round <= 3} {incr round} {
    extract_corners
    set figures [report_corners "queue fix round $round"]
    set setup [lindex [dict get $figures ss_100C_1v60] 0]
    set hold [lindex [dict get $figures ff_n40C_1v95] 2]
    if {$setup >= 0.05 && $hold >= 0} break
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -corner ss_100C_1v60
    global_route -start_incremental
    set before_repair [cell_snapshot]

    # Only the new cells may change, and new buffers may join base nets
    set_dont_touch [get_cells $base_insts]
    repair_design -slew_margin 20 -cap_margin 20
    set_opt_config -keep_logic 1 -area_per_period 30
    set_false_path -setup -from $scan_inputs
    set_false_path -setup -to $scan_outputs
    repair_timing -setup -sequence {size buffer} -setup_margin 0.3 -verbose
    unset_path_exceptions -setup -from $scan_inputs
    unset_path_exceptions -setup -to $scan_outputs
    repair_timing -hold -hold_margin 0.0 -skip_size_down -verbose
    unset_dont_touch [get_cells $base_insts]
    set_dont_touch [get_cells $tree_cells]

    # Put back any base cell that the repair moved without resizing it
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name]} continue
        lassign [dict get $base_cells $name] master x y orient
        if {[[$inst getMaster] getName] ne $master} continue
        if {[$inst getLocation] ne [list $x $y]} {
            $inst setLocation $x $y
            $inst setOrient $orient
            puts "eco: [$inst getName] put back in its base place"
        }
    }
    set after_repair [cell_snapshot]
    set edited_nets {}
    set locked {}
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} continue
        set name [$inst getName]
        if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [dict get $after_repair $name]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { mark $net }
            }
            continue
        }
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    incr routed [route_edited repair$round]
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# Count the cells touched since the base
set final [cell_snapshot]
set counts {added 0 resized 0 moved 0 removed 0}
set channel [open $output/touched.txt w]
dict for {name state} $final {
    if {![dict exists $base_cells $name]} {
        dict incr counts added
        puts $channel "added $name [lindex $state 0]"
        continue
    }
    set old [dict get $base_cells $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
        dict incr counts resized
        puts $channel "resized $name [lindex $old 0] [lindex $state 0]"
    } elseif {$old ne $state} {
        dict incr counts moved
        puts $channel "moved $name"
    }
}
dict for {name state} $base_cells {
    if {![dict exists $final $name]} {
        dict incr counts removed
        puts $channel "removed $name [lindex $state 0]"
    }
}
close $channel
set touched [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved] + [dict get $counts removed]}]
puts [format "eco: since the base %d added, %d resized, %d moved, %d removed: %d cells touched, %d nets routed again" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] $touched $routed]

# Time the routed result
extract_corners
report_corners "queue fix end"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -corner ss_100C_1v60
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -corner ff_n40C_1v95

write_db $output/eco.odb
puts "eco: queue fix written to $output/eco.odb"
