# Hit concentrator build

TOP := hit_concentrator
BUILD := build/flow
STAMPS := $(BUILD)/stamps
ORFS_HOME := $(BUILD)/orfs
RESULTS := $(ORFS_HOME)/results/sky130hd/$(TOP)/base
VIEWS := $(BUILD)/views
export VIEWS_DIR := $(abspath $(VIEWS))
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(VIEWS)/$(SRAM).lef
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
SYNTH_STAT := $(BUILD)/synth/$(TOP).stat

# Synthesis aims at the stepping B period, so that the base layout closes at
# 11.904 ns with margin and stepping B needs repair on few paths.
SYNTH_CORE_PERIOD := 11.428

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_CONFIG ?= flow/config.mk
FLOW_FILES := flow/config.mk $(wildcard flow/*.tcl) tools/parasitics.tcl $(FLOW_EXTRA_FILES)

# Clock gates that synthesis infers on enable registers: none unless a
# revision names the gate (release 1.2)
CLOCK_GATE_CELL ?=
CLOCK_GATE_MIN_BITS ?=
CLOCK_GATE_MAX_BITS ?=
CLOCK_GATE_OPTIONS ?=
SYNTH_HINTS = $(if $(CLOCK_GATE_CELL),$(BUILD)/synth/hints)
SYNTH_GATES = $(if $(CLOCK_GATE_CELL), clock gates $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS) $(CLOCK_GATE_OPTIONS))

include tools/tools.mk

# Stage runner: $(call stage,NAME,INPUTS,COMMANDS) runs COMMANDS only when
# the content of INPUTS differs from the last successful run.
define stage
	@mkdir -p $(STAMPS)
	@sum=$$( (cat $(2); echo "$(4)") | sha256sum | cut -c1-64); \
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

QUEUE_FIX := build/queue_fix

.PHONY: compare-builds compare-builds-selftest signoff-release-1.0 signoff-release-1.1 handoff-release-1.0 handoff-queue-fix handoff-queue-fix-stepping-b queue-fix-picture queue-fix-map worst-paths congestion-map stepping-b stepping-b-timing handoff handoff-base handoff-stepping-b handoff-selftest ci views synth floorplan global-place place cts grt route final ci-flow check-floorplan check-selftest equiv equiv-selftest ir early picture picture-grid clean-flow signoff signoff-timing scan-flush scan-flush-selftest xcheck xcheck-selftest targets targets-selftest touch touch-selftest sync-overflow

# SRAM run-time views, and the technology of the GDS merge
views:
	$(call stage,views,scripts/sram_views.tcl scripts/gds_tech.tcl $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt,\
		tclsh scripts/sram_views.tcl $(VIEWS) && tclsh scripts/gds_tech.tcl $(VIEWS))

# Synthesis
synth: views
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(call stage,synth,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SRAM_LIB),\
		mkdir -p $(dir $(SYNTH_NETLIST)) && \
		$(synth_run) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }; \
		mv $(SYNTH_NETLIST).tmp $(SYNTH_NETLIST) && tail -4 $(BUILD)/synth/synth.log,\
		core period $(SYNTH_CORE_PERIOD)$(SYNTH_GATES))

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

# Detailed route on met1 to met4, filler cells, slew repair on the extracted
# wires, and diodes on the nets that the sign-off's antenna check fails
SLEW_REPAIR := $(BUILD)/slew_repair
ANTENNA := $(BUILD)/antenna
route: grt
	$(call stage,route,$(RESULTS)/5_1_grt.odb $(FLOW_FILES) $(SRAM_LEF),\
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
		mkdir -p $(SLEW_REPAIR) && \
		$(call slew_repair_run,$(RESULTS)/5_route.odb,$(SLEW_REPAIR)) > $(SLEW_REPAIR)/repair.log 2>&1 || { tail -20 $(SLEW_REPAIR)/repair.log; exit 1; }; \
		grep '^slew_repair:' $(SLEW_REPAIR)/repair.log && \
		mkdir -p $(ANTENNA) && \
		$(call antenna_repair_run,$(RESULTS)/5_route.odb,$(ANTENNA)) > $(ANTENNA)/repair.log 2>&1 || { tail -20 $(ANTENNA)/repair.log; exit 1; }; \
		grep '^antenna_repair:' $(ANTENNA)/repair.log && \
		$(call save,5_route.odb,route))

# Metal fill, final reports, merged GDS
final: route
	$(call stage,final,$(RESULTS)/5_route.odb $(FLOW_FILES),\
		$(ORFS) do-finish do-gds && \
		cp $(RESULTS)/6_final.odb $(BUILD)/final.odb && \
		cp $(RESULTS)/6_final.def $(BUILD)/final.def && \
		cp $(RESULTS)/6_final.gds $(BUILD)/final.gds)

# Stepping B: timing rounds on the routed base at 87.5 MHz
STEPPING_B := build/stepping_b
STEPPING_B_PERIOD := 11.428
STEPPING_B_RESULTS := $(STEPPING_B)/orfs/results/sky130hd/$(TOP)/stepping_b
STEPPING_B_ROUNDS := 1
STEPPING_B_LAST := $(STEPPING_B)/round$(lastword $(STEPPING_B_ROUNDS))
ECO_FILES := eco/round.tcl eco/load.tcl $(CONSTRAINTS) flow/pre_global_route.tcl

# The first round reads the base's sign-off parasitics where a whole sign-off
# of the base left them, and extracts them otherwise. Parasitics older than
# the base's DEF belong to an earlier layout and are not read.
STEPPING_B_SPEF ?= build/signoff/$(TOP)/parasitics

# One round: $(call stepping_b_round,ROUND,DATABASE,SPEF_FOLDER)
define stepping_b_round
	$(call stage,stepping-b-round$(1),$(2) $(ECO_FILES) $(wildcard $(3)/*.spef),\
		mkdir -p $(STEPPING_B)/round$(1) && \
		spef=$(3); for corner in ss_100C_1v60 ff_n40C_1v95; do \
			[ -n "$$spef" ] && [ "$$spef/$$corner.spef" -nt $(BUILD)/final.def ] || spef=; done; \
		$(call eco_round_run,$(1),$(2),$(STEPPING_B)/round$(1),$$spef,$(STEPPING_B)/base_cells.txt) \
			> $(STEPPING_B)/round$(1)/round.log 2>&1 || { tail -20 $(STEPPING_B)/round$(1)/round.log; exit 1; }; \
		grep '^eco:' $(STEPPING_B)/round$(1)/round.log)
endef

stepping-b: private STAMPS := $(STEPPING_B)/stamps
stepping-b: final
	$(call stage,stepping-b-base,$(BUILD)/final.odb,\
		mkdir -p $(STEPPING_B) && rm -f $(STEPPING_B)/base_cells.txt && \
		cp $(BUILD)/final.odb $(STEPPING_B)/base.odb)
	$(call stepping_b_round,1,$(STEPPING_B)/base.odb,$(STEPPING_B_SPEF))
	$(call stage,stepping-b-gds,$(STEPPING_B_LAST)/eco.def $(STEPPING_B_LAST)/eco.odb,\
		mkdir -p $(STEPPING_B_RESULTS) $(STEPPING_B)/orfs/logs/sky130hd/$(TOP)/stepping_b && \
		cp $(STEPPING_B_LAST)/eco.def $(STEPPING_B_RESULTS)/6_final.def && \
		$(ORFS_ECO) do-gds && \
		cp $(STEPPING_B_LAST)/eco.odb $(STEPPING_B)/final.odb && \
		cp $(STEPPING_B_LAST)/eco.def $(STEPPING_B)/final.def && \
		cp $(STEPPING_B_RESULTS)/6_final.gds $(STEPPING_B)/final.gds)

# Timing groups and the frozen check of the stepping B layout
stepping-b-timing: stepping-b
	signoff run signoff/$(TOP)_stepping_b.toml -j $(THREADS) \
		--only slack,electrical,clocks,sdc,constrained,exceptions,frozen --out build/so_b_timing

# Hand-off views of each revision, each read back by the tool that consumes it
HANDOFF := build/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_FILES := $(CONSTRAINTS) $(SRAM_LIB) tools/handoff.mk \
	scripts/handoff_layout.tcl scripts/handoff_corner.tcl scripts/handoff_sdc.tcl
BASE_PERIOD := 11.904

# One read-back with its result lines: $(call handoff_read_step,NAME,FOLDER,COMMAND)
handoff_read_step = { step_start=$$(date +%s); ( $(3) ) > $(2)/logs/read_$(1).log 2>&1; status=$$?; \
	grep '^handoff_read:' $(2)/logs/read_$(1).log; \
	echo "handoff: read $(1) in $$(( $$(date +%s) - step_start )) s"; \
	[ $$status = 0 ] || { echo "handoff: read $(1) failed, log in $(2)/logs/read_$(1).log"; false; }; }

# Every view of one revision read back: $(call handoff_read_back,FOLDER)
handoff_read_back = mkdir -p $(1)/logs && \
	$(call handoff_read_step,gds,$(1),$(call handoff_read_gds_run,$(1)/$(TOP).gds)) && \
	$(call handoff_read_step,abstract,$(1),$(call handoff_read_layout_run,$(1),$(TOP).pg.v,$(TOP).lef)) && \
	$(call handoff_read_step,netlist,$(1),$(call handoff_read_layout_run,$(1),$(TOP).v)) && \
	$(call handoff_read_step,timing,$(1),$(call handoff_read_timing_run,$(1))) && \
	$(call handoff_read_step,corners,$(1),python3 scripts/handoff_corner_order.py $(1) $(TOP) $(HANDOFF_CORNERS)) \
	$(foreach mode,$(HANDOFF_MODES),&& $(call handoff_read_step,$(mode),$(1),$(call handoff_read_sdc_run,$(1),$(mode))))

# Views of one revision from the database and GDS of its build folder:
# $(call handoff_views,NAME,SOURCE,PERIOD)
define handoff_views
	@test -s $(2)/final.odb && test -s $(2)/final.gds || { echo "handoff: no final.odb and final.gds in $(2)"; exit 1; }
	@mkdir -p $(HANDOFF)/$(1)/logs
	$(call stage,handoff-$(1)-gds,$(2)/final.gds,\
		cp $(2)/final.gds $(HANDOFF)/$(1)/$(TOP).gds)
	$(call stage,handoff-$(1)-layout,$(2)/final.odb $(HANDOFF_FILES),\
		$(call handoff_layout_run,$(2)/final.odb,$(HANDOFF)/$(1)) > $(HANDOFF)/$(1)/logs/layout.log 2>&1 \
			|| { tail -20 $(HANDOFF)/$(1)/logs/layout.log; exit 1; }; \
		grep '^handoff_layout:' $(HANDOFF)/$(1)/logs/layout.log)
	$(call stage,handoff-$(1)-timing,$(2)/final.odb $(HANDOFF_FILES),\
		for corner in $(HANDOFF_CORNERS); do \
			start=$$(date +%s); \
			$(call handoff_corner_run,$(2)/final.odb,$(HANDOFF)/$(1),$$corner,$(3)) > $(HANDOFF)/$(1)/logs/$$corner.log 2>&1 \
				|| { tail -20 $(HANDOFF)/$(1)/logs/$$corner.log; exit 1; }; \
			grep '^handoff_corner:' $(HANDOFF)/$(1)/logs/$$corner.log; \
			echo "handoff: $$corner in $$(( $$(date +%s) - start )) s"; \
		done,\
		core period $(3))
	$(call stage,handoff-$(1)-sdc,$(2)/final.odb $(HANDOFF_FILES),\
		for mode in $(HANDOFF_MODES); do \
			$(call handoff_sdc_run,$(2)/final.odb,$(HANDOFF)/$(1),$$mode,$(3)) > $(HANDOFF)/$(1)/logs/$$mode.log 2>&1 \
				|| { tail -20 $(HANDOFF)/$(1)/logs/$$mode.log; exit 1; }; \
			grep '^handoff_sdc:' $(HANDOFF)/$(1)/logs/$$mode.log; \
		done,\
		core period $(3))
	@start=$$(date +%s); $(call handoff_read_back,$(HANDOFF)/$(1)) || exit 1; \
		echo "handoff: $(1) views read back in $$(( $$(date +%s) - start )) s"; \
		cd $(HANDOFF)/$(1) && for view in *.gds *.lef *.lib *.v *.spef *.sdc; do \
			echo "handoff: $(1) $$view $$(du -k --apparent-size $$view | cut -f1) kB"; done
endef

# Release 1.5's views by default, earlier releases' by name
handoff: handoff-window-fix
handoff-release-1.4: handoff-spare
handoff-release-1.3: handoff-compact handoff-compact-stepping-b
handoff-release-1.2: handoff-low-power handoff-low-power-stepping-b
handoff-release-1.1: handoff-queue-fix handoff-queue-fix-stepping-b
handoff-release-1.0: handoff-base handoff-stepping-b

.PHONY: handoff-window-fix handoff-release-1.4
handoff-window-fix: private STAMPS := $(HANDOFF)/stamps
handoff-window-fix: private SRAM_LIB = $(SPARE_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
handoff-window-fix: window-fix-final
	$(call handoff_views,window_fix,$(WINDOW_FIX_ECO),$(BASE_PERIOD))

.PHONY: handoff-spare handoff-release-1.3 handoff-release-1.2 handoff-release-1.1 handoff-compact handoff-compact-stepping-b handoff-low-power handoff-low-power-stepping-b
handoff-spare: private STAMPS := $(HANDOFF)/stamps
handoff-spare: private SRAM_LIB = $(SPARE_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
handoff-spare: spare-final
	$(call handoff_views,spare,$(SPARE_FLOW),$(BASE_PERIOD))

handoff-compact: private STAMPS := $(HANDOFF)/stamps
handoff-compact: private SRAM_LIB = $(COMPACT_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
handoff-compact: compact-final
	$(call handoff_views,compact,$(COMPACT_FLOW),$(BASE_PERIOD))

handoff-compact-stepping-b: private STAMPS := $(HANDOFF)/stamps
handoff-compact-stepping-b: private SRAM_LIB = $(COMPACT_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
handoff-compact-stepping-b: compact-stepping-b
	$(call handoff_views,compact_stepping_b,$(COMPACT_STEPPING_B),$(STEPPING_B_PERIOD))

handoff-low-power: private STAMPS := $(HANDOFF)/stamps
handoff-low-power: private SRAM_LIB = $(LOW_POWER_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
handoff-low-power: low-power-final
	$(call handoff_views,low_power,$(LOW_POWER_FLOW),$(BASE_PERIOD))

handoff-low-power-stepping-b: private STAMPS := $(HANDOFF)/stamps
handoff-low-power-stepping-b: private SRAM_LIB = $(LOW_POWER_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
handoff-low-power-stepping-b: low-power-stepping-b
	$(call handoff_views,low_power_stepping_b,$(LOW_POWER_STEPPING_B),$(STEPPING_B_PERIOD))

handoff-queue-fix: private STAMPS := $(HANDOFF)/stamps
handoff-queue-fix: queue-fix-final
	$(call handoff_views,queue_fix,$(QUEUE_FIX)/eco,$(BASE_PERIOD))

handoff-queue-fix-stepping-b: private STAMPS := $(HANDOFF)/stamps
handoff-queue-fix-stepping-b: queue-fix-stepping-b
	$(call handoff_views,queue_fix_stepping_b,$(QUEUE_FIX)/stepping_b,$(STEPPING_B_PERIOD))


handoff-base: private STAMPS := $(HANDOFF)/stamps
handoff-base: final
	$(call handoff_views,base,$(BUILD),$(BASE_PERIOD))

handoff-stepping-b: private STAMPS := $(HANDOFF)/stamps
handoff-stepping-b: stepping-b
	$(call handoff_views,stepping_b,$(STEPPING_B),$(STEPPING_B_PERIOD))

# A truncated timing model, and a fast model with the slow corner's delays,
# must each fail the read-back
handoff-selftest:
	$(call dft_expect_failure,handoff-selftest,\
		tclsh tests/cases/handoff/truncated_liberty.tcl $(HANDOFF)/low_power $(HANDOFF)/selftest ss_100C_1v60 && \
		$(call handoff_read_back,$(HANDOFF)/selftest),\
		$(HANDOFF)/selftest.log,^handoff_read: FAIL ss_100C_1v60 timing model unreadable)
	$(call dft_expect_failure,handoff-selftest,\
		tclsh tests/cases/handoff/slow_in_fast.tcl $(HANDOFF)/low_power $(HANDOFF)/selftest_corners ss_100C_1v60 ff_n40C_1v95 && \
		$(call handoff_read_back,$(HANDOFF)/selftest_corners),\
		$(HANDOFF)/selftest_corners.log,^handoff_read: FAIL corner order)

# Instances that stepping B touched since the base, at most 3%
touch:
	tclsh scripts/count_touched.tcl $(BUILD)/final.def $(STEPPING_B)/final.def $(STEPPING_B)/touched.txt

# Each pair under tests/cases/touch must end with the exit status and last
# line that its expect file gives
TOUCH_CASES := $(sort $(wildcard tests/cases/touch/*))
touch-selftest:
	@test -n "$(TOUCH_CASES)" || { echo "touch-selftest: no cases"; exit 1; }
	@mkdir -p build/touch_cases; failed=0; \
	for case in $(TOUCH_CASES); do \
		name=$$(basename $$case); \
		limit=$$(cat $$case/limit 2>/dev/null); \
		tclsh scripts/count_touched.tcl $$case/base.def $$case/eco.def "" $$limit > build/touch_cases/$$name.log 2>&1; \
		status=$$?; \
		verdict="$$status $$(tail -1 build/touch_cases/$$name.log)"; \
		expect=$$(cat $$case/expect 2>/dev/null); \
		[ -n "$$expect" ] || { echo "touch-selftest: $$name: FAIL, no expect file"; failed=1; continue; }; \
		case "$$verdict" in \
		"$$expect"*) echo "touch-selftest: $$name: PASS, $$verdict";; \
		*) echo "touch-selftest: $$name: FAIL, gave '$$verdict', expected '$$expect'"; failed=1;; \
		esac; \
	done; \
	test $$failed = 0

# Checks of the placed design and its settings
PLACED_DEF ?= $(BUILD)/global_place.def
check-floorplan:
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan.def SRAM_LEF=$(SRAM_LEF) FLOW_CONFIG=$(FLOW_CONFIG) $(FIXED_DIE_ENV) \
		$(pnr_run) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) SRAM_LEF=$(SRAM_LEF) FLOW_CONFIG=$(FLOW_CONFIG) $(FIXED_DIE_ENV) \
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

# Map of the global router's overflow over the placement, from its last
# report (after the repairs that follow global routing)
REPORTS := $(ORFS_HOME)/reports/sky130hd/$(TOP)/base
congestion-map: grt
	python3 scripts/congestion_map.py $(BUILD)/placed.def $(SRAM_LEF) \
		$$(ls -t $(REPORTS)/congestion*.rpt | head -1) $(BUILD)/congestion.png

# Worst ten setup paths at ss and hold paths at ff in functional mode, from
# the last whole sign-off of each revision
WORST_PATH_RUNS ?= $(TOP)_low_power $(TOP)_stepping_b_low_power

worst-paths:
	for name in $(WORST_PATH_RUNS); do \
		for check in "max ss_100C_1v60" "min ff_n40C_1v95"; do \
			set -- $$check; \
			python3 scripts/worst_paths.py build/signoff/$$name/timing/func/$$2/sta.tsv $$1 10 || exit 1; \
		done; \
	done

# Small picture of the release 1.1 layout
queue-fix-picture: queue-fix-final
	DEF=$(QUEUE_FIX)/eco/final.def IMAGE=$(QUEUE_FIX)/layout.png SRAM_LEF=$(SRAM_LEF) ROUTED=1 \
		$(view_run) scripts/picture.tcl

# Map of the cells that the functional ECO added
queue-fix-map: queue-fix-final
	cd scripts && python3 eco_map.py ../$(QUEUE_FIX)/eco/final.def ../$(SRAM_LEF) ../$(QUEUE_FIX)/eco/touched.txt ../$(QUEUE_FIX)/eco_map.png

# Small picture of the routed layout
picture-routed: final
	ROUTED=1 DEF=$(BUILD)/final.def IMAGE=$(BUILD)/layout.png SRAM_LEF=$(SRAM_LEF) \
		$(view_run) scripts/picture.tcl

# Picture of the supply grid around an SRAM
picture-grid: floorplan
	GRID=1 DEF=$(BUILD)/floorplan.def IMAGE=$(BUILD)/grid.png SRAM_LEF=$(SRAM_LEF) \
		$(view_run) scripts/picture.tcl

# Timing groups of the sign-off on the routed design
signoff-timing: final
	signoff run signoff/$(TOP).toml -j $(THREADS) --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out build/signoff_timing

# Whole sign-offs with the flow's own checks (SIGNOFF_ARGS=--record writes
# each run's figures to runs/signoff.csv). Every step runs, and the target
# fails at the end if any of them failed.
# Release 1.5: release 1.4's layout with spares that its frozen table starts
# from, the metal-only change, the reference netlist, the project's own
# checks and the whole sign-off
signoff:
	$(call release_signoff,$(WINDOW_FIX),spare-final window-fix-final window-fix-synth window-fix-checks,window-fix-signoff)

# Release 1.4: release 1.3's routed base that its frozen table starts from,
# the layout with spares, the project's own checks and the whole sign-off
.PHONY: signoff-release-1.4
signoff-release-1.4:
	$(call release_signoff,$(SPARE),compact-final spare-final spare-checks,spare-signoff-base)

# Release 1.3: the compact layout, stepping B on it, the touch count, the
# project's own checks and both whole sign-offs
.PHONY: signoff-release-1.3
signoff-release-1.3:
	$(call release_signoff,$(COMPACT),compact-stepping-b compact-touch compact-checks,\
		compact-signoff-base compact-signoff-stepping-b)

# Release 1.2: the new layout with clock gates, stepping B on it, the touch
# count, the project's own checks and both whole sign-offs. The frozen
# table holds its pins and outline to release 1.1's base, which is built
# first.
.PHONY: signoff-release-1.2
signoff-release-1.2:
	$(call release_signoff,$(LOW_POWER),queue-fix-final low-power-stepping-b low-power-touch low-power-checks,\
		low-power-signoff-base low-power-signoff-stepping-b)

.PHONY: low-power-signoff-base low-power-signoff-stepping-b
low-power-signoff-base:
	$(call whole_signoff,$(TOP)_low_power,$(LOW_POWER)/signoff_base.log)

low-power-signoff-stepping-b:
	$(call whole_signoff,$(TOP)_stepping_b_low_power,$(LOW_POWER)/signoff_stepping_b.log)

# Release 1.1: release 1.0's base, the functional ECO, stepping B on it,
# the touch counts, the project's own checks and both whole sign-offs. A
# stepping B build that fails leaves no layout behind, so that its touch
# count and sign-off fail rather than judge an older one.
signoff-release-1.1: final
	$(call release_signoff,$(QUEUE_FIX),ci-flow queue-fix-final queue-fix-stepping-b queue-fix-touch queue-fix-checks,\
		queue-fix-signoff-base queue-fix-signoff-stepping-b)

# The two whole sign-offs of a release, one after the other by default,
# and the second runs even when the first fails (-k). Two whole sign-offs
# side by side (7 threads each) took 44 of this machine's 47 GB at their
# peak once and ran it out of memory another time (46.7 GB), so keep
# SIGNOFF_JOBS at 1 here. One run alone peaked at 29.6 GB.
SIGNOFF_JOBS ?= 1
SIGNOFF_THREADS ?= 7

# A release's builds and checks, each run even when one before it fails,
# then its whole sign-offs: $(call release_signoff,FOLDER,STEPS,SIGNOFFS)
define release_signoff
	@rm -f $(1)/signoff.failed
	@mkdir -p $(1)
	@for step in $(2); do \
		$(MAKE) --no-print-directory -k $$step || touch $(1)/signoff.failed; \
	done
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(3) || touch $(1)/signoff.failed
	@test ! -f $(1)/signoff.failed
endef

# One whole sign-off with its log: $(call whole_signoff,CONFIGURATION,LOG)
whole_signoff = signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(2) 2>&1; \
	status=$$?; cat $(2); exit $$status

.PHONY: queue-fix-signoff-base queue-fix-signoff-stepping-b
queue-fix-signoff-base:
	$(call whole_signoff,$(TOP)_queue_fix,$(QUEUE_FIX)/signoff_base.log)

queue-fix-signoff-stepping-b:
	$(call whole_signoff,$(TOP)_stepping_b_queue_fix,$(QUEUE_FIX)/signoff_stepping_b.log)

# Release 1.0: its base and stepping B, their checks and whole sign-offs
signoff-release-1.0: final
	@rm -f $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory ci-flow || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory equiv || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory scan-flush || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory xcheck || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory targets || touch $(BUILD)/signoff.failed
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || touch $(BUILD)/signoff.failed
	$(MAKE) --no-print-directory stepping-b || { touch $(BUILD)/signoff.failed; \
		rm -f $(STEPPING_B)/final.odb $(STEPPING_B)/final.def $(STEPPING_B)/final.gds $(STEPPING_B)/stamps/stepping-b-gds; }
	$(MAKE) --no-print-directory touch || touch $(BUILD)/signoff.failed
	signoff run signoff/$(TOP)_stepping_b.toml -j $(THREADS) $(SIGNOFF_ARGS) || touch $(BUILD)/signoff.failed
	@test ! -f $(BUILD)/signoff.failed

# Scan, unknown-output and target checks. Each keeps its log under
# build/dft, shows it as it runs without the cell models' warnings, and
# passes only on a zero exit with its pass line in the log.
DFT := build/dft
define dft_check
	@mkdir -p $(dir $(3)); start=$$(date +%s); \
	{ ( $(2) ) 2>&1; echo $$? > $(3).status; } | tee $(3) | grep --line-buffered -v 'warning' ; \
	if [ "$$(cat $(3).status)" = 0 ] && grep -q '$(4)' $(3); then \
		echo "$(1): PASS in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "$(1): FAIL in $$(( $$(date +%s) - start )) s, log in $(3)"; exit 1; \
	fi
endef

# A spoiled input must fail its check with the expected line in the log
define dft_expect_failure
	@mkdir -p $(dir $(3)); start=$$(date +%s); \
	{ ( $(2) ) 2>&1; echo $$? > $(3).status; } | tee $(3) | grep --line-buffered -v 'warning' ; \
	if [ "$$(cat $(3).status)" != 0 ] && grep -q '$(4)' $(3); then \
		echo "$(1): PASS in $$(( $$(date +%s) - start )) s, the spoiled input failed"; \
	else \
		echo "$(1): FAIL in $$(( $$(date +%s) - start )) s, the spoiled input was not caught, log in $(3)"; exit 1; \
	fi
endef

# The release databases of this build against another build folder, such as
# a clean checkout's (OTHER=/path/to/its/build); the GDS is compared with its
# header dates aside. The self-test spoils a netlist and a GDS and must fail.
COMPARED_FILES := flow/final.def flow/final.odb flow/final.gds queue_fix/synth/hit_concentrator.v \
	queue_fix/eco/final.def queue_fix/eco/final.odb queue_fix/eco/final.gds \
	queue_fix/stepping_b/final.def queue_fix/stepping_b/final.odb queue_fix/stepping_b/final.gds \
	low_power/flow/synth/hit_concentrator.v low_power/flow/final.def low_power/flow/final.gds \
	low_power/stepping_b/final.def low_power/stepping_b/final.gds
compare-builds:
	@test -n "$(OTHER)" || { echo "compare-builds: give OTHER=/path/to/the/other/build"; exit 1; }
	python3 scripts/compare_builds.py build $(OTHER) $(COMPARED_FILES)

# The same for release 1.4's netlist and layout, and the release 1.3 base
# that its frozen table starts from
SPARE_COMPARED_FILES := spare/flow/synth/hit_concentrator.v spare/flow/final.def spare/flow/final.gds \
	compact/flow/final.def compact/flow/final.gds
.PHONY: compare-builds-spare
compare-builds-spare:
	@test -n "$(OTHER)" || { echo "compare-builds-spare: give OTHER=/path/to/the/other/build"; exit 1; }
	python3 scripts/compare_builds.py build $(OTHER) $(SPARE_COMPARED_FILES)

# The same for release 1.3's netlist and layouts alone
COMPACT_COMPARED_FILES := compact/flow/synth/hit_concentrator.v compact/flow/final.def compact/flow/final.gds \
	compact/stepping_b/final.def compact/stepping_b/final.gds
.PHONY: compare-builds-compact
compare-builds-compact:
	@test -n "$(OTHER)" || { echo "compare-builds-compact: give OTHER=/path/to/the/other/build"; exit 1; }
	python3 scripts/compare_builds.py build $(OTHER) $(COMPACT_COMPARED_FILES)

compare-builds-selftest:
	$(call dft_expect_failure,compare-builds-selftest,\
		python3 tests/cases/compare/spoiled_copy.py build build/compare_selftest \
			queue_fix/synth/hit_concentrator.v flow/final.gds $(filter-out queue_fix/synth/hit_concentrator.v flow/final.gds,$(COMPARED_FILES)) && \
		python3 scripts/compare_builds.py build build/compare_selftest $(COMPARED_FILES),\
		build/compare_selftest.log,^compare_builds: FAIL 2 of 15 files)

# Shift through every scan chain of a routed netlist:
# $(call scan_flush_check,NAME,DATABASE,FOLDER)
define scan_flush_check
	$(call dft_check,$(1),\
		$(call scan_netlist_run,$(2),$(3)) && \
		$(call scan_flush_run,$(3)/netlist.v,$(3)),\
		$(3)/scan_flush.log,^SCAN FLUSH PASS)
endef

scan-flush:
	$(call scan_flush_check,scan-flush,$(BUILD)/final.odb,$(DFT)/flush)

scan-flush-selftest:
	$(call dft_expect_failure,scan-flush-selftest,\
		$(call scan_netlist_run,$(BUILD)/final.odb,$(DFT)/flush_case) && \
		tclsh tests/cases/scan/framer_gate_closed.tcl $(DFT)/flush_case/netlist.v $(DFT)/flush_case/spoiled.v && \
		$(call scan_flush_run,$(DFT)/flush_case/spoiled.v,$(DFT)/flush_case),\
		$(DFT)/flush_case/scan_flush.log,SCAN FLUSH FAIL)

# No unknown output after the resets, four states from an unknown start
xcheck:
	$(call dft_check,xcheck,\
		$(call xcheck_run,$(RTL_FILES)),\
		$(DFT)/xcheck/xcheck.log,^XCHECK PASS)

xcheck-selftest:
	$(call dft_expect_failure,xcheck-selftest,\
		rm -rf $(DFT)/xcheck_case/rtl && \
		tclsh tests/cases/xcheck/frame_sequence_no_reset.tcl $(DFT)/xcheck_case/rtl $(RTL_FILES) && \
		$(call xcheck_run,$(addprefix $(DFT)/xcheck_case/rtl/,$(notdir $(RTL_FILES)))),\
		$(DFT)/xcheck_case/xcheck.log,XCHECK FAIL)

# Targets of the specification that sign-off does not measure
targets:
	$(call dft_check,targets,\
		$(call targets_run,$(BUILD)/final.odb),\
		$(DFT)/targets/targets.log,^check_targets: PASS)

targets-selftest:
	$(call dft_expect_failure,targets-selftest,\
		$(call database_case_run,tests/cases/targets/late_output_bit.tcl,$(BUILD)/final.odb,$(DFT)/targets_case/spoiled.odb) && \
		$(call targets_run,$(DFT)/targets_case/spoiled.odb),\
		$(DFT)/targets_case/targets.log,^check_targets: FAIL)

# Testbench runs outside the sign-off list. Each keeps its log under
# build/bench, shows the bench's progress as it runs, and passes only on a
# zero exit with BENCH PASS in the log.
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
define bench_check
	@mkdir -p $(dir $(3)); start=$$(date +%s); \
	{ ( $(2) ) 2>&1; echo $$? > $(3).status; } | tee $(3) | grep --line-buffered -E '^(test |\[|BENCH|ERROR)' ; \
	if [ "$$(cat $(3).status)" = 0 ] && grep -q '^BENCH PASS' $(3); then \
		echo "$(1): PASS in $$(( $$(date +%s) - start )) s"; \
	else \
		echo "$(1): FAIL in $$(( $$(date +%s) - start )) s, log in $(strip $(3))"; exit 1; \
	fi
endef

# Time sync held for 50 ticks behind full frames. The frozen RTL overflows
# the merge's frame descriptor queue here and corrupts one frame, so this
# run fails and is listed in signoff/pending.
sync-overflow:
	$(call bench_check,sync-overflow,\
		$(call bench_run,$(RTL_FILES) $(BENCH_FILES),+test=sync_overflow),\
		build/bench/sync_overflow.log)

clean-flow:
	rm -rf $(BUILD)

# Checks of every landing: sign-off function checks, the flow through
# placement with its checks, equivalence and the early sign-off
ci:
	scripts/ci.sh

# Release 1.1: the frame queue fix as a patch on a copy of the frozen sources
QUEUE_FIX_SRC := $(QUEUE_FIX)/src
QUEUE_FIX_PATCHES := eco/queue_fix.patch eco/queue_fix_bench.patch

.PHONY: queue-fix-src
queue-fix-src:
	$(call stage,queue-fix-src,$(RTL_FILES) $(wildcard model/*.sv tb/*.sv) $(QUEUE_FIX_PATCHES),\
		rm -rf $(QUEUE_FIX_SRC) && mkdir -p $(QUEUE_FIX_SRC) && cp -r rtl model tb $(QUEUE_FIX_SRC)/ && \
		for patch_file in $(QUEUE_FIX_PATCHES); do patch -s -p1 -d $(QUEUE_FIX_SRC) < $$patch_file || exit 1; done && \
		echo "queue-fix-src: $(QUEUE_FIX_PATCHES) applied")

# Synthesis of the patched RTL, the netlist that release 1.1's layouts equal
QUEUE_FIX_RTL = $(addprefix $(QUEUE_FIX_SRC)/,$(RTL_FILES))
QUEUE_FIX_SYNTH := $(QUEUE_FIX)/synth/$(TOP).v

.PHONY: queue-fix-synth
queue-fix-synth: private SYNTH_NETLIST := $(QUEUE_FIX_SYNTH)
queue-fix-synth: private SYNTH_STAT := $(QUEUE_FIX)/synth/$(TOP).stat
queue-fix-synth: private RTL_FILES := $(QUEUE_FIX_RTL)
queue-fix-synth: queue-fix-src views
	$(call stage,queue-fix-synth,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SRAM_LIB),\
		mkdir -p $(QUEUE_FIX)/synth && \
		$(synth_run) > $(QUEUE_FIX)/synth/synth.log 2>&1 || { tail -20 $(QUEUE_FIX)/synth/synth.log; exit 1; }; \
		mv $(QUEUE_FIX_SYNTH).tmp $(QUEUE_FIX_SYNTH) && tail -4 $(QUEUE_FIX)/synth/synth.log,\
		core period $(SYNTH_CORE_PERIOD))

# Functional ECO of the queue fix on the routed release 1.0 base: edits,
# placement of the new cells, routing of the changed nets and timing repair
QUEUE_FIX_ECO := $(QUEUE_FIX)/eco
QUEUE_FIX_FILES := eco/queue_fix.tcl eco/load.tcl eco/queue_fix.patch $(CONSTRAINTS) flow/pre_global_route.tcl flow/routing_layers.tcl

.PHONY: queue-fix-eco
queue-fix-eco: final queue-fix-synth
	$(call stage,queue-fix-eco,$(BUILD)/final.odb $(QUEUE_FIX_FILES),\
		mkdir -p $(QUEUE_FIX_ECO) && \
		$(call queue_fix_run,$(BUILD)/final.odb,$(QUEUE_FIX_ECO)) > $(QUEUE_FIX_ECO)/eco.log 2>&1 || { tail -20 $(QUEUE_FIX_ECO)/eco.log; exit 1; }; \
		grep '^eco:' $(QUEUE_FIX_ECO)/eco.log)

# Slew and antenna repair on the extracted wires, metal fill and GDS
QUEUE_FIX_ORFS := $(QUEUE_FIX)/orfs
QUEUE_FIX_RESULTS := $(QUEUE_FIX_ORFS)/results/sky130hd/$(TOP)/queue_fix

.PHONY: queue-fix-final
queue-fix-final: queue-fix-eco
	$(call stage,queue-fix-repair,$(QUEUE_FIX_ECO)/eco.odb flow/slew_repair.tcl flow/antenna_repair.tcl flow/antenna_check.tcl $(SRAM_LEF),\
		cp $(QUEUE_FIX_ECO)/eco.odb $(QUEUE_FIX_ECO)/repaired.odb && \
		mkdir -p $(QUEUE_FIX_ECO)/slew_repair $(QUEUE_FIX_ECO)/antenna && \
		$(call slew_repair_run,$(QUEUE_FIX_ECO)/repaired.odb,$(QUEUE_FIX_ECO)/slew_repair) > $(QUEUE_FIX_ECO)/slew_repair/repair.log 2>&1 \
			|| { tail -20 $(QUEUE_FIX_ECO)/slew_repair/repair.log; exit 1; }; \
		grep '^slew_repair:' $(QUEUE_FIX_ECO)/slew_repair/repair.log && \
		$(call antenna_repair_run,$(QUEUE_FIX_ECO)/repaired.odb,$(QUEUE_FIX_ECO)/antenna) > $(QUEUE_FIX_ECO)/antenna/repair.log 2>&1 \
			|| { tail -20 $(QUEUE_FIX_ECO)/antenna/repair.log; exit 1; }; \
		grep '^antenna_repair:' $(QUEUE_FIX_ECO)/antenna/repair.log)
	$(call stage,queue-fix-final,$(QUEUE_FIX_ECO)/repaired.odb eco/finish.tcl,\
		$(call finish_run,$(QUEUE_FIX_ECO)/repaired.odb,$(QUEUE_FIX_ECO)) > $(QUEUE_FIX_ECO)/finish.log 2>&1 \
			|| { tail -20 $(QUEUE_FIX_ECO)/finish.log; exit 1; }; \
		grep '^finish:' $(QUEUE_FIX_ECO)/finish.log && \
		mkdir -p $(QUEUE_FIX_RESULTS) $(QUEUE_FIX_ORFS)/logs/sky130hd/$(TOP)/queue_fix && \
		cp $(QUEUE_FIX_ECO)/final.def $(QUEUE_FIX_RESULTS)/6_final.def && \
		$(call orfs_merge,$(QUEUE_FIX_ORFS),queue_fix) && \
		cp $(QUEUE_FIX_RESULTS)/6_final.gds $(QUEUE_FIX_ECO)/final.gds)

# Stepping B's timing round on a routed base, and its GDS:
# $(call stepping_b_round_on,STAGE,BASE_DATABASE,FOLDER,VARIANT)
define stepping_b_round_on
	$(call stage,$(1)-round1,$(2) $(ECO_FILES),\
		mkdir -p $(3)/round1 && rm -f $(3)/base_cells.txt && \
		$(call eco_round_run,1,$(2),$(3)/round1,,$(3)/base_cells.txt) \
			> $(3)/round1/round.log 2>&1 || { tail -20 $(3)/round1/round.log; exit 1; }; \
		grep '^eco:' $(3)/round1/round.log)
	$(call stage,$(1)-gds,$(3)/round1/eco.def $(3)/round1/eco.odb,\
		mkdir -p $(3)/orfs/results/sky130hd/$(TOP)/$(4) $(3)/orfs/logs/sky130hd/$(TOP)/$(4) && \
		cp $(3)/round1/eco.def $(3)/orfs/results/sky130hd/$(TOP)/$(4)/6_final.def && \
		$(call orfs_merge,$(3)/orfs,$(4)) && \
		cp $(3)/round1/eco.odb $(3)/final.odb && \
		cp $(3)/round1/eco.def $(3)/final.def && \
		cp $(3)/orfs/results/sky130hd/$(TOP)/$(4)/6_final.gds $(3)/final.gds)
endef

# Stepping B of release 1.1: the timing round on the fixed base
QUEUE_FIX_STEPPING_B := $(QUEUE_FIX)/stepping_b

.PHONY: queue-fix-stepping-b
queue-fix-stepping-b: queue-fix-final
	$(call stepping_b_round_on,queue-fix-stepping-b,$(QUEUE_FIX_ECO)/final.odb,$(QUEUE_FIX_STEPPING_B),queue_fix_stepping_b)

# Instances that the functional ECO touched in the release 1.0 base (at most
# 1%), and that stepping B of release 1.1 touched in the fixed base (at most 3%)
.PHONY: queue-fix-touch
queue-fix-touch:
	tclsh scripts/count_touched.tcl $(BUILD)/final.def $(QUEUE_FIX_ECO)/final.def $(QUEUE_FIX_ECO)/touched_base.txt 1
	tclsh scripts/count_touched.tcl $(QUEUE_FIX_ECO)/final.def $(QUEUE_FIX_STEPPING_B)/final.def $(QUEUE_FIX_STEPPING_B)/touched.txt 3

# The project's own checks on the release 1.1 layouts and patched RTL
QUEUE_FIX_DFT := $(QUEUE_FIX)/dft

.PHONY: queue-fix-checks queue-fix-equiv queue-fix-scan-flush queue-fix-xcheck queue-fix-targets
queue-fix-checks: queue-fix-equiv queue-fix-scan-flush queue-fix-xcheck queue-fix-targets queue-fix-injection

queue-fix-equiv: private RTL_FILES := $(QUEUE_FIX_RTL)
queue-fix-equiv:
	$(call equiv_run,$(QUEUE_FIX_ECO)/final.odb,$(QUEUE_FIX)/equiv)
	$(call equiv_run,$(QUEUE_FIX_STEPPING_B)/final.odb,$(QUEUE_FIX_STEPPING_B)/equiv)

queue-fix-scan-flush:
	$(call scan_flush_check,queue-fix-scan-flush base,$(QUEUE_FIX_ECO)/final.odb,$(QUEUE_FIX_DFT)/flush)
	$(call scan_flush_check,queue-fix-scan-flush stepping B,$(QUEUE_FIX_STEPPING_B)/final.odb,$(QUEUE_FIX_DFT)/flush_b)

# Loaded drops by error injection: a copy of the patched sources whose
# testbench forces the merge's full flag at chosen loaded pushes, since no
# port stimulus within the SLOTS limit drops a loaded window. It reaches
# inside the design, so it stands outside the sign-off's run list.
QUEUE_FIX_INJECTION := $(QUEUE_FIX)/injection
QUEUE_FIX_INJECTION_RTL = $(addprefix $(QUEUE_FIX_INJECTION)/,$(RTL_FILES))
QUEUE_FIX_INJECTION_BENCH = $(addprefix $(QUEUE_FIX_INJECTION)/,$(BENCH_FILES))

.PHONY: queue-fix-injection queue-fix-injection-selftest
queue-fix-injection: queue-fix-src
	rm -rf $(QUEUE_FIX_INJECTION) && cp -r $(QUEUE_FIX_SRC) $(QUEUE_FIX_INJECTION)
	patch -s -p1 -d $(QUEUE_FIX_INJECTION) < eco/queue_fix_injection.patch
	$(call bench_check,queue-fix-injection 84.0 MHz,\
		$(call bench_run,$(QUEUE_FIX_INJECTION_RTL) $(QUEUE_FIX_INJECTION_BENCH),+test=sync_sweep +period_ns=$(BASE_PERIOD)),\
		$(QUEUE_FIX_INJECTION)/sync_sweep_84.log)
	$(call bench_check,queue-fix-injection 87.5 MHz,\
		$(call bench_run,$(QUEUE_FIX_INJECTION_RTL) $(QUEUE_FIX_INJECTION_BENCH),+test=sync_sweep +slots=63 +period_ns=$(STEPPING_B_PERIOD)),\
		$(QUEUE_FIX_INJECTION)/sync_sweep_875.log)

# The injection run must fail when a dropped window's quarter is never
# reopened
queue-fix-injection-selftest: queue-fix-src
	rm -rf $(QUEUE_FIX_INJECTION)_case && cp -r $(QUEUE_FIX_SRC) $(QUEUE_FIX_INJECTION)_case
	patch -s -p1 -d $(QUEUE_FIX_INJECTION)_case < eco/queue_fix_injection.patch
	patch -s -p1 -d $(QUEUE_FIX_INJECTION)_case < tests/cases/injection/no_drop_release.patch
	$(call dft_expect_failure,queue-fix-injection-selftest,\
		$(call bench_run,$(addprefix $(QUEUE_FIX_INJECTION)_case/,$(RTL_FILES) $(BENCH_FILES)),+test=sync_sweep +period_ns=$(BASE_PERIOD)),\
		$(QUEUE_FIX_INJECTION)_case/sync_sweep.log,BENCH FAIL)

queue-fix-xcheck:
	$(call dft_check,queue-fix-xcheck,\
		$(call xcheck_run,$(QUEUE_FIX_RTL)),\
		$(QUEUE_FIX_DFT)/xcheck/xcheck.log,^XCHECK PASS)

queue-fix-targets: private RESULTS := $(QUEUE_FIX_ECO)
queue-fix-targets:
	ln -sfn ss_100C_1v60.spef $(QUEUE_FIX_ECO)/6_final.spef
	$(call dft_check,queue-fix-targets,\
		$(call targets_run,$(QUEUE_FIX_ECO)/final.odb),\
		$(QUEUE_FIX_DFT)/targets/targets.log,^check_targets: PASS)

# Release 1.2, the low-power revision: release 1.1's patched sources,
# synthesized with clock gates on enable registers, in a new layout with
# release 1.1's outline, SRAM places, pins and power grid. Its stages are
# the base flow's, run in a build folder of their own, and its pins are
# those that release 1.0's pin step placed.
LOW_POWER := build/low_power
LOW_POWER_FLOW ?= $(LOW_POWER)/flow
LOW_POWER_GATES := CLOCK_GATE_CELL=sky130_fd_sc_hd__sdlclkp_2 CLOCK_GATE_MIN_BITS=4 CLOCK_GATE_MAX_BITS=0 \
	CLOCK_GATE_OPTIONS=-not_behind_gates
LOW_POWER_PINS := $(BUILD)/placed.def
LOW_POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(LOW_POWER_FLOW) RTL_FILES="$(QUEUE_FIX_RTL)" \
	FLOW_CONFIG=flow/low_power/config.mk FLOW_EXTRA_FILES="$(wildcard flow/low_power/*) $(LOW_POWER_PINS)" $(LOW_POWER_GATES) \
	FIXED_DIE_ENV=FIXED_DIE=2770.32x1846.88

.PHONY: low-power-synth low-power-place low-power-cts low-power-grt low-power-final
low-power-synth: queue-fix-src place
	$(LOW_POWER_MAKE) synth
low-power-place: queue-fix-src place
	$(LOW_POWER_MAKE) place
low-power-cts: queue-fix-src place
	$(LOW_POWER_MAKE) cts
low-power-grt: queue-fix-src place
	$(LOW_POWER_MAKE) grt
low-power-final: queue-fix-src place
	$(LOW_POWER_MAKE) final

# Stepping B of release 1.2: the timing round on the routed release 1.2 base
LOW_POWER_STEPPING_B := $(LOW_POWER)/stepping_b

.PHONY: low-power-stepping-b
low-power-stepping-b: private STAMPS := $(LOW_POWER)/stamps
low-power-stepping-b: private SYNTH_NETLIST := $(LOW_POWER_FLOW)/synth/$(TOP).v
low-power-stepping-b: private SRAM_LIB := $(LOW_POWER_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
low-power-stepping-b: low-power-final
	$(call stepping_b_round_on,low-power-stepping-b,$(LOW_POWER_FLOW)/final.odb,$(LOW_POWER_STEPPING_B),low_power_stepping_b)

# The project's own checks on the release 1.2 layouts: equivalence with the
# patched sources (the inferred gates standing for their enables), scan
# flush through the gated clocks, the capture test of the gates' enables,
# the targets and the touch count
LOW_POWER_DFT := $(LOW_POWER)/dft

.PHONY: low-power-checks low-power-ci-flow low-power-equiv low-power-scan-flush low-power-targets low-power-touch
low-power-checks: low-power-ci-flow low-power-equiv low-power-scan-flush low-power-capture queue-fix-xcheck low-power-targets

# Constraints, floorplan and scan settings of the placed release 1.2 design
low-power-ci-flow: queue-fix-src place
	$(LOW_POWER_MAKE) ci-flow

low-power-equiv: private RTL_FILES := $(QUEUE_FIX_RTL)
low-power-equiv: private EQUIV_CLOCK_GATES := as_enables
low-power-equiv: private SRAM_LIB := $(LOW_POWER_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
low-power-equiv:
	$(call equiv_run,$(LOW_POWER_FLOW)/final.odb,$(LOW_POWER)/equiv)
	$(call equiv_run,$(LOW_POWER_STEPPING_B)/final.odb,$(LOW_POWER_STEPPING_B)/equiv)

low-power-scan-flush:
	$(call scan_flush_check,low-power-scan-flush base,$(LOW_POWER_FLOW)/final.odb,$(LOW_POWER_DFT)/flush)
	$(call scan_flush_check,low-power-scan-flush stepping B,$(LOW_POWER_STEPPING_B)/final.odb,$(LOW_POWER_DFT)/flush_b)

low-power-targets: private RESULTS := $(LOW_POWER_FLOW)/orfs/results/sky130hd/$(TOP)/base
low-power-targets: private BUILD := $(LOW_POWER_FLOW)
low-power-targets: private SRAM_LIB := $(LOW_POWER_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
low-power-targets:
	$(call dft_check,low-power-targets,\
		FIXED_DIE=2770.32x1846.88 $(call targets_run,$(LOW_POWER_FLOW)/final.odb),\
		$(LOW_POWER_DFT)/targets/targets.log,^check_targets: PASS)

# Capture-mode test of every clock gate's enable (scripts/capture_enables.py):
# each enable stuck at 0 and at 1 must be detected by a capture pattern or
# proven unable to change a flop. The RTL's own gates (ring buffers and
# framer, release 1.0's design) take scan_mode as their test enable, so
# they are open at every capture edge; they are allowed by name and
# counted, and every other gate held open fails.
CAPTURE_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CAPTURE_HELD_OPEN := *.u_clock_gate.u_cell
capture_enables_run = python3 scripts/capture_enables.py $(CAPTURE_LIBERTY) $(1) \
	--macro-liberty $(LOW_POWER_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib --jobs 4 \
	--held-open-allowed '$(CAPTURE_HELD_OPEN)' $(if $(CAPTURE_UNUSED),--unused-allowed '$(CAPTURE_UNUSED)') --report $(2)

# $(call capture_enables_check,NAME,DATABASE,FOLDER)
define capture_enables_check
	$(call dft_check,$(1),\
		$(call scan_netlist_run,$(2),$(3)) && \
		$(call capture_enables_run,$(3)/netlist.v,$(3)/gates.txt),\
		$(3)/capture.log,^capture_enables: PASS)
endef

.PHONY: low-power-capture low-power-capture-placed low-power-capture-selftest
low-power-capture:
	$(call capture_enables_check,low-power-capture base,$(LOW_POWER_FLOW)/final.odb,$(LOW_POWER_DFT)/capture)
	$(call capture_enables_check,low-power-capture stepping B,$(LOW_POWER_STEPPING_B)/final.odb,$(LOW_POWER_DFT)/capture_b)

# The same on the placed release 1.2 design, and its self-test: one
# inferred gate's test enable moved to scan_mode must fail
LOW_POWER_PLACED := $(LOW_POWER_FLOW)/orfs/results/sky130hd/$(TOP)/base/3_place.odb
low-power-capture-placed: low-power-place
	$(call capture_enables_check,low-power-capture placed,$(LOW_POWER_PLACED),$(LOW_POWER_DFT)/capture_placed)

low-power-capture-selftest: low-power-place
	$(call dft_expect_failure,low-power-capture-selftest,\
		$(call scan_netlist_run,$(LOW_POWER_PLACED),$(LOW_POWER_DFT)/capture_case) && \
		python3 tests/cases/capture/test_enable_on_scan_mode.py $(LOW_POWER_DFT)/capture_case/netlist.v \
			$(LOW_POWER_DFT)/capture_case/spoiled.v && \
		$(call capture_enables_run,$(LOW_POWER_DFT)/capture_case/spoiled.v,$(LOW_POWER_DFT)/capture_case/gates.txt),\
		$(LOW_POWER_DFT)/capture_case/capture.log,^capture_enables: held open in capture at)

# Instances that stepping B of release 1.2 touched in its base, at most 3%
low-power-touch:
	tclsh scripts/count_touched.tcl $(LOW_POWER_FLOW)/final.def $(LOW_POWER_STEPPING_B)/final.def $(LOW_POWER_STEPPING_B)/touched.txt 3

# Pictures of release 1.2: the routed layout and the global router's
# overflow over the placement
.PHONY: low-power-picture low-power-congestion-map
low-power-picture: private SRAM_LEF := $(LOW_POWER_FLOW)/views/$(SRAM).lef
low-power-picture: low-power-final
	DEF=$(LOW_POWER_FLOW)/final.def IMAGE=$(LOW_POWER)/layout.png SRAM_LEF=$(SRAM_LEF) ROUTED=1 \
		$(view_run) scripts/picture.tcl

low-power-congestion-map: queue-fix-src place
	$(LOW_POWER_MAKE) congestion-map

# Release 1.3, the compact derivative: release 1.2's sources and synthesis
# in a new layout on a die within its goal, the pins in release 1.2's order
# on each edge. It needs neither release 1.0's nor release 1.1's layouts.
COMPACT := build/compact
COMPACT_FLOW ?= $(COMPACT)/flow
COMPACT_DIE_GOAL := 4348900
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_FLOW) RTL_FILES="$(QUEUE_FIX_RTL)" \
	FLOW_CONFIG=flow/compact/config.mk FLOW_EXTRA_FILES="$(wildcard flow/low_power/*) $(wildcard flow/compact/*)" $(LOW_POWER_GATES) \
	FIXED_DIE_ENV="DIE_AREA_GOAL=$(COMPACT_DIE_GOAL) PIN_ORDER_TABLE=flow/compact/pin_order.txt" \
	ANTENNA_ESCALATE=1

COMPACT_STAGES := synth floorplan place cts grt final
.PHONY: $(addprefix compact-,$(COMPACT_STAGES))
$(addprefix compact-,$(COMPACT_STAGES)): compact-%: queue-fix-src
	$(COMPACT_MAKE) $*

# Stepping B of release 1.3: the timing round on the routed 1.3 base
COMPACT_STEPPING_B := $(COMPACT)/stepping_b

.PHONY: compact-stepping-b compact-touch
compact-stepping-b: private STAMPS := $(COMPACT)/stamps
compact-stepping-b: private SYNTH_NETLIST := $(COMPACT_FLOW)/synth/$(TOP).v
compact-stepping-b: private SRAM_LIB := $(COMPACT_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
compact-stepping-b: export VIEWS_DIR := $(abspath $(COMPACT_FLOW)/views)
compact-stepping-b: compact-final
	$(call stepping_b_round_on,compact-stepping-b,$(COMPACT_FLOW)/final.odb,$(COMPACT_STEPPING_B),compact_stepping_b)

# Instances that stepping B of release 1.3 touched in its base, at most 3%
compact-touch:
	tclsh scripts/count_touched.tcl $(COMPACT_FLOW)/final.def $(COMPACT_STEPPING_B)/final.def $(COMPACT_STEPPING_B)/touched.txt 3

# The project's own checks on the release 1.3 layouts, as on release 1.2's
COMPACT_DFT := $(COMPACT)/dft
COMPACT_PLACED := $(COMPACT_FLOW)/orfs/results/sky130hd/$(TOP)/base/3_place.odb

.PHONY: compact-checks compact-ci-flow compact-equiv compact-scan-flush compact-capture compact-targets
compact-checks: compact-ci-flow compact-equiv compact-scan-flush compact-capture queue-fix-xcheck compact-targets

compact-ci-flow: queue-fix-src
	$(COMPACT_MAKE) ci-flow

compact-equiv: private RTL_FILES := $(QUEUE_FIX_RTL)
compact-equiv: private EQUIV_CLOCK_GATES := as_enables
compact-equiv: private SRAM_LIB := $(COMPACT_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
compact-equiv:
	$(call equiv_run,$(COMPACT_FLOW)/final.odb,$(COMPACT)/equiv)
	$(call equiv_run,$(COMPACT_STEPPING_B)/final.odb,$(COMPACT_STEPPING_B)/equiv)

compact-scan-flush:
	$(call scan_flush_check,compact-scan-flush base,$(COMPACT_FLOW)/final.odb,$(COMPACT_DFT)/flush)
	$(call scan_flush_check,compact-scan-flush stepping B,$(COMPACT_STEPPING_B)/final.odb,$(COMPACT_DFT)/flush_b)

compact-capture: private LOW_POWER_FLOW := $(COMPACT_FLOW)
compact-capture:
	$(call capture_enables_check,compact-capture base,$(COMPACT_FLOW)/final.odb,$(COMPACT_DFT)/capture)
	$(call capture_enables_check,compact-capture stepping B,$(COMPACT_STEPPING_B)/final.odb,$(COMPACT_DFT)/capture_b)

compact-targets: private RESULTS := $(COMPACT_FLOW)/orfs/results/sky130hd/$(TOP)/base
compact-targets: private BUILD := $(COMPACT_FLOW)
compact-targets: private SRAM_LIB := $(COMPACT_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
compact-targets:
	$(call dft_check,compact-targets,\
		DIE_AREA_GOAL=$(COMPACT_DIE_GOAL) $(call targets_run,$(COMPACT_FLOW)/final.odb),\
		$(COMPACT_DFT)/targets/targets.log,^check_targets: PASS)

# Capture test on the placed release 1.3 design, and its self-test
.PHONY: compact-capture-placed compact-capture-selftest compact-early
compact-capture-placed: private LOW_POWER_FLOW := $(COMPACT_FLOW)
compact-capture-placed: compact-place
	$(call capture_enables_check,compact-capture placed,$(COMPACT_PLACED),$(COMPACT_DFT)/capture_placed)

compact-capture-selftest: private LOW_POWER_FLOW := $(COMPACT_FLOW)
compact-capture-selftest: compact-place
	$(call dft_expect_failure,compact-capture-selftest,\
		$(call scan_netlist_run,$(COMPACT_PLACED),$(COMPACT_DFT)/capture_case) && \
		python3 tests/cases/capture/test_enable_on_scan_mode.py $(COMPACT_DFT)/capture_case/netlist.v \
			$(COMPACT_DFT)/capture_case/spoiled.v && \
		$(call capture_enables_run,$(COMPACT_DFT)/capture_case/spoiled.v,$(COMPACT_DFT)/capture_case/gates.txt),\
		$(COMPACT_DFT)/capture_case/capture.log,^capture_enables: held open in capture at)

# Equivalence of the globally placed release 1.3 netlist with the patched
# sources, the inferred gates standing for their enables
.PHONY: compact-equiv-placed compact-floorplan-selftest
compact-equiv-placed: private RTL_FILES := $(QUEUE_FIX_RTL)
compact-equiv-placed: private EQUIV_CLOCK_GATES := as_enables
compact-equiv-placed: private SRAM_LIB := $(COMPACT_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
compact-equiv-placed: compact-place
	$(call equiv_run,$(COMPACT_FLOW)/orfs/results/sky130hd/$(TOP)/base/3_3_place_gp.odb,$(COMPACT)/equiv_placed)

# The floorplan check must fail on a die over its goal and on pins out of
# release 1.2's order
COMPACT_CHECK_CASE := $(COMPACT)/floorplan_case
compact-floorplan-selftest: compact-place
	$(call dft_expect_failure,compact-floorplan-selftest die,\
		CHECK_STAGE=floorplan CHECK_DEF=$(COMPACT_FLOW)/floorplan.def SRAM_LEF=$(COMPACT_FLOW)/views/$(SRAM).lef \
			FLOW_CONFIG=flow/compact/config.mk DIE_AREA_GOAL=4290000 $(pnr_run) scripts/check_floorplan.tcl,\
		$(COMPACT_CHECK_CASE)/die.log,FAIL  die area)
	$(call dft_expect_failure,compact-floorplan-selftest pins,\
		python3 tests/cases/floorplan/swapped_pins.py flow/compact/pin_order.txt $(COMPACT_CHECK_CASE)/pin_order.txt && \
		CHECK_STAGE=placed CHECK_DEF=$(COMPACT_FLOW)/global_place.def SRAM_LEF=$(COMPACT_FLOW)/views/$(SRAM).lef \
			FLOW_CONFIG=flow/compact/config.mk DIE_AREA_GOAL=$(COMPACT_DIE_GOAL) PIN_ORDER_TABLE=$(COMPACT_CHECK_CASE)/pin_order.txt $(pnr_run) scripts/check_floorplan.tcl,\
		$(COMPACT_CHECK_CASE)/pins.log,FAIL  north edge)

# Constraints and taps of the placed release 1.3 design
compact-early: compact-place
	signoff run signoff/$(TOP)_compact.toml --early $(COMPACT_FLOW)/placed.def --out build/signoff_early_compact

# Pictures of release 1.3, and the routing demand by channel
.PHONY: compact-picture compact-congestion-map compact-demand
compact-picture: private SRAM_LEF := $(COMPACT_FLOW)/views/$(SRAM).lef
compact-picture: compact-final
	DEF=$(COMPACT_FLOW)/final.def IMAGE=$(COMPACT)/layout.png SRAM_LEF=$(SRAM_LEF) ROUTED=1 \
		$(view_run) scripts/picture.tcl

compact-congestion-map: queue-fix-src
	$(COMPACT_MAKE) congestion-map

# Whole sign-offs of release 1.3
.PHONY: compact-signoff-base compact-signoff-stepping-b
compact-signoff-base:
	$(call whole_signoff,$(TOP)_compact,$(COMPACT)/signoff_base.log)

compact-signoff-stepping-b:
	$(call whole_signoff,$(TOP)_stepping_b_compact,$(COMPACT)/signoff_stepping_b.log)

# Release 1.4, the compact die with spare cells: release 1.3's netlist,
# outline, pins, SRAM places and power grid, with spare islands added after
# global placement
SPARE := build/spare
SPARE_FLOW ?= $(SPARE)/flow
SPARE_CONFIG ?= flow/spare/config.mk

# The layouts were judged at 4 threads, and a run repeats exactly only at
# the same count
SPARE_THREADS := 4
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_FLOW) RTL_FILES="$(QUEUE_FIX_RTL)" \
	FLOW_CONFIG=$(SPARE_CONFIG) THREADS=$(SPARE_THREADS) \
	FLOW_EXTRA_FILES="$(wildcard flow/low_power/*) $(wildcard flow/compact/*) $(wildcard flow/spare/*)" $(LOW_POWER_GATES) \
	FIXED_DIE_ENV="DIE_AREA_GOAL=$(COMPACT_DIE_GOAL) PIN_ORDER_TABLE=flow/compact/pin_order.txt RELEASE_FLOORPLAN=$(COMPACT_FLOW)/floorplan.def" \
	ANTENNA_ESCALATE=1

SPARE_STAGES := synth floorplan global-place place cts grt final
.PHONY: $(addprefix spare-,$(SPARE_STAGES))
$(addprefix spare-,$(SPARE_STAGES)): spare-%: queue-fix-src
	$(SPARE_MAKE) $*

# Pictures of release 1.4: the routed layout, the global router's overflow
# over the placement, and the spare islands
.PHONY: spare-picture spare-congestion-map spare-map
spare-picture: private SRAM_LEF := $(SPARE_FLOW)/views/$(SRAM).lef
spare-picture: spare-final
	DEF=$(SPARE_FLOW)/final.def IMAGE=$(SPARE)/layout.png SRAM_LEF=$(SRAM_LEF) ROUTED=1 \
		$(view_run) scripts/picture.tcl

spare-congestion-map: queue-fix-src
	$(SPARE_MAKE) congestion-map

spare-map: spare-grt
	python3 scripts/spare_map.py $(SPARE_FLOW)/placed.def $(SPARE_FLOW)/views/$(SRAM).lef flow/spare/islands.txt \
		$(SPARE)/spare_map.png $$(ls -t $(SPARE_FLOW)/orfs/reports/sky130hd/$(TOP)/base/congestion*.rpt | head -1)

# The project's own checks on the release 1.4 layout: the netlist and
# floorplan kept from release 1.3, the spares as planned, equivalence, scan
# flush, the capture test of the gates' enables and the targets
SPARE_DFT := $(SPARE)/dft
SPARE_PLACED := $(SPARE_FLOW)/orfs/results/sky130hd/$(TOP)/base/3_place.odb

.PHONY: spare-checks spare-netlist spare-ci-flow spare-equiv spare-scan-flush spare-capture spare-targets spare-count
spare-checks: spare-netlist spare-ci-flow spare-count spare-equiv spare-scan-flush spare-capture queue-fix-xcheck spare-targets

# Release 1.3's synthesized netlist, byte for byte
spare-netlist: compact-synth spare-synth
	cmp $(COMPACT_FLOW)/synth/$(TOP).v $(SPARE_FLOW)/synth/$(TOP).v && \
		echo "spare-netlist: PASS, the netlist is release 1.3's ($(COMPACT_FLOW)/synth/$(TOP).v)"

spare-ci-flow: queue-fix-src compact-floorplan
	$(SPARE_MAKE) ci-flow

spare-equiv: private RTL_FILES := $(QUEUE_FIX_RTL)
spare-equiv: private EQUIV_CLOCK_GATES := as_enables
spare-equiv: private SRAM_LIB := $(SPARE_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
spare-equiv:
	$(call equiv_run,$(SPARE_FLOW)/final.odb,$(SPARE)/equiv)

spare-scan-flush:
	$(call scan_flush_check,spare-scan-flush,$(SPARE_FLOW)/final.odb,$(SPARE_DFT)/flush)

spare-capture: private LOW_POWER_FLOW := $(SPARE_FLOW)
spare-capture: private CAPTURE_UNUSED := spare_*
spare-capture:
	$(call capture_enables_check,spare-capture,$(SPARE_FLOW)/final.odb,$(SPARE_DFT)/capture)

spare-targets: private RESULTS := $(SPARE_FLOW)/orfs/results/sky130hd/$(TOP)/base
spare-targets: private BUILD := $(SPARE_FLOW)
spare-targets: private SRAM_LIB := $(SPARE_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
spare-targets:
	$(call dft_check,spare-targets,\
		DIE_AREA_GOAL=$(COMPACT_DIE_GOAL) $(call targets_run,$(SPARE_FLOW)/final.odb),\
		$(SPARE_DFT)/targets/targets.log,^check_targets: PASS)

# Spares against the plan: count by island and cell, inputs tied, outputs
# unused, held from repair, near their islands
spare_count_run = SPARE_PLAN=flow/spare DATABASE=$(1) $(pnr_run) scripts/check_spares.tcl

spare-count:
	$(call dft_check,spare-count,$(call spare_count_run,$(SPARE_FLOW)/final.odb),$(SPARE_DFT)/count/count.log,^check_spares: PASS)

# The same on the placed design, and its self-test: a spare input cut from
# its tie cell must fail
.PHONY: spare-count-placed spare-count-selftest
spare-count-placed: spare-place
	$(call dft_check,spare-count placed,$(call spare_count_run,$(SPARE_PLACED)),$(SPARE_DFT)/count_placed/count.log,^check_spares: PASS)

spare-count-selftest: spare-place
	$(call dft_expect_failure,spare-count-selftest,\
		DATABASE=$(SPARE_PLACED) OUTPUT=$(SPARE_DFT)/count_case/spoiled.odb $(pnr_run) tests/cases/spares/loose_input.tcl && \
		$(call spare_count_run,$(SPARE_DFT)/count_case/spoiled.odb),\
		$(SPARE_DFT)/count_case/count.log,FAIL  every spare input tied low)

# Capture test on the placed release 1.4 design, and its self-test
.PHONY: spare-capture-placed spare-capture-selftest spare-equiv-placed spare-floorplan-selftest spare-early
spare-capture-placed: private LOW_POWER_FLOW := $(SPARE_FLOW)
spare-capture-placed: private CAPTURE_UNUSED := spare_*
spare-capture-placed: spare-place
	$(call capture_enables_check,spare-capture placed,$(SPARE_PLACED),$(SPARE_DFT)/capture_placed)

spare-capture-selftest: private LOW_POWER_FLOW := $(SPARE_FLOW)
spare-capture-selftest: private CAPTURE_UNUSED := spare_*
spare-capture-selftest: spare-place
	$(call dft_expect_failure,spare-capture-selftest,\
		$(call scan_netlist_run,$(SPARE_PLACED),$(SPARE_DFT)/capture_case) && \
		python3 tests/cases/capture/test_enable_on_scan_mode.py $(SPARE_DFT)/capture_case/netlist.v \
			$(SPARE_DFT)/capture_case/spoiled.v && \
		$(call capture_enables_run,$(SPARE_DFT)/capture_case/spoiled.v,$(SPARE_DFT)/capture_case/gates.txt),\
		$(SPARE_DFT)/capture_case/capture.log,^capture_enables: held open in capture at)

# Equivalence of the globally placed release 1.4 netlist, spares included,
# with the patched sources
spare-equiv-placed: private RTL_FILES := $(QUEUE_FIX_RTL)
spare-equiv-placed: private EQUIV_CLOCK_GATES := as_enables
spare-equiv-placed: private SRAM_LIB := $(SPARE_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
spare-equiv-placed: spare-place
	$(call equiv_run,$(SPARE_FLOW)/orfs/results/sky130hd/$(TOP)/base/3_3_place_gp.odb,$(SPARE)/equiv_placed)

# The floorplan check must fail on a die over its goal, on pins out of
# release 1.3's order, on a moved SRAM, on a shifted strap and on a spare
# flop that is neither tied nor in a chain
SPARE_CHECK_CASE := $(SPARE)/floorplan_case
spare_floorplan_check = CHECK_STAGE=$(1) CHECK_DEF=$(2) SRAM_LEF=$(SPARE_FLOW)/views/$(SRAM).lef FLOW_CONFIG=flow/spare/config.mk \
	DIE_AREA_GOAL=$(3) PIN_ORDER_TABLE=$(4) RELEASE_FLOORPLAN=$(5) $(pnr_run) scripts/check_floorplan.tcl

spare-floorplan-selftest: spare-place compact-floorplan
	$(call dft_expect_failure,spare-floorplan-selftest die,\
		$(call spare_floorplan_check,floorplan,$(SPARE_FLOW)/floorplan.def,4290000,flow/compact/pin_order.txt,$(COMPACT_FLOW)/floorplan.def),\
		$(SPARE_CHECK_CASE)/die.log,FAIL  die area)
	$(call dft_expect_failure,spare-floorplan-selftest pins,\
		python3 tests/cases/floorplan/swapped_pins.py flow/compact/pin_order.txt $(SPARE_CHECK_CASE)/pin_order.txt && \
		$(call spare_floorplan_check,placed,$(SPARE_FLOW)/global_place.def,$(COMPACT_DIE_GOAL),$(SPARE_CHECK_CASE)/pin_order.txt,$(COMPACT_FLOW)/floorplan.def),\
		$(SPARE_CHECK_CASE)/pins.log,FAIL  north edge)
	$(call dft_expect_failure,spare-floorplan-selftest SRAM place,\
		python3 tests/cases/floorplan/moved_sram.py $(COMPACT_FLOW)/floorplan.def $(SPARE_CHECK_CASE)/moved_sram.def && \
		$(call spare_floorplan_check,floorplan,$(SPARE_FLOW)/floorplan.def,$(COMPACT_DIE_GOAL),flow/compact/pin_order.txt,$(SPARE_CHECK_CASE)/moved_sram.def),\
		$(SPARE_CHECK_CASE)/sram.log,FAIL  7 of 8 SRAMs)
	$(call dft_expect_failure,spare-floorplan-selftest strap,\
		python3 tests/cases/floorplan/shifted_strap.py $(COMPACT_FLOW)/floorplan.def $(SPARE_CHECK_CASE)/shifted_strap.def && \
		$(call spare_floorplan_check,floorplan,$(SPARE_FLOW)/floorplan.def,$(COMPACT_DIE_GOAL),flow/compact/pin_order.txt,$(SPARE_CHECK_CASE)/shifted_strap.def),\
		$(SPARE_CHECK_CASE)/strap.log,FAIL  supply STRIPE shapes)
	$(call dft_expect_failure,spare-floorplan-selftest full scan,\
		python3 tests/cases/floorplan/loose_spare_flop.py $(SPARE_FLOW)/global_place.def $(SPARE_CHECK_CASE)/loose_flop.def && \
		$(call spare_floorplan_check,placed,$(SPARE_CHECK_CASE)/loose_flop.def,$(COMPACT_DIE_GOAL),flow/compact/pin_order.txt,$(COMPACT_FLOW)/floorplan.def),\
		$(SPARE_CHECK_CASE)/flop.log,FAIL  every flop in a chain)

# Constraints and taps of the placed release 1.4 design
spare-early: spare-place
	signoff run signoff/$(TOP)_spare.toml --early $(SPARE_FLOW)/placed.def --out build/signoff_early_spare

# Whole sign-off of release 1.4
.PHONY: spare-signoff-base
spare-signoff-base:
	$(call whole_signoff,$(TOP)_spare,$(SPARE)/signoff_base.log)

# The foreseen SRAM clock gating and test enable moves timed on a routed
# layout with its sign-off parasitics, each port gated alone in memory:
# release 1.3's by default (SPARE_STUDY_FLOW and SPARE_STUDY_SPEF name another)
SPARE_STUDY_FLOW ?= $(COMPACT_FLOW)
SPARE_STUDY_SPEF ?= build/signoff/$(TOP)_compact/parasitics
SPARE_STUDY_OUT ?= $(SPARE)/study
.PHONY: spare-study
spare-study:
	@mkdir -p $(SPARE_STUDY_OUT)
	INPUT_DB=$(SPARE_STUDY_FLOW)/final.odb CORE_PERIOD=$(BASE_PERIOD) SRAM_LIB=$(SPARE_STUDY_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib \
		SPEF_DIR=$(SPARE_STUDY_SPEF) OUTPUT_DIR=$(SPARE_STUDY_OUT) $(pnr_run) scripts/spare_study.tcl > $(SPARE_STUDY_OUT)/study.log 2>&1 \
		|| { tail -20 $(SPARE_STUDY_OUT)/study.log; exit 1; }
	grep '^spare_study:' $(SPARE_STUDY_OUT)/study.log | tail -5

# Both foreseen changes made with the spares alone on a copy of the routed
# release 1.4 layout, routed and timed (the test enables join their nearest
# leaves directly, SPARE_TRIAL_BUFFERS names islands whose buffer they take)
SPARE_TRIAL := $(SPARE)/trial
SPARE_TRIAL_BUFFERS ?=
.PHONY: spare-trial
spare-trial: spare-final
	@mkdir -p $(SPARE_TRIAL)
	INPUT_DB=$(SPARE_FLOW)/final.odb SRAM_LIB=$(SPARE_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib CORE_PERIOD=$(BASE_PERIOD) \
		OUTPUT_DIR=$(SPARE_TRIAL) TEST_ENABLE_BUFFERS="$(SPARE_TRIAL_BUFFERS)" \
		$(pnr_run) scripts/spare_trial.tcl > $(SPARE_TRIAL)/trial.log 2>&1 || { tail -20 $(SPARE_TRIAL)/trial.log; exit 1; }
	grep '^spare_trial:' $(SPARE_TRIAL)/trial.log | tail -8

# Release 1.5: the quarter sweep, release 1.4's RTL with eco/window_fix.patch
# made by spare cells and new metal on the routed release 1.4 layout. Its
# testbench adds the absorbed open test of eco/window_fix_bench.patch.
WINDOW_FIX := build/window_fix
WINDOW_FIX_SRC := $(WINDOW_FIX)/src
WINDOW_FIX_PATCHES := $(QUEUE_FIX_PATCHES) eco/window_fix.patch eco/window_fix_bench.patch
WINDOW_FIX_RTL = $(addprefix $(WINDOW_FIX_SRC)/,$(RTL_FILES))
WINDOW_FIX_ECO := $(WINDOW_FIX)/eco
WINDOW_FIX_DFT := $(WINDOW_FIX)/dft

.PHONY: window-fix-src window-fix-synth window-fix-eco window-fix-final
window-fix-src:
	$(call stage,window-fix-src,$(RTL_FILES) $(wildcard model/*.sv tb/*.sv) $(WINDOW_FIX_PATCHES),\
		rm -rf $(WINDOW_FIX_SRC) && mkdir -p $(WINDOW_FIX_SRC) && cp -r rtl model tb $(WINDOW_FIX_SRC)/ && \
		for patch_file in $(WINDOW_FIX_PATCHES); do patch -s -p1 -d $(WINDOW_FIX_SRC) < $$patch_file || exit 1; done && \
		echo "window-fix-src: $(WINDOW_FIX_PATCHES) applied")

# Synthesis of the patched RTL with release 1.2's clock gates, the netlist
# that the sign-off proves equal to the RTL (the layout's own netlist is
# proved by make window-fix-equiv)
window-fix-synth: window-fix-src
	$(MAKE) --no-print-directory BUILD=$(WINDOW_FIX)/reference RTL_FILES="$(WINDOW_FIX_RTL)" $(LOW_POWER_GATES) synth

# The sweep by spare cells on the routed release 1.4 layout, then metal
# fill and GDS. No cell is added or moved, and no antenna diode.
WINDOW_FIX_ORFS := $(WINDOW_FIX)/orfs
WINDOW_FIX_RESULTS := $(WINDOW_FIX_ORFS)/results/sky130hd/$(TOP)/window_fix

window-fix-eco: private SRAM_LIB := $(SPARE_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
window-fix-eco: spare-final
	$(call stage,window-fix-eco,$(SPARE_FLOW)/final.odb eco/window_fix.tcl eco/spare_edit.tcl eco/load.tcl scripts/window_fix_points.py eco/window_fix_join_activity.tsv \
			flow/spare/kits.txt flow/spare/islands.txt flow/pre_global_route.tcl flow/routing_layers.tcl $(CONSTRAINTS),\
		mkdir -p $(WINDOW_FIX_ECO) && \
		$(call window_fix_run,$(SPARE_FLOW)/final.odb,$(WINDOW_FIX_ECO)) > $(WINDOW_FIX_ECO)/eco.log 2>&1 \
			|| { grep '^eco:\|^window_fix_points:' $(WINDOW_FIX_ECO)/eco.log | tail -20; exit 1; }; \
		grep '^eco: summary\|^eco: link [0-9]: cells' $(WINDOW_FIX_ECO)/eco.log)

window-fix-final: window-fix-eco views
	$(call stage,window-fix-final,$(WINDOW_FIX_ECO)/eco.odb eco/finish.tcl,\
		$(call finish_run,$(WINDOW_FIX_ECO)/eco.odb,$(WINDOW_FIX_ECO)) > $(WINDOW_FIX_ECO)/finish.log 2>&1 \
			|| { tail -20 $(WINDOW_FIX_ECO)/finish.log; exit 1; }; \
		grep '^finish:' $(WINDOW_FIX_ECO)/finish.log && \
		mkdir -p $(WINDOW_FIX_RESULTS) $(WINDOW_FIX_ORFS)/logs/sky130hd/$(TOP)/window_fix && \
		cp $(WINDOW_FIX_ECO)/final.def $(WINDOW_FIX_RESULTS)/6_final.def && \
		$(call orfs_merge,$(WINDOW_FIX_ORFS),window_fix) && \
		cp $(WINDOW_FIX_RESULTS)/6_final.gds $(WINDOW_FIX_ECO)/final.gds)

# The enable joins' toggle rates, from the sign-off power check's activity
# of release 1.4, outside the build and CI (about 20 minutes); the table is
# committed, and the edit reads it
.PHONY: window-fix-join-table
window-fix-join-table: window-fix-eco
	signoff run signoff/$(TOP)_spare.toml --only power -j $(SIGNOFF_THREADS) --out $(WINDOW_FIX)/join_power \
		> $(WINDOW_FIX)/join_power.log 2>&1 || { tail -5 $(WINDOW_FIX)/join_power.log; exit 1; }
	python3 scripts/join_activity.py $(WINDOW_FIX_ECO)/points.tsv $(WINDOW_FIX)/join_power/activity/activity.tcl \
		eco/window_fix_join_activity.tsv

# The project's own checks on release 1.5: equivalence of the layout with
# the patched RTL (and release 1.4's layout must fail it), scan flush, the
# capture test, four-state outputs, the targets and the absorbed open test
# on release 1.4's RTL, which must fail
.PHONY: window-fix-checks window-fix-equiv window-fix-equiv-selftest window-fix-scan-flush window-fix-capture \
	window-fix-xcheck window-fix-targets window-fix-bench-selftest window-fix-points-selftest
window-fix-checks: window-fix-equiv window-fix-equiv-selftest window-fix-scan-flush window-fix-capture window-fix-xcheck \
	window-fix-targets window-fix-bench-selftest window-fix-points-selftest

window-fix-equiv: private RTL_FILES := $(WINDOW_FIX_RTL)
window-fix-equiv: private EQUIV_CLOCK_GATES := as_enables
window-fix-equiv: private SRAM_LIB := $(SPARE_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
window-fix-equiv: window-fix-src
	$(call equiv_run,$(WINDOW_FIX_ECO)/final.odb,$(WINDOW_FIX)/equiv)

window-fix-equiv-selftest: private RTL_FILES := $(WINDOW_FIX_RTL)
window-fix-equiv-selftest: private EQUIV_CLOCK_GATES := as_enables
window-fix-equiv-selftest: private SRAM_LIB := $(SPARE_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
window-fix-equiv-selftest: window-fix-src
	$(call dft_expect_failure,window-fix-equiv-selftest,\
		$(call equiv_run,$(SPARE_FLOW)/final.odb,$(WINDOW_FIX)/equiv_case),\
		$(WINDOW_FIX)/equiv_case.log,^equiv: FAIL, exit 1 of the checker)

window-fix-scan-flush:
	$(call scan_flush_check,window-fix-scan-flush,$(WINDOW_FIX_ECO)/final.odb,$(WINDOW_FIX_DFT)/flush)

window-fix-capture: private LOW_POWER_FLOW := $(SPARE_FLOW)
window-fix-capture: private CAPTURE_UNUSED := spare_*
window-fix-capture:
	$(call capture_enables_check,window-fix-capture,$(WINDOW_FIX_ECO)/final.odb,$(WINDOW_FIX_DFT)/capture)

window-fix-xcheck: window-fix-src
	$(call dft_check,window-fix-xcheck,\
		$(call xcheck_run,$(WINDOW_FIX_RTL)),\
		$(WINDOW_FIX_DFT)/xcheck/xcheck.log,^XCHECK PASS)

window-fix-targets: private RESULTS := $(WINDOW_FIX_ECO)
window-fix-targets: private BUILD := $(SPARE_FLOW)
window-fix-targets: private SRAM_LIB := $(SPARE_FLOW)/views/$(SRAM)_TT_1p8V_25C.lib
window-fix-targets:
	ln -sfn ss_100C_1v60.spef $(WINDOW_FIX_ECO)/6_final.spef
	$(call dft_check,window-fix-targets,\
		DIE_AREA_GOAL=$(COMPACT_DIE_GOAL) $(call targets_run,$(WINDOW_FIX_ECO)/final.odb),\
		$(WINDOW_FIX_DFT)/targets/targets.log,^check_targets: PASS)

# The absorbed open test on release 1.4's RTL with the new test alone
WINDOW_FIX_OLD := $(WINDOW_FIX)/release_1.4
window-fix-bench-selftest:
	rm -rf $(WINDOW_FIX_OLD) && mkdir -p $(WINDOW_FIX_OLD) && cp -r rtl model tb $(WINDOW_FIX_OLD)/ && \
		for patch_file in $(QUEUE_FIX_PATCHES) eco/window_fix_bench.patch; do patch -s -p1 -d $(WINDOW_FIX_OLD) < $$patch_file || exit 1; done
	$(call dft_expect_failure,window-fix-bench-selftest,\
		$(call bench_run,$(addprefix $(WINDOW_FIX_OLD)/,$(RTL_FILES) $(BENCH_FILES)),+test=absorbed_open) \
			> $(WINDOW_FIX)/bench_case_run.log 2>&1; cat $(WINDOW_FIX)/bench_case_run.log; \
			! grep -q 'BENCH FAIL' $(WINDOW_FIX)/bench_case_run.log,\
		$(WINDOW_FIX)/bench_case.log,BENCH FAIL)

# The edit points must fail on a netlist whose quarter clear reaches a
# register of another quarter
window-fix-points-selftest:
	$(call dft_expect_failure,window-fix-points-selftest,\
		python3 tests/cases/window_fix/stray_load.py $(WINDOW_FIX_ECO)/base.v $(WINDOW_FIX)/points_case/base.v && \
		python3 scripts/window_fix_points.py $(WINDOW_FIX)/points_case/base.v \
			$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(WINDOW_FIX)/points_case/points.tsv,\
		$(WINDOW_FIX)/points_case/points.log,FAIL link 0 quarter 0: .* 1 others)

# Picture of the routed release 1.5 layout
.PHONY: window-fix-picture
window-fix-picture: window-fix-final
	DEF=$(WINDOW_FIX_ECO)/final.def IMAGE=$(WINDOW_FIX)/layout.png SRAM_LEF=$(SPARE_FLOW)/views/$(SRAM).lef ROUTED=1 \
		$(view_run) scripts/picture.tcl

# Whole sign-off of release 1.5
.PHONY: window-fix-signoff
window-fix-signoff:
	$(call whole_signoff,$(TOP)_window_fix,$(WINDOW_FIX)/signoff.log)
