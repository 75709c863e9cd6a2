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

# The descriptor's PCP and DEI bits and the parser status are not read
[[allow]]
what = "unread_input"
names = ["desc_data[31]", "desc_data[30]", "desc_data[29]", "desc_data[28]", "desc_data[15]", "desc_data[14]", "desc_data[13]", "desc_data[12]", "desc_data[11]", "desc_data[10]", "desc_data[9]", "desc_data[8]"]
reason = "desc_data[31:28] (PCP and DEI) and [15:8] (parser status) are not read by the classifier; the queue manager takes them from its own copy of the descriptor"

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
