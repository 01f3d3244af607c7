include = ["signoff/fde.limits.toml", "signoff/fde_block.toml", "signoff/fde_bumps.toml", "signoff/fde_modes.toml"]
name = "fde_eco"
design = "design.json"

[vars]
layout = "build/fde_eco/final"

[files]
synth = "build/fde/synth/fde.v"
def = "$layout/fde.def"
gds = "$layout/fde.gds"

# the recovery swaps flavours only: every metal and via, the places,
# the pins and the clock tree stay those of release 1.0
[frozen]
start = "build/fde/final/fde.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "leakage recovery by threshold-voltage swaps on the routed block of release 1.0"

# the cells' leakage at TT at most half of release 1.0's 0.143 mW, with
# the memories' 1.160 mW unchanged
[[goal]]
figure = "leakage_power_mw"
max = 1.2315

# own checks on planted faults, as for release 1.0, with those that
# read the layout pointed at the recovery's
[[fault]]                       # a memory moved east of its planned region
name = "memory_off_plan"
build = "python3 tests/faults/move_memory.py"
command = "make -o build/fde/3_2_place.odb THREADS=4 check-floorplan"
says = "leaves its region 110 to 170 um of the plan"
needs = ["build/fde/3_2_place.def", "build/fde/3_2_place.odb"]

[[fault]]                       # a chain restitched to end on the request synchronizer's first stage
name = "chain_ends_on_synchronizer"
build = "python3 tests/faults/chain_end_on_synchronizer.py"
command = "make -o build/fde/3_2_place.odb THREADS=4 check-floorplan"
says = "ends on the synchronizer stage u_core_regs.u_req_sync.stage1_q"
needs = ["build/fde/3_2_place.def", "build/fde/3_2_place.odb"]

[[fault]]                       # every logic cell outside the clock tree on SLVT
name = "logic_on_slvt"
build = "python3 tests/faults/swap_to_slvt.py build/fde_eco/final/fde.def"
command = "make -o build/fde_eco/final/fde.odb THREADS=4 slvt-share-eco"
says = "FAIL: SLVT share above the limit"
needs = ["build/fde_eco/final/fde.def", "build/fde_eco/final/fde.odb"]

[[fault]]                       # two delay cells on the clock pin of the smp_valid register
name = "late_clock_pin"
build = "FAULT_DB=build/fde_eco/final/fde.odb make THREADS=4 pnr-script SCRIPT=tests/faults/late_clock_pin.tcl"
command = "make -o build/fde_eco/final/fde.odb THREADS=4 eco-clock-skew"
says = "from the mean, over 30"
needs = ["build/fde_eco/final/fde.odb"]

[[fault]]                       # the ready pin register without its reset
name = "ready_without_reset"
patch = "tests/faults/ready_without_reset.patch"
command = "make -W tests/reset/fde_reset_tb.sv THREADS=4 reset-sim"
says = "RESET FAIL"
