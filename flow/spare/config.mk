# Flow settings of release 1.4, the compact die with spare cells
#
# Release 1.3's netlist, outline, pins, SRAM places, power grid and clock
# tree settings. Spare islands join after global placement.

include $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk
SPARE_SCRIPTS := $(PROJECT_ROOT)/flow/spare

# Place a little tighter than release 1.3, which left the spared layout the
# least overflow at global route (section Release 1.4 layouts of the plan)
export PLACE_DENSITY = 0.555

# Spares after the scan trees, tied and kept from repair
export POST_GLOBAL_PLACE_TCL = $(SPARE_SCRIPTS)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(SPARE_SCRIPTS)/pre_detail_place.tcl

# Clock trees, with a repeater ahead of each SRAM clock driver whose feed
# starts far off
export POST_CTS_TCL = $(SPARE_SCRIPTS)/post_cts.tcl
