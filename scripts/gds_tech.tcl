# GDS merge technology

set output [lindex $argv 0]
file mkdir $output

# Read the platform's technology
set channel [open $::env(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt r]
set text [read $channel]
close $channel

# Map the metal fill onto the kit's fill layers. The platform's map leaves
# them out, and the merge then streams the fill to layers of its own making.
set fills {'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';}
if {![regsub {<layer-map>layer_map\('} $text "<layer-map>layer_map($fills'" text]} {
    puts stderr "gds_tech: no layer map of the DEF reader in the platform's technology"
    exit 1
}
set channel [open $output/sky130hd.lyt w]
puts -nonewline $channel $text
close $channel
puts "gds_tech: fill of met1 to met5 mapped to the kit's fill layers"
