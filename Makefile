# Hit concentrator build

TOP := hit_concentrator
BUILD := build/flow
STAMPS := $(BUILD)/stamps
ORFS_HOME := $(BUILD)/orfs
RESULTS := $(ORFS_HOME)/results/sky130hd/$(TOP)/base
VIEWS := $(BUILD)/views
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(VIEWS)/$(SRAM).lef
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
SYNTH_STAT := $(BUILD)/synth/$(TOP).stat

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_FILES := flow/config.mk $(wildcard flow/*.tcl)

include tools/tools.mk

# Stage runner: $(call stage,NAME,INPUTS,COMMANDS) runs COMMANDS only when
# the content of INPUTS differs from the last successful run.
define stage
	@mkdir -p $(STAMPS)
	@sum=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$sum" ]; then \
		echo "$(1): up to date"; \
	else \
		echo "$(1): running"; \
		rm -f $(STAMPS)/$(1); \
		start=$$(date +%s); \
		( $(3) ) || exit 1; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		echo $$sum > $(STAMPS)/$(1); \
	fi
endef

.PHONY: ci views synth floorplan global-place place cts grt route final ci-flow check-floorplan check-selftest equiv equiv-selftest ir early picture picture-grid clean-flow

# SRAM run-time views
views:
	$(call stage,views,scripts/sram_views.tcl $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef,\
		tclsh scripts/sram_views.tcl $(VIEWS))

# Synthesis
synth: views
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(call stage,synth,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SRAM_LIB),\
		mkdir -p $(dir $(SYNTH_NETLIST)) && \
		$(synth_run) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }; \
		mv $(SYNTH_NETLIST).tmp $(SYNTH_NETLIST) && tail -4 $(BUILD)/synth/synth.log)

# Floorplan: outline, SRAMs, taps, power grid
floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOW_FILES) $(SRAM_LEF) $(SRAM_LIB),\
		mkdir -p $(RESULTS) && \
		cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v && \
		cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc && \
		$(ORFS) do-1_synth do-floorplan && \
		DATABASE=$(RESULTS)/2_floorplan.odb DEF=$(BUILD)/floorplan.def $(pnr_run) scripts/save_def.tcl)

# Scan swap, global placement, pins and chains
global-place: floorplan
	$(call stage,global-place,$(RESULTS)/2_floorplan.odb $(CONSTRAINTS) $(FLOW_FILES),\
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
		DATABASE=$(RESULTS)/3_3_place_gp.odb DEF=$(BUILD)/global_place.def $(pnr_run) scripts/save_def.tcl)

# Repair and detailed placement
place: global-place
	$(call stage,place,$(RESULTS)/3_3_place_gp.odb $(CONSTRAINTS) $(FLOW_FILES),\
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
		DATABASE=$(RESULTS)/3_place.odb DEF=$(BUILD)/placed.def $(pnr_run) scripts/save_def.tcl)

# Copy a stage's database and write its DEF: $(call save,RESULT,NAME)
save = cp $(RESULTS)/$(1) $(BUILD)/$(2).odb && \
	DATABASE=$(BUILD)/$(2).odb DEF=$(BUILD)/$(2).def $(pnr_run) scripts/save_def.tcl

# Clock trees, then repair at both corners
cts: place
	$(call stage,cts,$(RESULTS)/3_place.odb $(CONSTRAINTS) $(FLOW_FILES),\
		$(ORFS) do-cts && \
		$(call save,4_cts.odb,cts) && \
		DATABASE=$(BUILD)/cts.odb SRAM_LIB=$(SRAM_LIB) $(pnr_run) scripts/clock_report.tcl)

# Global route and antenna repair
grt: cts
	$(call stage,grt,$(RESULTS)/4_cts.odb $(CONSTRAINTS) $(FLOW_FILES),\
		$(ORFS) do-grt && \
		$(call save,5_1_grt.odb,grt))

# Detailed route on met1 to met4, and filler cells
route: grt
	$(call stage,route,$(RESULTS)/5_1_grt.odb $(FLOW_FILES),\
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
		$(call save,5_route.odb,route))

# Metal fill, final reports, merged GDS
final: route
	$(call stage,final,$(RESULTS)/5_route.odb $(FLOW_FILES),\
		$(ORFS) do-finish do-gds && \
		cp $(RESULTS)/6_final.odb $(BUILD)/final.odb && \
		cp $(RESULTS)/6_final.def $(BUILD)/final.def && \
		cp $(RESULTS)/6_final.gds $(BUILD)/final.gds)

# Checks of the placed design and its settings
PLACED_DEF ?= $(BUILD)/global_place.def
check-floorplan:
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan.def SRAM_LEF=$(SRAM_LEF) FLOW_CONFIG=flow/config.mk \
		$(pnr_run) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) SRAM_LEF=$(SRAM_LEF) FLOW_CONFIG=flow/config.mk \
		$(pnr_run) scripts/check_floorplan.tcl

ci-flow: global-place
	DATABASE=$(RESULTS)/3_3_place_gp.odb SRAM_LIB=$(SRAM_LIB) $(pnr_run) scripts/check_flow.tcl
	$(MAKE) --no-print-directory check-floorplan

# Each spoiled input under tests/cases must fail the flow checks
check-selftest: global-place
	DATABASE=$(RESULTS)/3_3_place_gp.odb SRAM_LIB=$(CURDIR)/$(SRAM_LIB) SELFTEST_DIR=$(BUILD)/selftest \
		PNR_RUN="$(pnr_run)" tclsh scripts/check_selftest.tcl

# Equivalence of the globally placed netlist with the RTL, in functional mode
equiv: global-place
	$(call equiv_run,$(RESULTS)/3_3_place_gp.odb,$(BUILD)/equiv)

# Each edited netlist under tests/cases/equiv must fail the equivalence check
equiv-selftest: global-place
	$(call equiv_selftest_run,$(RESULTS)/3_3_place_gp.odb,$(BUILD)/equiv,tests/cases/equiv)

# Static drop on the supply grid of the placed design
ir: place
	DATABASE=$(RESULTS)/3_place.odb SRAM_LIB=$(SRAM_LIB) OUTPUT=$(BUILD)/ir $(pnr_run) scripts/ir_estimate.tcl

# Constraints and taps before routing
early: place
	signoff run signoff/$(TOP).toml --early $(BUILD)/placed.def

# Picture of the placement
picture: place
	DEF=$(BUILD)/placed.def IMAGE=$(BUILD)/placement.png SRAM_LEF=$(SRAM_LEF) \
		$(view_run) scripts/picture.tcl

# Picture of the supply grid around an SRAM
picture-grid: floorplan
	GRID=1 DEF=$(BUILD)/floorplan.def IMAGE=$(BUILD)/grid.png SRAM_LEF=$(SRAM_LEF) \
		$(view_run) scripts/picture.tcl

clean-flow:
	rm -rf $(BUILD)

# Checks of every landing: sign-off function checks, the flow through
# placement with its checks, equivalence and the early sign-off
ci:
	scripts/ci.sh
