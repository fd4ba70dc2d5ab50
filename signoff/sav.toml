include = "signoff/sav.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
backend = "build/backend"

[files]
synth = "$flow/synth.v"
odb = "$backend/eco.odb"
gds = "$backend/final.gds"

# the workload run's steady window gives the activity for power
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# plain-write models: the kit's start at X and OR each write into the old word
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# ports the locked budgets leave out: the stream groups in shift take their functional budgets
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lease_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "verdict_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

# clock-domain crossings, all in the control port
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
reason = "asynchronous reset pins; each enters a two-stage synchronizer in its own domain, and mgmt_rst_n also one in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_port.mgmt_req_q", "u_ctl_port.core_ack_q", "u_ctl_port.core_ready_q"]
reason = "the request, acknowledge and ready levels of the four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_port.reg_write", "u_ctl_port.reg_addr", "u_ctl_port.reg_wdata", "u_ctl_port.core_rdata_q"]
reason = "request fields held in mgmt_clk while the request level crosses, and read data held in core_clk while the acknowledge level crosses"
