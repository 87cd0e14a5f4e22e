# Equivalence check

EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_BUDGET_S := 900
EQUIV_CLOCK_GATES ?= as_cells

equiv_env = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" CELL_LIB=$(EQUIV_CELL_LIB) SRAM_LIB=$(SRAM_LIB) \
	DATABASE=$(1) EQUIV_DIR=$(2) THREADS=$(THREADS) BUDGET_S=$(EQUIV_BUDGET_S) \
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) PNR_RUN="$(pnr_run)" CLOCK_GATES=$(EQUIV_CLOCK_GATES)

# Prove a database's netlist equal to the RTL: $(call equiv_run,DATABASE,FOLDER)
equiv_run = $(call equiv_env,$(1),$(2)) tclsh tools/equiv.tcl prove

# Require each edited netlist to differ: $(call equiv_selftest_run,DATABASE,FOLDER,CASES)
equiv_selftest_run = $(call equiv_env,$(1),$(2)) tclsh tools/equiv.tcl selftest $(3)
