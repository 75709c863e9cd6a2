include = "signoff/rpc_top.limits.toml"
design = "designs/rpc_top_eco12.json"
patience = 4

[files]
synth = "build/rpc_top_eco12/1_synth.v"
odb = "build/rpc_top_b_eco12/6_final.odb"
gds = "build/rpc_top_b_eco12/6_final.gds"

# Release 1.2 changes the pool policy's logic on release 1.1's final
# database of revision B. Only the new cells, the logic that they leave
# without loads and the nets that they touch may differ. New registers join
# the clock tree at their siblings' leaves.
[frozen]
start = "build/rpc_top_b_eco/6_final.def"
keep = ["placement", "clock_tree", "pins", "outline"]
# The edits (scripts/eco12_edits.py) rename the E6 registers that held the
# other-rule match to hold the VLAN compare, add the E6 source-MAC compare
# registers and the lookup buffer's four new bits (86 to 89) of each entry,
# and remove the cells below: the logic that the rewired matches leave
# without loads, listed as the script writes them into eco_edits.tcl.
except = [
  "g_policy*.u_policy.e6_other_match*_reg", "g_policy*.u_policy.e6_vlan_match*_reg",
  "g_policy*.u_policy.e6_smac_match*_reg", "g_policy*.u_policy.entry*[86]_reg",
  "g_policy*.u_policy.entry*[87]_reg", "g_policy*.u_policy.entry*[88]_reg",
  "g_policy*.u_policy.entry*[89]_reg",
  "place6736", "_56383_", "_56382_", "_56376_", "_56359_", "_56323_",
  "_56310_", "_56307_", "place6735", "_56481_", "_56479_", "_56478_",
  "_56476_", "_56461_", "_56401_", "place6734", "_56581_", "_56579_",
  "_56578_", "_56577_", "_56576_", "_56560_", "_56559_", "_56684_",
  "_56682_", "_56681_", "_56675_", "_56674_", "_56659_", "_56658_",
  "_56625_", "_56617_", "_56616_", "_58144_", "_58143_", "_58142_",
  "_58129_", "_58120_", "_58060_", "_58028_", "place6733", "_58239_",
  "_58238_", "_58237_", "_58198_", "_58189_", "_58165_", "_58164_",
  "_58163_", "_58338_", "_58337_", "_58336_", "_58335_", "_58334_",
  "_58317_", "_58288_", "_58287_", "_58286_", "_58430_", "_58429_",
  "_58419_", "_58411_", "_58410_", "_58406_", "_58399_", "_59739_",
  "_59738_", "_59721_", "_59716_", "_59715_", "_59698_", "_59696_",
  "_59836_", "_59835_", "_59834_", "_59833_", "_59815_", "_59794_",
  "_59782_", "_59781_", "_59927_", "_59926_", "_59925_", "_59924_",
  "_59906_", "_59905_", "_59892_", "_59878_", "place6695", "_60025_",
  "_60024_", "_60015_", "_60007_", "_59950_", "_59949_", "_61501_",
  "_61500_", "_61499_", "_61490_", "_56358_", "_61479_", "_61478_",
  "_61461_", "_61460_", "_58027_", "_61598_", "_61597_", "_61594_",
  "_61593_", "_61592_", "_58160_", "_61579_", "_61557_", "_61554_",
  "_56389_", "_56388_", "_61687_", "_61686_", "_61685_", "_61684_",
  "_61680_", "_58332_", "_56572_", "_61670_", "_61669_", "_61659_",
  "_61650_", "_56548_", "_61781_", "_61780_", "_61768_", "_56673_",
  "_61760_", "_61715_", "_61707_", "_61695_", "_56612_", "_56611_"
]
reason = "the release's netlist edits rename, add and remove these cells and registers; each new register is a clock sink at its siblings' leaves, and no other start cell may move or go"

# The plan of the change, as r40's layout of it counts: 593 cells added
# (the edits' 478 cells and 80 registers, the 16 renamed registers and the
# repair's 19 slew buffers), 154 removed (the edits' 138 and the 16 renamed
# registers under their old names), 62 existing cells resized by the repair
# (another Vt in place, or grown over the fill east of them), none moved,
# and 1,317 nets routed again (the edits' touched nets, those of the
# marker passes, the repair rounds and the nets over new cells).
[[goal]]
figure = "cells_added"
max = 593

[[goal]]
figure = "cells_removed"
max = 154

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 62

[[goal]]
figure = "nets_rerouted"
max = 1317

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

# Outline of revision B: the east edge at 405.672 um, on the manufacturing
# grid just west of 6% of revision A's width (405.674 um), so that the die
# of 405.672 by 179.28 um (72,728.9 um2) stays within 72,729 um2
[[goal]]
figure = "die_area_um2"
max = 72729

# Each lookup must apply every mirror rule register as it stood at one edge
[[fault]]
patch = "tests/faults/eco12_split_read.patch"
fails = "bench"
