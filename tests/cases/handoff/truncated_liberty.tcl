# Timing model cut off halfway

lassign $argv source target corner
source [file join [file dirname [info script]] link_views.tcl]
link_views truncated_liberty $source $target

# Replace the corner's timing model by its first half
set pattern *__$corner.lib
set models [glob -nocomplain -directory $source $pattern]
if {[llength $models] != 1} {
    error "truncated_liberty: no timing model $pattern in $source"
}
set model [lindex $models 0]
set channel [open $model r]
set lines [split [read $channel] \n]
close $channel
set kept [lrange $lines 0 [expr {[llength $lines] / 2}]]
set spoiled [file join $target [file tail $model]]
file delete $spoiled
set channel [open $spoiled w]
puts $channel [join $kept \n]
close $channel
puts "truncated_liberty: [file tail $model] cut to [llength $kept] of [llength $lines] lines in $target"
