# rpc_top detailed route and fill

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/backend.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

# open the global route
read_platform {ss ff}
set_top_threads
read_partition_liberty {ss ff}
puts "open: $results/5_1_grt.odb"
read_db $results/5_1_grt.odb
set_dont_use $::dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
if {![grt::have_routes]} {
  error "route: $results/5_1_grt.odb has no global routes"
}

# Route, and stop after 15 rounds. The partition's last rounds each took
# minutes for a few markers, and the ECO stage routes their nets again.
set route_rounds 15
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $results/logs/5_route_maze.log \
  -drc_report_iter_step 5 -droute_end_iter $route_rounds -verbose 1

# count the markers left
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set channel [open $reports/5_route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "route: $markers routing markers"

# Fill every flavour. The filler placer matches each gap to the Vt of its
# neighbours, and with RVT fill alone the first route stopped on DPL-0050.
set fill_cells {}
foreach flavour $::vt_flavours {
  foreach base {FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_[vt_tag $flavour]
  }
}

# keep the routes before fill
write_db $results/5_route_unfilled.odb

# fill every gap in the rows
# Fill goes in after routing and has no metal but the rails, so it cannot
# break spacing to the new wires.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# Markers left go on to the ECO stage, which routes their nets again.
if {$markers > 0} {
  puts "route: WARNING $markers routing markers, see $reports/5_route_drc.rpt"
}
save_stage $results 5_route
