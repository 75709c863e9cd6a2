include = "signoff/rpc_top.limits.toml"
design = "designs/rpc_top.json"
patience = 4

[files]
synth = "build/rpc_top/1_synth.v"
odb = "build/rpc_top/6_final.odb"
gds = "build/rpc_top/6_final.gds"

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
lef = "build/rpc_port/views/rpc_port.lef"
gds = "build/rpc_port/6_final.gds"
lib = { slow = "build/rpc_port/views/rpc_port_ss.lib", typical = "build/rpc_port/views/rpc_port_tt.lib", fast = "build/rpc_port/views/rpc_port_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan segments are swapped in and stitched by the flow after floorplan"
