# rpc_top timing, functional mode

# Core and AXI4-Lite clocks
# axi_clk is the core clock divided by two, with rising edges aligned, and
# the two are timed together because every transfer between them is a toggle
# and acknowledge pair.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name axi_clk -period 1886 -waveform {0 943} [get_ports axi_clk]

# Hold scan shift off
# Functional mode holds scan_en at 0, so the scan flops take D and the clock
# gates follow their functional enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rpc_top_budgets.sdc]

# Scan chain ends
# The scan pins hold still in functional operation, and these delays only keep
# their paths constrained. 20% of the period outside leaves room for the wire
# from u_port3's scan pins beside the horizontal channel to the north edge.
set_input_delay {*}$outside -max 189 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 189 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 377 $axi_scan_input
set_input_delay {*}$axi_outside -min 0 $axi_scan_input
set_output_delay {*}$axi_outside -max 377 $axi_scan_output
set_output_delay {*}$axi_outside -min 0 $axi_scan_output
