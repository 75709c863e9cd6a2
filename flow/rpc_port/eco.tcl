# rpc_port release 1.1 ECO

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/rpc_port/setup.tcl
set results $::env(FLOW_RESULTS)
set released $::env(FLOW_ECO_START)
set reports $results/reports
file mkdir $reports

# open release 1.0's final database on its extracted parasitics
set ::clock_tree_built 1
open_stage $released/6_final.odb {ss ff} $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach corner {ss ff} {
  read_spef -corner $corner $released/6_final_$corner.spef
}

# registers of the change
# The boundary register lkp_tagged takes the tagged flag only where the
# VLAN ID is not 0. Both come from their E3 registers. The flops hold QN,
# which is the inverse of the register's value, so the cleared flag reads
# QN(tagged) | (every QN of the VLAN ID high) at the input where the flag's
# QN entered lkp_tagged's next-state logic.
set boundary_flop [[block] findInst lkp_tagged_reg]
set tagged_flop [[block] findInst u_result.tagged_e3_reg]
set vid_flops {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend vid_flops [[block] findInst [format {u_result.vid_e3\[%d\]_reg} $bit]]
}
foreach flop [concat [list $boundary_flop $tagged_flop] $vid_flops] {
  if {$flop eq "NULL"} {
    error "eco: a register of the change is not in the database"
  }
}

proc flop_output {flop} {
  set iterm [$flop findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$flop getName] has no QN net"
  }
  return [$iterm getNet]
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

# Return the cells in the combinational fan-in of an input pin, up to a
# register, a macro or a port.
proc fanin_cells {iterm} {
  set cone [dict create]
  set pending [list $iterm]
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $cone
}

# Find the input pin of lkp_tagged's next-state logic that the tagged
# flag's QN reaches through buffers alone. Loads inside the flag's own
# hold loop are not in that logic.
set boundary_cone [fanin_cells [$boundary_flop findITerm D]]
set tagged_cone [fanin_cells [$tagged_flop findITerm D]]
set flag_pins {}
set pending [list [flop_output $tagged_flop]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_buffer $inst] && [dict exists $boundary_cone [$inst getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[dict exists $boundary_cone [$inst getName]] && ![dict exists $tagged_cone [$inst getName]]} {
      lappend flag_pins $load
    }
  }
}
if {[llength $flag_pins] != 1} {
  error "eco: expected one input of lkp_tagged's logic on the tagged flag, found [llength $flag_pins]"
}
set flag_pin [lindex $flag_pins 0]
set flag_net [$flag_pin getNet]
set flag_pin_name [[$flag_pin getInst] getName]/[[$flag_pin getMTerm] getName]
puts "eco: the tagged flag enters lkp_tagged's logic at $flag_pin_name on net [$flag_net getName]"

