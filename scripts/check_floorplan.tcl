# Floorplan and scan targets
#
# Reads CHECK_DEF with the kit's and the SRAM's LEF. CHECK_STAGE is
# floorplan (utilization, outline, SRAM rows, keep-outs) or placed (the same
# less utilization, plus pin sides and scan chains). Exits 1 on any miss.

set stage $::env(CHECK_STAGE)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set target_utilization 48.0
set utilization_tolerance 0.5
set least_gap 60.0
set grid_pitch 6.9
set grid_offset 0.8
set grid_tolerance 0.05
set chain_clocks {core_clk 6 exp_clk 1 fabric_clk 1}

set failures 0
proc check {ok text} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass  $text"
    } else {
        puts "check_floorplan: FAIL  $text"
        incr failures
    }
}

# Design
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $stage checks of $::env(CHECK_DEF)"

# Outline
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
puts [format "check_floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
check [expr {abs($die_width / $die_height - 1.5) < 0.002}] [format "die aspect %.4f (1.5 wide)" [expr {$die_width / $die_height}]]

# Utilization with taps and SRAMs
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
    set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
    if {[info exists ::env(DIE_AREA_GOAL)]} {
        # A revision sized to a die goal holds its die area instead
        set die_area [expr {$die_width * $die_height}]
        check [expr {$die_area <= $::env(DIE_AREA_GOAL)}] [format "die area %.0f um2 (at most %.0f um2)" $die_area $::env(DIE_AREA_GOAL)]
        puts [format "check_floorplan: utilization %.2f %% with taps and SRAMs" $utilization]
    } elseif {[info exists ::env(FIXED_DIE)]} {
        # A revision that keeps an earlier outline holds its die instead
        lassign [split $::env(FIXED_DIE) x] fixed_width fixed_height
        check [expr {abs($die_width - $fixed_width) < 0.001 && abs($die_height - $fixed_height) < 0.001}] \
            [format "die %.2f x %.2f um (%.2f x %.2f um kept)" $die_width $die_height $fixed_width $fixed_height]
        check [expr {$utilization <= $target_utilization + $utilization_tolerance}] \
            [format "utilization %.2f %% with taps and SRAMs (at most %.1f %%)" $utilization $target_utilization]
    } else {
        check [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
            [format "utilization %.2f %% with taps and SRAMs (%.1f %% planned)" $utilization $target_utilization]
    }
}

# Supply grid, while only taps and SRAMs stand on it
if {$stage eq "floorplan"} {
    foreach net_name {VDD VSS} {
        set failed [catch {check_power_grid -net $net_name} message]
        check [expr {!$failed}] "$net_name grid in one piece, reaching every tap, SRAM and ring[expr {$failed ? " ($message)" : ""}]"
    }
}

# SRAM rows
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_link\\?\[(\d+)\\?\]} [$inst getName] -> link]} {
        dict set srams $link $inst
    }
}
check [expr {[dict size $srams] == 8}] "[dict size $srams] SRAMs found by link"
if {[dict size $srams] == 8} {
    foreach {row orientation links} {north MX {0 1 2 3} south R0 {4 5 6 7}} {
        set bottoms {}
        set previous ""
        foreach link $links {
            set inst [dict get $srams $link]
            set box [$inst getBBox]
            check [expr {[$inst getOrient] eq $orientation}] "link $link SRAM in $orientation ([$inst getOrient])"
            set edge [expr {($row eq "north" ? [$box yMin] : [$box yMax]) / $dbu}]
            set inside [expr {$row eq "north" ? -$grid_offset : $grid_offset}]
            set offset [expr {fmod($edge - $inside + $grid_pitch, $grid_pitch)}]
            check [expr {min($offset, $grid_pitch - $offset) <= $grid_tolerance}] \
                [format "link %d SRAM pin edge %.2f um lies %.1f um inside a %.1f um gcell" $link $edge $grid_offset $grid_pitch]
            lappend bottoms [$box yMin]
            if {$previous ne ""} {
                set gap [expr {([$box xMin] - [$previous xMax]) / $dbu}]
                check [expr {$gap >= $least_gap}] [format "gap of %.1f um west of link %d" $gap $link]
            }
            set previous $box
        }
        check [expr {[llength [lsort -unique $bottoms]] == 1}] "$row row SRAMs aligned"
    }
    check [expr {[[[dict get $srams 0] getBBox] yMin] > [[[dict get $srams 4] getBBox] yMax]}] "links 0 to 3 north of links 4 to 7"
}

