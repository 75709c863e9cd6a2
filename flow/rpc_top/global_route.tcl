# rpc_top global route

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/backend.tcl
source flow/rpc_top/reports.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

# open the tree with both corners and propagated clocks
read_platform {ss ff}
set_top_threads
read_partition_liberty {ss ff}
puts "open: $results/4_cts.odb"
read_db $results/4_cts.odb
set_dont_use $::dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_parasitics

# Free the west ports' repeaters
# Only each west port's first buffer, and the hold buffers before it,
# belong to the west strip. A port buffer that legalization had put far up
# the strip had its repeaters built back and forth across the cluster:
# desc1_data[123] ran from its pin at 92.6 um to a buffer in the north
# strip at 97.5 um east, back to its port buffer in the strip at 163.6 um
# north, and east again to u_port1 (r24 revision A, 444 ps from the pin to
# the partition). Every other buffer on a west port's path is removed, and
# repair_design builds the path again along its route; each partition
# input keeps its own buffer. A removed buffer leaves the strip's group
# with the database; members that stayed in the strip outside any port
# path, such as the desc ready outputs' buffers, keep their places.
proc free_west_repeaters {} {
  set keep [dict create]
  set repeaters [dict create]
  foreach bterm [[block] getBTerms] {
    if {![string match desc* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set nets [list [list [$bterm getNet] 1]]
    while {$nets ne {}} {
      lassign [lindex $nets 0] net leading
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set name [$inst getName]
        if {[string match partition_input_* $name]} {
          continue
        }
        # a buffer at the port, or behind the port's hold buffers, stays
        if {$leading} {
          dict set keep $name 1
        } else {
          dict set repeaters $name $inst
        }
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets [list $next [expr {$leading && [string match hold* $name]}]]
        }
      }
    }
  }
  # remove_buffers strips every buffer, the clock tree too, when given
  # nothing or a name that it does not find, so each name is checked
  set names [dict keys $repeaters]
  foreach name $names {
    if {[[block] findInst $name] eq "NULL"} {
      error "grt: repeater $name is not in the database"
    }
  }
  if {$names ne {}} {
    remove_buffers {*}$names
  }
  puts "grt: [llength $names] repeaters of the west ports removed, [dict size $keep] port buffers kept"
}
free_west_repeaters

# Take the tree builder's non-default rules off. The horizontal channel's
# M2, M4 and M6 are full east of the cross, and r14's tree nets with double
# spacing left it for detours of up to 260 um over the north strip. The
# partitions' trunk keeps its rule.
set rules_removed 0
foreach net [[block] getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net getSigType] eq "CLOCK" && $rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr rules_removed
  }
}
puts "grt: tree rules taken off $rules_removed clock nets"

# route on M2 to M7, the clock on M4 to M7
# Over the partitions only M6 and M7 are free, so the pass-through bus runs
# north to south there on M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-M5 $route_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# Buffer each partition input whose edge is slower than the limit, in ps,
# with a buffer of the given cell just outside the partition's edge at its
# pin. The partition's Liberty views give every input a scalar setup and
# hold constraint, taken at an ideal edge, so the top's timing cannot see a
# slow edge there, and the top's repair sees no slew limit at the pin; flat
# timing sees both. At r23's global route of revision A, 595 of the 872
# partition inputs arrived slower than 100 ps, the slowest at 707 ps; on
# revision B
# desc3_data[5] reached u_port3 over one 54.5 fF wire of 7.2 kOhm, where the
# partition's input buffer took 311 ps (flat setup -45.9 ps, r22).
# The buffer's input is a leaf pin, whose slew repair_design then mends.
proc buffer_partition_inputs {limit cell} {
  set step [database_units 1.5]
  set added 0
  # Every pin is timed before any buffer goes in, because a net that gets
  # a buffer loses its parasitics, and its other pins then read fast.
  set slow {}
  foreach inst [instances_of $::partition] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $limit} {
        lappend slow $iterm
      }
    }
  }
  foreach iterm $slow {
    set net [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    # just outside the edge nearest the pin
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
    # insert_buffer crashed while naming the buffer unless given a name,
    # and while legalizing it unless the detailed placer had run once in
    # the session.
    while {[[block] findInst partition_input_$::partition_input_count] ne "NULL"} {
      incr ::partition_input_count
    }
    set name partition_input_$::partition_input_count
    insert_buffer -buffer_cell $cell -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -location [list [microns $bx] [microns $by]] -buffer_name $name -net_name ${name}_net
    incr added
  }
  puts "grt: $added partition inputs over $limit ps given a $cell beside their pin"
  return $added
}

