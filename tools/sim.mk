# simulation: four-state runs poppy, two-state runs Verilator

SIM_DIR ?= build/sim
KIT_CELLS = $(SIM_DIR)/kit_cells_lvt.v
SIM_MODELS = $(sort $(wildcard tb/models/*.sv))

$(KIT_CELLS): scripts/kit_cells_lvt.sh
	scripts/kit_cells_lvt.sh $@

# four-state reset check: no control output unknown after reset, ready low throughout
$(SIM_DIR)/reset/reset.log: $(RTL_FILES) $(SIM_MODELS) $(KIT_CELLS) tests/reset/fde_reset_tb.sv
	@mkdir -p $(dir $@)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(KIT_CELLS) tests/reset/fde_reset_tb.sv > $(SIM_DIR)/reset/files.f
	poppy sim -f $(SIM_DIR)/reset/files.f --top fde_reset_tb -nospecify --seed 1 > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	grep -q '^RESET PASS$$' $@.tmp
	mv $@.tmp $@

# scan shift on a stitched netlist: every chain flushed from X in four
# states, macro enables low throughout
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(BUILD_DIR)/3_2_place.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SCAN_SEED ?= 1

.PHONY: scan-sim

$(SCAN_DIR)/netlist_cells.v: $(KIT_CELLS) scripts/netlist_sim_cells.sh
	scripts/netlist_sim_cells.sh $(KIT_CELLS) $@

# the chain list is read again at every run, since SCAN_CHAINS may name an older file
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_MODELS) $(SCAN_DIR)/netlist_cells.v tests/scan/fde_scan_tb.sv
	python3 scripts/scan_chains_sv.py $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh
	printf '%s\n' $(SCAN_NETLIST) $(SIM_MODELS) $(SCAN_DIR)/netlist_cells.v tests/scan/fde_scan_tb.sv > $(SCAN_DIR)/files.f
	poppy sim -f $(SCAN_DIR)/files.f --top fde_scan_tb -nospecify +incdir+$(SCAN_DIR) --seed $(SCAN_SEED) \
	  --threads 2 --build-threads 2 > $(SCAN_DIR)/scan.log 2>&1; status=$$?; \
	  grep -e '^chain *[0-9]* length' -e '^chain list' -e '^macro ' -e ' passed, ' -e 'error' -e '^FATAL' $(SCAN_DIR)/scan.log | head -60; \
	  test $$status -eq 0 && grep -q '^SCAN PASS$$' $(SCAN_DIR)/scan.log

# the reset check above on a netlist of the flow with the cell models; it
# runs every time, since RESET_NETLIST may name a file older than the log
RESET_NETLIST ?= $(FINAL_DIR)/fde.v
RESET_NETLIST_DIR ?= $(SIM_DIR)/reset_netlist

.PHONY: reset-sim-netlist

$(RESET_NETLIST_DIR)/netlist_cells.v: $(KIT_CELLS) scripts/netlist_sim_cells.sh
	scripts/netlist_sim_cells.sh $(KIT_CELLS) $@

reset-sim-netlist: $(RESET_NETLIST) $(SIM_MODELS) $(RESET_NETLIST_DIR)/netlist_cells.v tests/reset/fde_reset_tb.sv
	printf '%s\n' +define+NETLIST $(RESET_NETLIST) $(SIM_MODELS) $(RESET_NETLIST_DIR)/netlist_cells.v \
	  tests/reset/fde_reset_tb.sv > $(RESET_NETLIST_DIR)/files.f
	poppy sim -f $(RESET_NETLIST_DIR)/files.f --top fde_reset_tb -nospecify --seed 1 --threads 2 --build-threads 2 \
	  > $(RESET_NETLIST_DIR)/reset.log 2>&1; status=$$?; \
	  grep -i 'error' $(RESET_NETLIST_DIR)/reset.log | head -10; grep -e ' passed, ' -e '^RESET ' $(RESET_NETLIST_DIR)/reset.log; \
	  test $$status -eq 0 && grep -q '^RESET PASS$$' $(RESET_NETLIST_DIR)/reset.log
