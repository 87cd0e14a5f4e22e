# Deliberate test input: a fast timing model that carries the slow corner's
# delays, as a model written with several corners loaded does. The corner
# order read-back must fail on it.

lassign $argv source target slow fast
source [file join [file dirname [info script]] link_views.tcl]
link_views slow_in_fast $source $target

# Write the fast model from the slow one, under the fast library's name
set models [glob -nocomplain -directory $source *__$slow.lib]
if {[llength $models] != 1} {
    error "slow_in_fast: no timing model *__$slow.lib in $source"
}
set model [lindex $models 0]
set channel [open $model r]
set text [read $channel]
close $channel
set renamed [string map [list __$slow __$fast] $text]
set spoiled [file join $target [string map [list __$slow __$fast] [file tail $model]]]
file delete $spoiled
set channel [open $spoiled w]
puts -nonewline $channel $renamed
close $channel
puts "slow_in_fast: [file tail $spoiled] written from [file tail $model] in $target"
