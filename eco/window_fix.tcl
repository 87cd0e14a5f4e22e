# Quarter sweep by spare cells on the routed release 1.4 layout

source eco/load.tcl
set started [clock seconds]
set output [file normalize $::env(OUTPUT_DIR)]
file mkdir $output
set slow ss_100C_1v60
set fast ff_n40C_1v95

proc say {text} {
    puts "eco: $text"
}

proc fail {text} {
    puts "eco: FAIL $text"
    exit 1
}

source eco/spare_edit.tcl

# Find a net or an instance by its name in the written netlist, where a name
# with brackets of its own is an escaped identifier
proc database_name {name} {
    if {[string index $name 0] ne "\\"} { return $name }
    string map {[ \\[ ] \\]} [string range $name 1 end]
}

proc find_net {name} {
    set net [$::block findNet [database_name $name]]
    if {$net eq "NULL"} { fail "no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst [database_name $name]]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    fail "net [$net getName] has no driver"
}

# Find the edit points in the netlist as routed
write_verilog $output/base.v
set points_file $output/points.tsv
if {[catch {exec python3 scripts/window_fix_points.py $output/base.v $::env(CELL_LIB) $points_file} message]} {
    puts $message
    fail "no edit points"
}
puts $message


# Read the edit points
set channel [open $points_file r]
set sources {}
set enables {}
set enable_inputs {}
set roots {}
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    lassign [split $line \t] kind link quarter net function other polarity
    switch $kind {
        source { dict set sources $function [find_net $net] }
        enable { dict set enables $link [list [find_net $net] [[find_inst $other] findITerm GATE]] }
        enable_input { dict lappend enable_inputs $link [list [find_net $net] [[find_inst $other] findITerm $function] $polarity] }
        root { dict set roots $link,$quarter [list [find_net $net] $function [find_net $other]] }
    }
}
close $channel
if {[dict size $sources] != 2 || [dict size $enables] != 8 || [dict size $roots] != 32} {
    fail "points: [dict size $sources] sources, [dict size $enables] enables, [dict size $roots] roots, 2, 8 and 32 expected"
}
say "read $::env(INPUT_DB) and $points_file: 32 quarter roots, 8 clock gate enables"

# Count the cells of a logic kit and each island's logic kits, which come
# first in its spares' numbering. The SRAM and gate kits after them are kept
# for the changes that they were placed for.
set plan_dir [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "flow/spare"}]
set kit_size 0
set channel [open $plan_dir/kits.txt r]
while {[gets $channel line] >= 0} {
    if {[regexp {^logic\s+\S+\s+(\d+)} $line -> count]} { incr kit_size $count }
}
close $channel
set logic_cells {}
set channel [open $plan_dir/islands.txt r]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [llength $line] < 5} continue
    dict set logic_cells [lindex $line 0] [expr {$kit_size * [llength [lsearch -all -exact [lrange $line 4 end] logic]]}]
}
close $channel
if {$kit_size == 0 || [dict size $logic_cells] == 0} { fail "no logic kits read from $plan_dir" }

# Index the free logic kit spares by island
set spares {}
set island_xy {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_(\d+)_(\S+)$} [$inst getName] -> island index cell]} continue
    if {![dict exists $logic_cells $island]} { fail "spare island $island is not in the plan" }
    dict lappend island_xy $island [$inst getLocation]
    if {$index > [dict get $logic_cells $island]} continue
    dict lappend spares $cell [list $island $index $inst]
}
dict for {island places} $island_xy {
    set x [tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]]
    set y [tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]]
    dict set island_xy $island [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}
say "[dict size $island_xy] spare islands, logic kits of $kit_size cells"

proc is_free {inst} {
    if {[dict exists $::taken [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^spare_[a-z0-9]+_tie\d+_low$} [$net getName]]} { return 0 }
    }
    return 1
}
set taken {}
set home ""
set homes {}

