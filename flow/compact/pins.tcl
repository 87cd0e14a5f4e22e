# Pins of the compact outline

# Each pin keeps its edge and its place in release 1.2's order along it.
# Its place is carried over piecewise between the SRAM edges, so that the
# hit links stay under and beside their SRAMs, and the pins of a crowded
# stretch are then pushed apart to a least pitch, by the smallest moves in
# the least-squares sense.
source [file join [file dirname [info script]] geometry.tcl]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set edge_margin 20.0
array set least_pitch [list north $::env(PIN_PITCH_NORTH_SOUTH) south $::env(PIN_PITCH_NORTH_SOUTH) \
    west $::env(PIN_PITCH_WEST_EAST) east $::env(PIN_PITCH_WEST_EAST)]
array set track_offset {met2 0.23 met3 0.34}
array set track_pitch {met2 0.46 met3 0.68}

# Read release 1.2's pins and SRAM places
set channel [open $::env(PIN_ORDER_TABLE) r]
set old_srams [dict create]
set pins [dict create west {} south {} east {} north {}]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
    switch [lindex $fields 0] {
        die { lassign $fields - old_width old_height }
        sram { dict set old_srams [lindex $fields 1] [lrange $fields 2 3] }
        west - south - east - north { dict lappend pins [lindex $fields 0] [lrange $fields 1 end] }
        default { utl::error FLW 971 "unread line in $::env(PIN_ORDER_TABLE): $line" }
    }
}
close $channel
if {[dict size $old_srams] != 8} {
    utl::error FLW 972 "the pin table gives [dict size $old_srams] SRAM places, expected 8"
}

# Anchors along each edge, old and new
set old_x {0.0}
set new_x {0.0}
for {set column 0} {$column < 4} {incr column} {
    set old [lindex [dict get $old_srams $column] 0]
    lappend old_x $old [expr {$old + $sram_width}]
    set new [lindex $sram_columns $column]
    lappend new_x $new [expr {$new + $sram_width}]
}
lappend old_x $old_width
lappend new_x $die_width
set old_south [lindex [dict get $old_srams 4] 1]
set old_north [lindex [dict get $old_srams 0] 1]
set old_y [list 0.0 $old_south [expr {$old_south + $sram_height}] $old_north [expr {$old_north + $sram_height}] $old_height]
set new_y [list 0.0 $south_bottom $south_top $north_bottom $north_top $die_height]

proc segment {value old_anchors} {
    for {set index 1} {$index < [llength $old_anchors] - 1} {incr index} {
        if {$value <= [lindex $old_anchors $index]} { return $index }
    }
    return [expr {[llength $old_anchors] - 1}]
}

proc carry {value index old_anchors new_anchors} {
    set old_low [lindex $old_anchors [expr {$index - 1}]]
    set old_high [lindex $old_anchors $index]
    set new_low [lindex $new_anchors [expr {$index - 1}]]
    set new_high [lindex $new_anchors $index]
    expr {$new_low + ($value - $old_low) * ($new_high - $new_low) / ($old_high - $old_low)}
}

# Push apart to the least pitch: pool adjacent violators on the places
# less their rank times the pitch, bounded by the edge margins
proc spread {places pitch low high} {
    set count [llength $places]
    set blocks {}
    for {set rank 0} {$rank < $count} {incr rank} {
        lappend blocks [list [expr {[lindex $places $rank] - $rank * $pitch}] 1]
        while {[llength $blocks] > 1} {
            lassign [lindex $blocks end] mean weight
            lassign [lindex $blocks end-1] previous_mean previous_weight
            if {$previous_mean <= $mean} break
            set total [expr {$previous_weight + $weight}]
            set blocks [lreplace $blocks end-1 end [list [expr {($previous_mean * $previous_weight + $mean * $weight) / $total}] $total]]
        }
    }
    set result {}
    set rank 0
    set ceiling [expr {$high - ($count - 1) * $pitch}]
    foreach block $blocks {
        lassign $block mean weight
        set mean [expr {min(max($mean, $low), $ceiling)}]
        for {set member 0} {$member < $weight} {incr member} {
            lappend result [expr {$mean + $rank * $pitch}]
            incr rank
        }
    }
    return $result
}

# Place each edge's pins
set placed 0
foreach edge {west south east north} {
    set entries [dict get $pins $edge]
    set horizontal [expr {$edge in {south north}}]
    set old_anchors [expr {$horizontal ? $old_x : $old_y}]
    set new_anchors [expr {$horizontal ? $new_x : $new_y}]
    set last [expr {[llength $new_anchors] - 1}]

    # Spread the pins of each stretch between anchors within it
    set groups [dict create]
    foreach entry $entries {
        set along [lindex $entry 2]
        set index [segment $along $old_anchors]
        dict lappend groups $index [carry $along $index $old_anchors $new_anchors]
    }
    # Center the frame output on the middle channel, where the framer sits
    if {$edge eq "east"} {
        set group [concat {*}[dict values $groups]]
        set shift [expr {($south_top + $north_bottom) / 2 - ([lindex $group 0] + [lindex $group end]) / 2}]
        set groups [dict create 3 [lmap place $group {expr {$place + $shift}}]]
    }
    set places {}
    foreach index [lsort -integer [dict keys $groups]] {
        set group [dict get $groups $index]
        set low [expr {[lindex $new_anchors [expr {$index - 1}]] + ($index == 1 ? $edge_margin : $least_pitch($edge))}]
        set high [expr {[lindex $new_anchors $index] - ($index == $last ? $edge_margin : $least_pitch($edge))}]
        set pitch [expr {min($least_pitch($edge), ($high - $low) / max(1, [llength $group] - 1))}]
        lappend places {*}[spread $group $pitch $low $high]
    }

    foreach entry $entries along $places {
        lassign $entry name layer_name - width height
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 973 "the pin table has a pin $name that this netlist lacks"
        }
        set along [expr {$track_offset($layer_name) + round(($along - $track_offset($layer_name)) / $track_pitch($layer_name)) * $track_pitch($layer_name)}]
        set center [expr {round($along * $dbu)}]
        set half_width [expr {round($width * $dbu / 2)}]
        set half_height [expr {round($height * $dbu / 2)}]
        set die_right [$die xMax]
        set die_top [$die yMax]
        switch $edge {
            west { set box [list 0 [expr {$center - $half_height}] [expr {round($width * $dbu)}] [expr {$center + $half_height}]] }
            east { set box [list [expr {$die_right - round($width * $dbu)}] [expr {$center - $half_height}] $die_right [expr {$center + $half_height}]] }
            south { set box [list [expr {$center - $half_width}] 0 [expr {$center + $half_width}] [expr {round($height * $dbu)}]] }
            north { set box [list [expr {$center - $half_width}] [expr {$die_top - round($height * $dbu)}] [expr {$center + $half_width}] $die_top] }
        }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$box
        $bpin setPlacementStatus FIRM
        incr placed
    }
    puts [format "pins: %d on the %s edge from %.2f to %.2f um" [llength $entries] $edge [lindex $places 0] [lindex $places end]]
}

set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
if {$placed != $signals} {
    utl::error FLW 974 "$placed of $signals signal pins placed from $::env(PIN_ORDER_TABLE)"
}
puts "pins: $placed signal pins placed in release 1.2's order"
