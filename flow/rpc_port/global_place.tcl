# rpc_port global placement

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/scan/scan.tcl
source flow/rpc_port/setup.tcl
set results $::env(FLOW_RESULTS)

open_stage $results/2_floorplan.odb {ss ff} $::env(FLOW_SDC)

# swap in the scan flops
swap_scan_flops scan_en
connect_supplies
check_supplies

# hold the way registers in their compare channels
source flow/rpc_port/regions.tcl

# route on M2 to M5, the clock on M4 and M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Remove the synthesis buffers, because the resizer rebuilds the buffer
# trees from the placement.
remove_buffers

# place the cells, then the pins next to their cells
global_placement -skip_io -density $place_density
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -corner_avoidance [expr {2 * $core_margin}] -min_distance 2 -min_distance_in_tracks

# place timing and routability driven
global_placement -timing_driven -routability_driven -density $place_density
release_regions

# stitch the chains by location
stitch_scan_chains $scan_chains scan_in scan_out

# connect the buffers that timing-driven placement added
global_connect
check_supplies

# check the placed netlist
estimate_parasitics -placement
check_constrained $results/reports/3_1_global_unconstrained.txt
report_stage $results 3_1_global
save_stage $results 3_1_global
