# Flow checks after global placement
#
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# SRAM placed outside the core, off the grid or over another, and a supply
# pin left open. The grid itself is checked at the floorplan, where only taps
# and SRAMs stand on it.

set failures 0
proc check {ok text} {
    global failures
    if {$ok} {
        puts "check_flow: pass  $text"
    } else {
        puts "check_flow: FAIL  $text"
        incr failures
    }
}

# A spare cell stands tied: every signal input on a tie cell's output, and
# only those are left out of the clock and test enable checks
proc is_tied_spare {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *__conb_1 [[[$driver getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

# Count the warnings of check_setup, less the unclocked pins of tied spares
set ::tied_spares 0
proc count_warnings {report} {
    set warnings 0
    set block [ord::get_db_block]
    set lines [split $report \n]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {![string match Warning* $line]} continue
        if {![regexp {unclocked register/latch pins} $line]} {
            incr warnings
            continue
        }
        set others 0
        while {[string match "  *" [lindex $lines [expr {$index + 1}]]]} {
            incr index
            set inst [$block findInst [lindex [split [string trim [lindex $lines $index]] /] 0]]
            if {$inst ne "NULL" && [is_tied_spare $inst]} {
                incr ::tied_spares
            } else {
                incr others
            }
        }
        if {$others} { incr warnings }
    }
    return $warnings
}

# Design and libraries
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Constraints, with each name held to a match
set ::unmatched {}
foreach command {get_ports get_clocks get_lib_cells get_cells get_pins get_nets} {
    rename ::$command ::matched_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        if {[info level] > 1} { return [::matched_COMMAND {*}$args] }
        set patterns {}
        set skip 0
        foreach word $args {
            if {$skip} { set skip 0; continue }
            if {[string match -* $word]} {
                if {$word in {-filter -of_objects}} { set skip 1 }
                continue
            }
            lappend patterns {*}$word
        }
        foreach pattern $patterns {
            if {$pattern eq [[ord::get_db_block] getName]} continue
            if {![llength [::matched_COMMAND -quiet $pattern]]} { lappend ::unmatched "COMMAND $pattern" }
        }
        return [::matched_COMMAND {*}$args]
    }]
}
foreach mode {func shift} {
    source constraints/$mode.sdc
    check [expr {[llength $::unmatched] == 0}] "$mode constraints match the design ([join [lsort -unique $::unmatched] {, }])"
    set ::unmatched {}
    if {$mode eq "func"} {
        with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
        set unconstrained 0
        regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained
        set names [lmap line [lrange [split [string trim $report] \n] 1 5] {string trim $line}]
        check [expr {$unconstrained == 0 && [string trim $report] eq ""}] \
            "no unconstrained endpoint in func mode ($unconstrained[expr {$unconstrained ? ": [join $names {, }]" : ""}])"
        with_output_to_variable setup { check_setup -verbose }
        set warnings [count_warnings $setup]
        check [expr {$warnings == 0}] "check_setup clean in func mode ($warnings warnings)"
        if {$::tied_spares} {
            puts "check_flow: $::tied_spares unclocked pins of tied spares left out"
        }
        if {$warnings} { puts $setup }
    }
}

# SRAM placement
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db] getTech]
set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    check [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}}] "$name fixed ([$inst getPlacementStatus])"
    check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
    lassign [$inst getLocation] x y
    check [expr {$x % $step == 0 && $y % $step == 0}] "$name on the manufacturing grid"
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
            check 0 "$name overlaps another SRAM"
        }
    }
    lappend boxes $box
}

# Supply pins
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
check [expr {[llength $open] == 0}] "every supply pin on its net ([llength $open] open[expr {[llength $open] ? ": [join [lrange $open 0 4] {, }]" : ""}])"

# Clock gates open while the chains shift: each test enable reaches a test
# control port through buffers and inverter pairs alone
set stray {}
set gates 0
set spare_gates 0
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {[is_tied_spare $inst]} {
        incr spare_gates
        continue
    }
    incr gates
    set net [[$inst findITerm SCE] getNet]
    set port ""
    set inverted 0
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { set port [[lindex $bterms 0] getName]; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [[[$driver getInst] getMaster] getName]
        if {![regexp {__(clk)?(buf|inv)_\d+$} $cell -> clock kind]} break
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$inverted || $port ni {scan_enable scan_mode}} { lappend stray [$inst getName] }
}
check [expr {$gates > 0 && [llength $stray] == 0}] \
    "$gates clock gates with their test enable on scan_enable or scan_mode ([llength $stray] not[expr {[llength $stray] ? ": [join [lrange $stray 0 4] {, }]" : ""}])"
if {$spare_gates} {
    puts "check_flow: $spare_gates tied spare clock gates left out"
}

if {$failures} {
    puts "check_flow: $failures failed"
    exit 1
}
puts "check_flow: all passed"
