BUILD_DIR ?= build/fde
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE = constraints/fde.sdc
SETTINGS = flow/settings.tcl
SUMS = $(BUILD_DIR)/sums
LOGS = $(BUILD_DIR)/logs
FINAL_DIR = $(BUILD_DIR)/final

include tools/tools.mk
include tools/sim.mk

export BUILD_DIR RTL_FILES SDC_FILE

# the constraints that the flow's stages read: from release 1.4 on
# (MEMORY_CORNERS=1) the memories' corner derates too
FLOW_SDC = $(SDC_FILE) $(if $(filter 1,$(MEMORY_CORNERS)),constraints/memory_corners.sdc)
export NETLIST = $(BUILD_DIR)/synth/fde.v
export SYNCHRONIZERS = $(BUILD_DIR)/synth/synchronizers.txt

# every release's layout: release 1.0's routed block, the leakage
# recovery on it (release 1.1), the gated RTL laid out afresh with the
# recovery on it (release 1.2), the RTL with memory access per word laid
# out the same way (release 1.3), its copy timed with the memories by
# corner (release 1.3.1), release 1.3's RTL laid out afresh on the grid of
# M8 and M9 (release 1.4), and the RTL with the two mends laid out the
# same way (release 1.5); then release 1.5's own checks, its whole
# sign-off and the sign-off's DRC deck on further draws of windows. The
# earlier releases' checks and sign-offs run by their own targets
# (signoff-1.0 to signoff-1.4)
signoff: eco-layout eco-handoff gated-eco-layout words-eco-layout corners-layout grid-eco-layout mends-eco-layout
	$(MAKE) released-defs corners-layout-check layer-plan-1.3
	$(MAKE) mends-checks
	signoff run signoff/fde_mends.toml
	$(MAKE) mends-drc-draws

# every release's final DEFs, before and after its leakage recovery,
# against the released ones (runs/released_defs.sha256)
.PHONY: released-defs
released-defs:
	sha256sum --check --strict runs/released_defs.sha256

# release 1.2 alone, with its own checks and sign-off
signoff-1.2: gated-eco-layout
	$(MAKE) gated-checks
	signoff run signoff/fde_gated.toml

# release 1.1 alone, with its own checks and sign-off
signoff-1.1: eco-layout eco-handoff
	$(MAKE) eco-checks reset-sim eco-handoff-check
	signoff run signoff/fde_eco.toml

# release 1.0 alone, with its own checks and sign-off
signoff-1.0: layout handoff
	$(MAKE) clock-skew scan-sim SCAN_NETLIST=$(FINAL_DIR)/fde.v SCAN_CHAINS=$(BUILD_DIR)/scan_chains_ordered.txt
	$(MAKE) reset-sim slvt-share-final handoff-check
	signoff run signoff/fde.toml

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 synth floorplan pdn scan_swap scan_stitch place picture equivalence ci-flow check-floorplan slvt-share early clean FORCE \
  check signoff-function model-test script-test unit reset-sim bench cts route eco final gds handoff clock-skew picture-routed summary layout \
  unit-sizes pnr-script paths picture-units handoff-check leakage-report power-report \
  eco-layout eco-handoff eco-handoff-check eco-checks eco-clock-skew slvt-share-eco lockstep
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/2_1_floorplan.odb
pdn: $(BUILD_DIR)/2_2_pdn.odb
scan_swap: $(BUILD_DIR)/2_3_scan_swap.odb
scan_stitch: $(BUILD_DIR)/3_1_scan_stitch.odb
place: $(BUILD_DIR)/3_2_place.odb
picture: $(BUILD_DIR)/fde_place.png
cts: $(BUILD_DIR)/4_1_cts.odb
route: $(BUILD_DIR)/5_1_route.odb
eco: $(BUILD_DIR)/5_2_eco.odb
final: $(FINAL_DIR)/fde.odb
gds: $(FINAL_DIR)/fde.gds
picture-routed: $(BUILD_DIR)/fde_routed.png
picture-units: $(BUILD_DIR)/fde_units.png
summary: $(BUILD_DIR)/reports/summary.txt
layout: gds summary

# stages restart where a file changed in content: each stage depends on
# content sums of its scripts and settings, which are rewritten only
# when the content differs
$(SUMS)/%.sha256: %
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

$(SUMS)/rtl_files.txt: FORCE
	@mkdir -p $(dir $@)
	@echo $(RTL_FILES) | cmp -s - $@ || echo $(RTL_FILES) > $@

# one sum for each section of the settings, with the sections that every
# stage reads
settings_section = awk '/^\# (platform|database|floorplan|power grid|placement|scan|timing|clock tree|routing|eco|supply drop|leakage recovery)$$/ \
	{ section = $$2 } \
	section == "$(1)" || section == "platform" || section == "database"' $(SETTINGS)

$(SUMS)/settings_%.sha256: $(SETTINGS)
	@mkdir -p $(dir $@)
	@$(call settings_section,$*) | sha256sum | cmp -s - $@ || $(call settings_section,$*) | sha256sum > $@

sums = $(patsubst %,$(SUMS)/%.sha256,$(1))

$(NETLIST): $(SUMS)/rtl_files.txt $(call sums,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/synchronizers.tcl)
	@mkdir -p $(BUILD_DIR)/synth
	$(call run_synth,$(BUILD_DIR)/synth)
	$(call run_synchronizers,$(SYNCHRONIZERS),$(BUILD_DIR)/synth/synchronizers.log)

$(BUILD_DIR)/2_1_floorplan.odb: $(NETLIST) $(call sums,flow/floorplan.tcl $(FLOW_SDC)) $(SUMS)/settings_floorplan.sha256
	@mkdir -p $(LOGS)
	$(call run_pnr,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

# the grid; PDN_SCRIPT=flow/pdn_stacks.tcl builds the grid on M8 and M9
# alone, whose drop is over the limit
PDN_SCRIPT ?= flow/pdn.tcl

$(BUILD_DIR)/2_2_pdn.odb: $(BUILD_DIR)/2_1_floorplan.odb $(call sums,$(PDN_SCRIPT)) $(SUMS)/settings_power.sha256
	$(call run_pnr,$(PDN_SCRIPT),$(LOGS)/2_2_pdn.log)

$(BUILD_DIR)/2_3_scan_swap.odb: $(BUILD_DIR)/2_2_pdn.odb $(call sums,flow/scan_swap.tcl) $(SUMS)/settings_scan.sha256
	$(call run_pnr,flow/scan_swap.tcl,$(LOGS)/2_3_scan_swap.log)

$(BUILD_DIR)/3_1_scan_stitch.odb: $(BUILD_DIR)/2_3_scan_swap.odb $(call sums,flow/scan_stitch.tcl) \
    $(SUMS)/settings_placement.sha256 $(SUMS)/settings_scan.sha256
	$(call run_pnr,flow/scan_stitch.tcl,$(LOGS)/3_1_scan_stitch.log)

$(BUILD_DIR)/3_2_place.odb: $(BUILD_DIR)/3_1_scan_stitch.odb $(call sums,flow/place.tcl flow/spares.tcl $(FLOW_SDC)) $(SUMS)/settings_placement.sha256
	$(call run_pnr,flow/place.tcl,$(LOGS)/3_2_place.log)

$(BUILD_DIR)/fde_place.png: $(BUILD_DIR)/3_2_place.odb $(call sums,flow/picture.tcl)
	$(call run_picture,flow/picture.tcl,$(LOGS)/picture.log)
	convert $(BUILD_DIR)/fde_place_full.png -resize 800x -colors 64 $@

# clock tree, routing and the ECO round, each with timing at every
# corner and mode in reports/STAGE_*
TIMING_SETTINGS = $(SUMS)/settings_timing.sha256

# release 1.2 places its memory gates by a script of its own
CTS_SCRIPT ?= flow/cts.tcl

$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/3_2_place.odb $(call sums,$(CTS_SCRIPT) flow/scan_order.tcl $(FLOW_SDC)) $(TIMING_SETTINGS) \
    $(SUMS)/settings_clock.sha256
	$(call run_pnr,$(CTS_SCRIPT),$(LOGS)/4_1_cts.log)

$(BUILD_DIR)/5_1_route.odb: $(BUILD_DIR)/4_1_cts.odb $(call sums,flow/route.tcl $(FLOW_SDC)) $(TIMING_SETTINGS) \
    $(SUMS)/settings_routing.sha256
	$(call run_pnr,flow/route.tcl,$(LOGS)/5_1_route.log)

$(BUILD_DIR)/5_2_eco.odb: $(BUILD_DIR)/5_1_route.odb $(call sums,flow/eco.tcl $(FLOW_SDC)) $(TIMING_SETTINGS) \
    $(SUMS)/settings_routing.sha256 $(SUMS)/settings_eco.sha256
	$(call run_pnr,flow/eco.tcl,$(LOGS)/5_2_eco.log)

# the final database, DEF and netlist, the drop estimate, and the GDS
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FINAL_DIR)/fde.odb: $(BUILD_DIR)/5_2_eco.odb $(call sums,flow/final.tcl $(FLOW_SDC)) $(TIMING_SETTINGS) \
    $(SUMS)/settings_routing.sha256 $(SUMS)/settings_supply.sha256
	@mkdir -p $(FINAL_DIR)
	$(call run_pnr,flow/final.tcl,$(LOGS)/6_final.log)

$(FINAL_DIR)/fde.def $(FINAL_DIR)/fde.v: $(FINAL_DIR)/fde.odb ;

