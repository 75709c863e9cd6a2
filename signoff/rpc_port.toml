include = "signoff/rpc_port.limits.toml"
design = "designs/rpc_port.json"

[files]
synth = "build/rpc_port/1_synth.v"
odb = "build/rpc_port/6_final.odb"
gds = "build/rpc_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/rpc_port.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rpc_port_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after floorplan"

# Partition budgets: the registered boundary keeps 40% of the period inside
[[timing.port]]
name = "*"
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The intake keeps 190 ps from the descriptor pins, and desc_ready 189 ps
[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.753]
output_ns = [0.0, 0.754]

# Scan shift at 10 ns
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
