# Layout targets outside sign-off

set target_aspect 1.5
set aspect_tolerance 0.002
set target_utilization 48.0
set utilization_tolerance 0.5
set most_stages 8

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
set failures 0
proc row {target measured limit verdict} {
    global rows failures
    lappend rows [list $target $measured $limit $verdict]
    if {$verdict eq "FAIL"} { incr failures }
}

# Measure the outline
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect [expr {$die_width / $die_height}]
puts [format "check_targets: die %.2f x %.2f um" $die_width $die_height]
row "outline aspect" [format "%.4f (%.1f x %.1f um)" $aspect $die_width $die_height] \
    [format "%.1f +- %.3f" $target_aspect $aspect_tolerance] \
    [expr {abs($aspect - $target_aspect) <= $aspect_tolerance ? "PASS" : "FAIL"}]

# Sum the cells, taps and SRAMs of the floorplan over the core
proc master_area {name} {
    global db dbu area_of
    if {![info exists area_of($name)]} {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "check_targets: no master $name"
        }
        set area_of($name) [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    return $area_of($name)
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set channel [open $::env(FLOORPLAN_DEF) r]
set in_components 0
set floorplan_area 0.0
set floorplan_cells 0
while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        set floorplan_aspect [expr {double($x1 - $x0) / ($y1 - $y0)}]
    } elseif {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master]} {
        set floorplan_area [expr {$floorplan_area + [master_area $master]}]
        incr floorplan_cells
    }
}
close $channel
if {$floorplan_cells == 0} {
    error "check_targets: no components in $::env(FLOORPLAN_DEF)"
}
if {abs($floorplan_aspect - $aspect) > 1e-6} {
    puts "check_targets: the floorplan's outline differs from the final one"
    incr failures
}
set utilization [expr {100.0 * $floorplan_area / $core_area}]
puts [format "check_targets: floorplan %d instances, %.0f um2 over a core of %.0f um2" $floorplan_cells $floorplan_area $core_area]
if {[info exists ::env(DIE_AREA_GOAL)]} {
    # A revision sized to a die goal holds its die area instead
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die_area [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]
    row "die area" [format "%.0f um2" $die_area] [format "at most %.0f um2" $::env(DIE_AREA_GOAL)] \
        [expr {$die_area <= $::env(DIE_AREA_GOAL) ? "PASS" : "FAIL"}]
    row "utilization at the floorplan" [format "%.2f %%" $utilization] "" PASS
} elseif {[info exists ::env(FIXED_DIE)]} {
    # A revision that keeps an earlier outline holds its die instead
    lassign [split $::env(FIXED_DIE) x] fixed_width fixed_height
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set kept [expr {abs([$die dx] / double($dbu) - $fixed_width) < 0.001 && abs([$die dy] / double($dbu) - $fixed_height) < 0.001}]
    row "die kept" [format "%.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
        [format "%.2f x %.2f um" $fixed_width $fixed_height] [expr {$kept ? "PASS" : "FAIL"}]
    row "utilization at the floorplan" [format "%.2f %%" $utilization] \
        [format "at most %.1f %%" [expr {$target_utilization + $utilization_tolerance}]] \
        [expr {$utilization <= $target_utilization + $utilization_tolerance ? "PASS" : "FAIL"}]
} else {
    row "utilization at the floorplan" [format "%.2f %%" $utilization] \
        [format "%.1f +- %.1f %%" $target_utilization $utilization_tolerance] \
        [expr {abs($utilization - $target_utilization) <= $utilization_tolerance ? "PASS" : "FAIL"}]
}

# Classify a master as a register, a macro or logic
proc kind_of {master} {
    global kind_cache
    set name [$master getName]
    if {![info exists kind_cache($name)]} {
        set pins [lmap mterm [$master getMTerms] {$mterm getName}]
        if {[$master isBlock]} {
            set kind_cache($name) macro
        } elseif {"CLK" in $pins || "CLK_N" in $pins || "GATE" in $pins || "GATE_N" in $pins} {
            set kind_cache($name) register
        } else {
            set kind_cache($name) logic
        }
    }
    return $kind_cache($name)
}

# Outputs of an instance
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Register stages from a set of registers to each out_data pin, breadth
# first. Only functional data pins (D, DE, and the SRAM's inputs but its
# clocks) count, so scan and reset paths are not taken. The register that
# loaded each one is kept, to print the path.
proc stages_to_pins {starts} {
    global loaded_by
    set loaded_by [dict create]
    set seen [dict create]
    foreach inst $starts { dict set seen $inst 1 }
    set frontier $starts
    set reached [dict create]
    for {set stage 0} {[llength $frontier] && $stage <= 32} {incr stage} {
        set next {}
        foreach source $frontier {
            set queue [output_nets $source]
            while {[llength $queue]} {
                set queue [lassign $queue net]
                if {[dict exists $seen $net]} continue
                dict set seen $net 1
                foreach bterm [$net getBTerms] {
                    set name [$bterm getName]
                    if {[string match out_data* $name] && ![dict exists $reached $name]} {
                        dict set reached $name [list $stage $source]
                    }
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[dict exists $seen $inst]} continue
                    set pin [[$iterm getMTerm] getName]
                    set kind [kind_of [$inst getMaster]]
                    if {$kind eq "logic"} {
                        dict set seen $inst 1
                        lappend queue {*}[output_nets $inst]
                    } elseif {($kind eq "register" && $pin in {D DE}) || ($kind eq "macro" && ![string match clk* $pin])} {
                        dict set seen $inst 1
                        dict set loaded_by $inst $source
                        lappend next $inst
                    }
                }
            }
        }
        set frontier $next
    }
    return $reached
}

# Find each link's read address register behind its SRAM's addr1 pins
set worst_stages -1
set stage_notes {}
set links 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set starts {}
    foreach iterm [$sram getITerms] {
        if {![string match addr1* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq ""} break
            if {[kind_of [$driver getMaster]] eq "register"} {
                if {[string match *u_readout.* [$driver getName]]} { lappend starts $driver }
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    set starts [lsort -unique $starts]
    set link ?
    regexp {g_link\\?\[(\d+)\\?\]} [$sram getName] -> link
    if {[llength $starts] == 0} {
        puts "check_targets: link $link has no readout register at its addr1 pins"
        incr failures
        continue
    }
    incr links
    set reached [stages_to_pins $starts]
    if {[dict size $reached] == 0} {
        puts "check_targets: link $link reaches no out_data pin"
        set worst_stages 999
        continue
    }
    set counts [lsort -integer [lmap item [dict values $reached] {lindex $item 0}]]
    set longest [lindex $counts end]
    set late {}
    dict for {pin item} $reached {
        if {[lindex $item 0] == $longest} { lappend late $pin }
    }
    set late [lindex [lsort -dictionary $late] 0]
    puts [format "check_targets: link %s, %d address registers, %d out_data pins reached in %d to %d stages (%s the latest)" \
        $link [llength $starts] [dict size $reached] [lindex $counts 0] $longest $late]
    if {$longest > $worst_stages} {
        set worst_stages $longest
        set path [list $late]
        set inst [lindex [dict get $reached $late] 1]
        while 1 {
            set path [linsert $path 0 [string map {\\ ""} [$inst getName]]]
            if {![dict exists $loaded_by $inst]} break
            set inst [dict get $loaded_by $inst]
        }
    }
}
if {$worst_stages > 0 && $worst_stages < 999} {
    puts "check_targets: longest read path by stage:"
    foreach name $path { puts "check_targets:   $name" }
}
if {$links != 8} {
    puts "check_targets: $links of 8 links traced"
    incr failures
}
row "read-to-pin register stages" "$worst_stages stages (worst link and pin)" "at most $most_stages" \
    [expr {$worst_stages >= 0 && $worst_stages <= $most_stages ? "PASS" : "FAIL"}]

# Distance from each SRAM input's driver to its pin
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set distances {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} {
            puts "check_targets: [$sram getName]/[[$iterm getMTerm] getName] has no driving cell"
            incr failures
            continue
        }
        lassign [centre [$iterm getBBox]] pin_x pin_y
        lassign [centre [$driver getBBox]] driver_x driver_y
        set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
        lappend distances [list $distance [string map {\\ ""} "[$sram getName]/[[$iterm getMTerm] getName] from [[$driver getInst] getName]"]]
    }
}
set distances [lsort -real -decreasing -index 0 $distances]
foreach item [lrange $distances 0 4] {
    puts [format "check_targets: SRAM input %.1f um from its driver, %s" {*}$item]
}
set median [lindex $distances [expr {[llength $distances] / 2}] 0]
row "SRAM input driver distance" [format "worst %.1f um, median %.1f um, of %d pins" [lindex $distances 0 0] $median [llength $distances]] "none" report

# Clock insertion delay and skew at the slow corner, with the flow's
# parasitics and no derates
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
foreach clock {core_clk exp_clk fabric_clk} {
    set arrivals {}
    set sram_arrivals {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match *u_macro/clk* [get_full_name $pin]]} {
            lappend sram_arrivals $arrival
        } else {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        puts "check_targets: no register on $clock"
        incr failures
        continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set measured [format "%.3f to %.3f ns, mean %.3f, skew %.0f ps, %d flops" \
        [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {1000 * $skew}] [llength $arrivals]]
    if {[llength $sram_arrivals]} {
        append measured [format ", SRAMs %.3f to %.3f ns" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
    }
    row "$clock insertion delay" $measured "none" report
}

# Print the table
set rows [linsert $rows 0 {Target Measured Limit Result}]
set widths {0 0 0}
foreach item $rows {
    foreach column {0 1 2} {
        lset widths $column [expr {max([lindex $widths $column], [string length [lindex $item $column]])}]
    }
}
puts ""
foreach item $rows {
    puts [format "%-*s  %-*s  %-*s  %s" [lindex $widths 0] [lindex $item 0] [lindex $widths 1] [lindex $item 1] \
        [lindex $widths 2] [lindex $item 2] [lindex $item 3]]
}
puts ""
if {$failures} {
    puts "check_targets: FAIL, $failures targets missed"
    exit 1
}
puts "check_targets: PASS"
