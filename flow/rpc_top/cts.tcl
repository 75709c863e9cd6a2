# rpc_top clock trees

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/backend.tcl
source flow/rpc_top/clocks.tcl
source flow/rpc_top/reports.tcl
source flow/lib/clock_gates.tcl
set results $::env(FLOW_RESULTS)

# open the placement with both corners
read_platform {ss ff}
set_top_threads
read_partition_liberty {ss ff}
puts "open: $results/3_place.odb"
read_db $results/3_place.odb
set_dont_use $::dont_use_cells
read_constraints $::env(FLOW_SDC)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# size the clock gates
size_clock_gates $small_gate_fanout $small_gate_cell $large_gate_cell
detailed_placement -max_displacement {80 45}

# take the bank clocks off the tree
# The tree builder puts SRAMs on the macro tree with the partitions and
# clocks them well ahead of the flops beside them. The banks are left out
# here and hung on the register tree once it is built.
set banks [instances_of fakeram_256x64]
foreach bank $banks {
  [$bank findITerm clk] disconnect
}
puts "cts: [llength $banks] bank clock pins disconnected"

# take the pass-through stages and the result registers off the tree
# Each stage is a line of 576 flops along a die edge, far from the bulk of
# the registers. Built by the tree builder with the rest, its leaves hung
# on wires of up to 150 um and came about 100 ps late, which breaks the
# port skew at the pass-through pins. The result registers line the east
# edge and came 75 ps late in the same way (t17). Each line gets a binary
# tree of its own after the tree builder has run.
set stage_pins [dict create \
  clock_stage1 [detach_clock_pins clk {^u_htx\.stage1_}] \
  clock_stage2 [detach_clock_pins clk {^htx_out_(data|side)\\?\[\d+\\?\]_reg}] \
  clock_results [detach_clock_pins clk {^res\d_}]]
set line_axes [dict create clock_stage1 x clock_stage2 x clock_results y]

# take the partitions off the tree
# Built with the registers, the partitions hung on a branch that ran from
# the register tree's root east of the channel cross and back west, and
# their pins came at 265 ps at SS (r14). They get a trunk of their own from
# the clk pin once the register tree is built, and the register tree is
# then delayed to their flops.
set partition_pins {}
foreach inst [instances_of $partition] {
  set iterm [$inst findITerm clk]
  $iterm disconnect
  lappend partition_pins $iterm
}
puts "cts: [llength $partition_pins] partition clock pins set aside"

# build the register tree
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer
file mkdir $results/reports
report_cts -out_file $results/reports/4_cts_tree.txt

# hang each bank on the register tree
foreach bank $banks {
  hang_on_leaf $bank clk clk
}

# build the pass-through trees from the clock port
dict for {net pins} $stage_pins {
  attach_clock_pins clk $pins $net $clock_root_buffer
  build_line_tree $net $line_tree_leaves $clock_root_buffer $clock_leaf_buffer [dict get $line_axes $net]
}

# build the partitions' trunk
# A buffer between the two clock pins of each column of partitions, and
# one at the channel cross between them, on wide, double-spaced wires.
set port_net [[[block] findBTerm clk] getNet]
set columns {}
foreach iterm $partition_pins {
  $iterm connect $port_net
  lassign [$iterm getAvgXY] found x y
  lappend columns [list $iterm $x $y]
}
set columns [lsort -integer -index 1 $columns]
set column_inputs {}
foreach column [list [lrange $columns 0 1] [lrange $columns 2 3]] side {west east} {
  lappend column_inputs [buffer_sinks $port_net $column $clock_root_buffer clock_partitions_$side]
}
buffer_sinks $port_net $column_inputs $clock_root_buffer clock_partitions_cross
set trunk_nets {clock_partitions_west_net clock_partitions_east_net clock_partitions_cross_net}

