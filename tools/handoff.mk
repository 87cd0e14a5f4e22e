# Hand-off views and their read-back

HANDOFF_THREADS := 4
handoff_pnr_run = $(PNR) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

# Abstract and both netlists of a database: $(call handoff_layout_run,DATABASE,FOLDER)
handoff_layout_run = DATABASE=$(1) OUTPUT_DIR=$(2) $(handoff_pnr_run) scripts/handoff_layout.tcl

# Parasitics and timing model of one corner, each in a session of its own:
# $(call handoff_corner_run,DATABASE,FOLDER,CORNER,PERIOD)
handoff_corner_run = DATABASE=$(1) OUTPUT_DIR=$(2) CORNER=$(3) CORE_PERIOD=$(4) SRAM_LIB=$(SRAM_LIB) \
	$(handoff_pnr_run) scripts/handoff_corner.tcl

# Constraints of one mode: $(call handoff_sdc_run,DATABASE,FOLDER,MODE,PERIOD)
handoff_sdc_run = DATABASE=$(1) OUTPUT_DIR=$(2) MODE=$(3) CORE_PERIOD=$(4) SRAM_LIB=$(SRAM_LIB) \
	$(handoff_pnr_run) scripts/handoff_sdc.tcl

# Read-back, each view in the tool that consumes it
HANDOFF_OPENROAD := openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
HANDOFF_STA := sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
HANDOFF_KLAYOUT := klayout -zz

# Abstract and netlists in OpenROAD: $(call handoff_read_layout_run,FOLDER,NETLIST[,ABSTRACT])
handoff_read_layout_run = VIEWS_DIR=$(1) TOP=$(TOP) NETLIST=$(2) $(if $(3),ABSTRACT=$(3)) \
	SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
	$(HANDOFF_OPENROAD) scripts/handoff_read_layout.tcl

# Netlist, parasitics and timing models in OpenSTA: $(call handoff_read_timing_run,FOLDER)
handoff_read_timing_run = VIEWS_DIR=$(1) TOP=$(TOP) CORNERS="$(HANDOFF_CORNERS)" SRAM_LIB=$(SRAM_LIB) \
	$(HANDOFF_STA) scripts/handoff_read_timing.tcl

# One mode's constraints in OpenSTA: $(call handoff_read_sdc_run,FOLDER,MODE)
handoff_read_sdc_run = VIEWS_DIR=$(1) TOP=$(TOP) MODE=$(2) SRAM_LIB=$(SRAM_LIB) \
	$(HANDOFF_STA) scripts/handoff_read_sdc.tcl

# GDS in KLayout: $(call handoff_read_gds_run,GDS)
handoff_read_gds_run = $(HANDOFF_KLAYOUT) -r scripts/handoff_read_gds.py -rd gds=$(1) -rd top=$(TOP)
