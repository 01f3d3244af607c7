include = ["signoff/fde.limits.toml", "signoff/fde_block.toml", "signoff/fde_grid_bumps.toml"]
name = "fde_mends"
design = "design_mends.json"

# release 1.5: release 1.4's RTL with a clear for each monitor and the
# settings of each block in flight held from its start, laid out afresh
# as release 1.4 in its floorplan on the same grid
[vars]
layout = "build/fde_mends_eco/final"

[files]
synth = "build/fde_mends/synth/fde.v"
def = "$layout/fde.def"
gds = "$layout/fde.gds"

[[mode]]
name = "func"
sdc = ["constraints/fde.sdc", "constraints/memory_corners.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde.sdc", "constraints/memory_corners.sdc"]

# the outline, the ports and their pins stay release 1.4's
[frozen]
start = "build/fde_grid_eco/final/fde.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4's RTL with the two mends laid out afresh in its floorplan on its grid"

# power and drop on the workload run's line-rate window (specification,
# Power workload): every block start and soft value, no ring frame
[power]
from_ns = 47640
to_ns = 67390

# at most 62 mW at TT at line rate (release 1.2: 64.39 mW there)
[[goal]]
figure = "power_mw"
max = 62.0

# the cells' leakage as release 1.1's, with the memories' 1.160 mW
[[goal]]
figure = "leakage_power_mw"
max = 1.2315

# gates open without work, memory pins clocked without an access and
# words accessed by halves, which no port shows: the bench attaches to the
# clock gates and macros, the only instances that keep their names in the
# mutants' flattened netlist
[[extra_bench]]
top = "fde_activity_tb"
files = ["tests/activity/fde_activity_tb.sv"]
plusargs = ["+seed=1 +words", "+seed=2 +ready=random +words", "+seed=3 +ready=stalls +stall_phase=100 +words"]

# each monitor cleared alone, and the settings of blocks whose packet's
# set two newer syncs would have reloaded
[[extra_bench]]
top = "fde_mends_tb"
files = ["tests/mends/fde_mends_tb.sv"]
plusargs = ["+case=monitor_clear", "+case=line_rate", "+case=short_packet"]

# own checks on planted faults, pointed at release 1.5's builds
[[fault]]                       # a memory moved east of its planned region
name = "memory_off_plan"
build = "python3 tests/faults/move_memory.py --def build/fde_mends/3_2_place.def"
command = "make -o build/fde_mends/3_2_place.odb THREADS=4 BUILD_DIR=build/fde_mends check-floorplan"
says = "leaves its region 110 to 170 um of the plan"
needs = ["build/fde_mends/3_2_place.def", "build/fde_mends/3_2_place.odb"]

[[fault]]                       # a chain restitched to end on the request synchronizer's first stage
name = "chain_ends_on_synchronizer"
build = "python3 tests/faults/chain_end_on_synchronizer.py --def build/fde_mends/3_2_place.def"
command = "make -o build/fde_mends/3_2_place.odb THREADS=4 BUILD_DIR=build/fde_mends check-floorplan"
says = "ends on the synchronizer stage u_core_regs.u_req_sync.stage1_q"
needs = ["build/fde_mends/3_2_place.def", "build/fde_mends/3_2_place.odb"]

[[fault]]                       # every logic cell outside the clock tree on SLVT
name = "logic_on_slvt"
build = "python3 tests/faults/swap_to_slvt.py build/fde_mends_eco/final/fde.def"
command = "make -o build/fde_mends_eco/final/fde.odb THREADS=4 BUILD_DIR=build/fde_mends slvt-share-eco"
says = "FAIL: SLVT share above the limit"
needs = ["build/fde_mends_eco/final/fde.def", "build/fde_mends_eco/final/fde.odb"]

[[fault]]                       # two delay cells on the clock pin of the smp_valid register
name = "late_clock_pin"
build = "FAULT_DB=build/fde_mends_eco/final/fde.odb make THREADS=4 BUILD_DIR=build/fde_mends pnr-script SCRIPT=tests/faults/late_clock_pin.tcl"
command = "make -o build/fde_mends_eco/final/fde.odb THREADS=4 BUILD_DIR=build/fde_mends eco-clock-skew"
says = "from the mean, over 30"
needs = ["build/fde_mends_eco/final/fde.odb"]

[[fault]]                       # the ready pin register without its reset, under the patch
name = "ready_without_reset"
patch = "tests/faults/ready_without_reset.patch"
command = "make -W tests/reset/fde_reset_tb.sv THREADS=4 mends-reset-sim"
says = "RESET FAIL"
