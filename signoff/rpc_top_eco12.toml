include = "signoff/rpc_top.limits.toml"
design = "designs/rpc_top_eco12.json"
patience = 4

[files]
synth = "build/rpc_top_eco12/1_synth.v"
odb = "build/rpc_top_eco12/6_final.odb"
gds = "build/rpc_top_eco12/6_final.gds"

# Release 1.2 changes the pool policy's logic on release 1.1's final
# database of revision A. Only the new cells, the logic that they leave
# without loads and the nets that they touch may differ. New registers join
# the clock tree at their siblings' leaves.
[frozen]
start = "build/rpc_top_eco/6_final.def"
keep = ["placement", "clock_tree", "pins", "outline"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["flow/constraints/rpc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rpc_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "rpc_port"
lef = "build/rpc_port_eco/views/rpc_port.lef"
gds = "build/rpc_port_eco/6_final.gds"
report = "build/signoff/rpc_port_eco/report.json"
lib = { slow = "build/rpc_port_eco/views/rpc_port_ss.lib", typical = "build/rpc_port_eco/views/rpc_port_tt.lib", fast = "build/rpc_port_eco/views/rpc_port_ff.lib" }

# AXI4-Lite: word addresses and the two responses that the slave gives
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset in address bits 1 and 0 is not read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan segments are swapped in and stitched by the flow after floorplan"

[[inserted]]
hold = { "u_port0/scan_in*" = 0 }
stage = "layout"
reason = "the flow puts each core chain's top segment between scan_in and the first partition after global placement, so u_port0's scan inputs are driven by the last top flop of their segment and no longer by scan_in"

# Reset ports: rst_n takes the west ports' 40% share, axi_rst_n the AXI budget
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "axi_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.850]

# Scan ports hold still in functional mode and shift at 10 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.189]
output_ns = [0.0, 0.189]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Shift mode keeps the functional budgets of every other port
[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "res*"
modes = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "htx_in_*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "htx_out_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# The kit's SRAM model ORs a write into the old word; the bench must see it
[[fault]]
patch = "tests/faults/or_write_model.patch"
fails = "bench"

# Release 1.1's result unit must clear the tagged flag of a VLAN ID 0 frame
[[fault]]
patch = "tests/faults/eco12_vid_test_dropped.patch"
fails = "bench"

# Each lookup must apply every mirror rule register as it stood at one edge
[[fault]]
patch = "tests/faults/eco12_split_read.patch"
fails = "bench"
