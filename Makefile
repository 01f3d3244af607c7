BUILD_DIR ?= build/fde
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE = constraints/fde.sdc
SETTINGS = flow/settings.tcl
SUMS = $(BUILD_DIR)/sums
LOGS = $(BUILD_DIR)/logs

include tools/tools.mk
include tools/sim.mk

export BUILD_DIR RTL_FILES SDC_FILE
export NETLIST = $(BUILD_DIR)/synth/fde.v
export SYNCHRONIZERS = $(BUILD_DIR)/synth/synchronizers.txt

.PHONY: synth floorplan pdn scan_swap scan_stitch place picture equivalence ci-flow check-floorplan slvt-share early clean FORCE \
  check model-test unit reset-sim bench
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/2_1_floorplan.odb
pdn: $(BUILD_DIR)/2_2_pdn.odb
scan_swap: $(BUILD_DIR)/2_3_scan_swap.odb
scan_stitch: $(BUILD_DIR)/3_1_scan_stitch.odb
place: $(BUILD_DIR)/3_2_place.odb
picture: $(BUILD_DIR)/fde_place.png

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
settings_section = awk '/^\# (platform|database|floorplan|power grid|placement|scan)$$/ { section = $$2 } \
	section == "$(1)" || section == "platform" || section == "database"' $(SETTINGS)

$(SUMS)/settings_%.sha256: $(SETTINGS)
	@mkdir -p $(dir $@)
	@$(call settings_section,$*) | sha256sum | cmp -s - $@ || $(call settings_section,$*) | sha256sum > $@

sums = $(patsubst %,$(SUMS)/%.sha256,$(1))

$(NETLIST): $(SUMS)/rtl_files.txt $(call sums,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/synchronizers.tcl)
	@mkdir -p $(BUILD_DIR)/synth
	$(call run_synth,$(BUILD_DIR)/synth)
	$(call run_synchronizers,$(SYNCHRONIZERS),$(BUILD_DIR)/synth/synchronizers.log)

$(BUILD_DIR)/2_1_floorplan.odb: $(NETLIST) $(call sums,flow/floorplan.tcl $(SDC_FILE)) $(SUMS)/settings_floorplan.sha256
	@mkdir -p $(LOGS)
	$(call run_pnr,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log)

$(BUILD_DIR)/2_2_pdn.odb: $(BUILD_DIR)/2_1_floorplan.odb $(call sums,flow/pdn.tcl) $(SUMS)/settings_power.sha256
	$(call run_pnr,flow/pdn.tcl,$(LOGS)/2_2_pdn.log)

$(BUILD_DIR)/2_3_scan_swap.odb: $(BUILD_DIR)/2_2_pdn.odb $(call sums,flow/scan_swap.tcl) $(SUMS)/settings_scan.sha256
	$(call run_pnr,flow/scan_swap.tcl,$(LOGS)/2_3_scan_swap.log)

$(BUILD_DIR)/3_1_scan_stitch.odb: $(BUILD_DIR)/2_3_scan_swap.odb $(call sums,flow/scan_stitch.tcl) \
    $(SUMS)/settings_placement.sha256 $(SUMS)/settings_scan.sha256
	$(call run_pnr,flow/scan_stitch.tcl,$(LOGS)/3_1_scan_stitch.log)

$(BUILD_DIR)/3_2_place.odb: $(BUILD_DIR)/3_1_scan_stitch.odb $(call sums,flow/place.tcl $(SDC_FILE)) $(SUMS)/settings_placement.sha256
	$(call run_pnr,flow/place.tcl,$(LOGS)/3_2_place.log)

$(BUILD_DIR)/fde_place.png: $(BUILD_DIR)/3_2_place.odb $(call sums,flow/picture.tcl)
	$(call run_picture,flow/picture.tcl,$(LOGS)/picture.log)
	convert $(BUILD_DIR)/fde_place_full.png -resize 800x -colors 64 $@

# files that the placement and stitching stages write beside their database
$(BUILD_DIR)/3_2_place.v $(BUILD_DIR)/3_2_place.def: $(BUILD_DIR)/3_2_place.odb ;
$(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/3_1_scan_stitch.odb ;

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

UNIT_TESTS = $(sort $(wildcard tests/unit/*.py))

unit:
	@for test in $(UNIT_TESTS); do echo "== $$test"; python3 $$test || exit 1; done

reset-sim: $(SIM_DIR)/reset/reset.log
	@tail -2 $<

bench:
	signoff run signoff/fde.toml --only lock,design,bench --out build/signoff/bench

# what continuous integration runs
check: model-test reset-sim
	signoff run signoff/fde.toml --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) ci-flow
	$(MAKE) scan-sim
	signoff run signoff/fde.toml --early $(PLACED_DEF) --out build/signoff/early
