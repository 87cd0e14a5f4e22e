# Pins of release 1.1

# Each pin takes the place that release 1.0's pin step gave it, which
# release 1.1 kept, so that the top level's wires meet them unchanged. It
# runs after the floorplan, and again after the flow's own pin step, whose
# places it overrides.
source $::env(RELEASE_PINS)
puts "pins: [llength [[ord::get_db_block] getBTerms]] pins placed as in release 1.1"
