# rpc_top global placement

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/scan/scan.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/scan.tcl
set results $::env(FLOW_RESULTS)

# open the floorplan with both corners
read_platform {ss ff}
read_partition_liberty {ss ff}
puts "open: $results/2_floorplan.odb"
read_db $results/2_floorplan.odb
read_constraints $::env(FLOW_SDC)
set_wire_parasitics

# swap in the scan flops
swap_scan_flops scan_en
connect_supplies
check_supplies

# route on M2 to M7, the clock on M4 to M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Remove the synthesis buffers, because the resizer rebuilds the buffer
# trees from the placement.
remove_buffers

# strip geometry
set die_height [microns [[[block] getDieArea] yMax]]
set north_low [expr {$die_height - $north_strip + $partition_halo}]
set south_high [expr {$south_strip - $partition_halo}]
set west_high [expr {$west_strip - $partition_halo}]

# Keep global placement out of the west strip, which is kept for the port
# buffers that come later. A region with no cells in it yet makes the
# placer diverge, so the strip is blocked until then.
odb::dbBlockage_create [block] 0 [database_units $south_high] \
  [database_units $west_high] [database_units $north_low]

# Keep global placement out of the channels between the partitions, which
# carry the partitions' clock, reset and scan wiring and the wires across
# the cluster. Left open, the horizontal channel took 4,500 cells east of
# the cross (r14), its M2, M4 and M6 tracks filled, and the clock tree's
# nets there detoured to four times their length (t17: 170 ps in one leaf
# buffer at FF). The policy and register path then go to the top region.
set partition_boxes {}
foreach inst [instances_of $partition] {
  lappend partition_boxes [$inst getBBox]
}
set cluster_west [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMin}]]
set cluster_east [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMax}]]
set cluster_south [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
set cluster_north [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
set south_row_top [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMax}]]
set north_row_bottom [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMin}]]
set west_column_east [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box xMax}]]
set east_column_west [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box xMin}]]
odb::dbBlockage_create [block] $cluster_west $south_row_top $cluster_east $north_row_bottom
odb::dbBlockage_create [block] $west_column_east $cluster_south $east_column_west $cluster_north
puts [format "place: channels blocked, horizontal %.3f to %.3f um, vertical %.3f to %.3f um" \
  [microns $south_row_top] [microns $north_row_bottom] [microns $west_column_east] [microns $east_column_west]]

# place the pass-through stages under their pins
# Bit i of stage 1 stands under htx_in pin i, and of stage 2 over htx_out
# pin i. Neighbouring bits take three rows in turn, because a scan flop is
# wider than the pin pitch. They stay fixed through global placement.
# Synthesis names stage 2 after the output port that it drives.
set site [database_units 0.054]
set row [database_units 0.27]
set row_orientation [dict create]
foreach core_row [[block] getRows] {
  dict set row_orientation [lindex [$core_row getOrigin] 1] [$core_row getOrient]
}
set stage_flops [dict create 1 {} 2 {}]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp {^htx_out_(data|side)\\?\[(\d+)\\?\]_reg} $name -> field bit]} {
    set stage 2
  } elseif {![regexp {^u_htx\.stage([12])_(data|side)\\?\[(\d+)\\?\]} $name -> stage field bit]} {
    continue
  }
  set port [expr {$stage == 1 ? "htx_in_$field\[$bit\]" : "htx_out_$field\[$bit\]"}]
  set pin [[[block] findBTerm $port] getBBox]
  dict lappend stage_flops $stage [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2}]]
}
foreach stage {1 2} {
  set flops [lsort -integer -index 1 [dict get $stage_flops $stage]]
  if {[llength $flops] != 576} {
    error "place: found [llength $flops] stage $stage flops, expected 576"
  }
  set index 0
  foreach entry $flops {
    lassign $entry inst pin_x
    set width [[$inst getMaster] getWidth]
    set x [expr {($pin_x - $width / 2) / $site * $site}]
    if {$stage == 1} {
      set y [expr {[database_units $die_height] - $row * (2 + $index % 3)}]
    } else {
      set y [expr {$row * (1 + $index % 3)}]
    }
    $inst setOrient [dict get $row_orientation $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "place: stage $stage placed under its pins"
}

# place timing and routability driven
global_placement -timing_driven -routability_driven -density $place_density

# stitch the chains by location
# FLOW_SCAN_REFERENCE names revision A's chain order for revision B, whose
# [frozen] logic compares every SI connection with revision A's: stitched
# by its own placement, revision B's chains differed at 4,754 flops (r22).
set scan_reference ""
if {[info exists ::env(FLOW_SCAN_REFERENCE)] && $::env(FLOW_SCAN_REFERENCE) ne ""} {
  set scan_reference $::env(FLOW_SCAN_REFERENCE)
}
stitch_top_chains $scan_chains {u_port0 u_port1 u_port2 u_port3} $results/3_1_global_chains.txt $scan_reference

# check the placed netlist
estimate_parasitics -placement
check_constrained $results/reports/3_1_global_unconstrained.txt
save_stage $results 3_1_global
