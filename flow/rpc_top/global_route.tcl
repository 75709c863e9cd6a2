# rpc_top global route

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/backend.tcl
source flow/rpc_top/reports.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

# open the tree with both corners and propagated clocks
read_platform {ss ff}
set_top_threads
read_partition_liberty {ss ff}
puts "open: $results/4_cts.odb"
read_db $results/4_cts.odb
set_dont_use $::dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_parasitics

# Take the tree builder's non-default rules off. The horizontal channel's
# M2, M4 and M6 are full east of the cross, and r14's tree nets with double
# spacing left it for detours of up to 260 um over the north strip. The
# partitions' trunk keeps its rule.
set rules_removed 0
foreach net [[block] getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net getSigType] eq "CLOCK" && $rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr rules_removed
  }
}
puts "grt: tree rules taken off $rules_removed clock nets"

# route on M2 to M7, the clock on M4 to M7
# Over the partitions only M6 and M7 are free, so the pass-through bus runs
# north to south there on M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-M5 $route_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# repair at global route
# Repair runs in two rounds on the routes of the round before, and each
# round is legalized and routed again from scratch. Hold repair inside an
# incremental route did not finish, because every hold buffer sent the
# router back into maze routing.
estimate_parasitics -global_routing
report_stage $results 5_1_grt_before_repair
foreach round {1 2} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  repair_shift_hold $hold_margin
  keep_in_west_strip
  detailed_placement -max_displacement {80 45}
  check_placement -verbose
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion_round$round.rpt -verbose
  estimate_parasitics -global_routing
  report_stage $results 5_1_grt_round$round
}
global_connect
check_supplies

# report the stage
estimate_parasitics -global_routing
check_constrained $reports/5_1_grt_unconstrained.txt
report_stage $results 5_1_grt
report_top_paths $results 5_1_grt

save_stage $results 5_1_grt