# Take the free spare of any of the masters nearest to a point, from the
# link's own island while it has one, each master in the list counting
# 100 um farther than the one before it
proc take_spare {masters xy} {
    set best ""
    set penalty 0
    foreach master $masters {
        incr penalty [expr {100 * [$::block getDbUnitsPerMicron]}]
        if {![dict exists $::spares $master]} continue
        foreach item [dict get $::spares $master] {
            lassign $item island index inst
            if {![is_free $inst]} continue
            if {$island ne $::home && $island in $::homes} continue
            set distance [manhattan $xy [$inst getLocation]]
            set rank [expr {$distance + $penalty - ($island eq $::home ? 1 << 40 : 0)}]
            if {$best eq "" || $rank < [lindex $best 3]} { set best [list $distance $inst $master $rank] }
        }
    }
    if {$best eq ""} { fail "no free spare among $masters" }
    lassign $best distance inst master
    dict set ::taken [$inst getName] 1
    say [format "  %s taken, %.0f um from the point" [$inst getName] [microns $distance]]
    return [list $inst $master]
}

set changed {}
set edits {}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    release [$iterm getInst]
    release $net
    if {$old ne "NULL"} {
        release $old
        dict set ::changed [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] $net
    lappend ::edits [list [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] \
        [expr {$old eq "NULL" ? "none" : [plain [$old getName]]}] [plain [$net getName]]]
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { fail "net $name already exists" }
    odb::dbNet_create $::block $name
}

proc connect {inst pins} {
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
        move_pin $iterm $net
    }
}

# Make a gate of the given function from a spare near a point. A mux2 takes
# the later input, the first of an OR and the second of an AND, on a data pin.
proc add_or {a b out xy} {
    lassign [take_spare {or2_1 a21o_1 mux2_1 or4_1} $xy] inst master
    switch $master {
        or2_1 { connect $inst [list A $a B $b X $out] }
        a21o_1 { connect $inst [list A1 $a A2 $a B1 $b X $out] }
        or4_1 { connect $inst [list A $a B $a C $a D $b X $out] }
        mux2_1 { connect $inst [list S $b A1 $b A0 $a X $out] }
    }
    return $inst
}

proc add_and {a b out xy} {
    lassign [take_spare {and2_1 and3_1 mux2_1} $xy] inst master
    switch $master {
        and2_1 { connect $inst [list A $a B $b X $out] }
        and3_1 { connect $inst [list A $a B $a C $b X $out] }
        mux2_1 { connect $inst [list S $a A1 $b A0 $a X $out] }
    }
    return $inst
}

proc add_not {a out xy} {
    lassign [take_spare {inv_2 nand2_1 nor2_1} $xy] inst master
    switch $master {
        inv_2 { connect $inst [list A $a Y $out] }
        nand2_1 - nor2_1 { connect $inst [list A $a B $a Y $out] }
    }
    return $inst
}

proc add_cell {master pins xy} {
    lassign [take_spare [list $master] $xy] inst
    connect $inst $pins
    return $inst
}

# Give a net's driver a new net, so that a gate added after it drives the old one
proc split_driver {net} {
    set raw [new_net [plain [$net getName]]_raw]
    move_pin [net_driver $net] $raw
    return $raw
}

# Time the release as it stands
set ::env(OUTPUT_DIR) $output/before
file mkdir $output/before
extract_corners
set ::env(OUTPUT_DIR) $output
set setup_before [worst_slack -max -corner $slow]
set hold_before [worst_slack -min -corner $fast]

# Count the pins over their slew or load limit at ss
proc limit_violations {report} {
    report_check_types -violators -max_slew -max_capacitance -corner $::slow > $report
    set count 0
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
        if {[string match *VIOLATED* $line]} { incr count }
    }
    close $channel
    return $count
}
set limits_before [limit_violations $output/limits_before.rpt]

