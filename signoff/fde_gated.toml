include = ["signoff/fde.limits.toml", "signoff/fde_block.toml", "signoff/fde_bumps.toml", "signoff/fde_modes.toml"]
name = "fde_gated"
design = "design_gated.json"

[vars]
layout = "build/fde_gated_eco/final"

[files]
synth = "build/fde_gated/synth/fde.v"
def = "$layout/fde.def"
gds = "$layout/fde.gds"

# the gated RTL is laid out afresh: the outline, the ports and their
# pins stay those of release 1.1
[frozen]
start = "build/fde_eco/final/fde.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "activity gating of the sections and memory clocks, laid out afresh from release 1.1's floorplan"

# at most 62 mW at TT on the workload (release 1.1: 87.75 mW)
[[goal]]
figure = "power_mw"
max = 62.0

# the cells' leakage as release 1.1's, with the memories' 1.160 mW
[[goal]]
figure = "leakage_power_mw"
max = 1.2315

# gates open without work, which no port shows: the bench attaches to
# the clock gates and macros, the only instances that keep their names in
# the mutants' flattened netlist
[[extra_bench]]
top = "fde_activity_tb"
files = ["tests/activity/fde_activity_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +ready=random", "+seed=3 +ready=stalls +stall_phase=100"]

# own checks on planted faults, pointed at release 1.2's builds
[[fault]]                       # a memory moved east of its planned region
name = "memory_off_plan"
build = "python3 tests/faults/move_memory.py --def build/fde_gated/3_2_place.def"
command = "make -o build/fde_gated/3_2_place.odb THREADS=4 BUILD_DIR=build/fde_gated check-floorplan"
says = "leaves its region 110 to 170 um of the plan"
needs = ["build/fde_gated/3_2_place.def", "build/fde_gated/3_2_place.odb"]

[[fault]]                       # a chain restitched to end on the request synchronizer's first stage
name = "chain_ends_on_synchronizer"
build = "python3 tests/faults/chain_end_on_synchronizer.py --def build/fde_gated/3_2_place.def"
command = "make -o build/fde_gated/3_2_place.odb THREADS=4 BUILD_DIR=build/fde_gated check-floorplan"
says = "ends on the synchronizer stage u_core_regs.u_req_sync.stage1_q"
needs = ["build/fde_gated/3_2_place.def", "build/fde_gated/3_2_place.odb"]

[[fault]]                       # every logic cell outside the clock tree on SLVT
name = "logic_on_slvt"
build = "python3 tests/faults/swap_to_slvt.py build/fde_gated_eco/final/fde.def"
command = "make -o build/fde_gated_eco/final/fde.odb THREADS=4 BUILD_DIR=build/fde_gated slvt-share-eco"
says = "FAIL: SLVT share above the limit"
needs = ["build/fde_gated_eco/final/fde.def", "build/fde_gated_eco/final/fde.odb"]

[[fault]]                       # two delay cells on the clock pin of the smp_valid register
name = "late_clock_pin"
build = "FAULT_DB=build/fde_gated_eco/final/fde.odb make THREADS=4 BUILD_DIR=build/fde_gated pnr-script SCRIPT=tests/faults/late_clock_pin.tcl"
command = "make -o build/fde_gated_eco/final/fde.odb THREADS=4 BUILD_DIR=build/fde_gated eco-clock-skew"
says = "from the mean, over 30"
needs = ["build/fde_gated_eco/final/fde.odb"]

[[fault]]                       # the ready pin register without its reset, under the patch
name = "ready_without_reset"
patch = "tests/faults/ready_without_reset.patch"
command = "make -W tests/reset/fde_reset_tb.sv THREADS=4 gated-reset-sim"
says = "RESET FAIL"
