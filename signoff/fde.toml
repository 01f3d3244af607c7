include = "signoff/fde.limits.toml"
design = "design.json"

[files]
synth = "build/fde/synth/fde.v"
def = "build/fde/final/fde.def"
gds = "build/fde/final/fde.gds"

[[mode]]
name = "func"
sdc = ["constraints/fde.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with scan_out tied low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req"]
reason = "four-phase request from the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.ack"]
reason = "four-phase acknowledge from the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cmd"]
reason = "command held stable by the ring while the request is up; the core captures it behind the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.resp"]
reason = "response held by the core while the acknowledge is up; the ring captures it behind the acknowledge's synchronizer"