# Choose for each clock gate enable the input of its driver that toggles
# least in release 1.4's workload run, so that the gate added there stays
# quiet, among inputs with 2 ns of setup slack whose own driver is of size 2
# or more, since that driver then carries a wire to an island. Where no
# input qualifies, take the one with the most slack, a strong driver first.
proc ranks_above {key other} {
    foreach a $key b $other {
        if {$a > $b} { return 1 }
        if {$a < $b} { return 0 }
    }
    return 0
}
set join_table [expr {[info exists ::env(JOIN_ACTIVITY)] ? $::env(JOIN_ACTIVITY) : "eco/window_fix_join_activity.tsv"}]
set join_rates {}
set channel [open $join_table r]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    lassign [split $line \t] link pin net rate
    dict set join_rates $link,$pin $rate
}
close $channel
set join_count 0
set enable_choice {}
dict for {link inputs} $enable_inputs {
    set best ""
    foreach input $inputs {
        set iterm [lindex $input 1]
        set pin [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        if {![dict exists $join_rates $link,$pin]} { fail "$join_table has no toggle rate for link $link input $pin" }
        incr join_count
        set rate [dict get $join_rates $link,$pin]
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        set size 0
        set driver_master [[[net_driver [lindex $input 0]] getInst] getMaster]
        regexp {_(\d+)$} [$driver_master getName] -> size
        set strong [expr {$size >= 2}]
        set fit [expr {$strong && $slack >= 2.0}]
        say [format "link %s: enable input %s, driver %s, %.3g toggles/s, slack %.3f ns" $link $pin \
            [$driver_master getName] $rate $slack]
        set key [list $fit [expr {$fit ? -$rate : 0}] $strong $slack]
        if {$best eq "" || [ranks_above $key [lindex $best 0]]} {
            set best [list $key {*}$input]
        }
    }
    dict set enable_choice $link [lrange $best 1 end]
}
if {$join_count != [dict size $join_rates]} {
    fail "$join_table lists [dict size $join_rates] inputs, the netlist has $join_count"
}
say [format "before: setup WNS %.3f ns at ss, hold WNS %.3f ns at ff, %d pins over a slew or load limit" \
    $setup_before $hold_before $limits_before]

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fill
source flow/pre_global_route.tcl
global_route -start_incremental

# Give each link an island of its own for its cells, so that the farthest
# link lies as near as it can to its island: the least distance at which
# every link can have one, found by augmenting paths over the pairs nearest
# first
set centres {}
set pairs {}
for {set link 0} {$link < 8} {incr link} {
    set points {}
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        lappend points [pin_xy [net_driver [lindex [dict get $roots $link,$quarter] 0]]]
    }
    set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / 4}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / 4}]]
    dict set centres $link $centre
    dict for {island xy} $island_xy {
        lappend pairs [list [manhattan $centre $xy] $link $island]
    }
}
set pairs [lsort -integer -index 0 $pairs]

proc claim {link limit seen} {
    upvar $seen visited
    foreach pair $::pairs {
        lassign $pair distance candidate island
        if {$candidate != $link || $distance > $limit || [dict exists $visited $island]} continue
        dict set visited $island 1
        if {![dict exists $::owner $island] || [claim [dict get $::owner $island] $limit visited]} {
            dict set ::owner $island $link
            return 1
        }
    }
    return 0
}

foreach pair $pairs {
    set limit [lindex $pair 0]
    set owner {}
    set matched 0
    for {set link 0} {$link < 8} {incr link} {
        set visited {}
        incr matched [claim $link $limit visited]
    }
    if {$matched == 8} break
}
set link_home {}
dict for {island link} $owner {
    dict set link_home $link $island
    lappend homes $island
}
for {set link 0} {$link < 8} {incr link} {
    set island [dict get $link_home $link]
    say [format "link %d: cells from island %s, %.0f um from its quarter clears" $link $island \
        [microns [manhattan [dict get $centres $link] [dict get $island_xy $island]]]]
}

