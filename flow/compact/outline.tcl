# Die and core of the compact outline

# Size the largest 1.5:1 die of whole rows and sites within the planned
# area, with release 1.0's margins to the core
set aspect 1.5
set area_plan $::env(DIE_AREA_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findLib sky130_fd_sc_hd] findSite $::env(PLACE_SITE)]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set left [expr {22 * $site_width}]
set bottom [expr {4 * $row_height}]

set rows [expr {int((sqrt($area_plan / $aspect) - 2 * $bottom) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $bottom}]
set die_width [expr {$aspect * $die_height}]
set sites [expr {int(($die_width - 2 * $left) / $site_width)}]
set core_width [expr {$sites * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]

# Report the area the netlist takes on it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "outline: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, %d rows" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $rows]
puts [format "outline: cells %.0f um2 and SRAMs %.0f um2 take %.2f %% of the core before taps" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
