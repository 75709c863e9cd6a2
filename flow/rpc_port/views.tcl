# rpc_port views for the top

source flow/lib/session.tcl
source flow/rpc_port/setup.tcl
set results $::env(FLOW_RESULTS)
set views $results/views
set corner $::env(FLOW_CORNER)
file mkdir $views

# Write each Liberty view in a session with its corner alone, because with
# several corners loaded every view gets the slow clock-to-output. The SDC
# leaves out the driving cells, which write_timing_model would otherwise
# count into every arc.
set ::without_driving_cell 1
open_stage $results/$::env(FLOW_STAGE).odb [list $corner] $::env(FLOW_SDC)
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

# write the abstract once, with the typical view
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: $views/$design.lef"
}
