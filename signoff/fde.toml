include = ["signoff/fde.limits.toml", "signoff/fde_block.toml", "signoff/fde_bumps.toml", "signoff/fde_modes.toml"]
design = "design.json"

[vars]
layout = "build/fde/final"

[files]
synth = "build/fde/synth/fde.v"
def = "$layout/fde.def"
gds = "$layout/fde.gds"

# own checks on planted faults
# make is told not to remake the built files (-o), because their times in
# the copy may differ and whole stages would then run again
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
build = "python3 tests/faults/swap_to_slvt.py build/fde/final/fde.def"
command = "make -o build/fde/final/fde.odb THREADS=4 slvt-share-final"
says = "FAIL: SLVT share above the limit"
needs = ["build/fde/final/fde.def", "build/fde/final/fde.odb"]

[[fault]]                       # two delay cells on the clock pin of the smp_valid register
name = "late_clock_pin"
build = "make THREADS=4 pnr-script SCRIPT=tests/faults/late_clock_pin.tcl"
command = "make -o build/fde/final/fde.odb THREADS=4 clock-skew"
says = "from the mean, over 30"
needs = ["build/fde/final/fde.odb"]

# -W runs the simulation even where a passing log came with the build
[[fault]]                       # the ready pin register without its reset
name = "ready_without_reset"
patch = "tests/faults/ready_without_reset.patch"
command = "make -W tests/reset/fde_reset_tb.sv THREADS=4 reset-sim"
says = "RESET FAIL"
