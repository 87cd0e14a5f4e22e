# After global placement

set spare_dir [file dirname [file normalize [info script]]]
source [file join $spare_dir .. post_global_place.tcl]

# Copy each wide clock gate to its register groups, where the revision asks
if {[info exists ::env(CLOCK_GATE_COPIES)] && $::env(CLOCK_GATE_COPIES) == 1} {
    source [file join $spare_dir clock_gate_copies.tcl]
}

source [file join $spare_dir spares.tcl]
