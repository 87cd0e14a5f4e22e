# Spare cells as planned

set spare_dir $::env(SPARE_PLAN)
set library sky130_fd_sc_hd
set tie_cell ${library}__conb_1
set island_reach 60.0

set failures 0
proc check {ok text} {
    global failures
    if {$ok} {
        puts "check_spares: pass  $text"
    } else {
        puts "check_spares: FAIL  $text"
        incr failures
    }
}

proc value_or {dictionary key default} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

# Read the plan
set kits [dict create]
foreach line [split [string trim [read [open $spare_dir/kits.txt]]] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line kit cell count
    dict lappend kits $kit [list $cell $count]
}
set planned [dict create]
set islands [dict create]
foreach line [split [string trim [read [open $spare_dir/islands.txt]]] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name x y region
    dict set islands $name [list $x $y $region]
    foreach kit [lrange $line 4 end] {
        foreach entry [dict get $kits $kit] {
            lassign $entry cell count
            dict incr planned $name,$cell $count
        }
    }
}

# Read the layout
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check_spares: [dict size $islands] planned islands, spares of $::env(DATABASE)"

# Collect the spares by island and cell
set found [dict create]
set area_by_cell [dict create]
set area_by_region [dict create]
set count_by_region [dict create]
set far 0
set farthest 0.0
set loose {}
set used {}
set untouchable 0
set free_flops 0
set spares 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_(?:\d+_(\S+)|tie\d+)$} [$inst getName] -> island cell]} continue
    incr spares
    set master [$inst getMaster]
    if {$cell eq ""} { set cell conb_1 }
    if {[$master getName] ne "${library}__$cell"} {
        check 0 "[$inst getName] is a [$master getName]"
    }
    if {![dict exists $islands $island]} {
        check 0 "[$inst getName] belongs to no planned island"
        continue
    }
    dict incr found $island,$cell

    # Area by cell and by region
    lassign [dict get $islands $island] centre_x centre_y region
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    dict set area_by_cell $cell [expr {[value_or $area_by_cell $cell 0.0] + $area}]
    dict set area_by_region $region [expr {[value_or $area_by_region $region 0.0] + $area}]
    dict incr count_by_region $region

    # Distance from the island's centre
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 / $dbu - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 / $dbu - $centre_y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $island_reach} { incr far }

    # Held from repair, flops aside
    if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
        incr free_flops
    } elseif {[$inst isDoNotTouch]} {
        incr untouchable
    }

    # Every input tied low by a spare tie cell, every output unused
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            set tied 0
            if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $tie_cell
                        && [string match spare_* [[$driver getInst] getName]] && [[$driver getMTerm] getName] eq "LO"} {
                        set tied 1
                    }
                }
            }
            if {!$tied} { lappend loose [$inst getName]/[$mterm getName] }
        } elseif {$cell ne "conb_1" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend used [$inst getName]/[$mterm getName]
        }
    }
}

# Compare with the plan
set missing 0
set extra 0
dict for {key count} $planned {
    set have [value_or $found $key 0]
    if {$have < $count} { incr missing [expr {$count - $have}] }
}
dict for {key count} $found {
    if {[string match *,conb_1 $key]} continue
    set want [value_or $planned $key 0]
    if {$count > $want} { incr extra [expr {$count - $want}] }
}
set planned_total [tcl::mathop::+ {*}[dict values $planned]]
check [expr {$missing == 0 && $extra == 0}] "spares as planned ($planned_total planned, $missing missing, $extra not planned)"
check [expr {![llength $loose]}] "every spare input tied low by a spare tie cell ([llength $loose] not[expr {[llength $loose] ? ", first [lindex $loose 0]" : ""}])"
check [expr {![llength $used]}] "no spare output in use ([llength $used][expr {[llength $used] ? ", first [lindex $used 0]" : ""}])"
check [expr {$untouchable + $free_flops == $spares}] "every spare but the flops held from repair ($untouchable held, $free_flops flops)"
check [expr {$far == 0}] [format "every spare within %.0f um of its island's centre (farthest %.1f um)" $island_reach $farthest]

# Report the spares by cell and region
set total_area 0.0
foreach cell [lsort [dict keys $area_by_cell]] {
    set count 0
    dict for {key number} $found { if {[lindex [split $key ,] 1] eq $cell} { incr count $number } }
    puts [format "check_spares: cell   %-14s %5d %9.1f um2" $cell $count [dict get $area_by_cell $cell]]
    set total_area [expr {$total_area + [dict get $area_by_cell $cell]}]
}
foreach region [lsort [dict keys $area_by_region]] {
    puts [format "check_spares: region %-14s %5d %9.1f um2" $region [dict get $count_by_region $region] [dict get $area_by_region $region]]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
puts [format "check_spares: %d spares, %.1f um2, %.2f %% of the core" $spares $total_area [expr {100.0 * $total_area / $core_area}]]

if {$failures} {
    puts "check_spares: FAIL, $failures checks missed"
    exit 1
}
puts "check_spares: PASS"
