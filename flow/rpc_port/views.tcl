# rpc_port views for the top

source flow/lib/session.tcl
source flow/rpc_port/setup.tcl
set results $::env(FLOW_RESULTS)
set views $::env(FLOW_VIEW_DIR)
set corner $::env(FLOW_CORNER)
file mkdir $views

# Write each Liberty view in a session with its corner alone, because with
# several corners loaded every view gets the slow clock-to-output. The SDC
# leaves out the driving cells, which write_timing_model would otherwise
# count into every arc.
set ::without_driving_cell 1
set stage $::env(FLOW_STAGE)
set spef $results/${stage}_$corner.spef
set ::clock_tree_built [expr {$stage ni {3_1_global 3_place}}]
open_stage $results/$stage.odb [list $corner] $::env(FLOW_SDC)

# take the corner's extracted parasitics where the stage has them
if {[file exists $spef]} {
  read_spef $spef
  file copy -force $spef $views/${design}_$corner.spef
  puts "views: $views/${design}_$corner.spef"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

# write the abstract, netlist and constraints once, with the typical view
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: $views/$design.lef"
  foreach {source view} [list $results/$stage.v $views/$design.v $results/$stage.sdc $views/$design.sdc] {
    if {[file exists $source]} {
      file copy -force $source $view
      puts "views: $view"
    }
  }
}
