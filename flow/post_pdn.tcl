# After the power grid

set flow_scripts [file dirname [info script]]
source $flow_scripts/ring_joins.tcl
source $flow_scripts/supply_pins.tcl
