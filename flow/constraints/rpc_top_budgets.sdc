# rpc_top environment and port budgets

source [file join [file dirname [info script]] rpc_environment.sdc]

# Derate the bitmap banks
# The macro has a typical view only, which every corner reads, so it gets 10%
# of derate in place of the 5% that cells with corner views get.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# West edge, descriptor ports
set descriptor_inputs [get_ports {desc?_valid desc?_data*}]
set_input_delay {*}$outside -max 380 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max 380 [get_ports desc?_ready]
set_output_delay {*}$outside -min 0 [get_ports desc?_ready]

# East edge, result ports
set_output_delay {*}$outside -max 330 [get_ports res*]
set_output_delay {*}$outside -min 0 [get_ports res*]

# North edge, pass-through input
set_input_delay {*}$outside -max 500 [get_ports htx_in_*]
set_input_delay {*}$outside -min 0 [get_ports htx_in_*]

# South edge, pass-through output
set_output_delay {*}$outside -max 470 [get_ports htx_out_*]
set_output_delay {*}$outside -min 0 [get_ports htx_out_*]

# North edge, AXI4-Lite slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 850 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 850 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
# Each reset comes from a register of the chip's reset controller on its own
# clock and enters one register here. They take the outside share of their
# neighbours: 380 ps (40%) as the descriptor ports for rst_n, and 850 ps as
# the AXI4-Lite inputs for axi_rst_n.
set_input_delay {*}$outside -max 380 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max 850 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# Scan chains by clock
# Chains 0 to 7 hold core registers and chain 8 the axi_clk registers.
set core_scan_inputs {}
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set axi_scan_input [get_ports {scan_in[8]}]
set axi_scan_output [get_ports {scan_out[8]}]
