# rpc_port detailed routing

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/rpc_port/setup.tcl
set results $::env(FLOW_RESULTS)

set ::clock_tree_built 1
open_stage $results/5_1_grt.odb {ss ff} $::env(FLOW_SDC)
set_max_transition $clock_slew_limit -clock_path [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Fill every row before routing, so that the router sees the fill cells and
# no spacing breaks between a late cell and a wire.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# Route with the router's own threads. The first run stood at 23 markers
# from the 17th to the 21st round, so the router stops after 20 rounds.
set route_rounds 20
detailed_route -output_drc $results/reports/5_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $route_rounds -verbose 1
set channel [open $results/reports/5_route_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "route: $violations violations left"

# The technology LEF has no antenna rules, so this must find nothing.
check_antennas -report_file $results/reports/5_route_antennas.txt

# report on global-route parasitics, and write
estimate_parasitics -global_routing
check_constrained $results/reports/5_route_unconstrained.txt
report_clock_tree $results 5_route
report_stage $results 5_route

# Markers left after the last round go on to the final stage, where the
# DRC of the GDS counts them, and the ECO stage mends them.
if {$violations > 0} {
  puts "route: WARNING $violations markers left, see $results/reports/5_route_drc.rpt"
}
save_stage $results 5_route
