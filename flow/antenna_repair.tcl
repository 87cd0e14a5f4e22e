# Antenna repair after detailed routing

# Read the routed database
read_db $::env(DATABASE)
set block [ord::get_db_block]
set output $::env(OUTPUT_DIR)
file mkdir $output
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set max_rounds 3

# Ask the sign-off's checker (OpenROAD's check_antennas) about a DEF of the
# design, not the router's own check. The router credits the driver's
# diffusion across a met4 jumper and the sign-off's checker does not, so the
# router passed a jumpered net into an SRAM pin that sign-off fails.
proc find_violations {round} {
    set ::env(DEF) $::output/round$round.def
    set ::env(REPORT) $::output/check$round.rpt
    set ::env(VIOLATIONS) $::output/violations$round.txt
    write_def $::env(DEF)
    exec {*}$::env(ANTENNA_CHECK) flow/antenna_check.tcl > $::output/check$round.log 2>@1
    file delete $::env(DEF)
    set channel [open $::env(VIOLATIONS) r]
    set violations [split [string trim [read $channel]] \n]
    close $channel
    puts "antenna_repair: round $round, [llength $violations] pins over the sign-off's limits"
    foreach violation $violations { puts "antenna_repair:   $violation" }
    return $violations
}

# Drop the escapes from a name
proc plain {name} {
    string map {\\ {}} $name
}

# Find a reported pin in the database
proc find_iterm {net_name pin_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { set net [$::block findNet [plain $net_name]] }
    if {$net eq "NULL"} { error "antenna_repair: no net $net_name" }
    foreach iterm [$net getITerms] {
        set name [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$name eq [plain $pin_name]} { return $iterm }
    }
    error "antenna_repair: no pin $pin_name on $net_name"
}

# Set a diode down just outside the pin's cell, on the pin's side
proc place_diode {iterm name} {
    set inst [odb::dbInst_create $::block $::diode $name]
    [$inst findITerm DIODE] connect [$iterm getNet]
    set pin [$iterm getBBox]
    set cell [[$iterm getInst] getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set width [$::diode getWidth]
    set height [$::diode getHeight]
    set gaps [list \
        [expr {$x - [$cell xMin]}] [list [expr {[$cell xMin] - $width}] $y] \
        [expr {[$cell xMax] - $x}] [list [$cell xMax] $y] \
        [expr {$y - [$cell yMin]}] [list $x [expr {[$cell yMin] - $height}]] \
        [expr {[$cell yMax] - $y}] [list $x [$cell yMax]]]
    set location [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Check the routed design
source flow/pre_global_route.tcl
set round 0
set violations [find_violations $round]
set diodes {}
set buffers {}
while {[llength $violations] > 0 && $round < $max_rounds} {
    incr round

    # Free the rows and start the incremental global route
    remove_fillers
    global_route -start_incremental

    # Add a diode beside each violated pin. Where the layout asks for it, an
    # SRAM pin that is still over after a round gets a buffer beside it, so
    # that only a short stub reaches the pin, and a cell pin one more diode
    # each round. The sign-off's checker gives no diode credit across a met4
    # jumper, which a route into an SRAM pin through a gap can take.
    set escalate [expr {[info exists ::env(ANTENNA_ESCALATE)] && $::env(ANTENNA_ESCALATE) eq "1"}]
    set nets {}
    foreach violation $violations {
        lassign $violation net_name pin_name
        set iterm [find_iterm $net_name $pin_name]
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
        if {$escalate && $round > 1 && [[[$iterm getInst] getMaster] isBlock]} {
            set name antenna_buffer_[llength $buffers]
            set buffer [odb::dbInst_create $::block $::buffer_master $name]
            set near [place_diode $iterm ${name}_spot]
            $buffer setLocation {*}[$near getLocation]
            $buffer setPlacementStatus PLACED
            odb::dbInst_destroy $near
            set stub [odb::dbNet_create $::block ${name}_net]
            [$buffer findITerm A] connect [$iterm getNet]
            $iterm disconnect
            $iterm connect $stub
            [$buffer findITerm X] connect $stub
            lappend buffers $buffer
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
            continue
        }
        set per_pin [expr {$escalate ? $round : 1}]
        for {set count 0} {$count < $per_pin} {incr count} {
            set name antenna_diode_[llength $diodes]
            lappend diodes [place_diode $iterm $name]
        }
    }
    global_connect

    # Legalize the diodes alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact [concat $diodes $buffers] $inst] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Route the repaired nets again
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "antenna_repair: round $round, [llength $diodes] diodes and [llength $buffers] buffers in all, wires of [dict size $nets] nets destroyed"
    global_route -end_incremental
    detailed_route -output_drc $output/route_drc$round.rpt -verbose 1
    if {[file size $output/route_drc$round.rpt] > 0} {
        error "antenna_repair: router violations left in $output/route_drc$round.rpt"
    }

    # Check again
    set violations [find_violations $round]
}
if {[llength $violations] > 0} {
    error "antenna_repair: [llength $violations] pins still over the sign-off's limits after $round rounds"
}

# Fill the rows and write the database back
if {$round > 0} {
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement
    write_db $::env(DATABASE)
}
puts "antenna_repair: clean after $round rounds, [llength $diodes] diodes and [llength $buffers] buffers added"
