# rpc_port routing repair

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/rpc_port/setup.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

set ::clock_tree_built 1
open_stage $results/5_route.odb {ss ff} $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route the nets of the last markers again, in rounds. The router keeps
# every other wire and routes only the nets without one.
set repair_rounds 3
set repair_route_rounds 10
set report $reports/5_route_drc.rpt
set markers [count_markers $report]
puts "route repair: $markers markers after detailed routing"
set round 0
while {$markers > 0 && $round < $repair_rounds} {
  incr round
  destroy_marker_wires $report
  set report $reports/5_2_repair_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter $repair_route_rounds -verbose 1
  set markers [count_markers $report]
  puts "route repair: round $round leaves $markers markers"
}
if {$markers > 0} {
  puts "route repair: WARNING $markers markers left, see $report"
}

# Extract the routed partition, and repair where it misses setup or hold
# at either corner. The repair times on the extracted wires, which are
# 20 to 45 ps kinder to setup than the global routes.
define_process_corner -ext_model_index 0 rcx
read_extracted $results/5_2_routed.spef
report_stage $results 5_2_routed
set worst [expr {min([lindex [corner_slack ss max] 0], [lindex [corner_slack ff min] 0])}]
if {$worst < 0} {
  repair_routed_timing $setup_margin $hold_margin $fill_cells $repair_route_rounds \
    $reports/5_2_repair_timing_drc.rpt extracted
  set markers [count_markers $reports/5_2_repair_timing_drc.rpt]
  puts "route repair: timing repair leaves $markers markers"
}

# report and write
check_placement -verbose
check_supplies
read_extracted $results/5_2_repair.spef
report_stage $results 5_2_repair
save_stage $results 5_2_repair
