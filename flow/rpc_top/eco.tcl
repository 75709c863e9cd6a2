# rpc_top ECO on the final partition views

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/backend.tcl
source flow/rpc_top/clocks.tcl
source flow/rpc_top/reports.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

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
estimate_parasitics -global_routing
report_stage $results 5_2_eco_before

# Both repairs below end in a detailed route, which begins again with its
# first pass over the whole top. On the partition that pass took 34
# markers to 1,101, so in this pass the ECO only times the routed top on
# the final views, and the repairs stay off.
set eco_route_markers 0
set eco_repair 0

# route the nets of the last markers again
set report $reports/5_route_drc.rpt
set markers [count_markers $report]
puts "eco: $markers markers after detailed routing"
if {$eco_route_markers && $markers > 0} {
  remove_fillers
  destroy_marker_wires $report
  set report $reports/5_2_eco_markers_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $eco_route_rounds -verbose 1
  filler_placement $fill_cells
  puts "eco: [count_markers $report] markers after routing them again"
}

# Drive each branch of the clock port from a root buffer beside its pin.
# The port drove the two pass-through trees and the register tree straight,
# 45 fF over the height of the die, which gave a 192 ps edge at the root.
# A branch that runs more than 60 um gets a repeater halfway. The buffers
# make every branch earlier by different amounts, so the register tree is
# delayed back to its mean arrival before the change, and the pass-through
# stages are trimmed to it again, as in the clock tree stage.
set clock_root_edits {
  estimate_parasitics -placement
  set stage_flops [dict create clock_stage1 {} clock_stage2 {}]
  set core_flops {}
  foreach pin [flop_clock_pins clk] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match u_htx.stage1_* $name]} {
      dict lappend stage_flops clock_stage1 $pin
    } elseif {[string match htx_out_* $name]} {
      dict lappend stage_flops clock_stage2 $pin
    } else {
      lappend core_flops $pin
    }
  }
  set target [mean_arrival $core_flops]

  set port [[block] findBTerm clk]
  set port_net [$port getNet]
  set pin [$port getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set root_y [expr {$pin_y - [database_units 2.0]}]
  set branch 0
  set core_sink ""
  foreach iterm [$port_net getITerms] {
    set sink [$iterm getInst]
    if {![string match clock_stage* [$sink getName]]} {
      set core_sink [$sink getName]/[[$iterm getMTerm] getName]
    }
    lassign [$sink getLocation] sink_x sink_y
    lassign [buffer_sinks $port_net [list [list $iterm $sink_x $sink_y]] $clock_root_buffer clock_root_$branch] root
    [$root getInst] setLocation $pin_x $root_y
    if {abs($sink_y - $pin_y) > [database_units 60.0]} {
      set branch_net [[[$root getInst] findITerm Y] getNet]
      lassign [buffer_sinks $branch_net [list [list $iterm $sink_x $sink_y]] $clock_root_buffer clock_repeater_$branch] repeater
      [$repeater getInst] setLocation $pin_x [expr {($pin_y + $sink_y) / 2}]
    }
    incr branch
  }
  puts "eco: $branch clock branches driven from root buffers at the clk pin"

  delay_clock_pin $core_sink $core_flops $target $clock_delay_buffer clock_root_delay
  dict for {net pins} $stage_flops {
    delay_clock_pin ${net}_buffer/A $pins $target $clock_delay_buffer ${net}_delay
  }
}

# repair timing on the final views
if {$eco_repair} {
  repair_routed_timing $setup_margin $hold_margin $fill_cells $eco_route_rounds $reports/5_2_eco_drc.rpt \
    global_routing $clock_root_edits
  set markers [count_markers $reports/5_2_eco_drc.rpt]
  if {$markers > 0} {
    puts "eco: WARNING $markers markers left, see $reports/5_2_eco_drc.rpt"
  }
}
check_placement -verbose
check_supplies

# report and write
estimate_parasitics -global_routing
report_stage $results 5_2_eco
save_stage $results 5_2_eco
