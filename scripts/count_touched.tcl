# Touch count of an ECO

set limit_percent 3
set skipped_masters {^sky130_fd_sc_hd__(tapvpwrvgnd_1|fill_[0-9]+|decap_[0-9]+)$}

proc fail {message} {
    puts "count_touched: FAIL, $message"
    exit 1
}

# Read the instances of a DEF's COMPONENTS section, without tap and fill cells
proc read_instances {path} {
    global skipped_masters
    if {![file isfile $path]} { fail "cannot read $path: no such file" }
    if {[catch {open $path r} channel]} { fail "cannot read $path: $channel" }
    set design ""
    set units ""
    set declared -1
    set statements {}
    set pending ""
    set ended 0
    while {[gets $channel line] >= 0} {
        if {$declared < 0} {
            regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design
            regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;} $line -> units
            regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line -> declared
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS\M} $line]} {
            set ended 1
            break
        }
        append pending " " $line
        while {[set end [string first ";" $pending]] >= 0} {
            lappend statements [string range $pending 0 [expr {$end - 1}]]
            set pending [string range $pending [expr {$end + 1}] end]
        }
    }
    close $channel
    if {$declared < 0} { fail "cannot read $path: no COMPONENTS section" }
    if {!$ended} { fail "cannot read $path: it ends inside COMPONENTS" }
    if {[string trim $pending] ne ""} { fail "cannot read $path: a component without its closing ;" }
    if {[llength $statements] != $declared} {
        fail "cannot read $path: COMPONENTS declares $declared and holds [llength $statements]"
    }
    if {$design eq "" || $units eq ""} { fail "cannot read $path: no DESIGN or UNITS line" }

    # Parse each component: name, master and place
    set instances [dict create]
    set skipped 0
    foreach statement $statements {
        set tokens [regexp -all -inline {\S+} $statement]
        if {[llength $tokens] < 3 || [lindex $tokens 0] ne "-"} {
            fail "cannot read $path: component '[string trim $statement]'"
        }
        lassign $tokens -> name master
        set place unplaced
        set index [lsearch -start 3 -regexp $tokens {^(PLACED|FIXED|COVER)$}]
        if {$index >= 0} {
            lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 5}]] open x y close orient
            if {$open ne "(" || $close ne ")" || ![string is integer -strict $x] || ![string is integer -strict $y]
                || ![regexp {^F?[NSEW]$} $orient]} {
                fail "cannot read $path: place of $name"
            }
            set place [list $x $y $orient]
        }
        if {[dict exists $instances $name]} { fail "cannot read $path: $name stands twice" }
        if {[regexp $skipped_masters $master]} {
            incr skipped
            continue
        }
        dict set instances $name [list $master $place]
    }
    puts "count_touched: $path: [dict size $instances] instances, $skipped tap and fill cells left out"
    return [list $design $units $instances]
}

if {[llength $argv] < 2} {
    puts "usage: tclsh scripts/count_touched.tcl BASE.def ECO.def \[LIST\] \[LIMIT_PERCENT\]"
    exit 1
}
lassign $argv base_path eco_path list_path limit
if {$limit ne ""} { set limit_percent $limit }

# Read both layouts
lassign [read_instances $base_path] base_design base_units base
lassign [read_instances $eco_path] eco_design eco_units eco
if {$base_design ne $eco_design} { fail "the DEFs hold different designs ($base_design, $eco_design)" }
if {$base_units ne $eco_units} { fail "the DEFs use different units ($base_units, $eco_units)" }
set base_count [dict size $base]
if {$base_count == 0} { fail "cannot read $base_path: no instances" }

# Sort every instance that differs by kind
set touched {}
foreach kind {added removed resized moved} { set count($kind) 0 }
set resized_and_moved 0
dict for {name state} $base {
    if {![dict exists $eco $name]} {
        set kind removed
    } else {
        lassign $state master place
        lassign [dict get $eco $name] new_master new_place
        if {$new_master ne $master} {
            set kind resized
            if {$new_place ne $place} { incr resized_and_moved }
        } elseif {$new_place ne $place} {
            set kind moved
        } else {
            continue
        }
    }
    incr count($kind)
    lappend touched [list $kind $name]
}
dict for {name state} $eco {
    if {![dict exists $base $name]} {
        incr count(added)
        lappend touched [list added $name]
    }
}

# Keep the list of touched instances
if {$list_path ne ""} {
    file mkdir [file dirname $list_path]
    set channel [open $list_path w]
    foreach entry [lsort -index 1 $touched] { puts $channel [join $entry \t] }
    close $channel
}

# Judge the share of the base
set total [llength $touched]
set percent [expr {100.0 * $total / $base_count}]
puts [format "count_touched: added %d, removed %d, resized %d (%d of them moved too), moved %d" \
    $count(added) $count(removed) $count(resized) $resized_and_moved $count(moved)]
puts [format "count_touched: %d of %d base instances touched (%.3f%%), limit %d%%" \
    $total $base_count $percent $limit_percent]
if {100 * $total > $limit_percent * $base_count} {
    fail [format "%.3f%% touched, above the limit of %d%%" $percent $limit_percent]
}
puts "count_touched: PASS"
