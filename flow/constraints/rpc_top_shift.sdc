# rpc_top timing, scan shift mode

# Shift clocks
# Both clocks shift at 10 ns with rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# Hold scan shift on
# Shift mode holds scan_en at 1, so every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# Functional pins keep their delays in ps, so their hold checks are the same
# in both modes.
source [file join [file dirname [info script]] rpc_top_budgets.sdc]

# Scan chain ends
# The tester drives scan_in and strobes scan_out with 40% of the shift period
# each.
set_input_delay {*}$outside -max 4000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 4000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 4000 $axi_scan_input
set_input_delay {*}$axi_outside -min 0 $axi_scan_input
set_output_delay {*}$axi_outside -max 4000 $axi_scan_output
set_output_delay {*}$axi_outside -min 0 $axi_scan_output
