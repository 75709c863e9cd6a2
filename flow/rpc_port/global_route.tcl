# rpc_port global routing

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/rpc_port/setup.tcl
set results $::env(FLOW_RESULTS)

set ::clock_tree_built 1
open_stage $results/4_cts.odb {ss ff} $::env(FLOW_SDC)
set_max_transition $clock_slew_limit -clock_path [all_clocks]

# route on M2 to M5, the clock on M4 and M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route, and stop on any overflow
pin_access
global_route -congestion_report_file $results/reports/5_1_grt_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_clock_tree $results 5_1_grt_routed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/5_1_grt_congestion_repair.rpt

# The technology LEF has no antenna rules, so this must find nothing.
check_antennas -report_file $results/reports/5_1_grt_antennas.txt

# check supplies of the new cells
global_connect
check_supplies
check_placement -verbose

# report and write
estimate_parasitics -global_routing
check_constrained $results/reports/5_1_grt_unconstrained.txt
check_slvt_share $slvt_limit
report_clock_tree $results 5_1_grt
report_stage $results 5_1_grt
save_stage $results 5_1_grt
