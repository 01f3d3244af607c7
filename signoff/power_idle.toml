# power and static drop of one release's layout on the idle window of the
# workload run, configured, with the ring loading the reference
# (specification, Power workload), for one-off runs of the power and ir
# checks (make power-windows), such as
#   signoff run signoff/power_idle.toml --only power,ir -D release=1.2 \
#     -D design=design_gated.json -D layout=build/fde_gated_eco/final \
#     -D synth=build/fde_gated/synth/fde.v --out build/signoff/power_idle_1.2
include = ["signoff/fde.limits.toml", "signoff/fde_block.toml", "signoff/fde_bumps.toml", "signoff/fde_modes.toml"]
name = "power_idle_$release"
design = "$design"

[vars]
release = "1.2"
design = "design_gated.json"
layout = "build/fde_gated_eco/final"
synth = "build/fde_gated/synth/fde.v"

[files]
synth = "$synth"
def = "$layout/fde.def"
gds = "$layout/fde.gds"

[power]
from_ns = 5000
to_ns = 45000
