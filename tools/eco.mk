# Stepping B rounds and their GDS merge

ECO_THREADS := 4

# One timing round on a database:
# $(call eco_round_run,ROUND,DATABASE,FOLDER,SPEF_FOLDER,BASE_CELLS)
eco_round_run = ROUND=$(1) INPUT_DB=$(2) OUTPUT_DIR=$(3) SPEF_DIR=$(4) BASE_CELLS=$(5) \
	SRAM_LIB=$(SRAM_LIB) CORE_PERIOD=$(STEPPING_B_PERIOD) \
	$(PNR) -threads $(ECO_THREADS) -no_init -no_splash -exit eco/round.tcl

# The flow's merge step on the last round's DEF
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(STEPPING_B)/orfs \
	FLOW_VARIANT=stepping_b \
	OPENROAD_EXE=$(shell command -v $(PNR)) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
	NUM_CORES=$(ECO_THREADS)