# Form the sweep beside the window control: the single open window state's
# complement, a spare register that holds it from the cycle before, and a
# second that takes the state's start and gives the sweep in the cycle after
# it, inverted for the tree. Every edit takes the complement, so that one
# tree of buffers carries it.
set open_second [dict get $sources open_valid\[1\]]
set closing [dict get $sources closing]
set closing_q [net_driver $closing]
set closing_flop [$closing_q getInst]
set control_xy [pin_xy $closing_q]
foreach pin {CLK RESET_B SCE SCD} {
    if {[$closing_flop findITerm $pin] eq "NULL" || [[$closing_flop findITerm $pin] getNet] eq "NULL"} {
        fail "the closing register [plain [$closing_flop getName]] has no connected $pin"
    }
}
set single_open_low [new_net single_open_low]
add_or $open_second $closing $single_open_low $control_xy
set before_n [new_net single_open_before_n]
set before [new_net single_open_before]
set sweep_next [new_net sweep_next]
set sweep [new_net sweep]

# The two registers are the pair of free spare flops of one island, within
# 300 um of the window control, that lies nearest to the sinks of one core
# clock leaf, since the clock wire that joins them toggles every cycle. Both
# take that leaf, the closing register's reset and scan enable, and stand
# in the scan chain just ahead of the leaf's register nearest to them, so
# that the scan wires, which carry the registers' outputs, stay short too.
# Each keeps its spare name, and registers.tsv records the register of the
# reference netlist that it holds.
set leaf_pins {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set flop [$iterm getInst]
        if {[$flop findITerm SCD] eq "NULL" || [[$flop findITerm SCD] getNet] eq "NULL"} continue
        dict lappend leaf_pins [$net getName] [list [pin_xy $iterm] $flop]
    }
}
set island_flops {}
foreach item [dict get $spares sdfrtp_1] {
    lassign $item island index inst
    if {![is_free $inst] || $island in $homes} continue
    if {[manhattan $control_xy [$inst getLocation]] > 300 * [$block getDbUnitsPerMicron]} continue
    dict lappend island_flops $island $inst
}
set best ""
dict for {island flops} $island_flops {
    if {[llength $flops] < 2} continue
    set pair [lrange $flops 0 1]
    dict for {leaf pins} $leaf_pins {
        set cost 0
        set target ""
        foreach flop $pair {
            set nearest ""
            foreach pin $pins {
                set distance [manhattan [lindex $pin 0] [pin_xy [$flop findITerm CLK]]]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance [lindex $pin 1]] }
            }
            incr cost [lindex $nearest 0]
            set target [lindex $nearest 1]
        }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $pair $leaf $target] }
    }
}
if {$best eq ""} { fail "no two free spare flops of one island within 300 um of the window control" }
lassign $best cost pair leaf target
set leaf_net [$block findNet $leaf]
set chain [[$target findITerm SCD] getNet]
set channel [open $output/registers.tsv w]
puts $channel "# Written by eco/window_fix.tcl: layout instance, reference register"
foreach flop $pair {d q register} [list $single_open_low $before_n single_open_before_n $sweep_next $sweep sweep] {
    dict set ::taken [$flop getName] 1
    connect $flop [list D $d Q $q SCD $chain CLK $leaf_net \
        RESET_B [[$closing_flop findITerm RESET_B] getNet] SCE [[$closing_flop findITerm SCE] getNet]]
    set chain $q
    puts $channel "[plain [$flop getName]]\tu_window_control.$register\$_DFF_PP0_"
    say [format "%s holds u_window_control.%s, %.0f um from the window control" [plain [$flop getName]] $register \
        [microns [manhattan $control_xy [$flop getLocation]]]]
}
close $channel
move_pin [$target findITerm SCD] $chain
say [format "the two registers take %s, %.0f um from its nearest sinks, and are scanned ahead of %s" \
    $leaf [microns $cost] [plain [$target getName]]]

# The registers' own gates stand beside them, and the sweep's inverter
# drives the wire back to the tree's root
set flop_xy [pin_xy [[lindex $pair 0] findITerm CLK]]
add_not $before_n $before $flop_xy
add_cell nor2_1 [list A $single_open_low B $before Y $sweep_next] $flop_xy
set sweep_low [new_net sweep_low]
add_not $sweep $sweep_low $flop_xy

