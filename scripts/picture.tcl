# Layout pictures

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

if {[info exists ::env(GRID)]} {
    # Show the straps and rings above the rows
    gui::set_display_controls "Layers/*" visible false
    foreach layer {met4 via4 met5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false

    # Frame the south-west SRAM and its neighbourhood
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corner ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$corner eq "" || [$box xMin] + [$box yMin] < [$corner xMin] + [$corner yMin]} { set corner $box }
    }
    set margin [expr {40 * $dbu}]
    set area [lmap value [list [expr {[$corner xMin] - $margin}] [expr {[$corner yMin] - $margin}] \
        [expr {[$corner xMax] + $margin}] [expr {[$corner yMax] + $margin}]] {expr {$value / double($dbu)}}]
    save_image -area $area -resolution 0.5 $::env(IMAGE)
} elseif {[info exists ::env(ROUTED)]} {
    # Show cells and signal wires, leave the grid and fill out
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/met5" visible false
    gui::set_display_controls "Layers/via4" visible false
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
        -resolution 4.0 $::env(IMAGE)
} else {
    # Show cells and pins, leave the grid out
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
        -resolution 2.5 $::env(IMAGE)
}
puts "picture: wrote $::env(IMAGE)"
