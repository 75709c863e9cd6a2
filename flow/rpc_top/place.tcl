# rpc_top placement repair and legalization

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/fanout.tcl
set results $::env(FLOW_RESULTS)

# open the global placement with both corners
read_platform {ss ff}
read_partition_liberty {ss ff}
puts "open: $results/3_1_global.odb"
read_db $results/3_1_global.odb
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# strip geometry
set die [[block] getDieArea]
set die_height [microns [$die yMax]]
set north_low [expr {$die_height - $north_strip + $partition_halo}]
set south_high [expr {$south_strip - $partition_halo}]
set west_high [expr {$west_strip - $partition_halo}]

# west strip as a region
# The west strip holds the west ports' buffers alone. The pass-through
# stages, fixed under their pins through global placement, may now move
# along their rows.
foreach blockage [[block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set region [odb::dbRegion_create [block] west_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region 0 [database_units $south_high] [database_units $west_high] [database_units $north_low]
set west_group [odb::dbGroup_create $region west_strip]
puts [format "regions: west_strip EXCLUSIVE 0 %.3f %.3f %.3f" $south_high $west_high $north_low]
foreach inst [[block] getInsts] {
  if {[regexp {^u_htx\.stage[12]_|^htx_out_(data|side)\\?\[\d+\\?\]_reg} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# buffer every switching port
# buffer_ports leaves out ports that meet a partition pin directly, so
# those get a buffer of their own. The buffers of the west ports join the
# west strip.
estimate_parasitics -placement
set port_buffer BUFx4_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set added 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk scan_en}} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [database_units 0.5]), [$die xMax] - [database_units 0.5])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [database_units 1.0]), [$die yMax] - [database_units 1.0])}]
  incr added
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list [microns $x] [microns $y]] \
    -buffer_name port_buffer_$added -net_name port_net_$added
}
puts "place: $added more port buffers"
set west_buffers 0
foreach bterm [[block] getBTerms] {
  if {![string match desc* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $west_group addInst $inst
      incr west_buffers
    }
  }
}
puts "place: $west_buffers west port buffers in the west strip"

# buffer the scan enable
# Held at 0 by the functional SDC, scan_en is left alone by repair, and it
# drove 6,144 scan enables with an edge of 284 ns (r11).
buffer_held_net scan_en $scan_enable_leaf $scan_enable_branch $scan_enable_tile

# repair slew, capacitance and fanout, and give each tie load its own tie
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_tie_fanout -separation 2 [lindex $::tie_low_cell 0]/[lindex $::tie_low_cell 1]
repair_tie_fanout -separation 2 [lindex $::tie_high_cell 0]/[lindex $::tie_high_cell 1]

# repair setup at both corners
estimate_parasitics -placement
repair_timing -setup -verbose

# legalize
# Repair buffers on wires over the partitions have no row under them, and
# the nearest row can be half a partition away.
detailed_placement -max_displacement {80 45}
optimize_mirroring
check_placement -verbose

# check supplies of the new cells
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# report the stage
estimate_parasitics -placement
check_constrained $results/reports/3_place_unconstrained.txt
report_stage $results 3_place

# report the multicast request (plan review R5)
# The bin leaves a partition's boundary register, is registered in the top,
# and goes on through the queue and crossbar into a bank.
set reports $results/reports
set banks [instances_of fakeram_256x64]
set bank_inputs {}
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {[$iterm isInputSignal] && ![string match clk [[$iterm getMTerm] getName]]} {
      lappend bank_inputs [get_pins [$bank getName]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} \
  -through [get_pins u_port*/mc_bin*] > $reports/3_place_multicast_ss.txt
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} \
  -from [get_cells *u_queue.input_bin*] -to $bank_inputs >> $reports/3_place_multicast_ss.txt
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} \
  -to $bank_inputs >> $reports/3_place_multicast_ss.txt

# report the worst endpoints of each clock
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format end \
  > $reports/3_place_worst_ss.txt

# report the descriptor ready of ports 1 and 3
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance fanout} \
  -to [get_ports {desc1_ready desc3_ready}] -group_path_count 2 > $reports/3_place_desc_ready_ss.txt

save_stage $results 3_place
write_def $results/3_place.def