# Split long wires over the partitions
# A wire from the west strip over u_port0 to a partition input's buffer in
# the vertical channel runs about 163 um, and no repeater of repair_design
# stays on it: each is placed on the straight line over the partition and
# legalized back into the strip. Eight such wires left the partition
# input's edge at up to 493 ps at SS against the limit of 320 ps (r25
# revision A, 392 ps at its global route); desc1_data[2]'s ran 156 um on M2
# along the horizontal channel. The driver's strength does not mend it:
# BUFx16f drivers on the 141 slowest such wires took the slowest from
# 392 ps to 374 ps on the same routes. Every net that spans more than the
# reach, in um, and whose slowest load is slower than the slew given, in
# ps, gets a repeater halfway, in whichever of the horizontal channel and
# the north and south strips lies nearest the midpoint.
proc split_long_wires {reach slew cell} {
  set span [database_units $reach]
  set die [[block] getDieArea]
  set north [[[block] findInst u_port0] getBBox]
  set south [[[block] findInst u_port2] getBBox]
  set bands [list [expr {([$north yMin] + [$south yMax]) / 2}] \
    [expr {([$north yMax] + [$die yMax]) / 2}] [expr {([$die yMin] + [$south yMin]) / 2}]]
  set splits {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set slowest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $loads eq {} || $slowest <= $slew} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set lx 0.0
    set ly 0.0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set lx [expr {$lx + $x}]
      set ly [expr {$ly + $y}]
    }
    set lx [expr {$lx / [llength $loads]}]
    set ly [expr {$ly / [llength $loads]}]
    if {abs($lx - $dx) + abs($ly - $dy) <= $span} {
      continue
    }
    set mx [expr {($dx + $lx) / 2}]
    set my [expr {($dy + $ly) / 2}]
    set band [lindex [lsort -real -command [list apply {{my a b} {
      expr {abs($a - $my) < abs($b - $my) ? -1 : 1}}} $my] $bands] 0]
    lappend splits $net $loads [microns $mx] [microns $band]
  }
  # every net is timed before any buffer goes in
  set added 0
  foreach {net loads x y} $splits {
    set pins {}
    foreach load $loads {
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    while {[[block] findInst long_wire_$::long_wire_count] ne "NULL"} {
      incr ::long_wire_count
    }
    set name long_wire_$::long_wire_count
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    incr added
  }
  puts "grt: $added wires over $reach um with loads slower than $slew ps split halfway by a $cell"
  return $added
}
# Size up the buffers that drive many loads on a slow net
# Routed and extracted, the nets of 24 loads or more came up to 1.47 times
# as slow as their global-route estimate, more than repair_design's margin
# allows for: on revision B of r26, net6938 (64 loads, 25 um from their
# BUFx5 driver) read 232 ps at global route and 342 ps routed, over 97 um
# of M2 to M4 wire, against the limit of 320 ps. On that net's routes a
# BUFx16f gave 287 ps, and a BUFx12f 295 ps. On the other such nets of
# both revisions the ratio was 1.00 to 1.33. Each buffer that drives at
# least the given number of loads, and whose slowest load is slower than
# the slew given, in ps, becomes the cell given in its own flavour.
proc size_fanout_drivers {loads slew size} {
  set sized {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$driver eq "" || [llength $pins] < $loads} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^BUFx[0-9a-z]+_(ASAP7_75t_[A-Z]+)$} $master -> flavour] || [string match ${size}_* $master]} {
      continue
    }
    set slowest 0.0
    foreach pin $pins {
      set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    if {$slowest > $slew} {
      lappend sized [$driver getName] ${size}_$flavour $slowest [llength $pins]
    }
  }
  foreach {name cell slowest count} $sized {
    replace_cell $name $cell
    puts [format "grt: %s (%d loads, %.1f ps) sized to %s" $name $count $slowest $cell]
  }
  set count [expr {[llength $sized] / 4}]
  puts "grt: $count buffers driving $loads loads or more on nets slower than $slew ps sized to $size"
  return $count
}
set fanout_loads 24
set fanout_slew 210
set fanout_buffer BUFx16f