# drive each branch of the clock port from a root buffer at its pin
# The port drove the two pass-through trees and the register tree's root
# straight, 45 fF over the height of the die, which gave a 192 ps edge at
# SS (r11). A branch that runs more than 60 um in either direction gets
# repeaters at most 90 um apart along its path, down the pin's column and
# then along the sink's row. With one repeater halfway down the column, the
# result registers' branch ran 264 um east from it on one wire, which came
# to 170 ps at FF once routed against 22 ps for its repeater (r21), and
# their line tree came 32 ps late against the policy registers' hold.
set port [[block] findBTerm clk]
set port_net [$port getNet]
set pin [$port getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set root_y [expr {$pin_y - [database_units 2.0]}]
set branch 0
foreach iterm [$port_net getITerms] {
  set sink [$iterm getInst]
  lassign [$sink getLocation] sink_x sink_y
  lassign [buffer_sinks $port_net [list [list $iterm $sink_x $sink_y]] $clock_root_buffer clock_root_$branch] root
  [$root getInst] setLocation $pin_x $root_y
  set on_trunk [expr {[$sink getName] eq "clock_partitions_cross"}]
  if {$on_trunk} {
    lappend trunk_nets clock_root_${branch}_net
  } elseif {![regexp {^clock_(stage|results)} [$sink getName]]} {
    set register_root [$sink getName]/[[$iterm getMTerm] getName]
  }
  set run_x [expr {abs($sink_x - $pin_x)}]
  set run_y [expr {abs($sink_y - $root_y)}]
  if {$run_x > [database_units 60.0] || $run_y > [database_units 60.0]} {
    set length [expr {$run_x + $run_y}]
    set repeaters [expr {max(1, int(ceil($length / double([database_units 90.0]))) - 1)}]
    set net [[[$root getInst] findITerm Y] getNet]
    for {set k 1} {$k <= $repeaters} {incr k} {
      # the k-th point of the L path, down the pin's column, then along the sink's row
      set along [expr {$length * $k / ($repeaters + 1)}]
      if {$along <= $run_y} {
        set x $pin_x
        set y [expr {$root_y + ($sink_y > $root_y ? $along : -$along)}]
      } else {
        set x [expr {$pin_x + ($sink_x > $pin_x ? 1 : -1) * ($along - $run_y)}]
        set y $sink_y
      }
      lassign [buffer_sinks $net [list [list $iterm $sink_x $sink_y]] $clock_root_buffer clock_repeater_${branch}_$k] repeater
      [$repeater getInst] setLocation [expr {int($x)}] [expr {int($y)}]
      set net [[block] findNet clock_repeater_${branch}_${k}_net]
      if {$on_trunk} {
        lappend trunk_nets [$net getName]
      }
    }
    puts [format "cts: branch %d to %s, %.1f um, %d repeaters" $branch [$sink getName] [microns $length] $repeaters]
  }
  incr branch
}
puts "cts: $branch clock branches driven from root buffers at the clk pin"

# time with the built tree
# The SDC is read again, so that the clocks are propagated and every port
# budget counts from the mean arrival at the registers. It is read once
# more after the delays below.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# double the trunk's spacing from M4 up
# The rule keeps the minimum width: M4 to M7 forbid a wire whose width is an
# even multiple of the minimum (M4.W.3 and its kin), and the trunk's wires
# of twice the width left two M4.W.3 markers beside the clk pin (r19).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "cts: [llength $trunk_nets] trunk nets on double spacing"

# delay the register tree to the partitions' flops
# Each partition's flops arrive at its pin's arrival plus the insertion
# delay of its view.
estimate_parasitics -placement
set insertion [partition_insertion ss]
set partition_flops 0.0
foreach iterm $partition_pins {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set partition_flops [expr {$partition_flops + [get_property [get_pins $pin_name] arrival_max_rise] + $insertion}]
}
set partition_flops [expr {$partition_flops / [llength $partition_pins]}]
set register_pins {}
foreach pin [flop_clock_pins clk] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![string match {u_htx.stage1_*} $name] && ![string match {htx_out_*} $name] &&
      ![regexp {^res\d_} $name]} {
    lappend register_pins $pin
  }
}
puts "cts: register tree from $register_root"
puts [format "cts: partition flops at %.1f ps, the register tree's flops at %.1f ps" \
  $partition_flops [mean_arrival $register_pins]]
