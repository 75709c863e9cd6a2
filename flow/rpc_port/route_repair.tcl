# rpc_port timing ECO on the routed partition

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/rpc_port/setup.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

set ::clock_tree_built 1
open_stage $results/5_route.odb {ss ff} $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# time the routed partition on its extracted wires
# Extraction drops the wires' patches, so every wire is kept aside before
# it and given back after it, and checked.
set routed_hashes [wire_hashes]
set routed_wires [keep_wires]
define_process_corner -ext_model_index 0 rcx
read_extracted $results/5_2_routed.spef
set restored [restore_wires $routed_wires {}]
if {[llength [changed_wires $routed_hashes [wire_hashes]]] != 0} {
  error "eco: wires differ from the routed database after extraction"
}
puts "eco: $restored wires given back after extraction"
report_stage $results 5_2_routed
lassign [corner_slack ss max] setup_before
lassign [corner_slack ff min] hold_before
set markers_before [count_markers $reports/5_route_drc.rpt]
puts [format "eco: routed, setup %.1f ps at SS, hold %.1f ps at FF, %d markers" \
  $setup_before $hold_before $markers_before]

# Drop the strap keep-outs before the fill goes in again. Fill keeps out of
# placement blockages, so the n-wells between two keep-outs reached no tap
# (r13: 399 wells).
foreach blockage [[block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# swap Vt for setup, which changes no wire
set eco_setup_margin 25
if {[swap_vt_for_setup $eco_setup_margin [expr {min(0.0, $hold_before)}]] != 0} {
  error "eco: the Vt swaps changed wires"
}
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage $results 5_2_swapped
lassign [corner_slack ss max] setup_swapped
lassign [corner_slack ff min] hold_swapped
puts [format "eco: after Vt swaps, setup %.1f ps at SS, hold %.1f ps at FF" $setup_swapped $hold_swapped]

# repair what is left with new and resized cells
# This ECO is kept only if its own nets route clean. Every net that it
# does not touch keeps its wiring exactly, so a marker of the detailed
# route stays where it was.
set eco_route_rounds 10
set eco_neighbour_halo 0.5
set eco_kept 0
if {$setup_swapped < 0 || $hold_swapped < 0} {
  if {[catch {repair_incremental [expr {$hold_margin / 2.0}] $fill_cells $eco_route_rounds \
      $reports/5_2_eco_drc.rpt} eco_kept]} {
    puts "eco: repair failed: $eco_kept"
    set eco_kept 0
  }
}

# keep the ECO, or the swapped database
# The router's report that belongs to the kept database goes with it.
if {$eco_kept} {
  check_placement -verbose
  check_supplies
  save_stage $results 5_2_repair
  file copy -force $reports/5_2_eco_drc.rpt $reports/5_2_repair_drc.rpt
  puts "eco: kept"
} else {
  file copy -force $results/5_2_swapped.odb $results/5_2_repair.odb
  file copy -force $reports/5_route_drc.rpt $reports/5_2_repair_drc.rpt
  puts "eco: the Vt swaps alone go on"
}
