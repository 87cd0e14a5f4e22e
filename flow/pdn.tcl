# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2

# Core grid, with straps out to the die edge where the supply pins stand
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# One grid for each SRAM: a ring in its keep-out, sides on met4 and met5,
# and met5 straps across it that land on its met4 supply pins. Each grid's
# straps are offset from its own SRAM so that they line up with the core's
# met5 straps, which the ring joins then continue.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set offset [expr {fmod($core_bottom + $met5_pitch / 2 - $bottom, $met5_pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $met5_pitch}]
    }
    set pattern [string map {\\ \\\\ [ \\[ ] \\] . \\.} [$inst getName]]
    set grid sram_[$inst getId]
    define_pdn_grid -name $grid -macro -instances [list $pattern] -voltage_domains CORE
    add_pdn_ring -grid $grid -layers {met4 met5} -widths $strap_width -spacings 1.6 -core_offsets 2.0
    add_pdn_stripe -grid $grid -layer met5 -width $strap_width -pitch $met5_pitch -offset $offset -extend_to_core_ring
    add_pdn_connect -grid $grid -layers {met4 met5}
}
