# rpc_top ECO on the final partition views

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/backend.tcl
source flow/rpc_top/reports.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

# open the routed top with the partition's final views
read_platform {ss ff}
set_top_threads
read_partition_liberty {ss ff}
puts "open: $results/5_route.odb with views from $partition_views"
read_db $results/5_route.odb
set_dont_use $::dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
estimate_parasitics -global_routing
report_stage $results 5_2_eco_before

# route the nets of the last markers again
set report $reports/5_route_drc.rpt
set markers [count_markers $report]
puts "eco: $markers markers after detailed routing"
if {$markers > 0} {
  remove_fillers
  destroy_marker_wires $report
  set report $reports/5_2_eco_markers_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $eco_route_rounds -verbose 1
  filler_placement $fill_cells
  puts "eco: [count_markers $report] markers after routing them again"
}

# repair timing on the final views
repair_routed_timing $setup_margin $hold_margin $fill_cells $eco_route_rounds $reports/5_2_eco_drc.rpt
set markers [count_markers $reports/5_2_eco_drc.rpt]
if {$markers > 0} {
  puts "eco: WARNING $markers markers left, see $reports/5_2_eco_drc.rpt"
}
check_placement -verbose
check_supplies

# report and write
estimate_parasitics -global_routing
report_stage $results 5_2_eco
save_stage $results 5_2_eco
