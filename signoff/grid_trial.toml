# power and static drop of a trial grid of the layer plan's fourth attempt
# (release 1.3's RTL in its floorplan, the supply on M8 and M9 alone), on
# the line-rate window of the workload run (specification, Power
# workload), with each bump fed at the nearest point of its net's M9
# (scripts/bump_points.py). For --only power,ir runs (make grid-drop):
#   signoff run signoff/grid_trial.toml --only power,ir -D run=run10 \
#     -D layout=build/grid_run10/final -D bumps=build/grid_run10/final/bumps.toml \
#     --out build/signoff/drop_run10
include = ["signoff/fde.limits.toml", "signoff/fde_block.toml", "signoff/fde_modes.toml", "$bumps"]
name = "grid_$run"
design = "design_words.json"

[vars]
run = "run10"
layout = "build/grid_run10/final"
bumps = "build/grid_run10/final/bumps.toml"

[files]
synth = "build/fde_words/synth/fde.v"
def = "$layout/fde.def"
gds = "$layout/fde.gds"

[power]
from_ns = 47640
to_ns = 67390
