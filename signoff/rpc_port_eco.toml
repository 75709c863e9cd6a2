include = "signoff/rpc_port.limits.toml"
design = "designs/rpc_port_eco.json"

[files]
synth = "build/rpc_port_eco/1_synth.v"
odb = "build/rpc_port_eco/6_final.odb"
gds = "build/rpc_port_eco/6_final.gds"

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

# The release 1.1 ECO drops the tagged flag of a frame with VLAN ID 0. It
# starts from release 1.0's final database, and only its four new cells and
# the fill that made room for them may differ. The clock tree, every other
# cell's place, the pins and the outline stay.
[frozen]
start = "build/rpc_port/6_final.odb"
keep = ["placement", "clock_tree", "pins", "outline"]

# The plan: three AND4 cells and one AO31 cell on fill sites, and the
# twelve VLAN ID nets, the flag's net and the four new nets routed again.
# The fill that the new cells displace is mended around them and is not
# counted among the cells.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17

# The ECO's result unit must clear the tagged flag of a VLAN ID 0 frame
[[fault]]
patch = "tests/faults/eco_vid_test_dropped.patch"
fails = "bench"