# the technology file names the LEF files from the DEF's folder, or the
# stream loses its vias
$(FINAL_DIR)/fde.gds: $(FINAL_DIR)/fde.def
	$(call run_klayout_tech,$(FINAL_DIR)/klayout.lyt,$(FINAL_DIR),$(LAYOUT_LEFS))
	$(call run_stream,$<,$@,$(FINAL_DIR)/klayout.lyt,$(LOGS)/6_gds.log)

$(BUILD_DIR)/fde_routed.png: $(FINAL_DIR)/fde.def $(call sums,flow/picture_routed.tcl)
	$(call run_picture,flow/picture_routed.tcl,$(LOGS)/picture_routed.log)
	convert $(BUILD_DIR)/fde_routed_full.png -resize 800x -colors 64 $@

# every unit in its own colour; the copy is reduced to the drawn colours
# and their blends, because a quantized palette merged the small units'
# colours into their neighbours'
$(BUILD_DIR)/fde_units.png: $(FINAL_DIR)/fde.def $(call sums,scripts/unit_picture.py)
	python3 scripts/unit_picture.py --def $< --out $(BUILD_DIR)/fde_units_full.png \
	  --palette $(BUILD_DIR)/fde_units_palette.png $(LAYOUT_LEFS) > $(LOGS)/picture_units.log
	convert $(BUILD_DIR)/fde_units_full.png -resize 1600x +dither -remap $(BUILD_DIR)/fde_units_palette.png -strip $@

# one line a stage, from the stages' figures
STAGES = 3_2_place 4_1_cts 5_1_global_route 5_1_route 5_2_eco_before 5_2_eco 6_final

$(BUILD_DIR)/reports/summary.txt: $(FINAL_DIR)/fde.odb scripts/stage_summary.py
	python3 scripts/stage_summary.py $(BUILD_DIR)/reports $(STAGES) > $@
	@cat $@

# skew of the core clock at every corner, macro clock pins included, and
# the port registers' spread about the mean; SKEW_DB names another stage
CLOCK_SKEW_LIMIT ?= 80
PORT_SPREAD_LIMIT ?= 30
SKEW_DB ?= $(FINAL_DIR)/fde.odb

clock-skew: $(SKEW_DB)
	@mkdir -p $(BUILD_DIR)/reports
	CLOCK_SKEW_DB=$(SKEW_DB) CLOCK_SKEW_REPORT=$(BUILD_DIR)/reports/clock_skew.txt \
	  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT) \
	  $(call run_pnr,scripts/clock_skew.tcl,$(LOGS)/clock_skew.log)
	@cat $(BUILD_DIR)/reports/clock_skew.txt

# worst paths of the final layout, one corner a session: excerpts in
# runs/worst_paths.txt, full reports in reports/paths_*
PATHS_FILE = runs/worst_paths.txt
PATHS_CORNERS = slow fast
PATHS_EXCERPTS = $(foreach corner,$(PATHS_CORNERS),$(BUILD_DIR)/reports/worst_paths_$(corner).txt)

paths: $(FINAL_DIR)/fde.odb
	@mkdir -p $(BUILD_DIR)/reports
	@rm -f $(PATHS_EXCERPTS)
	@for corner in $(PATHS_CORNERS); do \
	  echo "worst paths at $$corner"; \
	  PATHS_CORNER=$$corner PATHS_EXCERPT=$(BUILD_DIR)/reports/worst_paths_$$corner.txt \
	    $(call run_pnr,scripts/worst_paths.tcl,$(LOGS)/paths_$$corner.log) || exit 1; \
	done
	{ echo "Generated by 'make paths' (scripts/worst_paths.tcl) on the final layout, at commit $$(git describe --always --dirty); do not edit."; \
	  echo; cat $(PATHS_EXCERPTS); } > $(PATHS_FILE).tmp
	mv $(PATHS_FILE).tmp $(PATHS_FILE)
	@cat $(PATHS_FILE)

# leakage of a layout by flavour and kind of cell at TT and SS, one
# corner a session; the RVT libraries are read too, so that a layout
# with RVT cells can be reported
LEAKAGE_DB ?= $(FINAL_DIR)/fde.odb
LEAKAGE_SPEF_DIR ?= $(BUILD_DIR)/handoff
LEAKAGE_DIR ?= $(BUILD_DIR)/reports/leakage
LEAKAGE_CORNERS = typical slow

leakage-report:
	@mkdir -p $(LEAKAGE_DIR)
	@rm -f $(LEAKAGE_DIR)/summary.txt $(foreach corner,$(LEAKAGE_CORNERS),$(LEAKAGE_DIR)/leakage_$(corner).tsv)
	@for corner in $(LEAKAGE_CORNERS); do \
	  echo "leakage at $$corner"; \
	  RVT_LIBS=1 LEAKAGE_DB=$(LEAKAGE_DB) LEAKAGE_CORNER=$$corner LEAKAGE_SPEF=$(LEAKAGE_SPEF_DIR)/fde_$$corner.spef \
	    LEAKAGE_OUT=$(LEAKAGE_DIR)/leakage_$$corner.tsv \
	    $(call run_pnr,scripts/leakage_report.tcl,$(LEAKAGE_DIR)/leakage_$$corner.log) || exit 1; \
	done
	python3 scripts/leakage_summary.py $(foreach corner,$(LEAKAGE_CORNERS),$(LEAKAGE_DIR)/leakage_$(corner).tsv) \
	  > $(LEAKAGE_DIR)/summary.txt.tmp
	mv $(LEAKAGE_DIR)/summary.txt.tmp $(LEAKAGE_DIR)/summary.txt
	@cat $(LEAKAGE_DIR)/summary.txt

# power of a sign-off run by unit, by kind of cell and at each memory
# clock pin, from its power and activity tables
POWER_SIGNOFF_DIR ?= build/signoff/fde_eco
POWER_REPORT ?= $(BUILD_DIR)/reports/power_report.txt
POWER_LIMITS ?= signoff/fde.limits.toml
POWER_DESIGN ?= design.json
POWER_NEEDS ?=

power-report:
	@rm -f $(POWER_REPORT)
	python3 scripts/power_report.py --signoff $(POWER_SIGNOFF_DIR) --limits $(POWER_LIMITS) --design $(POWER_DESIGN) \
	  $(if $(POWER_NEEDS),--needs $(POWER_NEEDS)) \
	  --out $(POWER_REPORT) $(LAYOUT_LEFS) $(RVT_LEF)

# hand-off views: GDS, LEF, a Liberty view for each mode and corner, SPEF
# for each corner, the netlist and the constraints of each mode, for
# release 1.0's layout and for that of the leakage recovery:
# $(call handoff_rules,BUILD,ENV)
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
handoff_files = $(1)/handoff/fde.gds $(1)/handoff/fde.v $(1)/handoff/fde.lef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/fde_$(mode)_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/fde_$(corner).spef)

define handoff_rules
$(1)/handoff/fde.gds $(1)/handoff/fde.v: $(1)/handoff/%: $(1)/final/%
	@mkdir -p $(1)/handoff
	cp $$< $$@

$(1)/handoff/fde.lef: $(1)/final/fde.odb $(call sums,flow/handoff.tcl $(SDC_FILE))
	@mkdir -p $(1)/handoff $(1)/logs
	$(2) BUILD_DIR=$(1) HANDOFF_MODE=func $(call run_pnr,flow/handoff.tcl,$(1)/logs/handoff_func.log)
	$(2) BUILD_DIR=$(1) HANDOFF_MODE=shift $(call run_pnr,flow/handoff.tcl,$(1)/logs/handoff_shift.log)

# the views are timed without the ports' driving cells
$(1)/handoff/fde_views.sdc: $(SDC_FILE)
	@mkdir -p $(1)/handoff
	grep -v '^ *set_driving_cell' $$< > $$@

# one mode and one corner a session; the func session extracts the
# corner's SPEF, which the shift session reads
$(1)/handoff/fde_func_%.lib: $(1)/final/fde.odb $(1)/handoff/fde_views.sdc $(call sums,flow/handoff_timing.tcl)
	@mkdir -p $(1)/logs
	$(2) BUILD_DIR=$(1) HANDOFF_MODE=func HANDOFF_CORNER=$$* \
	  $(call run_pnr,flow/handoff_timing.tcl,$(1)/logs/handoff_func_$$*.log)

$(1)/handoff/fde_%.spef: $(1)/handoff/fde_func_%.lib ;

$(1)/handoff/fde_shift_%.lib: $(1)/final/fde.odb $(1)/handoff/fde_views.sdc $(1)/handoff/fde_%.spef \
    $(call sums,flow/handoff_timing.tcl)
	$(2) BUILD_DIR=$(1) HANDOFF_MODE=shift HANDOFF_CORNER=$$* \
	  $(call run_pnr,flow/handoff_timing.tcl,$(1)/logs/handoff_shift_$$*.log)
endef

handoff: $(call handoff_files,$(BUILD_DIR))
$(eval $(call handoff_rules,$(BUILD_DIR),))

# the hand-off folder read back alone, as the chip reads it, with the
# kit's technology LEF and Liberty; HANDOFF_CHECK_FLAGS="--replace
# lef=FILE" reads another file in place of a view
HANDOFF_CHECK_FLAGS ?=
HANDOFF_CHECK_WORK ?= $(BUILD_DIR)/handoff_check

