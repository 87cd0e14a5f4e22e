# Pins of release 1.1

# Each pin takes the shape that release 1.0's layout gave it, which release
# 1.1 kept, so that the top level's wires meet them unchanged. The shapes
# are copied exactly after the floorplan, since the pin commands round some
# of them by a few nanometres, and fixed, so that the flow's pin step
# leaves them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the PINS section of release 1.0's placed DEF
set channel [open $::env(RELEASE_PINS) r]
set section ""
while {[gets $channel line] >= 0} {
    if {[string match "PINS *" $line]} { set section "" ; set reading 1 ; continue }
    if {[info exists reading]} {
        if {[string match "END PINS*" $line]} break
        append section $line \n
    }
}
close $channel

# Put each signal pin's shape in place
set placed 0
foreach {all name use layer x1 y1 x2 y2 x y orient} [regexp -all -inline {\- (\S+) \+ NET[^;]*?\+ USE (\S+)[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $section] {
    if {$use ne "SIGNAL"} continue
    if {$orient ne "N"} {
        utl::error FLW 961 "pin $name stands in orientation $orient, which this script does not turn"
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
        utl::error FLW 962 "release 1.1 has a pin $name that this netlist lacks"
    }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus FIRM
    incr placed
}
set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
if {$placed != $signals} {
    utl::error FLW 963 "$placed of $signals signal pins found in $::env(RELEASE_PINS)"
}
puts "pins: $placed signal pins placed as in release 1.1"
