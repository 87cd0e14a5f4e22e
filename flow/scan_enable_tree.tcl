# Scan enable buffer tree

# The tree is built after the first global placement, for the second to
# place it, and built again after the second, which starts from the centre.
# That placement had pulled the upper buffers to the port, so that one net ran
# 2.9 mm and broke the slew limit. Static timing holds the enable constant in
# both modes, so repair never sees these nets, and each is kept short here.

# The enable by default; the hook after global placement builds the scan
# mode net's tree with the same code
if {![info exists tree_port]} {
    set tree_port scan_enable
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_fanout 16
set trunk_fanout 4
set leaf_span [expr {300 * $dbu}]
set trunk_span [expr {800 * $dbu}]

# Group by count alone while the pins are unplaced, since that tree only
# keeps the enable a light net for the second placement
set bpin [lindex [[$block findBTerm $tree_port] getBPins] 0]
set pins_placed [expr {$bpin ne "" && [$bpin getPlacementStatus] ne "NONE"}]
if {!$pins_placed} {
    set leaf_span [expr {1 << 40}]
    set trunk_span $leaf_span
}

# Halve a group along its wider side until it holds at most size members and
# spans at most span. A trunk group of two may span more, so that the levels
# converge, and its buffer sits between them.
proc groups {items size span least} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $items]
    if {$count <= $size && ($count <= $least || $width + $height <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {$count / 2}]
    concat [groups [lrange $sorted 0 [expr {$half - 1}]] $size $span $least] [groups [lrange $sorted $half end] $size $span $least]
}

# Collect the enable pins behind any buffers
set port_net [[$block findBTerm $tree_port] getNet]
set sinks {}
set buffers {}
set nets [list $port_net]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match *__buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL" &&
            [llength [[$output getNet] getBTerms]] == 0} {
            lappend buffers $inst
            lappend nets [$output getNet]
        } else {
            lassign [$inst getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
}

# Remove the earlier tree
foreach item $sinks { [lindex $item 0] disconnect }
foreach inst $buffers { $inst setDoNotTouch 0 }
foreach inst $buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan_enable_tree: $tree_port: [llength $sinks] pins, [llength $buffers] buffers removed"

# Add levels from the leaves up, each buffer at the centroid of its loads
set level 0
set leaf_buffer [$db findMaster sky130_fd_sc_hd__buf_4]
set trunk_buffer [$db findMaster sky130_fd_sc_hd__buf_8]
while {[llength $sinks] > 1} {
    set drivers {}
    set master [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]
    set shape [expr {$level == 0 ? [list $leaf_fanout $leaf_span 1] : [list $trunk_fanout $trunk_span 2]}]
    foreach group [groups $sinks {*}$shape] {
        set index [llength $drivers]
        set buffer [odb::dbInst_create $block $master "${tree_port}_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "${tree_port}_${level}_$index"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach pin {VPWR VPB} { [$buffer findITerm $pin] connect [$block findNet VDD] }
        foreach pin {VGND VNB} { [$buffer findITerm $pin] connect [$block findNet VSS] }
        [$buffer findITerm A] connect $port_net
        lappend drivers [list [$buffer findITerm A] $x $y]
    }
    puts "scan_enable_tree: $tree_port: level $level, [llength $drivers] buffers"
    set sinks $drivers
    incr level
}
# Drive the root from a buffer by the port, once the pins are placed, since
# the port's own driver is weak and the root lies mid-die
if {$pins_placed} {
    set core [$block getCoreArea]
    set pin_box [$bpin getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu)}]
    set buffer [odb::dbInst_create $block $trunk_buffer "${tree_port}_buffer_${level}_0"]
    set net [odb::dbNet_create $block "${tree_port}_${level}_0"]
    [$buffer findITerm X] connect $net
    set root [lindex $sinks 0 0]
    $root disconnect
    $root connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin {VPWR VPB} { [$buffer findITerm $pin] connect [$block findNet VDD] }
    foreach pin {VGND VNB} { [$buffer findITerm $pin] connect [$block findNet VSS] }
    [$buffer findITerm A] connect $port_net
    puts "scan_enable_tree: $tree_port: port buffer at ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}
set_dont_touch [get_cells ${tree_port}_buffer_*]