# Carry it to each link's island, where a buffer of that island drives the
# link's edits. The near islands are fed by one buffer beside the window
# control, and islands over 1000 um away by another there, which drives two
# hub buffers 55% of the way to their centre, the northern half of them on
# one hub and the rest on the other, so that no buffer drives much over 1 mm
# of wire.
set um [$block getDbUnitsPerMicron]
set far {}
foreach link [lsort -integer [dict keys $link_home]] {
    if {[manhattan $control_xy [dict get $island_xy [dict get $link_home $link]]] > 1000 * $um} { lappend far $link }
}
set near [new_net sweep_low_near]
add_cell buf_4 [list A $sweep_low X $near] $control_xy
set feed {}
foreach link [dict keys $link_home] { dict set feed $link $near }
if {[llength $far]} {
    set far_xy [lmap link $far { dict get $island_xy [dict get $link_home $link] }]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap xy $far_xy { lindex $xy 0 }]] / [llength $far]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap xy $far_xy { lindex $xy 1 }]] / [llength $far]}]
    set hub_xy [list [expr {round([lindex $control_xy 0] + 0.55 * ($centre_x - [lindex $control_xy 0]))}] \
        [expr {round([lindex $control_xy 1] + 0.55 * ($centre_y - [lindex $control_xy 1]))}]]
    set trunk [new_net sweep_low_trunk]
    add_cell buf_4 [list A $sweep_low X $trunk] $control_xy
    set by_height [lsort -real -decreasing -command {apply {{a b} {
        expr {[lindex [dict get $::island_xy [dict get $::link_home $a]] 1] - [lindex [dict get $::island_xy [dict get $::link_home $b]] 1]}
    }}} $far]
    set half [expr {([llength $by_height] + 1) / 2}]
    foreach group [list [lrange $by_height 0 [expr {$half - 1}]] [lrange $by_height $half end]] index {0 1} {
        if {![llength $group]} continue
        set hub [new_net sweep_low_hub_$index]
        add_cell buf_4 [list A $trunk X $hub] $hub_xy
        foreach link $group { dict set feed $link $hub }
    }
    say "links [join $far {, }] reached through a trunk and hubs near ([expr {round([microns [lindex $hub_xy 0]])}], [expr {round([microns [lindex $hub_xy 1]])}])"
}
set link_sweep_low {}
foreach link [lsort -integer [dict keys $link_home]] {
    set home [dict get $link_home $link]
    set net [new_net sweep_low_link_$link]
    add_cell buf_4 [list A [dict get $feed $link] X $net] [dict get $island_xy $home]
    dict set link_sweep_low $link $net
}
set home ""
say "sweep complement formed and buffered to the 8 links"

# Open each ring buffer's clock gate for the sweep, and clear every quarter
# that is not closed while it lasts, with the gates beside each edited pin.
# A gate that stands far from its link's island takes its inverter and OR
# from the nearest island that no link keeps, since the enable arrives late.
for {set link 0} {$link < 8} {incr link} {
    set home [dict get $link_home $link]
    set home_xy [dict get $island_xy $home]
    set sweep_low_here [dict get $link_sweep_low $link]
    lassign [dict get $enables $link] enable gate_pin
    set gate_xy [pin_xy $gate_pin]
    if {[manhattan $gate_xy $home_xy] > 250 * $um} { set home "" }

    # Join the sweep at the chosen input of the enable's driver: ORed into a
    # true input, its complement ANDed into an inverted one
    if {[dict exists $enable_choice $link]} {
        lassign [dict get $enable_choice $link] source input_pin polarity
        set input_xy [pin_xy $input_pin]
        set input_new [new_net clock_enable_input_sweep_$link]
        if {$polarity eq "inverted"} {
            add_and $source $sweep_low_here $input_new $input_xy
        } else {
            set sweep_gate [new_net sweep_gate_$link]
            add_not $sweep_low_here $sweep_gate $input_xy
            add_or $source $sweep_gate $input_new $input_xy
        }
        move_pin $input_pin $input_new
        say "link $link: sweep joins the enable at [plain [[$input_pin getInst] getName]]/[[$input_pin getMTerm] getName]"
    } else {
        set sweep_gate [new_net sweep_gate_$link]
        add_not $sweep_low_here $sweep_gate $gate_xy
        set enable_new [new_net clock_enable_sweep_$link]
        add_or $enable $sweep_gate $enable_new $gate_xy
        move_pin $gate_pin $enable_new
    }
    set home [dict get $link_home $link]
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        lassign [dict get $roots $link,$quarter] root function closed
        set root_xy [pin_xy [net_driver $root]]
        set raw [split_driver $root]
        if {$function eq "match"} {
            set closed_low [new_net sweep_closed_low_${link}_$quarter]
            add_not $closed $closed_low $root_xy
            set either [new_net sweep_match_${link}_$quarter]
            add_or $raw $closed_low $either $root_xy
            add_cell mux2_1 [list S $sweep_low_here A1 $raw A0 $either X $root] $root_xy
        } else {
            set open_quarter [new_net sweep_open_${link}_$quarter]
            add_or $sweep_low_here $closed $open_quarter $root_xy
            add_and $raw $open_quarter $root $root_xy
        }
        say [format "link %d quarter %d: %s root %s at (%.0f, %.0f)" $link $quarter $function [plain [$root getName]] \
            [microns [lindex $root_xy 0]] [microns [lindex $root_xy 1]]]
    }
}
set home ""
say "[dict size $taken] spares used, [llength $edits] pins moved, [dict size $changed] nets changed"

