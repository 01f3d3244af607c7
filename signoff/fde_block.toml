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

[[mutants.keep]]
module = "fde_clock_gate"
reason = "the kit's clock-gate cell holds its enable in a latch while the clock is high, which a plain reading of the cell loses"

[[retimed]]
registers = ["u_weight_calc.level_shift_s*", "u_weight_calc.exponent_s*"]
reason = "synthesis joins the constant and equal bits of the weight calculator's shift and exponent pipelines, which the register check cannot pair; the flow's equivalence proof of the final netlist against the RTL covers them"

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

# port drivers, loads and the budgets that the limits leave to the implementation
[[timing.port]]                 # samples: the abutting front end's register drives a short wire
name = "smp_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]                 # ready: a weak edge from the demodulator's far side
name = "soft_ready"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]                 # soft values: the demodulator's input register next door
name = "soft_*"
modes = ["func"]
load_ff = 3

[[timing.port]]                 # ring to the neighbouring nodes
name = "ring_in*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out*"
modes = ["func"]
load_ff = 10

[[timing.port]]                 # ring reset, on the ring clock
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]                 # core reset and scan, a third of the core period
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 5

[[timing.port]]                 # clock roots
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]                 # shift: every port on clk, 4 ns of 10
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "soft_ready"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 5

[[timing.port]]
name = "soft_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 3

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
