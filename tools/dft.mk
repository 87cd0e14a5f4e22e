# Scan flush, unknown outputs and layout targets

DFT_THREADS := 4
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

# Flops switch 1 ns after their clock edge. With no delay at all, a flop
# whose clock passes more buffers or a clock gate can take its neighbour's
# new value in the same edge, which one open simulator was seen to do.
SIM_MODELS := -DFUNCTIONAL '-DUNIT_DELAY=\#1' $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL)
dft_pnr_run = $(PNR) -threads $(DFT_THREADS) -no_init -no_splash -exit

# Netlist and scan chain lengths of a database: $(call scan_netlist_run,DATABASE,FOLDER)
scan_netlist_run = DATABASE=$(1) OUTPUT=$(2) $(dft_pnr_run) tools/scan_netlist.tcl

# Shift through every chain of a netlist: $(call scan_flush_run,NETLIST,FOLDER)
scan_flush_run = $(SIM) sim $(SIM_MODELS) --timescale 1ns/1ps -nospecify --threads $(DFT_THREADS) \
	$(1) tests/cases/scan/scan_flush_tb.sv --top scan_flush_tb -f $(2)/chains.f

# Four-state run of the RTL from an unknown start: $(call xcheck_run,FILES)
xcheck_run = $(SIM) sim $(SIM_MODELS) --threads $(DFT_THREADS) --seed 1 \
	$(1) tests/cases/xcheck/xcheck_tb.sv --top xcheck_tb

# Targets measured on a database: $(call targets_run,DATABASE)
targets_run = DATABASE=$(1) FLOORPLAN_DEF=$(BUILD)/floorplan.def SPEF=$(RESULTS)/6_final.spef \
	SRAM_LIB=$(SRAM_LIB) $(dft_pnr_run) scripts/check_targets.tcl

# Spoiled copy of a database: $(call database_case_run,RECIPE,DATABASE,SPOILED)
database_case_run = DATABASE=$(2) SPOILED=$(3) $(dft_pnr_run) $(1)