# SRAM places and supply grid of the release that this layout keeps
proc special_shapes {text} {
    set start [string first "\nSPECIALNETS " $text]
    set end [string first "\nEND SPECIALNETS" $text]
    set shapes {}
    foreach line [split [string range $text $start $end] "\n"] {
        if {[regexp {\+ SHAPE (\S+)} $line -> kind]} {
            regsub {^\s*(\+ ROUTED|NEW)\s+} [string trim $line] {} shape
            lappend shapes [list $kind [regsub -all {\s+} $shape " "]]
        }
    }
    return $shapes
}

if {[info exists ::env(RELEASE_FLOORPLAN)] && $::env(RELEASE_FLOORPLAN) ne ""} {
    set channel [open $::env(RELEASE_FLOORPLAN) r]
    set reference [read $channel]
    close $channel
    set channel [open $::env(CHECK_DEF) r]
    set current [read $channel]
    close $channel
    regexp {UNITS DISTANCE MICRONS (\d+)} $reference -> reference_units
    check [expr {$reference_units == round($dbu)}] "database units of $::env(RELEASE_FLOORPLAN) ($reference_units)"

    # Compare each SRAM's origin and orientation
    set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
    set kept 0
    set found 0
    foreach {match name x y orientation} [regexp -all -inline {\n\s*- (\S+) sky130_sram\S+[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $reference] {
        incr found
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            check 0 "SRAM $name of $::env(RELEASE_FLOORPLAN) is missing"
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set same [expr {$inst_x == $x && $inst_y == $y && [$inst getOrient] eq [dict get $orientations $orientation]}]
        if {$same} {
            incr kept
        } else {
            check 0 [format "SRAM %s at (%.2f %.2f) %s, release floorplan (%.2f %.2f) %s" $name \
                [expr {$inst_x / $dbu}] [expr {$inst_y / $dbu}] [$inst getOrient] [expr {$x / $dbu}] [expr {$y / $dbu}] $orientation]
        }
    }
    check [expr {$found == 8 && $kept == 8}] "$kept of $found SRAMs at the release floorplan's places and orientations"

    # Compare the straps, rings and rails of both supplies
    set reference_shapes [lsort [special_shapes $reference]]
    set current_shapes [lsort [special_shapes $current]]
    foreach kind {STRIPE RING FOLLOWPIN} {
        set expected [lsearch -all -inline -index 0 $reference_shapes $kind]
        set present [lsearch -all -inline -index 0 $current_shapes $kind]
        set missing 0
        set present_set [dict create]
        foreach shape $present { dict incr present_set [lindex $shape 1] }
        foreach shape $expected {
            set key [lindex $shape 1]
            if {[dict exists $present_set $key] && [dict get $present_set $key] > 0} {
                dict incr present_set $key -1
            } else {
                incr missing
            }
        }
        set extra [expr {[llength $present] - ([llength $expected] - $missing)}]
        check [expr {[llength $expected] > 0 && $missing == 0 && $extra == 0}] \
            "supply $kind shapes as in the release floorplan ([llength $expected] there, $missing missing, $extra added)"
    }
}

# Keep-outs: no row and no placed cell within 10 um of an SRAM
set keep_out [expr {round(10.0 * $dbu)}]
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $keep_out + 1}]
    set y1 [expr {[$box yMin] - $keep_out + 1}]
    set x2 [expr {[$box xMax] + $keep_out - 1}]
    set y2 [expr {[$box yMax] + $keep_out - 1}]
    set intruders 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} { incr intruders }
    }
    check [expr {$intruders == 0}] "no row within the keep-out of [$inst getName] ($intruders)"
}

# Pin sides
proc side {bterm} {
    upvar die die
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} { return none }
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

