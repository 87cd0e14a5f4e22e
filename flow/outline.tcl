# Die and core outline from the netlist's area

set utilization 0.48
set aspect 1.5
set tap_distance 14.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Cell and SRAM areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set blocked_area [expr {$blocked_area + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# Site and tap sizes
set site [[[ord::get_db] findLib sky130_fd_sc_hd] findSite $::env(PLACE_SITE)]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

# Taps take a fixed share of the rows, which the SRAMs and their halos cut.
set tap_share [expr {$tap_area / (2 * $tap_distance * $row_height)}]
set core_target [expr {($cell_area + $macro_area - $tap_share * $blocked_area) / ($utilization - $tap_share)}]

# Margins of whole sites and rows
set left [expr {22 * $site_width}]
set bottom [expr {4 * $row_height}]

# Grow the core a row at a time until it holds the target area
set rows [expr {int(sqrt($core_target / $aspect) / $row_height) - 1}]
while 1 {
    incr rows
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $bottom}]
    set die_width [expr {$aspect * $die_height}]
    set sites [expr {int(($die_width - 2 * $left) / $site_width)}]
    set core_width [expr {$sites * $site_width}]
    if {$core_width * $core_height >= $core_target} break
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
puts [format "outline: cells %.0f um2, SRAMs %.0f um2, tap share %.4f" $cell_area $macro_area $tap_share]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_width $die_height $core_width $core_height $rows]
puts [format "outline: utilization with taps %.2f %%" [expr {100 * ($cell_area + $macro_area + $tap_share * ($core_width * $core_height - $blocked_area)) / ($core_width * $core_height)}]]
