# Shared by the hand-off self-test cases: a fresh folder of links to every
# view of a built revision, in which a case then spoils one file

proc link_views {case source target} {
    if {![file isdirectory $source]} {
        error "$case: no views in $source, run make handoff first"
    }
    file delete -force $target
    file mkdir $target
    foreach path [glob -directory $source -types f *] {
        file link -symbolic [file join $target [file tail $path]] [file normalize $path]
    }
}