if {$stage eq "placed"} {
    set misplaced {}
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach bterm [$block getBTerms] {
        set name [string map {\\ ""} [$bterm getName]]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set where [side $bterm]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[regexp {^hit([0-7])_} $name -> link]} {
            if {$link < 4} {
                set ok [expr {$where eq "west" && [$box yMin] >= $middle}]
            } else {
                set sram [[dict get $srams $link] getBBox]
                set ok [expr {$where eq "south" && [$box xMin] >= [$sram xMin] && [$box xMax] <= [$sram xMax]}]
            }
        } elseif {[string match out_* $name]} {
            set ok [expr {$where eq "east" && abs([$box yMin] - $middle) <= 0.15 * [$die dy]}]
        } else {
            set ok [expr {$where eq "north"}]
        }
        if {!$ok} { lappend misplaced "$name ($where)" }
    }
    check [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"

    # Order along each edge, against an earlier release's table
    if {[info exists ::env(PIN_ORDER_TABLE)] && $::env(PIN_ORDER_TABLE) ne ""} {
        set expected [dict create west {} south {} east {} north {}]
        set channel [open $::env(PIN_ORDER_TABLE) r]
        while {[gets $channel line] >= 0} {
            set fields [regexp -inline -all {\S+} $line]
            if {[lindex $fields 0] in {west south east north}} {
                dict lappend expected [lindex $fields 0] [lindex $fields 1]
            }
        }
        close $channel
        foreach edge {west south east north} {
            set found {}
            foreach bterm [$block getBTerms] {
                if {[$bterm getSigType] in {POWER GROUND} || [side $bterm] ne $edge} continue
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set along [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
                lappend found [list $along [string map {\\ ""} [$bterm getName]]]
            }
            set order [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
            set same [expr {$order eq [dict get $expected $edge]}]
            check $same [format "%s edge: %d pins in the order of %s (%d there)" $edge [llength $order] \
                [file tail $::env(PIN_ORDER_TABLE)] [llength [dict get $expected $edge]]]
        }
    }
}

# Scan chains: scan_in to scan_out through scan data pins
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
            }
        }
        if {$next eq "NULL"} { return "" }
        set net $next
    }
    return ""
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

# Next flop of a chain, or its end, through buffers and inverters that
# repair added
proc next_link {net chain} {
    set frontier [list $net]
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set following {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list end ""] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
                set cell [[$inst getMaster] getName]
                if {![string match *buf* $cell] && ![string match *inv* $cell] && ![string match *dly* $cell]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend following [$output getNet] }
                }
            }
        }
        set frontier $following
    }
    return [list none ""]
}

# Every signal and clock input of an instance on a tie cell's output
proc tied_inputs {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *__conb_1 [[[$driver getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

if {$stage eq "placed"} {
    set found [dict create]
    set chained [dict create]
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        set clocks {}
        set ended 0
        while {$net ne "NULL" && [llength $flops] < 100000} {
            lassign [next_link $net $chain] kind inst
            if {$kind eq "end"} {
                set ended 1
                break
            }
            if {$kind eq "none"} break
            lappend flops $inst
            dict set chained [$inst getName] 1
            lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
            set net [[$inst findITerm Q] getNet]
        }
        set clocks [lsort -unique $clocks]
        set ok [expr {$ended && [llength $flops] > 0 && [llength $clocks] == 1}]
        check $ok "chain $chain: [llength $flops] flops on [join $clocks {, }][expr {$ended ? "" : ", broken"}]"
        if {$ok} {
            dict incr found [lindex $clocks 0]
            check [expr {![is_first_stage [lindex $flops end]]}] "chain $chain ends away from a synchronizer first stage"
        }
    }
    dict for {clock count} $chain_clocks {
        set have [expr {[dict exists $found $clock] ? [dict get $found $clock] : 0}]
        check [expr {$have == $count}] "$have chains on $clock ($count planned)"
    }

    # Full scan: every flop in a chain, but spares whose inputs are all tied
    set unscanned {}
    set spares 0
    set flop_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [regexp {__(s?dlclkp|dlx|dlr|lpflow)} [$master getName]]} continue
        incr flop_count
        if {[dict exists $chained [$inst getName]]} continue
        if {[string match spare_* [$inst getName]] && [tied_inputs $inst]} {
            incr spares
            continue
        }
        lappend unscanned [$inst getName]
    }
    check [expr {$flop_count > 0 && ![llength $unscanned]}] \
        "every flop in a chain ([expr {$flop_count - $spares - [llength $unscanned]}] of $flop_count, $spares tied spares left out, [llength $unscanned] not[expr {[llength $unscanned] ? ", first [lindex $unscanned 0]" : ""}])"
}

# Routing layers in the flow's settings
proc read_settings {path} {
    set settings [open $path r]
    set text [read $settings]
    close $settings

    # Settings that a revision takes from the base's file
    foreach {line name} [regexp -all -inline -line {^include \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(.*)$} $text] {
        append text \n [read_settings [file join [file dirname $path] $name]]
    }
    return $text
}
set text [read_settings $::env(FLOW_CONFIG)]
check [regexp -line {^export MIN_ROUTING_LAYER = met1$} $text] "signals routed from met1"
check [regexp -line {^export MAX_ROUTING_LAYER = met4$} $text] "signals routed up to met4"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
