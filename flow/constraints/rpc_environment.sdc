# Timing environment of both levels

# Check units
set_units -time ps -capacitance fF

# Clock uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drive every input
# Set without_driving_cell to 1 when writing a block's timing views, because
# write_timing_model counts the clock port's driving cell into every arc.
if {![info exists ::without_driving_cell] || !$::without_driving_cell} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Load every output
set_load 10 [all_outputs]