handoff-check:
	python3 scripts/handoff_check.py --dir $(HANDOFF_DIR) --work $(HANDOFF_CHECK_WORK) --threads $(THREADS) \
	  $(HANDOFF_CHECK_FLAGS)

# files that the placement and stitching stages write beside their database
$(BUILD_DIR)/3_2_place.v $(BUILD_DIR)/3_2_place.def: $(BUILD_DIR)/3_2_place.odb ;
$(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/3_1_scan_stitch.odb ;
$(BUILD_DIR)/scan_chains_ordered.txt: $(BUILD_DIR)/4_1_cts.odb ;

# checks of the placed design
PLACED_DEF = $(BUILD_DIR)/3_2_place.def

check-floorplan: $(BUILD_DIR)/3_2_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(SETTINGS) --outline $(BUILD_DIR)/outline.txt \
	  --scan --synchronizers $(SYNCHRONIZERS)

slvt-share: $(BUILD_DIR)/3_2_place.odb
	python3 scripts/slvt_share.py $(PLACED_DEF)

equivalence: $(BUILD_DIR)/equivalence/passed

$(BUILD_DIR)/equivalence/passed: $(BUILD_DIR)/3_2_place.odb $(SUMS)/rtl_files.txt $(call sums,$(RTL_FILES) $(EQUIV_SCRIPTS))
	@rm -f $@
	$(call run_equivalence,$(BUILD_DIR)/3_2_place.v,$(BUILD_DIR)/synth,$(BUILD_DIR)/equivalence)
	touch $@

# constraints and taps of the placed design, before routing
early: $(BUILD_DIR)/3_2_place.odb
	signoff run signoff/fde.toml --early $(PLACED_DEF) --out build/signoff/early

# synthesis through global placement with its checks; a stage stops on
# a constraint that finds nothing, an unconstrained endpoint or a supply
# pin off the grid
ci-flow: $(BUILD_DIR)/3_2_place.odb
	$(MAKE) check-floorplan slvt-share equivalence

clean:
	rm -rf $(BUILD_DIR)

# tests of the model, the units and the block
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# tests of the project's scripts on small inputs written by the tests
script-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_drc_windows.py tests/test_memory_ratios.py tests/test_layer_plan_check.py

UNIT_TESTS = $(sort $(wildcard tests/unit/*.py))

unit:
	@for test in $(UNIT_TESTS); do echo "== $$test"; python3 $$test || exit 1; done

reset-sim: $(SIM_DIR)/reset/reset.log
	@tail -2 $<

bench:
	signoff run signoff/fde.toml --only lock,design,bench --out build/signoff/bench

# what continuous integration runs: every step, then the count of those
# that passed and failed, with each step's time
CHECK_STEPS = model-test script-test mends-reset-sim signoff-function lockstep-mends mends-bench mends-bench-1.4 \
  mends-ci-flow mends-scan-sim mends-early

# three lanes run side by side, each in the order above: the function
# sign-off, the steps that share the placed netlist or its simulation
# cells, and the rest. The RTL copies are built before them, since the
# lanes read them and their rules empty the folders first.
CHECK_SHARED = words-rtl mends-rtl
CHECK_SIGNOFF = $(filter signoff-%,$(CHECK_STEPS))
CHECK_LAYOUT = $(filter %-reset-sim %-ci-flow %-scan-sim %-early,$(CHECK_STEPS))
CHECK_OTHERS = $(filter-out $(CHECK_SIGNOFF) $(CHECK_LAYOUT),$(CHECK_STEPS))
CHECK_LOGS = build/ci

signoff-function:
	signoff run signoff/fde_mends.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

check:
	@MAKE="$(MAKE)" scripts/check_steps.sh $(CHECK_LOGS) "$(CHECK_STEPS)" "$(CHECK_SHARED)" \
	  "$(CHECK_SIGNOFF)" "$(CHECK_LAYOUT)" "$(CHECK_OTHERS)"

# cells, registers and area of each unit and of each FFT stage, from
# synthesis with the hierarchy kept
UNIT_SIZES_DIR = $(BUILD_DIR)/unit_sizes

unit-sizes:
	@mkdir -p $(UNIT_SIZES_DIR)/units $(UNIT_SIZES_DIR)/stages
	$(call run_unit_sizes,$(UNIT_SIZES_DIR)/units,units)
	$(call run_unit_sizes,$(UNIT_SIZES_DIR)/stages,stages)
	@cat $(UNIT_SIZES_DIR)/units/unit_sizes.txt

# release 1.1 against a later release in one simulation: the current RTL
# is elaborated with its modules renamed, the other from GATED_RTL_DIR,
# and every transfer at the ports must match in the same cycle
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_SCENARIOS ?= training sync ready corereset ringreset status reference mix
LOCKSTEP_SEED ?= 1
LOCKSTEP_THREADS ?= 1
LOCKSTEP_ACTIVITY ?= 0
GATED_RTL_DIR ?= build/rtl_gated
GATED_RTL_FILES = $(sort $(wildcard $(GATED_RTL_DIR)/*.sv))
LOCKSTEP_BENCH = $(if $(filter 1,$(LOCKSTEP_ACTIVITY)),+define+GATE_ACTIVITY tests/lockstep/fde_gate_activity.sv) \
  tests/lockstep/fde_lockstep_tb.sv
LOCKSTEP_BINARY = $(LOCKSTEP_DIR)/obj/fde_lockstep_tb

$(LOCKSTEP_DIR)/base_rtl/files.f: $(RTL_FILES) scripts/rename_modules.py
	python3 scripts/rename_modules.py --prefix base_ --out $(dir $@) $(RTL_FILES)
	ls $(dir $@)*.sv > $@

$(LOCKSTEP_DIR)/gated_files.txt: FORCE
	@test -n "$(GATED_RTL_DIR)" || { echo "lockstep: GATED_RTL_DIR is not set"; exit 1; }
	@test -f $(GATED_RTL_DIR)/fde.sv || { echo "lockstep: no fde.sv in $(GATED_RTL_DIR)"; exit 1; }
	@mkdir -p $(dir $@)
	@echo $(GATED_RTL_FILES) $(LOCKSTEP_BENCH) | cmp -s - $@ || echo $(GATED_RTL_FILES) $(LOCKSTEP_BENCH) > $@

# both releases start from zero in every register without a reset, so
# that state no reset reaches is alike in the two
$(LOCKSTEP_BINARY): $(LOCKSTEP_DIR)/base_rtl/files.f $(LOCKSTEP_DIR)/gated_files.txt $(GATED_RTL_FILES) $(SIM_MODELS) \
    $(KIT_CELLS) $(filter-out +define+%,$(LOCKSTEP_BENCH))
	@mkdir -p $(LOCKSTEP_DIR)/obj
	verilator --binary --timing -j 4 --threads $(LOCKSTEP_THREADS) -MAKEFLAGS OPT_FAST=-O2 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign 0 --x-initial 0 --timescale 1ns/1ps --top-module fde_lockstep_tb -Mdir $(LOCKSTEP_DIR)/obj \
	  -o fde_lockstep_tb $(KIT_CELLS) $(SIM_MODELS) -f $(LOCKSTEP_DIR)/base_rtl/files.f $(GATED_RTL_FILES) \
	  $(LOCKSTEP_BENCH) > $(LOCKSTEP_DIR)/compile.log 2>&1 || { tail -30 $(LOCKSTEP_DIR)/compile.log; exit 1; }

# one run a scenario, four at a time; a bench built with
# LOCKSTEP_ACTIVITY=1 counts the clock gates' open edges when
# LOCKSTEP_FLAGS="+activity" is given, which needs the gated RTL's names
LOCKSTEP_FLAGS ?=
LOCKSTEP_JOBS ?= 4

lockstep: $(LOCKSTEP_BINARY)
	python3 tests/lockstep/run_scenarios.py --binary $(LOCKSTEP_BINARY) --logs $(LOCKSTEP_DIR)/logs --jobs $(LOCKSTEP_JOBS) \
	  --seed $(LOCKSTEP_SEED) --flags "$(LOCKSTEP_FLAGS)" $(LOCKSTEP_SCENARIOS)

slvt-share-final: $(FINAL_DIR)/fde.odb
	python3 scripts/slvt_share.py $(FINAL_DIR)/fde.def

# one place-and-route script on the built databases, outside the stages;
# the faults that the checks must catch are planted with it
pnr-script:
	@mkdir -p $(LOGS)
	$(call run_pnr,$(SCRIPT),$(LOGS)/$(basename $(notdir $(SCRIPT))).log)

# leakage recovery: flavour swaps on release 1.0's routed database, in a
# build folder of its own, then its GDS, hand-off views and checks
ECO_DIR = $(BUILD_DIR)_eco
ECO_FINAL = $(ECO_DIR)/final
RVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
RVT_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

eco-layout: $(ECO_FINAL)/fde.gds

$(ECO_DIR)/cell_leakage.tsv: scripts/cell_leakage.py
	@mkdir -p $(ECO_DIR)
	python3 scripts/cell_leakage.py --platform $(PLATFORM_DIR) --out $@

# the swaps, then setup and hold at SS and FF, one corner a session; the
# swaps are timed in the modes that ECO_MODES names
ECO_MODES ?= func shift

# the swaps, then setup and hold at SS and FF, one corner a session
$(ECO_FINAL)/fde.odb: $(FINAL_DIR)/fde.odb $(HANDOFF_DIR)/fde_slow.spef $(HANDOFF_DIR)/fde_fast.spef \
    $(ECO_DIR)/cell_leakage.tsv $(call sums,flow/leakage_eco.tcl flow/leakage_check.tcl $(FLOW_SDC)) \
    $(TIMING_SETTINGS) $(SUMS)/settings_leakage.sha256
	@mkdir -p $(ECO_DIR)/logs
	RVT_LIBS=1 ECO_DIR=$(ECO_DIR) ECO_MODES="$(ECO_MODES)" $(call run_pnr,flow/leakage_eco.tcl,$(ECO_DIR)/logs/leakage_eco.log)
	@cat $(ECO_DIR)/reports/leakage_eco_figures.txt
	$(call leakage_check,$@,after)

# timing of a layout in each mode at SS and FF: $(call leakage_check,DB,NAME)
leakage_check = for mode in func shift; do for corner in slow fast; do \
	  RVT_LIBS=1 CHECK_DB=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$(HANDOFF_DIR)/fde_$$corner.spef \
	    CHECK_OUT=$(ECO_DIR)/reports/check_$(2)_$${mode}_$$corner.txt \
	    $(call run_pnr,flow/leakage_check.tcl,$(ECO_DIR)/logs/check_$(2)_$${mode}_$$corner.log) || exit 1; \
	  cat $(ECO_DIR)/reports/check_$(2)_$${mode}_$$corner.txt; \
	done; done

$(ECO_FINAL)/fde.def $(ECO_FINAL)/fde.v: $(ECO_FINAL)/fde.odb ;

$(ECO_FINAL)/fde.gds: LAYOUT_LEFS += $(RVT_LEF)
$(ECO_FINAL)/fde.gds: CELL_GDS += $(RVT_GDS)
$(ECO_FINAL)/fde.gds: $(ECO_FINAL)/fde.def
	$(call run_klayout_tech,$(ECO_FINAL)/klayout.lyt,$(ECO_FINAL),$(LAYOUT_LEFS))
	$(call run_stream,$<,$@,$(ECO_FINAL)/klayout.lyt,$(ECO_DIR)/logs/6_gds.log)

eco-handoff: $(call handoff_files,$(ECO_DIR))
$(eval $(call handoff_rules,$(ECO_DIR),RVT_LIBS=1))

# the recovery's views read back as the chip reads them; its LEF must
# equal release 1.0's but for the RVT implant obstructions that the
# abstract gains with the RVT cells
eco-handoff-check: eco-handoff $(HANDOFF_DIR)/fde.lef
	python3 scripts/lef_compare.py $(HANDOFF_DIR)/fde.lef $(ECO_DIR)/handoff/fde.lef --ignore-layers RVTN RVTP
	$(MAKE) handoff-check HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_CHECK_WORK=$(ECO_DIR)/handoff_check

# skew, scan flush, reset, SLVT share and leakage on the recovery's layout
eco-checks: eco-clock-skew slvt-share-eco $(ECO_FINAL)/fde.v $(BUILD_DIR)/scan_chains_ordered.txt \
    $(call handoff_files,$(BUILD_DIR)) $(call handoff_files,$(ECO_DIR))
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_FINAL)/fde.v SCAN_CHAINS=$(BUILD_DIR)/scan_chains_ordered.txt \
	  SCAN_DIR=$(ECO_DIR)/scan
	$(MAKE) reset-sim-netlist RESET_NETLIST=$(ECO_FINAL)/fde.v RESET_NETLIST_DIR=$(ECO_DIR)/reset
	$(call leakage_check,$(FINAL_DIR)/fde.odb,before)
	$(MAKE) leakage-report LEAKAGE_DB=$(FINAL_DIR)/fde.odb LEAKAGE_DIR=$(ECO_DIR)/reports/leakage_before
	$(MAKE) leakage-report LEAKAGE_DB=$(ECO_FINAL)/fde.odb LEAKAGE_SPEF_DIR=$(ECO_DIR)/handoff \
	  LEAKAGE_DIR=$(ECO_DIR)/reports/leakage_after

# the final netlist of the recovery's layout, the one written into the
# hand-off views (after the clock tree, hold and repair buffers, the
# router's repairs, the ECO stage and the swaps to RVT), proved equal to
# the RTL with the libraries of all three flavours; only a proof passes
.PHONY: eco-equivalence eco-equivalence-fault eco-equivalence-fault-deep
eco-equivalence: $(ECO_DIR)/equivalence/passed

$(ECO_DIR)/equivalence/passed: $(ECO_DIR)/handoff/fde.v $(SUMS)/rtl_files.txt \
    $(call sums,$(RTL_FILES) $(EQUIV_SCRIPTS))
	@rm -f $@
	$(call run_equivalence_flavours,$(ECO_DIR)/handoff/fde.v,$(BUILD_DIR)/synth,$(ECO_DIR)/equivalence)
	touch $@

# the same proof on a copy of that netlist with one gate's function
# changed: passes only when the proof finds the difference (exit 1); a
# proof, no answer or a crash fails. eco-equivalence-fault inverts the
# D input of the first output register of the soft values;
# eco-equivalence-fault-deep turns an AND of the datapath into an OR,
# which the proof has not decided within its budget (a listed miss)
equiv_fault = mkdir -p $(2)/net; \
	python3 tests/faults/change_gate.py $(ECO_DIR)/handoff/fde.v $(2)/net/fde.v $(1) && \
	{ $(call run_equivalence_flavours,$(2)/net/fde.v,$(BUILD_DIR)/synth,$(2)/work) \
	  && status=0 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "planted fault found: the proof exits 1"; \
	else echo "FAIL: the proof on the planted fault exits $$status, not 1"; exit 1; fi; }

# the inverter ahead of one register made a buffer; the recovery may have
# swapped it to RVT (release 1.4: EQUIV_FAULT_FLAVOUR=R)
EQUIV_FAULT_FLAVOUR ?= L
eco-equivalence-fault: $(ECO_DIR)/handoff/fde.v
	$(call equiv_fault,--register 'u_hold.soft_data[0]$$_DFF_P_' --cell INVx1_ASAP7_75t_$(EQUIV_FAULT_FLAVOUR) \
	  --to BUFx2_ASAP7_75t_$(EQUIV_FAULT_FLAVOUR),$(ECO_DIR)/equivalence_fault)

eco-equivalence-fault-deep: $(ECO_DIR)/handoff/fde.v
	$(call equiv_fault,--cell AND2x2_ASAP7_75t_R --to OR2x2_ASAP7_75t_R,$(ECO_DIR)/equivalence_fault_deep)

# worst paths of the recovery's final layout, read with the RVT views
.PHONY: eco-paths words-paths
eco-paths: $(ECO_FINAL)/fde.odb
	RVT_LIBS=1 $(MAKE) -o $(ECO_FINAL)/fde.odb paths BUILD_DIR=$(ECO_DIR) PATHS_FILE=$(PATHS_FILE)

eco-clock-skew: $(ECO_FINAL)/fde.odb
	@mkdir -p $(ECO_DIR)/reports
	RVT_LIBS=1 CLOCK_SKEW_DB=$(ECO_FINAL)/fde.odb CLOCK_SKEW_REPORT=$(ECO_DIR)/reports/clock_skew.txt \
	  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT) \
	  $(call run_pnr,scripts/clock_skew.tcl,$(ECO_DIR)/logs/clock_skew.log)
	@cat $(ECO_DIR)/reports/clock_skew.txt

slvt-share-eco: $(ECO_FINAL)/fde.odb
	python3 scripts/slvt_share.py $(ECO_FINAL)/fde.def

# release 1.2, activity gating: the patch in eco/ applies to a copy of
# rtl/, which is laid out afresh in a build folder of its own with
# release 1.1's floorplan, trunk, grid and scan plan; release 1.1's
# leakage recovery then runs on its routed database
RELEASE_RTL = $(sort $(wildcard rtl/*.sv))
GATED_PATCH = eco/activity_gating.patch
GATED_RTL_DIR ?= build/rtl_gated
GATED_BUILD = build/fde_gated
GATED_ECO = $(GATED_BUILD)_eco
# release 1.1's outline has 292 rows, which the gated netlist's larger
# area would otherwise grow by one
GATED_MAKE = $(MAKE) BUILD_DIR=$(GATED_BUILD) RTL_FILES="$$(cat $(GATED_RTL_DIR)/files.txt)" \
  CTS_SCRIPT=flow/cts_gated.tcl SIM_DIR=$(GATED_BUILD)/sim ECO_MODES=func FLOORPLAN_ROWS=292

$(GATED_RTL_DIR)/files.txt: $(RELEASE_RTL) $(GATED_PATCH)
	rm -rf $(GATED_RTL_DIR)
	mkdir -p $(GATED_RTL_DIR)
	cp $(RELEASE_RTL) $(GATED_RTL_DIR)/
	patch --quiet --no-backup-if-mismatch --forward -p2 -d $(GATED_RTL_DIR) < $(GATED_PATCH)
	echo $(GATED_RTL_DIR)/*.sv > $@

.PHONY: gated-rtl gated-layout gated-eco-layout
gated-rtl: $(GATED_RTL_DIR)/files.txt

gated-layout: $(GATED_RTL_DIR)/files.txt
	$(GATED_MAKE) layout handoff

gated-eco-layout: gated-layout
	$(GATED_MAKE) eco-layout eco-handoff

# the project's own checks of release 1.2: skew, SLVT share, scan flush,
# reset on its RTL and its netlist, leakage, equivalence of the placed
# netlist, the hand-off views read back, and the lockstep comparison
# with release 1.1
.PHONY: gated-checks gated-reset-sim lockstep-gated gated-ci-flow gated-scan-sim gated-early
gated-checks: gated-eco-layout
	$(GATED_MAKE) eco-checks reset-sim equivalence
	$(GATED_MAKE) handoff-check HANDOFF_DIR=$(GATED_ECO)/handoff HANDOFF_CHECK_WORK=$(GATED_ECO)/handoff_check
	$(MAKE) lockstep-gated

# the lockstep comparison on a fresh copy of the patched RTL
lockstep-gated: gated-rtl
	$(MAKE) lockstep GATED_RTL_DIR=$(GATED_RTL_DIR)

# what continuous integration runs of release 1.2: synthesis through
# placement with its checks, the scan flush of the placed netlist, and
# the sign-off's early checks on the placed DEF
gated-ci-flow: gated-rtl
	$(GATED_MAKE) ci-flow

gated-scan-sim: gated-rtl
	$(GATED_MAKE) scan-sim SCAN_DIR=$(GATED_BUILD)/scan

gated-early: gated-ci-flow
	signoff run signoff/fde_gated.toml --early $(GATED_BUILD)/3_2_place.def --out build/signoff/early

gated-reset-sim: gated-rtl
	$(GATED_MAKE) reset-sim

# the workload run's timeline under the locked testbench (a probe bound
# into the design), and the power windows held to it
WINDOW_DIR ?= build/power_window
WINDOW_RTL ?= $(RTL_FILES)
WINDOW_LINE ?= signoff/power_line.toml
WINDOW_IDLE ?= signoff/power_idle.toml
WINDOW_PROBE = tests/power_window/fde_window_probe.sv

.PHONY: power-window
$(WINDOW_DIR)/obj/fde_tb: $(WINDOW_RTL) $(SIM_MODELS) $(KIT_CELLS) tb/fde_tb.sv $(WINDOW_PROBE)
	@mkdir -p $(WINDOW_DIR)
	verilator --binary --timing -j 8 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module fde_tb -Mdir $(WINDOW_DIR)/obj -o fde_tb $(KIT_CELLS) $(SIM_MODELS) $(WINDOW_RTL) tb/fde_tb.sv \
	  $(WINDOW_PROBE) > $(WINDOW_DIR)/compile.log 2>&1 || { tail -30 $(WINDOW_DIR)/compile.log; exit 1; }

$(WINDOW_DIR)/workload.log: $(WINDOW_DIR)/obj/fde_tb
	$< +test=workload +seed=1 +period_ns=0.888 > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

power-window: $(WINDOW_DIR)/workload.log
	python3 scripts/power_window.py --log $< --period-ns 0.888 --case-config tests/cases/workload/config.hex \
	  $(foreach config,$(WINDOW_LINE),--line $(config)) --idle $(WINDOW_IDLE) --needs $(WINDOW_DIR)/needs.json

# power and static drop of each release's layout on the line-rate and
# idle windows (POWER_WINDOWS=whole for the whole run): one-off runs of
# the power and ir checks, each with its own folder; make -j2
# power-windows runs two at a time
POWER_RELEASES = 1.0 1.1 1.2 1.3
POWER_WINDOWS = line idle
power_vars_1.0 = -D design=design.json -D layout=build/fde/final -D synth=build/fde/synth/fde.v
power_vars_1.1 = -D design=design.json -D layout=build/fde_eco/final -D synth=build/fde/synth/fde.v
power_vars_1.2 = -D design=design_gated.json -D layout=build/fde_gated_eco/final -D synth=build/fde_gated/synth/fde.v
power_vars_1.3 = -D design=design_words.json -D layout=build/fde_words_eco/final -D synth=build/fde_words/synth/fde.v
POWER_WINDOW_RUNS = $(foreach release,$(POWER_RELEASES),$(foreach window,$(POWER_WINDOWS),power-$(window)-$(release)))

.PHONY: power-windows $(POWER_WINDOW_RUNS)
power-windows: $(POWER_WINDOW_RUNS)

$(POWER_WINDOW_RUNS): power-%:
	signoff run signoff/power_$(word 1,$(subst -, ,$*)).toml --only power,ir -j 4 \
	  -D release=$(word 2,$(subst -, ,$*)) $(power_vars_$(word 2,$(subst -, ,$*))) \
	  --out build/signoff/power_$(subst -,_,$*)

# release 1.3: memory access per word, a second patch applied after the
# activity gating's to its own copy of the RTL, laid out in release 1.2's
# floorplan with its settings, then the leakage recovery on it
WORDS_PATCH = eco/word_access.patch
WORDS_RTL_DIR ?= build/rtl_words
WORDS_BUILD = build/fde_words
WORDS_ECO = $(WORDS_BUILD)_eco
WORDS_MAKE = $(MAKE) BUILD_DIR=$(WORDS_BUILD) RTL_FILES="$$(cat $(WORDS_RTL_DIR)/files.txt)" \
  CTS_SCRIPT=flow/cts_gated.tcl SIM_DIR=$(WORDS_BUILD)/sim ECO_MODES=func FLOORPLAN_ROWS=292 GRID_M5_PATCH=1

$(WORDS_RTL_DIR)/files.txt: $(RELEASE_RTL) $(GATED_PATCH) $(WORDS_PATCH)
	rm -rf $(WORDS_RTL_DIR)
	mkdir -p $(WORDS_RTL_DIR)
	cp $(RELEASE_RTL) $(WORDS_RTL_DIR)/
	patch --quiet --no-backup-if-mismatch --forward -p2 -d $(WORDS_RTL_DIR) < $(GATED_PATCH)
	patch --quiet --no-backup-if-mismatch --forward -p2 -d $(WORDS_RTL_DIR) < $(WORDS_PATCH)
	echo $(WORDS_RTL_DIR)/*.sv > $@

.PHONY: words-rtl words-layout words-eco-layout words-checks words-reset-sim lockstep-words words-ci-flow \
  words-scan-sim words-early words-power-window
words-rtl: $(WORDS_RTL_DIR)/files.txt

words-layout: $(WORDS_RTL_DIR)/files.txt
	$(WORDS_MAKE) layout handoff

words-eco-layout: words-layout
	$(WORDS_MAKE) eco-layout eco-handoff

# the project's own checks of release 1.3, as for release 1.2, the proof
# of the final netlist and its planted fault, the power windows held to
# the workload run on its RTL, and the grid's M5 patches against the
# deck's rule M5.W.3
words-checks: words-eco-layout
	$(WORDS_MAKE) eco-checks reset-sim equivalence eco-equivalence eco-equivalence-fault
	$(WORDS_MAKE) handoff-check HANDOFF_DIR=$(WORDS_ECO)/handoff HANDOFF_CHECK_WORK=$(WORDS_ECO)/handoff_check
	$(MAKE) lockstep-words words-power-window
	python3 scripts/m5_patch_check.py $(WORDS_ECO)/final/fde.def

lockstep-words: words-rtl
	$(MAKE) lockstep GATED_RTL_DIR=$(WORDS_RTL_DIR) LOCKSTEP_DIR=build/lockstep_words

words-power-window: words-rtl
	$(MAKE) power-window WINDOW_RTL="$$(cat $(WORDS_RTL_DIR)/files.txt)" WINDOW_LINE="signoff/fde_words.toml signoff/power_line.toml"

words-ci-flow: words-rtl
	$(WORDS_MAKE) ci-flow

words-scan-sim: words-rtl
	$(WORDS_MAKE) scan-sim SCAN_DIR=$(WORDS_BUILD)/scan

words-early: words-ci-flow
	signoff run signoff/fde_words.toml --early $(WORDS_BUILD)/3_2_place.def --out build/signoff/early_words

words-paths: words-rtl
	$(WORDS_MAKE) eco-paths PATHS_FILE=runs/worst_paths_words.txt

words-reset-sim: words-rtl
	$(WORDS_MAKE) reset-sim

# release 1.3's final GDS through the sign-off's DRC deck on further
# draws of the die's windows: each run of the drc check holds the GDS to
# the database and runs the deck on a draw of 52 of the die's 256 windows
# of 10 um, the default draw or another one for each seed. The draws run
# three at a time at four cores each; the window script reads which
# windows each draw ran on, prints each draw's verdict and fails while a
# window of the die has not been run. The seeds after the default are
# those that scripts/drc_seed_screen.py found to add windows.
DRC_DRAWS = default $(foreach seed,$(DRC_DRAW_SEEDS),seed$(seed))
DRC_DRAW_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12 24 29 77 87 13 28 15 20 25 27 71 85 152 224 581 169 345 585 1009 1135
DRC_DRAW_JOBS = 3
DRC_DRAW_CORES = 4
DRC_DRAW_DIR ?= build/signoff/drc_words
DRC_CONFIG ?= signoff/fde_words.toml
DRC_GDS ?= $(WORDS_ECO)/final/fde.gds

.PHONY: words-drc-draws words-drc-windows
words-drc-draws:
	$(MAKE) -j $(DRC_DRAW_JOBS) $(foreach draw,$(DRC_DRAWS),$(DRC_DRAW_DIR)/$(draw).log)
	$(MAKE) words-drc-windows

words-drc-windows:
	python3 scripts/drc_windows.py --die 319.68 79.92 --window 10 $(foreach draw,$(DRC_DRAWS),$(DRC_DRAW_DIR)/$(draw))

$(DRC_DRAW_DIR)/%.log: $(DRC_GDS)
	@mkdir -p $(DRC_DRAW_DIR)
	signoff run $(DRC_CONFIG) --only drc $(if $(filter seed%,$*),--seed $(patsubst seed%,%,$*)) \
	  -j $(DRC_DRAW_CORES) --out $(DRC_DRAW_DIR)/$* > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

# release 1.3.1: release 1.3's layout, unchanged, under constraints that
# time the memories by corner: constraints/memory_corners.sdc, read after
# constraints/fde.sdc, with SDC_CORNER naming the corner. Its layout is a
# copy of release 1.3's final one; its hand-off views are written afresh,
# a Liberty view and an SDC for each mode and corner, one a session
CORNERS_BUILD ?= build/fde_corners
CORNERS_HANDOFF ?= $(CORNERS_BUILD)/handoff
CORNERS_LEF ?= $(WORDS_ECO)/handoff/fde.lef
CORNERS_SDC = constraints/fde.sdc constraints/memory_corners.sdc
CORNERS_LAYOUT = fde.odb fde.def fde.v fde.gds
CORNERS_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(CORNERS_HANDOFF)/fde_$(mode)_$(corner).lib $(CORNERS_HANDOFF)/fde_$(mode)_$(corner).sdc))
CORNERS_ENV = BUILD_DIR=$(CORNERS_BUILD) RVT_LIBS=1

.PHONY: signoff-1.3 signoff-1.3.1 corners-layout corners-layout-check corners-handoff corners-handoff-check corners-checks \
  memory-ratios corners-timing
corners-layout: words-eco-layout
	@mkdir -p $(CORNERS_BUILD)/final
	@for file in $(CORNERS_LAYOUT); do \
	  cmp -s $(WORDS_ECO)/final/$$file $(CORNERS_BUILD)/final/$$file || cp $(WORDS_ECO)/final/$$file $(CORNERS_BUILD)/final/$$file; \
	done

corners-handoff: corners-layout
	$(MAKE) corner-views

.PHONY: corner-views
corner-views:
	$(MAKE) $(CORNERS_HANDOFF)/fde.gds $(CORNERS_HANDOFF)/fde.v $(CORNERS_HANDOFF)/fde.lef $(CORNERS_VIEWS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(CORNERS_HANDOFF)/fde_$(corner).spef)

# the layout and its abstract are release 1.3's
$(CORNERS_HANDOFF)/fde.gds $(CORNERS_HANDOFF)/fde.v: $(CORNERS_HANDOFF)/%: $(CORNERS_BUILD)/final/%
	@mkdir -p $(CORNERS_HANDOFF)
	cp $< $@

$(CORNERS_HANDOFF)/fde.lef: $(CORNERS_LEF)
	@mkdir -p $(CORNERS_HANDOFF)
	cp $< $@

# the constraints as the chip reads them, and those that the Liberty
# views are timed with, without the ports' driving cells
$(CORNERS_HANDOFF)/fde_constraints.sdc: $(CORNERS_SDC)
	@mkdir -p $(CORNERS_HANDOFF)
	cat $(CORNERS_SDC) > $@

$(CORNERS_HANDOFF)/fde_views.sdc: $(CORNERS_SDC)
	@mkdir -p $(CORNERS_HANDOFF)
	{ grep -v '^ *set_driving_cell' constraints/fde.sdc; cat constraints/memory_corners.sdc; } > $@

$(CORNERS_HANDOFF)/fde_func_%.lib: $(CORNERS_BUILD)/final/fde.odb $(CORNERS_HANDOFF)/fde_views.sdc flow/handoff_timing.tcl
	@mkdir -p $(CORNERS_BUILD)/logs
	$(CORNERS_ENV) SDC_CORNER=$* HANDOFF_MODE=func HANDOFF_CORNER=$* \
	  $(call run_pnr,flow/handoff_timing.tcl,$(CORNERS_BUILD)/logs/handoff_func_$*.log)

$(CORNERS_HANDOFF)/fde_%.spef: $(CORNERS_HANDOFF)/fde_func_%.lib ;

$(CORNERS_HANDOFF)/fde_shift_%.lib: $(CORNERS_BUILD)/final/fde.odb $(CORNERS_HANDOFF)/fde_views.sdc \
    $(CORNERS_HANDOFF)/fde_%.spef flow/handoff_timing.tcl
	$(CORNERS_ENV) SDC_CORNER=$* HANDOFF_MODE=shift HANDOFF_CORNER=$* \
	  $(call run_pnr,flow/handoff_timing.tcl,$(CORNERS_BUILD)/logs/handoff_shift_$*.log)

$(CORNERS_HANDOFF)/fde_func_%.sdc: $(CORNERS_HANDOFF)/fde_constraints.sdc $(CORNERS_HANDOFF)/fde_%.spef \
    flow/handoff_corner_sdc.tcl
	$(CORNERS_ENV) SDC_CORNER=$* HANDOFF_MODE=func HANDOFF_CORNER=$* \
	  $(call run_pnr,flow/handoff_corner_sdc.tcl,$(CORNERS_BUILD)/logs/handoff_sdc_func_$*.log)

$(CORNERS_HANDOFF)/fde_shift_%.sdc: $(CORNERS_HANDOFF)/fde_constraints.sdc $(CORNERS_HANDOFF)/fde_%.spef \
    flow/handoff_corner_sdc.tcl
	$(CORNERS_ENV) SDC_CORNER=$* HANDOFF_MODE=shift HANDOFF_CORNER=$* \
	  $(call run_pnr,flow/handoff_corner_sdc.tcl,$(CORNERS_BUILD)/logs/handoff_sdc_shift_$*.log)

# the views read back alone, as the chip reads them, an SDC for each mode
# and corner
corners-handoff-check: corners-handoff
	$(MAKE) handoff-check HANDOFF_DIR=$(CORNERS_HANDOFF) HANDOFF_CHECK_WORK=$(CORNERS_BUILD)/handoff_check \
	  HANDOFF_CHECK_FLAGS=--sdc-by-corner

# the kit's corner ratios, from its Liberty, equal to the committed table
# and to the ratios that the constraints take
MEMORY_RATIOS = scripts/memory_ratios.txt

memory-ratios:
	@mkdir -p build
	python3 scripts/memory_ratios.py --lib-dir $(PLATFORM_DIR)/lib/NLDM --out build/memory_ratios.txt \
	  --check-sdc constraints/memory_corners.sdc > /dev/null
	diff $(MEMORY_RATIOS) build/memory_ratios.txt && echo "memory ratios: the committed table is the kit's"

# release 1.3's final layout timed by group in each mode at SS, TT and FF,
# with the flat memory derate (before) and by corner (after), one mode
# and corner a session: figures and worst paths in runs/memory_timing_1.3.1.txt
MEMORY_TIMING_FILE ?= runs/memory_timing_1.3.1.txt
MEMORY_TIMING_RELEASE ?= 1.3
MEMORY_TIMING_TARGET ?= corners-timing
MEMORY_TIMING_DIR = $(CORNERS_BUILD)/memory_timing
MEMORY_TIMING_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

corners-timing: corners-handoff
	$(MAKE) memory-timing

.PHONY: memory-timing
memory-timing:
	$(MAKE) corners-timing-runs
	python3 scripts/memory_timing.py --dir $(MEMORY_TIMING_DIR) --runs $(MEMORY_TIMING_RUNS) \
	  --release $(MEMORY_TIMING_RELEASE) --target $(MEMORY_TIMING_TARGET) \
	  --commit "$$(git describe --always --dirty)" > $(MEMORY_TIMING_FILE).tmp
	mv $(MEMORY_TIMING_FILE).tmp $(MEMORY_TIMING_FILE)
	@cat $(MEMORY_TIMING_FILE)

# the six sessions side by side, two threads each
.PHONY: corners-timing-runs
corners-timing-runs: THREADS = 2
corners-timing-runs:
	@rm -rf $(MEMORY_TIMING_DIR) && mkdir -p $(MEMORY_TIMING_DIR)
	@for run in $(MEMORY_TIMING_RUNS); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  MEMORY_TIMING_DB=$(CORNERS_BUILD)/final/fde.odb MEMORY_TIMING_MODE=$$mode MEMORY_TIMING_CORNER=$$corner \
	    MEMORY_TIMING_SPEF=$(CORNERS_HANDOFF)/fde_$$corner.spef MEMORY_TIMING_OUT=$(MEMORY_TIMING_DIR)/$$run.txt \
	    MEMORY_TIMING_PATHS=$(MEMORY_TIMING_DIR)/paths_$$run.txt $(CORNERS_ENV) \
	    $(call run_pnr,scripts/memory_timing.tcl,$(MEMORY_TIMING_DIR)/$$run.log) & \
	done; wait
	@for run in $(MEMORY_TIMING_RUNS); do grep -q "memory timing done" $(MEMORY_TIMING_DIR)/$$run.log \
	  || { echo "memory timing: the session $$run did not finish"; tail -5 $(MEMORY_TIMING_DIR)/$$run.log; exit 1; }; done

# release 1.3.1's layout is release 1.3's final one, byte for byte: its
# DEF, netlist and database, and its GDS as streamed in this build; a
# file that differs or is missing fails. CORNERS_START names another
# release 1.3 folder to compare with
CORNERS_START ?= $(WORDS_ECO)/final

corners-layout-check: corners-layout
	@for file in $(CORNERS_LAYOUT); do \
	  test -f $(CORNERS_START)/$$file && test -f $(CORNERS_BUILD)/final/$$file \
	    || { echo "FAIL: $$file missing"; exit 1; }; \
	  cmp -s $(CORNERS_START)/$$file $(CORNERS_BUILD)/final/$$file \
	    || { echo "FAIL: $(CORNERS_BUILD)/final/$$file differs from $(CORNERS_START)/$$file"; exit 1; }; \
	  echo "$$file $$(sha256sum < $(CORNERS_BUILD)/final/$$file | cut -c1-16) equal to $(CORNERS_START)/$$file"; \
	done

# release 1.3.1's own checks: its layout against release 1.3's, the
# ratios, timing by group before and after, the views read back
corners-checks: corners-layout
	$(MAKE) corners-layout-check memory-ratios corners-timing corners-handoff-check

# release 1.3 alone, with its own checks, its sign-off and its DRC draws
signoff-1.3: words-eco-layout
	$(MAKE) words-checks
	signoff run signoff/fde_words.toml
	$(MAKE) words-drc-draws

# release 1.3.1 alone, on release 1.3's layout
signoff-1.3.1: corners-layout
	$(MAKE) corners-checks
	signoff run signoff/fde_corners.toml

# release 1.4: the layer plan, the supply on M8 and M9 alone. Release
# 1.3's RTL laid out afresh in its floorplan on the grid of GRID_PDN, with
# the memories timed by corner at every stage (MEMORY_CORNERS=1), then the
# leakage recovery on it. The trial runs of the grid build in folders of
# their own:
#   make grid-layout GRID_BUILD=build/grid_run10 GRID_PDN=flow/pdn_stacks.tcl
#   make grid-drop GRID_BUILD=build/grid_run10 GRID_RUN=run10
GRID_BUILD ?= build/fde_grid
GRID_ECO = $(GRID_BUILD)_eco
GRID_PDN ?= flow/pdn_grid.tcl
GRID_RUN ?= fde_grid
GRID_RTL_DIR ?= $(WORDS_RTL_DIR)
GRID_MAKE = $(MAKE) BUILD_DIR=$(GRID_BUILD) RTL_FILES="$$(cat $(GRID_RTL_DIR)/files.txt)" \
  CTS_SCRIPT=flow/cts_gated.tcl SIM_DIR=$(GRID_BUILD)/sim ECO_MODES=func FLOORPLAN_ROWS=292 GRID_M5_PATCH=1 \
  PDN_SCRIPT=$(GRID_PDN) MEMORY_CORNERS=1
GRID_VIEWS_BUILD ?= build/fde_grid_views
GRID_VIEWS = CORNERS_BUILD=$(GRID_VIEWS_BUILD) CORNERS_HANDOFF=$(GRID_VIEWS_BUILD)/handoff CORNERS_LEF=$(GRID_ECO)/handoff/fde.lef
GRID_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: grid-layout grid-eco-layout grid-bumps grid-bumps-check grid-drop grid-checks grid-reset-sim grid-handoff \
  grid-handoff-check grid-timing grid-drc-draws layer-plan layer-plan-1.3 signoff-1.4
grid-layout: words-rtl
	$(GRID_MAKE) layout handoff

grid-eco-layout: grid-layout
	$(GRID_MAKE) eco-layout eco-handoff

# feed points: each bump of the array on the nearest point of its net's
# M9 in the final DEF, and the sign-off's power and ir checks on them
grid-bumps: $(GRID_BUILD)/final/bumps.toml
$(GRID_BUILD)/final/bumps.toml: $(GRID_BUILD)/final/fde.def scripts/bump_points.py
	python3 scripts/bump_points.py $< --toml $@ --table $(GRID_BUILD)/final/bumps.txt
	@cat $(GRID_BUILD)/final/bumps.txt

grid-drop: grid-bumps
	signoff run signoff/grid_trial.toml --only power,ir -j $(THREADS) -D run=$(GRID_RUN) \
	  -D layout=$(GRID_BUILD)/final -D bumps=$(GRID_BUILD)/final/bumps.toml --out build/signoff/drop_$(GRID_RUN)

# release 1.4's feed points, committed in its configuration, are those of
# its final layout
GRID_BUMPS ?= signoff/fde_grid_bumps.toml

grid-bumps-check: grid-eco-layout
	python3 scripts/bump_points.py $(GRID_ECO)/final/fde.def --toml $(GRID_ECO)/bumps.toml --table $(GRID_ECO)/bumps.txt
	grep -v '^#' $(GRID_BUMPS) > $(GRID_ECO)/bumps_committed.toml
	grep -v '^#' $(GRID_ECO)/bumps.toml > $(GRID_ECO)/bumps_built.toml
	diff $(GRID_ECO)/bumps_committed.toml $(GRID_ECO)/bumps_built.toml \
	  && echo "bumps: the committed feed points are the final layout's"

# no supply shape on M3 to M7 beyond the landing pads of via stacks
layer-plan: grid-eco-layout
	python3 scripts/layer_plan_check.py $(GRID_ECO)/final/fde.def $(foreach lef,$(GRID_LEFS),--lef $(lef)) \
	  --report $(GRID_ECO)/reports/layer_plan.txt

# release 1.3's grid, with its M7 risers, must fail it (exit 1)
layer-plan-1.3: words-eco-layout
	python3 scripts/layer_plan_check.py $(WORDS_ECO)/final/fde.def $(foreach lef,$(GRID_LEFS),--lef $(lef)) \
	  --report $(WORDS_ECO)/reports/layer_plan.txt; test $$? -eq 1
	grep -q "^layer plan: FAIL" $(WORDS_ECO)/reports/layer_plan.txt && echo "layer plan: release 1.3 fails, as it must"

grid-reset-sim: words-rtl
	$(GRID_MAKE) reset-sim

# views by mode and corner, one session each, written in a folder of
# their own on a copy of the final layout, and the memory groups by
# corner (runs/memory_timing_1.4.txt)
grid-handoff: grid-eco-layout
	@mkdir -p $(GRID_VIEWS_BUILD)/final
	@for file in $(CORNERS_LAYOUT); do \
	  cmp -s $(GRID_ECO)/final/$$file $(GRID_VIEWS_BUILD)/final/$$file || cp $(GRID_ECO)/final/$$file $(GRID_VIEWS_BUILD)/final/$$file; \
	done
	$(MAKE) corner-views $(GRID_VIEWS)

grid-handoff-check: grid-handoff
	$(MAKE) handoff-check HANDOFF_DIR=$(GRID_VIEWS_BUILD)/handoff HANDOFF_CHECK_WORK=$(GRID_VIEWS_BUILD)/handoff_check \
	  HANDOFF_CHECK_FLAGS=--sdc-by-corner

GRID_RELEASE ?= 1.4
GRID_TIMING_TARGET ?= grid-timing

grid-timing: grid-handoff
	$(MAKE) memory-timing $(GRID_VIEWS) MEMORY_TIMING_FILE=runs/memory_timing_$(GRID_RELEASE).txt \
	  MEMORY_TIMING_RELEASE=$(GRID_RELEASE) MEMORY_TIMING_TARGET=$(GRID_TIMING_TARGET)

# release 1.4's own checks, as release 1.3's, with the layer plan, the
# feed points and the memory groups by corner; the RTL is release 1.3's,
# so its lockstep comparison and power window stand
grid-checks: grid-eco-layout
	$(GRID_MAKE) eco-checks reset-sim equivalence eco-equivalence eco-equivalence-fault EQUIV_FAULT_FLAVOUR=R
	$(MAKE) grid-handoff-check grid-timing layer-plan grid-bumps-check
	python3 scripts/m5_patch_check.py $(GRID_ECO)/final/fde.def

# release 1.4's final GDS through the DRC deck on further draws. Its
# windows inside memories hold less signal wire than release 1.3's, so
# the seeds were screened again on it (scripts/drc_seed_screen.py): these
# are the fewest of 396 screened seeds that together draw every window
GRID_DRC_DRAW_SEEDS = 1135 3024 1009 29 3826 3512 5 27 3707 3916 3520 3025 3022 3200 24 28 152 3311 3102 3702 4

grid-drc-draws:
	$(MAKE) words-drc-draws DRC_CONFIG=signoff/fde_grid.toml DRC_GDS=$(GRID_ECO)/final/fde.gds \
	  DRC_DRAW_DIR=build/signoff/drc_grid DRC_DRAW_SEEDS="$(GRID_DRC_DRAW_SEEDS)"

# release 1.4 alone, with its own checks, its sign-off and its DRC draws
signoff-1.4: grid-eco-layout
	$(MAKE) grid-checks
	signoff run signoff/fde_grid.toml
	$(MAKE) grid-drc-draws

# the sign-off's drop of a run as pictures (runs/drop_RUN_NET.png), on a
# scale of 0 to 25 mV with the net's bumps marked
DROP_DIR = build/signoff/drop_$(GRID_RUN)/ir
VDD_BUMPS = 9.16 10 9.16 50 49.16 10 49.16 50 89.16 10 89.16 50 \
  129.16 10 129.16 50 169.16 10 169.16 50 209.16 10 209.16 50 \
  249.16 10 249.16 50 289.16 10 289.16 50
VSS_BUMPS = 34.16 30 34.16 70 74.16 30 74.16 70 114.16 30 114.16 70 \
  154.16 30 154.16 70 194.16 30 194.16 70 234.16 30 234.16 70 \
  274.16 30 274.16 70 314.16 30 314.16 70

.PHONY: drop-map
drop-map:
	python3 scripts/drop_map.py $(DROP_DIR)/VDD.voltage.csv --supply 0.7 --die 319.68 79.92 --scale-mv 25 \
	  --bumps $(VDD_BUMPS) --out runs/drop_$(GRID_RUN)_VDD.png
	python3 scripts/drop_map.py $(DROP_DIR)/VSS.voltage.csv --supply 0 --die 319.68 79.92 --scale-mv 25 \
	  --bumps $(VSS_BUMPS) --out runs/drop_$(GRID_RUN)_VSS.png

# release 1.5: release 1.4 with two mends of its RTL, patches applied after
# release 1.3's to their own copy: a clear for each monitor, and the
# settings of each block in flight held from its start. It is laid out
# afresh as release 1.4 was, in release 1.4's floorplan on the same grid,
# through release 1.4's targets in folders of its own
MENDS_PATCHES = eco/monitor_clears.patch eco/block_settings.patch
MENDS_RTL_DIR ?= build/rtl_mends
MENDS_BUILD = build/fde_mends
MENDS_ECO = $(MENDS_BUILD)_eco
MENDS_VARS = GRID_BUILD=$(MENDS_BUILD) GRID_RTL_DIR=$(MENDS_RTL_DIR) GRID_VIEWS_BUILD=build/fde_mends_views \
  GRID_RELEASE=1.5 GRID_TIMING_TARGET=mends-timing

$(MENDS_RTL_DIR)/files.txt: $(RELEASE_RTL) $(GATED_PATCH) $(WORDS_PATCH) $(MENDS_PATCHES)
	rm -rf $(MENDS_RTL_DIR)
	mkdir -p $(MENDS_RTL_DIR)
	cp $(RELEASE_RTL) $(MENDS_RTL_DIR)/
	for patch in $(GATED_PATCH) $(WORDS_PATCH) $(MENDS_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch --forward -p2 -d $(MENDS_RTL_DIR) < $$patch || exit 1; \
	done
	echo $(MENDS_RTL_DIR)/*.sv > $@

.PHONY: mends-rtl mends-layout mends-eco-layout mends-checks mends-handoff mends-picture mends-timing mends-reset-sim mends-bench lockstep-mends \
  mends-ci-flow mends-scan-sim mends-early mends-power-window mends-bench-1.4 mends-drc-draws signoff-1.5
mends-rtl: $(MENDS_RTL_DIR)/files.txt

mends-layout: mends-rtl
	$(MAKE) grid-layout $(MENDS_VARS)

mends-eco-layout: mends-layout
	$(MAKE) grid-eco-layout $(MENDS_VARS)

# release 1.5's views by mode and corner under build/fde_mends_views/handoff
mends-handoff: mends-eco-layout
	$(MAKE) grid-handoff $(MENDS_VARS)

# release 1.5's routed layout as the README shows it; -o keeps make from
# building the base flow in the recovery's folder, whose final DEF comes
# from the recovery
mends-picture: mends-eco-layout
	$(MAKE) picture-routed BUILD_DIR=$(MENDS_ECO) RVT_LIBS=1 -o $(MENDS_ECO)/final/fde.def

mends-timing: mends-eco-layout
	$(MAKE) grid-timing $(MENDS_VARS)

mends-reset-sim: mends-rtl
	$(MAKE) grid-reset-sim $(MENDS_VARS)

# the mends' own bench on a build of its own, each case a run; MENDS_BENCH_RTL
# names another RTL folder, such as release 1.4's, which must fail it
MENDS_BENCH_RTL ?= $(MENDS_RTL_DIR)
MENDS_BENCH_DIR ?= build/mends_bench/$(notdir $(MENDS_BENCH_RTL))
MENDS_BENCH_CASES = monitor_clear line_rate short_packet

mends-bench: $(KIT_CELLS)
	@test -f $(MENDS_BENCH_RTL)/files.txt || $(MAKE) mends-rtl
	@mkdir -p $(MENDS_BENCH_DIR)
	verilator --binary --timing -j 4 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module fde_mends_tb -Mdir $(MENDS_BENCH_DIR)/obj -o fde_mends_tb $(KIT_CELLS) $(SIM_MODELS) \
	  $$(cat $(MENDS_BENCH_RTL)/files.txt) tests/mends/fde_mends_tb.sv > $(MENDS_BENCH_DIR)/compile.log 2>&1 \
	  || { tail -30 $(MENDS_BENCH_DIR)/compile.log; exit 1; }
	@failed=0; for case in $(MENDS_BENCH_CASES); do \
	  $(MENDS_BENCH_DIR)/obj/fde_mends_tb +case=$$case +period_ns=0.888 > $(MENDS_BENCH_DIR)/$$case.log 2>&1; \
	  verdict=$$(grep '^BENCH ' $(MENDS_BENCH_DIR)/$$case.log | tail -1); echo "$$case: $${verdict:-no verdict}"; \
	  test "$$verdict" = "BENCH PASS" || failed=1; \
	done; exit $$failed

# release 1.4's RTL must fail every case of the bench
mends-bench-1.4: words-rtl
	-$(MAKE) mends-bench MENDS_BENCH_RTL=$(WORDS_RTL_DIR)
	@for case in $(MENDS_BENCH_CASES); do \
	  log=build/mends_bench/$(notdir $(WORDS_RTL_DIR))/$$case.log; \
	  grep -q '^BENCH FAIL' $$log 2>/dev/null && ! grep -q '^BENCH PASS' $$log \
	    || { echo "FAIL: release 1.4's RTL does not fail the case $$case"; exit 1; }; \
	done; echo "mends bench: release 1.4's RTL fails every case, as it must"

# the lockstep reference of release 1.5 is release 1.1's RTL with the same
# two mends, since a clear of one monitor no longer clears the other; the
# patches go on with whitespace ignored, as release 1.1's port lists are
# aligned differently
MENDS_BASE_DIR ?= build/rtl_base_mends

$(MENDS_BASE_DIR)/files.txt: $(RELEASE_RTL) $(MENDS_PATCHES)
	rm -rf $(MENDS_BASE_DIR)
	mkdir -p $(MENDS_BASE_DIR)
	cp $(RELEASE_RTL) $(MENDS_BASE_DIR)/
	for patch in $(MENDS_PATCHES); do \
	  patch --quiet --ignore-whitespace --no-backup-if-mismatch --forward -p2 -d $(MENDS_BASE_DIR) < $$patch || exit 1; \
	done
	echo $(MENDS_BASE_DIR)/*.sv > $@

lockstep-mends: mends-rtl $(MENDS_BASE_DIR)/files.txt
	$(MAKE) lockstep GATED_RTL_DIR=$(MENDS_RTL_DIR) LOCKSTEP_DIR=build/lockstep_mends \
	  RTL_FILES="$$(cat $(MENDS_BASE_DIR)/files.txt)"

# what continuous integration runs of release 1.5, as of release 1.3
MENDS_MAKE = $(MAKE) BUILD_DIR=$(MENDS_BUILD) RTL_FILES="$$(cat $(MENDS_RTL_DIR)/files.txt)" CTS_SCRIPT=flow/cts_gated.tcl \
  SIM_DIR=$(MENDS_BUILD)/sim ECO_MODES=func FLOORPLAN_ROWS=292 GRID_M5_PATCH=1 PDN_SCRIPT=flow/pdn_grid.tcl MEMORY_CORNERS=1

mends-ci-flow: mends-rtl
	$(MENDS_MAKE) ci-flow

mends-scan-sim: mends-rtl
	$(MENDS_MAKE) scan-sim SCAN_DIR=$(MENDS_BUILD)/scan

mends-early: mends-ci-flow
	signoff run signoff/fde_mends.toml --early $(MENDS_BUILD)/3_2_place.def --out build/signoff/early_mends

mends-power-window: mends-rtl
	$(MAKE) power-window WINDOW_RTL="$$(cat $(MENDS_RTL_DIR)/files.txt)" WINDOW_DIR=build/power_window_mends \
	  WINDOW_LINE="signoff/fde_mends.toml signoff/power_line.toml"

# release 1.5's own checks, as release 1.4's, with its bench, the lockstep
# comparison with release 1.1 and the power window held to its workload run
mends-checks: mends-eco-layout
	$(MAKE) grid-checks $(MENDS_VARS)
	$(MAKE) mends-bench mends-bench-1.4 lockstep-mends mends-power-window

# release 1.5's final GDS through the DRC deck: release 1.4's seeds drew
# 249 of its 256 windows, the seven left lying in or beside memories, so
# 134 more seeds were screened on it (scripts/drc_seed_screen.py, 5000 to
# 5138 in part), and these five are the fewest that draw the seven
MENDS_DRC_DRAW_SEEDS = $(GRID_DRC_DRAW_SEEDS) 5016 5030 5034 5063 5085

mends-drc-draws:
	$(MAKE) words-drc-draws DRC_CONFIG=signoff/fde_mends.toml DRC_GDS=$(MENDS_ECO)/final/fde.gds \
	  DRC_DRAW_DIR=build/signoff/drc_mends DRC_DRAW_SEEDS="$(MENDS_DRC_DRAW_SEEDS)"

# release 1.5 alone, with its own checks, its sign-off and its DRC draws
signoff-1.5: mends-eco-layout
	$(MAKE) mends-checks
	signoff run signoff/fde_mends.toml
	$(MAKE) mends-drc-draws
