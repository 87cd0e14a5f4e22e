# Tool invocations
#
# Included by the Makefile. Every step that runs a design tool goes through
# one of the variables below.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
VIEWER := openroad

THREADS := 8

# Wire estimates of every flow stage, in place of the platform's own
export LAYER_PARASITICS_FILE := $(CURDIR)/tools/parasitics.tcl

# Synthesis: netlist from RTL_FILES into SYNTH_NETLIST
synth_run = DESIGN_TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc CORE_PERIOD=$(SYNTH_CORE_PERIOD) \
	SRAM_LIB=$(SRAM_LIB) NETLIST=$(SYNTH_NETLIST).tmp NETLIST_STAT=$(SYNTH_STAT) \
	CLOCK_GATE_CELL="$(CLOCK_GATE_CELL)" CLOCK_GATE_MIN_BITS="$(CLOCK_GATE_MIN_BITS)" \
	CLOCK_GATE_MAX_BITS="$(CLOCK_GATE_MAX_BITS)" CLOCK_GATE_OPTIONS="$(CLOCK_GATE_OPTIONS)" HINTS_DIR="$(SYNTH_HINTS)" \
	$(SYNTH) tools/synth.tcl

# Layout flow: the stock flow's steps, run by the place and route tool on the
# synthesized netlist
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(ORFS_HOME) \
	OPENROAD_EXE=$(shell command -v $(PNR)) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
	NUM_CORES=$(THREADS)

# Scripts in the place and route tool, and pictures in the viewer
pnr_run = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
view_run = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -threads $(THREADS) -no_init -no_splash -exit

# Antenna repair on a routed database: $(call antenna_repair_run,DATABASE,FOLDER).
# The sign-off's checker judges each round, since the router's own check
# passed a net that sign-off fails.
ANTENNA_CHECKER := openroad
antenna_repair_run = DATABASE=$(1) OUTPUT_DIR=$(2) SRAM_LEF=$(SRAM_LEF) ANTENNA_ESCALATE=$(ANTENNA_ESCALATE) \
	ANTENNA_CHECK="$(ANTENNA_CHECKER) -threads $(THREADS) -no_init -no_splash -exit" \
	$(pnr_run) flow/antenna_repair.tcl

# Slew repair on the extracted routed database, in place:
# $(call slew_repair_run,DATABASE,FOLDER)
slew_repair_run = DATABASE=$(1) OUTPUT_DIR=$(2) SRAM_LIB=$(SRAM_LIB) $(pnr_run) flow/slew_repair.tcl

include tools/equiv.mk
include tools/dft.mk
include tools/bench.mk
include tools/eco.mk
include tools/handoff.mk