delay_clock_pin $register_root $register_pins $partition_flops $clock_delay_buffer clock_register_delay
detailed_placement -max_displacement {80 45}

# clock the pass-through stages and the AXI flops with the core flops
# Legalization moves the delay chains and changes their delay, so the
# chains are measured and trimmed again once legalized.
set line_flops [dict create clock_stage1 {} clock_stage2 {} clock_results {}]
set core_flops {}
foreach pin [flop_clock_pins clk] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[string match u_htx.stage1_* $name]} {
    dict lappend line_flops clock_stage1 $pin
  } elseif {[string match htx_out_* $name]} {
    dict lappend line_flops clock_stage2 $pin
  } elseif {[regexp {^res\d_} $name]} {
    dict lappend line_flops clock_results $pin
  } else {
    lappend core_flops $pin
  }
}
set axi_root [lindex [[[[block] findBTerm axi_clk] getNet] getITerms] 0]
set axi_root_pin [[$axi_root getInst] getName]/[[$axi_root getMTerm] getName]
foreach pass {1 2} {
  estimate_parasitics -placement
  set target [mean_arrival $core_flops]
  dict for {net pins} $line_flops {
    delay_clock_pin ${net}_buffer/A $pins $target $clock_delay_buffer ${net}_delay
  }
  delay_clock_pin $axi_root_pin [flop_clock_pins axi_clk] $target $clock_delay_buffer axi_clk_delay

  # legalize the tree
  detailed_placement -max_displacement {80 45}
  check_placement -verbose
}

# trim the legalized chains that are more than the tolerance off the target
estimate_parasitics -placement
set target [mean_arrival $core_flops]
set trimmed 0
dict for {net pins} $line_flops {
  incr trimmed [trim_clock_delay ${net}_buffer/A $pins $target $clock_trim_tolerance $clock_trim_cells ${net}_delay]
}
incr trimmed [trim_clock_delay $axi_root_pin [flop_clock_pins axi_clk] $target $clock_trim_tolerance \
  $clock_trim_cells axi_clk_delay]
if {$trimmed > 0} {
  detailed_placement -max_displacement {80 45}
  check_placement -verbose
}

# give the flops far from their leaf a leaf of their own
# core_rst_n_reg stands under the rst_n pin in the north strip, and the tree
# builder hung it on a leaf buffer 87 um away in the top region, so that its
# clock pin's slew reached 84.5 ps at TT (r19). Each flop further than 40 um
# from the driver of its clock net gets a copy of that driver beside it.
set far_flops [far_clock_flops [database_units 40.0]]
foreach name $far_flops {
  hang_on_own_leaf [[block] findInst $name] $clock_leaf_buffer
}
puts "cts: [llength $far_flops] flops far from their leaf on leaves of their own"
detailed_placement -max_displacement {80 45}

# feed each far flop's leaf from the level of its tree nearest the mean
estimate_parasitics -placement
set target [mean_arrival $core_flops]
set balanced 0
foreach name $far_flops {
  incr balanced [balance_own_leaf [[block] findInst $name] $target $far_flop_tolerance]
}
puts [format "cts: %d of %d far flops fed from another level, for %.1f ps" $balanced [llength $far_flops] $target]

# time the balanced tree
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage $results 4_cts_before_repair

# repair setup, then hold with a margin, at both corners
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_shift_hold $hold_margin
keep_in_west_strip

# legalize the repair
detailed_placement -max_displacement {80 45}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# report the stage
estimate_parasitics -placement
check_constrained $results/reports/4_cts_unconstrained.txt
report_stage $results 4_cts
report_clock_arrivals $results/reports/4_cts_clocks.txt
report_top_paths $results 4_cts

save_stage $results 4_cts
