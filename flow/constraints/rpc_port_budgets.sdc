# rpc_port environment and port budgets

source [file join [file dirname [info script]] rpc_environment.sdc]

# Derate the SRAMs
# Both macros have a typical view only, which every corner reads, so they get
# 10% of derate in place of the 5% that cells with corner views get.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptor input
# The intake register keeps 190 ps (20%) from desc_valid and desc_data, so
# 943 - 190 = 753 ps are outside.
set descriptor_inputs [get_ports {desc_valid desc_data*}]
set_input_delay {*}$outside -max 753 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs

# Descriptor ready
# The top's path to desc1_ready and desc3_ready sets this budget:
#   943 - 380 (top output delay) - 28 (uncertainty)             535 ps
#   partition pin to port on the placed top: 160 um of M6 past
#   the west partition, a buffer at each end, the port buffer    254 to 278 ps
#   left for the partition from the top's mean clock arrival     257 ps
# The partition keeps 20% of the period (189 ps) beyond its own clock
# insertion, so 943 - 189 = 754 ps are outside, and the top's tree must
# bring the partition's insertion within 68 ps of the top's mean arrival.
set_output_delay {*}$outside -max 754 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Registered boundary
# Every other pin has a register right behind it, which keeps 40% of the
# period, so 60% (566 ps) is outside.
set registered_inputs [get_ports {rst_n mc_stall tbl_req_*}]
set_input_delay {*}$outside -max 566 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

set registered_outputs [get_ports {mc_valid mc_bin* lkp_* tbl_rsp_*}]
set_output_delay {*}$outside -max 566 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs
