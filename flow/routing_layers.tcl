# Routing layer adjustments

# The router already removes the tracks under the rails, straps, rings and
# SRAMs. What is left for these figures is the room that pin access takes:
# about 11 pins a gcell at the channels' density, each landing on met1 and
# most reaching met2 by a via. The derivation is in the plan's routing section.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
