# Flow settings of release 1.3, the compact derivative
#
# Release 1.2's netlist, hooks, power grid and clock tree settings on a
# smaller outline. What differs is below.

include $(dir $(lastword $(MAKEFILE_LIST)))../low_power/config.mk
COMPACT_SCRIPTS := $(PROJECT_ROOT)/flow/compact

# Outline within the die goal of 4,348,900 um2
export PRE_FLOORPLAN_TCL = $(COMPACT_SCRIPTS)/outline.tcl
export DIE_AREA_PLAN = 4300000

# SRAM rows: strips, gaps and channels in um (the plan derives them)
export MACRO_PLACEMENT_TCL = $(COMPACT_SCRIPTS)/macro_place.tcl
export SRAM_WEST_STRIP ?= 80
export SRAM_GAPS ?= 62 148 100
export NORTH_CHANNEL ?= 255
export SOUTH_CHANNEL ?= 235

# Pins in release 1.2's order on each edge, at a least pitch of 6 met2
# tracks on the north and south edges and 4 met3 tracks on the others
export FOOTPRINT_TCL = $(COMPACT_SCRIPTS)/pins.tcl
export PIN_ORDER_TABLE = $(COMPACT_SCRIPTS)/pin_order.txt
export PIN_PITCH_NORTH_SOUTH = 2.76
export PIN_PITCH_WEST_EAST = 2.72
export RELEASE_PINS =