set long_wire_count 0
set long_wire_reach 100
set long_wire_slew 150
set long_wire_buffer BUFx12f_ASAP7_75t_R

# Hold into the result registers
# The result registers hang on a line tree of their own at the end of a
# 355 um branch whose delay is mostly wire, and the registers that launch
# into them on the tree builder's buffers. At r25's global route the worst
# hold into them was +8.5 ps at FF; routed and extracted it was -18.2 ps
# on 235 endpoints (res0_pools[22]_reg/D: the capture clock 8.7 ps later,
# the launch clock 10.1 ps earlier and the data 4.6 ps faster than global
# routing estimated). Their inputs keep 217 ps of setup slack at SS, so hold
# repair at this stage gives them 30 ps more margin, by a hold uncertainty
# on their clock pins in place of the SDC's 8 ps, for the repair alone.
set result_hold_uncertainty [expr {8 + 30}]
proc repair_hold_with_result_margin {margin} {
  set pins [get_pins -of_objects [get_cells res*_reg] -filter "name == CLK"]
  if {[llength $pins] == 0} {
    error "grt: no result register clock pins"
  }
  set_clock_uncertainty -hold $::result_hold_uncertainty $pins
  repair_timing -hold -hold_margin $margin
  repair_shift_hold $margin
  unset_clock_uncertainty -hold $pins
  read_constraints $::env(FLOW_SDC)
  puts "grt: hold repaired with $::result_hold_uncertainty ps of hold uncertainty at [llength $pins] result registers"
}

set partition_input_count 0
set partition_input_slew 100
set partition_input_buffer BUFx4_ASAP7_75t_R

# repair at global route
# Repair runs in two rounds on the routes of the round before, and each
# round is legalized and routed again from scratch. Hold repair inside an
# incremental route did not finish, because every hold buffer sent the
# router back into maze routing.
estimate_parasitics -global_routing
report_stage $results 5_1_grt_before_repair
# The tree stage's placement is legal, so this moves no cell; it readies
# the detailed placer for insert_buffer.
detailed_placement
foreach round {1 2} {
  buffer_partition_inputs $partition_input_slew $partition_input_buffer
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  size_fanout_drivers $fanout_loads $fanout_slew $fanout_buffer
  # Pin swaps and gate clones are left out, as in the ECO: on revision A
  # of r25 the first round's setup repair stopped on RSZ-0074 (a net's
  # global route reached 2 of its 3 pins) after GRT-0304 warnings that the
  # routes of a cell's swapped pins could not be restored from its guides.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning
  repair_hold_with_result_margin $hold_margin
  keep_in_west_strip
  detailed_placement -max_displacement {80 45}
  if {[split_long_wires $long_wire_reach $long_wire_slew $long_wire_buffer] > 0} {
    detailed_placement -max_displacement {80 45}
  }
  check_placement -verbose
  global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion_round$round.rpt -verbose
  estimate_parasitics -global_routing
  report_stage $results 5_1_grt_round$round
}

# split the wires that the last round's routes leave slow
# A repeater that repair_design puts on a wire over a partition is
# legalized back to where it came from, and its net is timed on a
# placement estimate until it is routed: r26's first attempt split 263
# wires in its first round and 116 in its second, and the second round's
# route still left desc1_data[105] at 398 ps into its partition input
# buffer, over one 193 um wire from a repair buffer in the west strip. The
# wires that the last route leaves slow are split once more, on their
# routes, and only their nets are routed again: a third full route (r26's
# second attempt) moved other nets enough to take setup from -13.2 ps to
# -49.1 ps on the AXI read data, and left logic pins at up to 334 ps.
global_route -start_incremental
set changed [split_long_wires $long_wire_reach $long_wire_slew $long_wire_buffer]
incr changed [size_fanout_drivers $fanout_loads $fanout_slew $fanout_buffer]
if {$changed > 0} {
  detailed_placement -max_displacement {80 45}
  check_placement -verbose
}
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_round3.rpt
estimate_parasitics -global_routing
report_stage $results 5_1_grt_round3
global_connect
check_supplies

# report the stage
estimate_parasitics -global_routing
check_constrained $reports/5_1_grt_unconstrained.txt
report_stage $results 5_1_grt
report_top_paths $results 5_1_grt

save_stage $results 5_1_grt
