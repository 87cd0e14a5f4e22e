# Spare cells

set spare_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set library sky130_fd_sc_hd
set tie_master [$db findMaster ${library}__conb_1]
set tie_limit 16

# Read the kits and the islands
set kits [dict create]
foreach line [split [string trim [read [open $spare_dir/kits.txt]]] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line kit cell count
    dict lappend kits $kit [list $cell $count]
}
set islands {}
foreach line [split [string trim [read [open $spare_dir/islands.txt]]] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend islands $line
}

# Rows and sites of the core
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# Place one cell of an island on the next free slot of its cluster
proc place_in_cluster {inst origin_x origin_y slot_x slot_row row_height core_y} {
    set x [expr {$origin_x + $slot_x}]
    set y [expr {$origin_y + $slot_row * $row_height}]
    set orient [expr {(($y - $core_y) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Create each island's cells around its centre, four rows deep
set created [dict create]
set total 0
set untouchable {}
set cluster_rows 4
foreach island $islands {
    set name [lindex $island 0]
    set centre_x [expr {round([lindex $island 1] * $dbu)}]
    set centre_y [expr {round([lindex $island 2] * $dbu)}]
    set cells {}
    foreach kit [lrange $island 4 end] {
        if {![dict exists $kits $kit]} {
            utl::error FLW 951 "island $name names an unknown kit $kit"
        }
        foreach entry [dict get $kits $kit] {
            lassign $entry cell count
            for {set copy 0} {$copy < $count} {incr copy} { lappend cells $cell }
        }
    }

    # Size the cluster from the cells' widths
    set width 0
    foreach cell $cells {
        set master [$db findMaster ${library}__$cell]
        if {$master eq "NULL"} { utl::error FLW 952 "no cell ${library}__$cell" }
        incr width [$master getWidth]
    }
    set ties [expr {int(ceil([llength $cells] * 3.0 / $tie_limit))}]
    incr width [expr {$ties * ([$tie_master getWidth] + 2 * $site_width)}]
    set row_width [expr {($width / $cluster_rows / $site_width + 4) * $site_width}]
    set origin_x [expr {$core_x + (($centre_x - $row_width / 2 - $core_x) / $site_width) * $site_width}]
    set origin_y [expr {$core_y + (($centre_y - $cluster_rows * $row_height / 2 - $core_y) / $row_height) * $row_height}]

    # Create the cells
    set slot_x 0
    set slot_row 0
    set inputs {}
    set index 0
    foreach cell $cells {
        set master [$db findMaster ${library}__$cell]
        set inst [odb::dbInst_create $block $master spare_${name}_[incr index]_$cell]
        if {$slot_x + [$master getWidth] > $row_width} {
            set slot_x 0
            set slot_row [expr {($slot_row + 1) % $cluster_rows}]
        }
        place_in_cluster $inst $origin_x $origin_y $slot_x $slot_row $row_height $core_y
        incr slot_x [$master getWidth]

        # A dont_touch flop stops the clock tree builder, so flops stay free
        if {![$master isSequential] || [string match *dlclkp* [$master getName]]} {
            lappend untouchable $inst
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
        dict incr created $cell
        incr total
    }

    # Tie every input low, at most tie_limit inputs to a tie cell
    for {set tie 0} {$tie * $tie_limit < [llength $inputs]} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master spare_${name}_tie[expr {$tie + 1}]]
        if {$slot_x + [$tie_master getWidth] + 2 * $site_width > $row_width} {
            set slot_x 0
            set slot_row [expr {($slot_row + 1) % $cluster_rows}]
        }
        place_in_cluster $inst $origin_x $origin_y [expr {$slot_x + $site_width}] $slot_row $row_height $core_y
        incr slot_x [expr {[$tie_master getWidth] + 2 * $site_width}]
        lappend untouchable $inst
        set net [odb::dbNet_create $block spare_${name}_tie[expr {$tie + 1}]_low]
        [$inst findITerm LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $tie_limit}] [expr {($tie + 1) * $tie_limit - 1}]] {
            $iterm connect $net
        }
        lappend untouchable $net
        dict incr created conb_1
        incr total
    }
}

# Join the supplies, then keep the spares and their tie nets from repair
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}

# Report the spares by cell
set area 0
foreach cell [lsort [dict keys $created]] {
    set master [$db findMaster ${library}__$cell]
    set cell_area [expr {[dict get $created $cell] * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    puts [format "spares: %-14s %4d cells %8.1f um2" $cell [dict get $created $cell] $cell_area]
}
puts [format "spares: %d islands, %d cells, %.1f um2" [llength $islands] $total $area]
