# rpc_port timing, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# Hold scan shift on
# Shift mode holds scan_en at 1, so every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# Functional pins keep their delays in ps, so their hold checks are the same
# in both modes.
source [file join [file dirname [info script]] rpc_port_budgets.sdc]

# Scan chain ends
# The chain ends keep the 60% boundary share of the 10 ns shift period.
set_input_delay {*}$outside -max 6000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
