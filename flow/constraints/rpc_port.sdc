# rpc_port timing, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]

# Hold scan shift off
# Functional mode holds scan_en at 0, so the scan flops take D and the clock
# gates follow their functional enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rpc_port_budgets.sdc]

# Scan chain ends
# The chain ends are timed at the core clock too, with the 60% boundary share,
# so the top's wire between two partitions' chains closes at 943 ps.
set_input_delay {*}$outside -max 566 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 566 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
