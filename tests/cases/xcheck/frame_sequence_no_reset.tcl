# Frame sequence counter without its reset

lassign $argv target
set files [lrange $argv 1 end]
file mkdir $target
foreach path $files {
    file copy -force $path [file join $target [file tail $path]]
}

# Drop the reset value of the header's sequence number
set path [file join $target framer.sv]
set channel [open $path r]
set text [read $channel]
close $channel
set line "      frame_sequence <= 8'd0;\n"
set start [string first $line $text]
if {$start < 0} {
    error "frame_sequence_no_reset: reset of frame_sequence not found in framer.sv"
}
set text [string replace $text $start [expr {$start + [string length $line] - 1}]]
set channel [open $path w]
puts -nonewline $channel $text
close $channel