# paths through the change before it
# Each register of the change to every endpoint and to lkp_tagged, and
# every path into lkp_tagged, at SS (setup) and FF (hold).
proc eco_path_slacks {label flops boundary_flop file} {
  set channel [open $file w]
  puts $channel [format "%-32s %-20s %10s %10s" from to "SS setup" "FF hold"]
  set rows {}
  foreach flop $flops {
    lappend rows [list [$flop getName]/CLK {}]
  }
  foreach flop $flops {
    lappend rows [list [$flop getName]/CLK [$boundary_flop getName]/D]
  }
  lappend rows [list {} [$boundary_flop getName]/D]
  foreach row $rows {
    lassign $row from to
    set arguments {}
    if {$from ne {}} {
      lappend arguments -from [get_pins $from]
    }
    if {$to ne {}} {
      lappend arguments -to [get_pins $to]
    }
    set slacks {}
    foreach {corner min_max} {ss max ff min} {
      set paths [find_timing_paths {*}$arguments -path_delay $min_max -scenes $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend slacks none
      } else {
        lappend slacks [format "%.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
      }
    }
    set from_name [expr {$from eq {} ? "(any)" : $from}]
    set to_name [expr {$to eq {} ? "(any)" : $to}]
    puts $channel [format "%-32s %-20s %10s %10s" $from_name $to_name {*}$slacks]
  }
  close $channel
  puts "eco: $label path slacks in $file"
}
set change_flops [concat [list $tagged_flop] $vid_flops]
eco_path_slacks "release 1.0" $change_flops $boundary_flop $reports/eco_paths_before.txt
report_checks -to [get_pins lkp_tagged_reg/D] -path_delay max -scenes ss -format full_clock \
  > $reports/eco_boundary_setup_before.rpt
report_checks -to [get_pins lkp_tagged_reg/D] -path_delay min -scenes ff -format full_clock \
  > $reports/eco_boundary_hold_before.rpt

# keep every wire and record every cell and net
set snapshot [connection_snapshot]
set hashes_before [wire_hashes]
set kept [keep_wires]
global_route -start_incremental

# add the VLAN ID zero detect and the cleared flag
# Three AND4 cells take the twelve QN outputs, and an AO31 cell ORs their
# AND with the flag's QN.
# Each cell is named u_ and the name of the net that it drives, because
# a netlist cell may not share its name with a net.
set eco_cells {
  eco_vid_zero_low  AND4x1_ASAP7_75t_R
  eco_vid_zero_mid  AND4x1_ASAP7_75t_R
  eco_vid_zero_high AND4x1_ASAP7_75t_R
  eco_not_vlan_tagged AO31x2_ASAP7_75t_R
}
set db [ord::get_db]
set new_cells [dict create]
foreach {name master_name} $eco_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[[block] findInst u_$name] ne "NULL" || [[block] findNet $name] ne "NULL"} {
    error "eco: u_$name or $name is already in the database"
  }
  set inst [odb::dbInst_create [block] $master u_$name]
  set net [odb::dbNet_create [block] $name]
  $net setSigType SIGNAL
  [$inst findITerm Y] connect $net
  dict set new_cells u_$name $inst
}
foreach {name first} {u_eco_vid_zero_low 0 u_eco_vid_zero_mid 4 u_eco_vid_zero_high 8} {
  set inst [dict get $new_cells $name]
  foreach pin {A B C D} offset {0 1 2 3} {
    [$inst findITerm $pin] connect [flop_output [lindex $vid_flops [expr {$first + $offset}]]]
  }
}
set or_cell [dict get $new_cells u_eco_not_vlan_tagged]
foreach pin {A1 A2 A3} name {eco_vid_zero_low eco_vid_zero_mid eco_vid_zero_high} {
  [$or_cell findITerm $pin] connect [[block] findNet $name]
}
[$or_cell findITerm B] connect $flag_net
$flag_pin disconnect
$flag_pin connect [[block] findNet eco_not_vlan_tagged]
puts "eco: [dict size $new_cells] cells added, $flag_pin_name now on eco_not_vlan_tagged"

# Return the mean location of the other pins on a cell's nets.
proc pin_centroid {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other getAvgXY] found other_x other_y
      if {!$found} {
        lassign [$other_inst getLocation] other_x other_y
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] has no placed pin to go beside"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Return the fill cells of each row near a point, as runs of abutting
# cells: {row_y orient x_start x_end {cells}} in database units.
proc fill_runs {x y reach} {
  set rows [dict create]
  foreach inst [[block] getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) > $reach || abs([$box yMin] - $y) > $reach} {
      continue
    }
    dict lappend rows [list [$box yMin] [$inst getOrient]] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {row cells} $rows {
    lassign $row row_y orient
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x1 x2 inst
      if {[llength $run] > 0 && [lindex $run 3] == $x1} {
        lset run 3 $x2
        lset run 4 [concat [lindex $run 4] [list $inst]]
      } else {
        if {[llength $run] > 0} {
          lappend runs $run
        }
        set run [list $row_y $orient $x1 $x2 [list $inst]]
      }
    }
    lappend runs $run
  }
  return $runs
}

# Return the boxes of signal wires and vias on M1 and M2 within an area,
# each {x1 y1 x2 y2} in database units.
proc pin_layer_shapes {x1 y1 x2 y2} {
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set boxes {}
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape xMax] <= $x1 || [$shape xMin] >= $x2 || [$shape yMax] <= $y1 || [$shape yMin] >= $y2} {
          continue
        }
        if {[$shape isVia]} {
          set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {M1 M2}} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $boxes
}

proc overlapping_boxes {boxes x1 y1 x2 y2} {
  set count 0
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
      incr count
    }
  }
  return $count
}

