# Clock gate copies

# A ring buffer's registers sit in up to three groups far apart (write side
# by the SRAM's outer edge, occupancy by the readout, counts by the window
# budget), and one branch over all of them came out 2.1 ns below its gate.
# Each group far from the others gets its own copy of the gate on the same
# clock, enable and test enable. Copies of the RTL's gates keep the name
# ending .u_clock_gate.u_cell, which the capture test allows to be held open.
#
# This must run before the placement repair, which then buffers the enable
# nets that reach several gates. Left unbuffered, they made the tree 0.7 ns
# later.

# Read the gate pattern and the span in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_pattern *
if {[info exists ::env(CLOCK_GATE_COPY_PATTERN)]} {
    set gate_pattern $::env(CLOCK_GATE_COPY_PATTERN)
}
set span 400
if {[info exists ::env(CLOCK_GATE_COPY_SPAN)]} {
    set span $::env(CLOCK_GATE_COPY_SPAN)
}
set span_limit [expr {round($span * $dbu)}]

# Each sink is a list of its x, y and pin. A register stands at its cell's
# centre, an SRAM at its clock pin.
proc clock_sink {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# Average the places of a group
proc sink_centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
    }
    list [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
}

# Halve a group along its longer side by two-means until the half perimeter
# of each group's box is within the limit
proc split_sinks {sinks limit} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] < 2 || $width + $height <= $limit} {
        return [list $sinks]
    }

    # Start from the two ends of the longer side
    set axis [expr {$width >= $height ? 0 : 1}]
    set values [expr {$axis == 0 ? $xs : $ys}]
    set low [lindex $values 0]
    set high [lindex $values end]

    # Move the two means until they settle
    for {set pass 0} {$pass < 10} {incr pass} {
        set lower {}
        set upper {}
        foreach sink $sinks {
            set value [lindex $sink $axis]
            if {abs($value - $low) <= abs($value - $high)} {
                lappend lower $sink
            } else {
                lappend upper $sink
            }
        }
        set next_low [lindex [sink_centre $lower] $axis]
        set next_high [lindex [sink_centre $upper] $axis]
        if {$next_low == $low && $next_high == $high} break
        set low $next_low
        set high $next_high
    }
    concat [split_sinks $lower $limit] [split_sinks $upper $limit]
}

# Find the gates
set gates {}
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {![string match $gate_pattern [$inst getName]]} continue
    lappend gates $inst
}
puts "clock_gate_copies: [llength $gates] clock gates match $gate_pattern, span $span um"

set copies {}
set split_gates 0
foreach gate $gates {
    set gate_name [$gate getName]

    # Collect the registers and SRAM clock pins on the gated clock
    set registers {}
    set macro_sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_sinks [clock_sink $iterm]
        } else {
            lappend registers [clock_sink $iterm]
        }
    }
    if {![llength $registers]} continue

    # Group the registers, largest group first
    set groups [split_sinks $registers $span_limit]
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    set centres [lmap group $groups {sink_centre $group}]

    # Hang each SRAM clock pin on the nearest group of at least 16 registers,
    # or on the largest. The pins come back after the tree is built next to a
    # leaf buffer of their own net, and the tree builder drove a group of 7
    # registers straight from its gate, which left a pin no leaf to go to.
    set sizes [lmap group $groups {llength $group}]
    foreach macro_sink $macro_sinks {
        lassign $macro_sink pin_x pin_y
        set nearest 0
        set best -1
        set index 0
        foreach centre $centres size $sizes {
            lassign $centre x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {($index == 0 || $size >= 16) && ($best < 0 || $distance < $best)} {
                set best $distance
                set nearest $index
            }
            incr index
        }
        lset groups $nearest [linsert [lindex $groups $nearest] end $macro_sink]
    }

    # Keep the largest group on the gate, moved to its centre
    lassign [lindex $centres 0] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    if {[llength $groups] == 1} continue
    incr split_gates

    # Copy the gate for every other group
    set stem [regsub {\.u_clock_gate\.u_cell$} $gate_name {}]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        if {$stem ne $gate_name} {
            set copy_name $stem.copy_$index.u_clock_gate.u_cell
        } else {
            set copy_name ${gate_name}_copy_$index
        }
        set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set gated_net [odb::dbNet_create $block ${copy_name}_gclk]
        $gated_net setSigType CLOCK
        [$copy findITerm GCLK] connect $gated_net
        foreach sink [lindex $groups $index] {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $gated_net
        }
        lassign [lindex $centres $index] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend copies $copy
    }
    puts "clock_gate_copies: $gate_name: [llength $groups] groups of [join [lmap group $groups {llength $group}] {, }] sinks"
}

# Join the copies to VDD and VSS
global_connect
foreach copy $copies {
    foreach pin {VPWR VPB VGND VNB} {
        if {[[$copy findITerm $pin] getNet] eq "NULL"} {
            utl::error FLW 954 "[$copy getName]/$pin is on no supply net"
        }
    }
}
puts "clock_gate_copies: [llength $copies] gate copies added for $split_gates of [llength $gates] gates"
