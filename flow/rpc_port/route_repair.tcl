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
# every other wire and routes only the nets without one, but it begins
# again with its first pass over the whole block: 28 nets routed again
# took the markers from 34 to 1,101 in that pass, at 10 minutes a pass.
# The repair is therefore off until the markers are fixed at their cause,
# and the markers go on to the DRC of the GDS.
set repair_rounds 0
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

# Write the database before any extraction, which drops the router's
# patches from the wires.
check_placement -verbose
check_supplies
save_stage $results 5_2_repair

# report on the extracted wires
define_process_corner -ext_model_index 0 rcx
read_extracted $results/5_2_repair.spef
report_stage $results 5_2_repair
