# Before detailed placement

source [file join [file dirname [file normalize [info script]]] .. release_room.tcl]

# Keep tie cells a site clear of their neighbours, as before routing
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
