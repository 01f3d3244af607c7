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
