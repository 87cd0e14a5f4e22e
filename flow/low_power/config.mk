# Flow settings of release 1.2, the low-power revision
#
# Release 1.1's outline, SRAM places, pins, power grid and hooks, on a
# netlist with clock gates that synthesis inferred. What differs is below.

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
LOW_POWER_SCRIPTS := $(PROJECT_ROOT)/flow/low_power

# Release 1.1's die, core and pins
export PRE_FLOORPLAN_TCL = $(LOW_POWER_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(LOW_POWER_SCRIPTS)/pins.tcl
export RELEASE_PINS = $(PROJECT_ROOT)/build/flow/placed.def

# Scan flops as before, and the test enable of each inferred clock gate on
# scan_enable, so that every such gate stands open while the chains shift
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LOW_POWER_SCRIPTS)/scan_swap.tcl

# Place a little tighter than release 1.0. On release 1.1's outline with a
# smaller netlist, a density of 0.5 spread the window budget's adders into
# the strip north of links 2 and 3, and their wires to the middle overflowed
# the channel between those SRAMs by 1,206 tracks at global route; 0.55 kept
# them in the middle (48 tracks).
export PLACE_DENSITY = 0.55

# Repair at the stepping B period, so that the base meets 11.904 ns with
# margin and stepping B's timing round touches few cells
export CORE_PERIOD = 11.428

# Clock tree (the power plan in the plan document gives its targets)
LOW_POWER_CTS_ARGS ?= -max_slew 0.15 -max_skew 0.3
export CTS_ARGS = $(LOW_POWER_CTS_ARGS)