# Put a new cell on the free sites nearest its pins: the nearest run of
# fill wide enough for it gives up the fill cells under it, and the cell
# takes their sites. Only the new cells are placed, and no other cell moves.
# The pins of a cell placed under other nets' M2 wires had no access for
# the router, which then shorted the new nets to those wires, so each wire
# or via on M1 and M2 over a site, with a margin, counts as 5 um of distance.
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set fill_removed 0
set reach [database_units 20.0]
set access_margin [database_units 0.1]
set access_cost [database_units 5.0]
set targets [dict create]
foreach name [dict keys $new_cells] {
  dict set targets $name [pin_centroid [dict get $new_cells $name]]
}
set xs [lmap point [dict values $targets] {lindex $point 0}]
set ys [lmap point [dict values $targets] {lindex $point 1}]
set wire_boxes [pin_layer_shapes [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
puts "eco: [llength $wire_boxes] wire shapes on M1 and M2 near the new cells"
foreach name [dict keys $new_cells] {
  set inst [dict get $new_cells $name]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [dict get $targets $name] target_x target_y
  set near_boxes {}
  foreach box $wire_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > $target_x - $reach - $width && $bx1 < $target_x + $reach + $width
        && $by2 > $target_y - $reach - $height && $by1 < $target_y + $reach + $height} {
      lappend near_boxes $box
    }
  }
  set best {}
  foreach run [fill_runs $target_x $target_y $reach] {
    lassign $run row_y orient x1 x2 cells
    for {set x $x1} {$x + $width <= $x2} {incr x $site_width} {
      set wires [overlapping_boxes $near_boxes [expr {$x - $access_margin}] [expr {$row_y - $access_margin}] \
        [expr {$x + $width + $access_margin}] [expr {$row_y + $height + $access_margin}]]
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
      set cost [expr {$distance + $wires * $access_cost}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $x $row_y $orient $cells $distance $wires]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no free sites within 20 um of $name's pins"
  }
  lassign $best cost x row_y orient cells distance wires
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      odb::dbInst_destroy $cell
      incr fill_removed
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s at %.3f %.3f um, %.3f um from its pins' centroid, under %d wire shapes" \
    $name [microns $x] [microns $row_y] [microns $distance] $wires]
}
puts "eco: $fill_removed fill cells removed under the new cells"

# fill the rest of the opened runs
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose

# route the touched nets alone
# The incremental global route gives the touched nets guides, every other
# wire is given back, and the detailed router routes the touched nets
# while every other signal net is held as it was.
set changed [changed_cells $snapshot]
set touched [touched_nets $snapshot]
puts "eco: [llength $changed] cells changed, [llength $touched] nets to route again: [lsort $touched]"
if {[llength $changed] != [dict size $new_cells]} {
  error "eco: cells other than the new ones changed: [lmap inst $changed {$inst getName}]"
}
global_route -end_incremental
set restored [restore_wires $kept $touched]
puts "eco: $restored wires given back after global routing"
set eco_route_rounds 10
set differing_route [route_nets_incremental $touched $reports/eco_drc.rpt $eco_route_rounds]
set markers [count_markers $reports/eco_drc.rpt]
global_connect
set differing [changed_wires $hashes_before [wire_hashes] $touched]
puts "eco: $markers markers on [llength $touched] routed nets, [llength $differing] other wires changed"
if {$differing_route != 0 || [llength $differing] != 0} {
  error "eco: wires of untouched nets changed: $differing"
}
if {$markers != 0} {
  error "eco: the touched nets routed with $markers markers, see $reports/eco_drc.rpt"
}
check_placement -verbose
check_supplies
save_stage $results 5_eco

# final database, DEF, netlist and constraints, written before extraction
save_stage $results 6_final
write_def $results/6_final.def
write_verilog -remove_cells $physical_cells $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

# extract once with the platform's rules, as the released flow does
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $results/6_final_$corner.spef
}
foreach corner $::flow_corners {
  read_spef -corner $corner $results/6_final_$corner.spef
}

# paths through the change after it
# Repair would act on the paths through the new cells alone. At the
# sign-off margins (setup and hold at 0) they need none, and the stage stops
# if one misses, because a repair would change other cells and nets.
eco_path_slacks "release 1.1" $change_flops $boundary_flop $reports/eco_paths_after.txt
report_checks -through [get_pins u_eco_not_vlan_tagged/Y] -path_delay max -scenes ss -format full_clock \
  > $reports/eco_boundary_setup_after.rpt
report_checks -through [get_pins u_eco_not_vlan_tagged/Y] -path_delay min -scenes ff -format full_clock \
  > $reports/eco_boundary_hold_after.rpt
set worst {}
foreach {corner min_max} {ss max ff min} {
  set paths [find_timing_paths -through [get_pins u_eco_not_vlan_tagged/Y] -path_delay $min_max \
    -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eco: no timed path through eco_not_vlan_tagged at $corner"
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  lappend worst $slack
  if {$slack < 0} {
    error [format "eco: the path through the new cells misses by %.1f ps at %s" $slack $corner]
  }
}
puts [format "eco: through the new cells, setup %.1f ps at SS, hold %.1f ps at FF" {*}$worst]

# record the change
set channel [open $reports/eco_summary.txt w]
puts $channel "cells added: [dict size $new_cells] ([join [dict keys $new_cells] {, }])"
puts $channel "fill cells removed: $fill_removed"
set fill_added 0
foreach inst [[block] getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    incr fill_added
  }
}
puts $channel "fill cells added: $fill_added"
puts $channel "nets routed again: [llength $touched] ([join [lsort $touched] {, }])"
puts $channel "router markers: $markers"
puts $channel "other wires changed: [llength $differing]"
close $channel
check_constrained $reports/6_final_unconstrained.txt
report_clock_tree $results 6_final
report_stage $results 6_final
