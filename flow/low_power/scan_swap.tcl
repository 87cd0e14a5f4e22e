# Scan flops in place of plain ones, and the inferred clock gates' test
# enables on scan_enable
#
# Synthesis ties the test enable (SCE) of the clock gates that it infers
# low. Each such gate gets scan_enable there, so that every inferred gate
# stands open while the chains shift, and its enable logic decides the
# capture clock, where a tester can see it. The source's own gates keep
# scan_mode. A tie cell that is left driving nothing goes.

source [file join [file dirname [info script]] .. scan_swap.tcl]

set tied 0
set idle_ties {}
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq "NULL"} {
        utl::error FLW 941 "clock gate [$inst getName] has an open test enable"
    }
    # The source's gates keep theirs (scan_mode through buffers)
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "LO"} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr tied
    lappend idle_ties [$driver getInst]
}
set removed 0
foreach tie [lsort -unique $idle_ties] {
    set idle 1
    set nets {}
    foreach pin {LO HI} {
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set idle 0 }
        lappend nets $net
    }
    if {$idle} {
        odb::dbInst_destroy $tie
        foreach net $nets { odb::dbNet_destroy $net }
        incr removed
    }
}
puts "scan_swap: $tied clock gate test enables on scan_enable, $removed idle tie cells removed"
