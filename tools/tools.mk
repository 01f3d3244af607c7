# tools of the flow: synthesis gatesyn, place and route laypnr, pictures
# openroad, equivalence eqcheck
THREADS ?= 8
export THREADS
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_VERSION = gatesyn --version
PNR_VERSION = laypnr --version
EQCHECK_VERSION = eqcheck --version

# synthesis: $(call run_synth,OUT_DIR)
run_synth = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) > $(1)/synth.log 2>&1 \
	|| { tail -30 $(1)/synth.log; exit 1; }

# the synthesis above with the units kept, or the units and the FFT stages,
# and a table of cells by instance: $(call run_unit_sizes,OUT_DIR,units|stages)
run_unit_sizes = gatesyn --run-record $(1)/run.json tools/unit_sizes.tcl $(1) $(2) > $(1)/synth.log 2>&1 \
	|| { tail -30 $(1)/synth.log; exit 1; }

# synchronizer instances for scan stitching: $(call run_synchronizers,OUT_FILE,LOG)
run_synchronizers = gatesyn tools/synchronizers.tcl $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# place and route: $(call run_pnr,SCRIPT,LOG)
run_pnr = laypnr -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# equivalence of a netlist of the flow with the RTL: $(call run_equivalence,NETLIST,SYNTH_DIR,WORK_DIR)
EQUIV_SCRIPTS = tools/eqcheck.sh
run_equivalence = tools/eqcheck.sh $(1) $(2) $(3)
# the same with the libraries of all three flavours, for a netlist after the
# leakage swaps: $(call run_equivalence_flavours,NETLIST,SYNTH_DIR,WORK_DIR)
run_equivalence_flavours = EQCHECK_FLAVOURS="LVT SLVT RVT" tools/eqcheck.sh $(1) $(2) $(3)

# pictures from a DEF: $(call run_picture,SCRIPT,LOG)
run_picture = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }


# every tool of the flow is on the path
tool-check:
	@for tool in gatesyn laypnr eqcheck poppy; do command -v $$tool >/dev/null || { echo "missing: $$tool"; exit 1; }; done

# KLayout technology whose LEF files count from a folder: $(call run_klayout_tech,LYT,FOLDER,LEFS)
run_klayout_tech = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(1) --reference-dir $(2) --lef-files $(3)

# GDS from a DEF and the cells' layouts, cells kept as instances; the
# memories have no layout and stay empty: $(call run_stream,DEF,GDS,LYT,LOG)
run_stream = GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=fde -rd in_def=$(1) -rd in_files="$(CELL_GDS)" \
	-rd seal_file= -rd out_file=$(2) -rd tech_file=$(3) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(4) 2>&1 \
	|| { tail -30 $(4); exit 1; }
