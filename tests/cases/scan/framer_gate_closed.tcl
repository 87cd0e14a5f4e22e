# Framer clock gate with its test enable tied low

lassign $argv source target
set channel [open $source r]
set text [read $channel]
close $channel

# Tie the gate's SCE pin low
set count [regsub {(sdlclkp_\d+ \\u_framer\.u_clock_gate\.u_cell +\([^;]*?\.SCE\()[^)]*\)} $text {\11'b0)} text]
if {$count != 1} {
    error "framer_gate_closed: clock gate of the framer not found"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
