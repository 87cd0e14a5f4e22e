# Before global routing

# Keep tie cells apart from their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Reserve room for pin access
source [file dirname [info script]]/routing_layers.tcl