# Route the changed nets, curing antenna violations by metal bridges alone
set drc_report $output/route_drc.rpt
lassign [route_nets $changed $drc_report -bridge_antennas] removed violations
say "routed [dict size $changed] nets (wires of $removed removed), $violations router violations ([expr {[clock seconds] - $started}] s)"

# Give dont_touch back once routed
dict for {object state} $released {
    $object setDoNotTouch $state
}

# Hold every cell to its master and place
set moved {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        lappend moved $name
        continue
    }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
}
if {[llength $moved]} { fail "[llength $moved] cells added, changed or moved ($added added), first [lindex $moved 0]" }
say "every one of [dict size $cells_before] cells kept its master and place"

# Check the antenna rules on the changed nets
set antenna_report $output/antenna.rpt
set antenna_count [check_antennas -report_file $antenna_report]
say "antenna check: $antenna_count violations"

# Time the edit
extract_corners
set setup_after [worst_slack -max -corner $slow]
set hold_after [worst_slack -min -corner $fast]
set limits_after [limit_violations $output/limits_after.rpt]
say [format "after: setup WNS %.3f ns at ss, hold WNS %.3f ns at ff, %d pins over a slew or load limit" \
    $setup_after $hold_after $limits_after]
report_checks -path_delay max -corner $slow -group_path_count 10 -format end
report_checks -path_delay max -corner $slow
report_checks -through [get_nets sweep_low] -path_delay max -corner $slow
report_checks -through [get_nets sweep_low] -path_delay min -corner $fast
report_checks -through [get_nets sweep_next] -path_delay min -corner $fast
report_checks -through [get_nets single_open_low] -path_delay max -corner $slow

# Write the edit and its record
set channel [open $output/edits.txt w]
puts $channel "# pin from to"
foreach edit $edits { puts $channel [join $edit \t] }
close $channel
write_db $output/eco.odb
write_verilog $output/eco.v
if {$violations > 0 || $antenna_count > 0} { fail "$violations router violations and $antenna_count antenna violations left" }
if {$limits_after > $limits_before} { fail "$limits_after pins over a slew or load limit, $limits_before before" }
if {$setup_after < 0 || $hold_after < 0} { fail [format "setup %.3f ns or hold %.3f ns below 0" $setup_after $hold_after] }
say [format "summary: %d spares, %d pins moved, %d nets rerouted, setup %.3f > %.3f ns, hold %.3f > %.3f ns, %d s" \
    [dict size $taken] [llength $edits] [dict size $changed] $setup_before $setup_after $hold_before $hold_after \
    [expr {[clock seconds] - $started}]]
