# rpc_top release 1.2 ECO, second stage: route the change placed by
# flow/rpc_top/eco12_place.tcl, every other wire held. It writes
# 5_eco12.odb and 5_eco12.tcl, the state that the repair stage
# (flow/rpc_top/eco12.tcl) reads.

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/lib/eco_place.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/backend.tcl
source flow/rpc_top/reports.tcl
source flow/rpc_top/eco12_lib.tcl
# The change's nets run through the mouth of the channel between each pair
# of partitions, beside the policy units. With every other wire held, the
# router cleared revision A's markers to 16 in ten rounds and to 8 in
# thirteen, and then stayed between 5 and 15 to the 27th round. With new
# cells kept out of the channels (partition_keep_outs) it left 3 markers
# in 20 rounds, all beside new cells under other nets' wires; such sites
# are now taken last (place_on_fill in flow/lib/eco_place.tcl).
set eco_route_rounds 20
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports
set stage_start [clock seconds]

# Each pass runs in a session of its own (FLOW_ECO_PASS, from 0): a second
# detailed_route in the session of the first, after cells had moved,
# crashed as it wrote the access points (signal 11 in
# dbITerm::setAccessPoint). Pass 0 routes the placed change; a pass that
# leaves markers writes 5_eco12_pass_N.odb and its state for the next,
# which moves the new cells beside the markers and routes again. The pass
# that leaves none writes 5_eco12.odb and the file route_done. Four marker
# passes may follow pass 0, as many as the stage's make rule runs.
set route_pass [expr {[info exists ::env(FLOW_ECO_PASS)] ? $::env(FLOW_ECO_PASS) : 0}]
set eco_marker_passes 4
file delete $results/route_done
read_platform {ss ff}
set_top_threads
read_partition_liberty {ss ff}
if {$route_pass == 0} {
  set database $results/5_eco12_placed.odb
  set state $results/5_eco12_placed.tcl
} else {
  set database $results/5_eco12_pass_$route_pass.odb
  set state $results/5_eco12_pass_$route_pass.tcl
}
puts "open: $database with views from $partition_views"
read_db $database
source $state
set_dont_use $::dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
if {$route_pass == 0} {
  set eco_place_keep_outs [partition_keep_outs]
}

# Write the state of the next pass and stop this session.
proc next_pass {drc_report} {
  global route_pass results
  if {$route_pass >= $::eco_marker_passes} {
    error "eco12: markers left after $::eco_marker_passes passes that move the cells beside them, see $drc_report"
  }
  set next [expr {$route_pass + 1}]
  set ::marked_report $drc_report
  set ::route_time [expr {$::route_time + [clock seconds] - $::stage_start}]
  save_stage $results 5_eco12_pass_$next
  write_state $results/5_eco12_pass_$next.tcl {edits policy_before policy_before_shift place_time placed \
    routed fill_removed marked_report eco_place_keep_outs route_time}
  puts "eco12: pass $route_pass left markers, pass $next follows"
  exit
}

if {$route_pass == 0} {
  set route_time 0
  # route_change keeps the database in reports/eco_failed.odb and stops
  # when markers are left
  set first_report $reports/eco_drc.rpt
  if {[catch {route_change edits $placed $first_report} result]} {
    if {![string match "*routed with * markers*" $result]} {
      error $result
    }
    puts "eco12: $result"
    set routed [dict get $placed touched]
    set fill_removed [dict get $placed fill_removed]
    next_pass $first_report
  }
  set change $result
} else {
  set next_report $reports/eco_drc_move_$route_pass.rpt
  set moved [move_marker_cells "marker pass $route_pass" $marked_report $routed [dict get $::edits cells] \
    ECO12_FILL_M${route_pass}_ \
    $next_report]
  set routed [lsort -unique [concat $routed [dict get $moved targets]]]
  incr fill_removed [dict get $moved fill_removed]
  if {[dict get $moved markers] > 0} {
    next_pass $next_report
  }
  check_placement -verbose
  check_supplies
  set fill_added 0
  foreach inst [[block] getInsts] {
    if {[string match ECO12_FILL_* [$inst getName]]} {
      incr fill_added
    }
  }
  set change [dict create touched $routed markers 0 differing 0 \
    fill_removed $fill_removed fill_added $fill_added]
}
set route_time [expr {$route_time + [clock seconds] - $stage_start}]
save_stage $results 5_eco12
write_state $results/5_eco12.tcl {edits policy_before policy_before_shift place_time change route_time}
close [open $results/route_done w]
puts "eco12: routed in $route_time s"
