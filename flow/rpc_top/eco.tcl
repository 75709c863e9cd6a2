# rpc_top ECO on the final partition views

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/backend.tcl
source flow/rpc_top/clocks.tcl
source flow/rpc_top/reports.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

# Nets within half a micron of a marker that the ECO's first routing pass
# leaves are routed again with its own nets in the second.
set eco_neighbour_halo 0.5

# Fill every flavour. The filler placer matches each gap to the Vt of its
# neighbours, and with RVT fill alone the first route stopped on DPL-0050.
set fill_cells {}
foreach flavour $::vt_flavours {
  foreach base {FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_[vt_tag $flavour]
  }
}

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

# time the routed top on its extracted wires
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
report_stage $results 5_2_eco_before
lassign [corner_slack ss max] setup_before
lassign [corner_slack ff min] hold_before
puts [format "eco: routed, setup %.1f ps at SS, hold %.1f ps at FF, %d markers" \
  $setup_before $hold_before [count_markers $reports/5_route_drc.rpt]]

# route the router's last markers again
# Detailed routing can end with a marker or two (r21's revision B: one M5
# spacing marker beside a north pin). Their nets are routed again with a
# keep-out over each marker that covers no pin of its net.
# Unless that leaves no marker, every wire is given back as routed.
set route_markers [count_markers $reports/5_route_drc.rpt]
if {$route_markers > 0} {
  set before_markers [keep_wires]
  if {[catch {reroute_markers $reports/5_route_drc.rpt $reports/5_2_markers_drc.rpt \
      [expr {2 * $eco_route_rounds}] 0.3} left]} {
    puts "eco: routing the router's markers again failed: $left"
    set left -1
  }
  if {$left == 0} {
    puts "eco: the router's $route_markers markers routed clean"
    restore_wires $before_markers [dict keys $before_markers]
  } else {
    set restored [restore_wires $before_markers {}]
    puts "eco: routing the router's $route_markers markers again left $left, $restored wires given back"
    if {[llength [changed_wires $routed_hashes [wire_hashes]]] != 0} {
      error "eco: wires differ from the routed database after giving them back"
    }
  }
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

# hold in the shift mode
# The scan paths' hold is timed with the shift mode's SDC, which repair at
# global route already used; routed, five of them came 19 ps below their
# estimate and missed by 4.5 ps at FF (r19).
read_constraints [file rootname $::env(FLOW_SDC)]_shift.sdc
lassign [corner_slack ff min] shift_hold_swapped
read_constraints $::env(FLOW_SDC)
puts [format "eco: shift mode, hold %.1f ps at FF" $shift_hold_swapped]

# find the flops whose clock comes from far away
# The clock tree stage gives each such flop a leaf of its own; repair and
# legalization after it can move a flop away again, and each such flop gets
# a copy of its own driver beside it here.
set far_reach [database_units 40.0]
set far_flops [far_clock_flops $far_reach]
puts "eco: [llength $far_flops] flops clocked from over [microns $far_reach] um away"
set clock_edits {
  foreach name $::far_flops {
    hang_on_own_leaf [[block] findInst $name] $::clock_leaf_buffer
  }
  if {$::shift_hold_swapped < $::hold_margin / 2.0} {
    repair_shift_hold [expr {$::hold_margin / 2.0}]
  }
}

# repair what is left with new and resized cells
# This ECO is kept only if its own nets route clean. Every net that it
# does not touch keeps its wiring exactly.
set eco_kept 0
if {$setup_swapped < 0 || $hold_swapped < 0 || $shift_hold_swapped < 0 || [llength $far_flops] > 0} {
  if {[catch {repair_incremental [expr {$hold_margin / 2.0}] $fill_cells $eco_route_rounds \
      $reports/5_2_eco_drc.rpt $clock_edits} eco_kept]} {
    puts "eco: repair failed: $eco_kept"
    set eco_kept 0
  }
}

# route the ECO's last markers again
# When only markers stand in the way, their nets are routed once more with
# keep-outs, as the router's own markers are above.
if {!$eco_kept && [info exists ::eco_incremental] &&
    [dict get $::eco_incremental changed] == 0 && [dict get $::eco_incremental differing] == 0 &&
    [dict get $::eco_incremental markers] > 0} {
  if {[catch {reroute_markers $reports/5_2_eco_drc.rpt $reports/5_2_eco_markers_drc.rpt \
      [expr {2 * $eco_route_rounds}] 0.3} left]} {
    puts "eco: routing the markers' nets again failed: $left"
  } elseif {$left == 0} {
    puts "eco: the ECO's [dict get $::eco_incremental markers] markers routed clean"
    set eco_kept 1
  } else {
    puts "eco: $left markers left after routing their nets again"
  }
}

# keep the ECO, or the swapped database
if {$eco_kept} {
  check_placement -verbose
  check_supplies
  save_stage $results 5_2_eco
  puts "eco: kept"
} else {
  file copy -force $results/5_2_swapped.odb $results/5_2_eco.odb
  puts "eco: the Vt swaps alone go on"
}
