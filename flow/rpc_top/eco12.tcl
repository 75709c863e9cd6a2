# rpc_top release 1.2 ECO, third stage: extract the change routed by
# flow/rpc_top/eco12_route.tcl, time it and repair it.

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
source flow/rpc_top/eco12_blind.tcl
set eco_route_rounds 20
set results $::env(FLOW_RESULTS)
set start $::env(FLOW_ECO_START)
set reports $results/reports
file mkdir $reports
set stage_start [clock seconds]

set physical_cells {TAPCELL* FILLER* DECAP*}
set shift_sdc [file rootname $::env(FLOW_SDC)]_shift.sdc

# Each repair round runs in a session of its own (FLOW_ECO_ROUND, from 0),
# since a second round of incremental global routing in one session gave
# guides that the router found unconnected (DRT-0218 on the nets of cells
# grown on their sites) and stopped the resizer (RSZ-0074). Round 0 opens
# the routed change; a later round opens the database and state that the
# round before it wrote. A round repairs, or, after a repair whose routing
# left markers, moves the new cells beside them (at most three such
# passes). The round that has nothing left to repair, or the one after the
# fifth repair, writes the final reports and the file repair_done.
# Revision A's worst setup slack through the change went from -142 to -52
# to -30 ps in its first three rounds, so five rounds repair.
set repair_round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 0}]
set repair_rounds 5
file delete $results/repair_done
read_platform {ss ff}
set_top_threads
read_partition_liberty {ss ff}
if {$repair_round == 0} {
  set database $results/5_eco12.odb
  set state $results/5_eco12.tcl
} else {
  set database $results/6_repair_$repair_round.odb
  set state $results/6_repair_$repair_round.tcl
}
puts "open: $database with views from $partition_views"
read_db $database
source $state
set_dont_use $::dont_use_cells
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
# the resizer estimates the wires that it changes with the platform's RC
set_wire_parasitics
set eco_place_keep_outs [partition_keep_outs]

if {$repair_round == 0} {
  set new_cells [dict get $::edits cells]
  set routed [dict get $change touched]
  set markers [dict get $change markers]
  set differing [dict get $change differing]
  set fill_removed [dict get $change fill_removed]
  set fill_added [dict get $change fill_added]
  set repair_log {}
  set vt_swaps {}
  set repair_time 0
  set marked_report {}
  set marker_passes 0
  set repairs_done 0
  set blind_spots_mended 0
  set change_checked 0
}
if {![info exists blind_spots_mended]} {
  set blind_spots_mended 0
}
if {![info exists change_checked]} {
  set change_checked 0
}
set vt_masters [dict create]
set new_flops [dict get $::edits flops]
set renamed [dict get $::edits renamed]
set removed [dict get $::edits removed]

# Write the final database, DEF, netlist and constraints, then extract
# once with the platform's rules and read the result at every corner.
# Extraction drops the router's patches, so every wire is kept aside and
# given back after it.
define_process_corner -ext_model_index 0 X
proc write_and_extract {} {
  global results
  save_stage $results 6_final
  write_def $results/6_final.def
  write_verilog -remove_cells $::physical_cells $results/6_final.v
  write_sdc -no_timestamp $results/6_final.sdc
  set hashes [wire_hashes]
  set kept [keep_wires]
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $results/6_final.spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $results/6_final.spef
  }
  set restored [restore_wires $kept {}]
  if {[llength [changed_wires $hashes [wire_hashes]]] != 0} {
    error "eco12: wires differ from the final database after extraction"
  }
  puts "eco12: extracted, $restored wires given back"
}

# Return table rows for the paths through the new logic: through each pin
# that the edits name, and into and out of each new flop.
proc change_rows {} {
  set rows {}
  foreach name [dict get $::edits through] {
    lappend rows "through $name" [list -through [find_pin $name]]
  }
  foreach name [dict get $::edits flops] {
    set flop [[find_cell $name] getName]
    lappend rows "into $name" [list -to [sta_pins [list $flop/D $flop/SI]]]
    lappend rows "out of $name" [list -from [sta_pins [list $flop/CLK]]]
  }
  return $rows
}

# Return the failing paths through the new logic in the mode whose
# constraints are read, each {corner slack endpoint cells}. The path ends
# are read at once, because the next search frees them.
proc failing_ends {} {
  set ends {}
  foreach {label arguments} [change_rows] {
    foreach {corner min_max} {ss max ff min} {
      foreach end [find_timing_paths {*}$arguments -path_delay $min_max -scenes $corner \
          -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
        set cells {}
        foreach pin [[$end path] pins] {
          lappend cells [get_full_name [$pin instance]]
        }
        lappend ends [list $corner [sta::time_sta_ui [$end slack]] \
          [get_full_name [get_property $end endpoint]] [lsort -unique $cells]]
      }
    }
  }
  return $ends
}

# Return the pins slower than the cells' slew limit less the margin, at SS
# on the extracted wires, in the mode whose constraints are read, each
# {pin slew}, in database names. The stage times the paths through the
# change alone; revision B's first release 1.2 layout (r40) left 5 pins
# 2.4 to 2.6 ps over the limit at sign-off's SS corner, on no failing path,
# so every pin of the top is read. The limit is the default_max_transition
# of the platform's cells; the worst slack that the timer reads against
# each pin's own limit must agree with what the pins give, or the stage
# stops.
set eco_slew_limit 320.0
set eco_slew_margin 10.0
proc slow_pins {} {
  set bar [expr {$::eco_slew_limit - $::eco_slew_margin}]
  set slow {}
  set worst 0.0
  set count 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco12: no pin $name in the timing graph"
      }
      set slew [get_property $pin slew_max]
      incr count
      set worst [expr {max($worst, $slew)}]
      if {$slew > $bar} {
        lappend slow [list $name $slew]
      }
    }
  }
  set slack [sta::max_slew_check_slack]
  if {$slack < 0 && $worst <= $::eco_slew_limit} {
    error [format "eco12: the timer reads a slew slack of %.1f ps, but no pin is over %.1f ps" \
      $slack $::eco_slew_limit]
  }
  puts [format "eco12: %d pins read, slowest %.1f ps, %d over %.1f ps; worst slew slack %.1f ps" \
    $count $worst [llength $slow] $bar $slack]
  return [lsort -real -decreasing -index 1 $slow]
}

proc database_name {sta_name} {
  return [string map {[ \\[ ] \\]} $sta_name]
}

# Decide the repairs of the failing ends of both modes. A setup miss
# through a new combinational cell goes to the resizer, on the change
# alone. A hold miss takes buffers in front of its endpoint when the
# endpoint's net is a net of the change. Nothing else may change.
proc plan_repairs {} {
  set new [dict create]
  foreach name $::new_cells {
    dict set new $name 1
  }
  set routed [dict create]
  foreach name $::routed {
    dict set routed $name 1
  }
  set setup [dict create]
  set hold [dict create]
  set electrical [dict create]
  set unrepaired {}
  foreach sdc [list $::env(FLOW_SDC) $::shift_sdc] {
    read_constraints $sdc
    foreach entry [failing_ends] {
      lassign $entry corner slack pin_name path_cells
      if {$slack >= 0} {
        continue
      }
      if {$corner eq "ss"} {
        set found 0
        foreach cell $path_cells {
          set inst [[block] findInst [database_name $cell]]
          if {$inst ne "NULL" && [dict exists $new [$inst getName]] && ![[$inst getMaster] isSequential]} {
            set found 1
          }
        }
        if {$found} {
          set worst [expr {[dict exists $setup $pin_name] ? min([dict get $setup $pin_name], $slack) : $slack}]
          dict set setup $pin_name $worst
        } else {
          lappend unrepaired [format "setup %.1f ps at %s" $slack $pin_name]
        }
      } else {
        set split [string last / $pin_name]
        set inst [[block] findInst [database_name [string range $pin_name 0 [expr {$split - 1}]]]]
        set iterm "NULL"
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $routed [[$iterm getNet] getName]]} {
          lappend unrepaired [format "hold %.1f ps at %s" $slack $pin_name]
          continue
        }
        set key [$inst getName]/[[$iterm getMTerm] getName]
        set worst [expr {[dict exists $hold $key] ? min([dict get $hold $key], $slack) : $slack}]
        dict set hold $key $worst
      }
    }
    # A slow pin's net gives its slow loads to a buffer (make_repairs). The
    # margin holds on the nets that the change routed; a net that it did
    # not route kept release 1.1's wires and loads, which passed sign-off,
    # and counts only over the limit itself.
    foreach entry [slow_pins] {
      lassign $entry name slew
      set split [string last / $name]
      set inst [[block] findInst [string range $name 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
      if {![dict exists $routed [$net getName]] && $slew <= $::eco_slew_limit} {
        continue
      }
      if {[$net getSigType] ne "SIGNAL"} {
        lappend unrepaired [format "slew %.1f ps at %s, on a %s net" $slew $name [$net getSigType]]
        continue
      }
      set loads [expr {[dict exists $electrical [$net getName]] ? [dict get $electrical [$net getName]] : {}}]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
        if {[get_property [sta::find_pin $load_name] slew_max] > $::eco_slew_limit - $::eco_slew_split} {
          lappend loads $load_name
        }
      }
      if {[llength $loads] == 0} {
        lappend unrepaired [format "slew %.1f ps at %s, with no slow load" $slew $name]
        continue
      }
      dict set electrical [$net getName] [lsort -unique $loads]
    }
  }
  read_constraints $::env(FLOW_SDC)
  return [dict create setup $setup hold $hold electrical $electrical unrepaired $unrepaired]
}

# Give a cell another master by building it again under its name with the
# same connections, unplaced. swapMaster on a routed cell kept its pins'
# access points of the old master, and the router's next pass then
# crashed writing the new ones (signal 11 in dbITerm::setAccessPoint).
proc replace_master {inst master} {
  set name [$inst getName]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [block] $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco12: [$master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  $inst setOrient $orient
  return $inst
}

# Repair setup with the resizer on the change's nets: every net that the
# change did not route is dont_touch, so that only the change's nets take
# buffers. Cells stay free, since a dont_touch load stopped the resizer
# (RSZ-3006 on a scan net of the change). repair_timing only changes Vt
# and sizes up: in revision A's second round its buffering crashed
# (signal 11 in Resizer::stitchTrees), and with buffering skipped it
# stopped on a net whose global route it could not read (RSZ-0074);
# repair_design still buffers slew and load misses.
# A change of Vt alone stays on its sites with its wires, as release 1.0's
# repairs did. A cell that takes a wider master grows on its sites when
# fill covers the sites east of them (grow_in_place); otherwise a new cell
# leaves its sites, which are filled, and is placed on fill as the edits
# are, and an existing cell is given its master back, so that no existing
# cell moves; it keeps its size but takes the Vt of the resizer's master.
# The x1 cells of the netlist edits drove the 40 to 75 um from
# the source-MAC compare to the policy's buffer with slews up to 376 ps.
# Return the lists of new, resized and grown cells.
set eco_setup_margin 10.0
proc resize_change {} {
  global repair_round
  set new [dict create]
  foreach name $::new_cells {
    dict set new $name 1
  }
  set routed [dict create]
  foreach name $::routed {
    dict set routed $name 1
  }
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set frozen_nets {}
  foreach net [[block] getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend frozen_nets $net
    }
  }
  puts "eco12: repair $repair_round: [llength $frozen_nets] nets dont_touch"
  repair_design
  repair_timing -setup -setup_margin $::eco_setup_margin -sequence vt_swap,sizeup -repair_tns 100
  foreach net $frozen_nets {
    $net setDoNotTouch 0
  }

  set cells {}
  set resized {}
  set in_place {}
  set fill [row_fill]
  # the cells that the resizer added or changed, read before any is edited
  foreach name [dict keys $before] {
    if {[[block] findInst $name] eq "NULL"} {
      error "eco12: repair $repair_round: the resizer removed $name"
    }
  }
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      $inst setPlacementStatus NONE
      lappend cells $name
      puts "eco12: repair $repair_round: new [[$inst getMaster] getName] $name"
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  foreach name $changed {
    set inst [[block] findInst $name]
    set master [$inst getMaster]
    set old [[ord::get_db] findMaster [dict get $before $name]]
    if {[master_footprint $old] eq [master_footprint $master]} {
      # a change of Vt alone: same pins and obstructions, so the cell
      # stays on its sites and its wires stay
      lappend ::vt_swaps $name
      dict set ::vt_masters $name [$master getName]
      puts "eco12: repair $repair_round: $name from [$old getName] to [$master getName] in place"
      continue
    }
    if {[grow_in_place $inst $old $master fill ECO12_FILL_R${repair_round}_]} {
      lappend in_place $name
      puts "eco12: repair $repair_round: $name from [$old getName] to [$master getName] on its sites and the fill beside them"
      continue
    }
    if {![dict exists $new $name]} {
      # keep the old size, in the new master's Vt if that is another
      set kept $old
      set same_size [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] \
        _ASAP7_75t_[vt_flavour $master]]]
      if {$same_size ne "NULL" && [master_footprint $same_size] eq [master_footprint $old]} {
        set kept $same_size
      }
      $inst swapMaster $kept
      if {$kept ne $old} {
        lappend ::vt_swaps $name
        dict set ::vt_masters $name [$kept getName]
      }
      puts "eco12: repair $repair_round: $name kept as [$kept getName], not [$master getName]"
      continue
    }
    set box [$inst getBBox]
    puts "eco12: repair $repair_round: $name from [$old getName] to [$master getName]"
    # the fill takes the sites of the old master's footprint
    $inst setPlacementStatus NONE
    fill_gap [$box xMin] [expr {[$box xMin] + [$old getWidth]}] [$box yMin] [$inst getOrient] \
      [vt_flavour $old] ECO12_FILL_R${repair_round}_
    replace_master $inst $master
    lappend resized $name
  }
  return [dict create cells $cells resized $resized in_place $in_place]
}

# Return the fill cells of each row, by row, each {x1 x2 inst}.
proc row_fill {} {
  set rows [dict create]
  foreach inst [[block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "NONE"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  return $rows
}

# Give a placed cell a wider master on its own sites and the sites east of
# them, when fill alone covers those: the fill gives way, what is left of
# it is filled again, and the cell is built again with the new master
# (replace_master) where it stood. The row fill dict is brought up to
# date through its name. Return 1 if the cell grew, 0 if not.
proc grow_in_place {inst old master fill_name prefix} {
  upvar 1 $fill_name fill
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set start [expr {$x + [$old getWidth]}]
  set end [expr {$x + [$master getWidth]}]
  if {![dict exists $fill $y]} {
    return 0
  }
  set over {}
  set kept {}
  foreach entry [dict get $fill $y] {
    lassign $entry x1 x2
    if {$x1 < $end && $x2 > $start} {
      lappend over $entry
    } else {
      lappend kept $entry
    }
  }
  set reach $start
  foreach entry [lsort -integer -index 0 $over] {
    lassign $entry x1 x2
    if {$x1 > $reach} {
      return 0
    }
    set reach [expr {max($reach, $x2)}]
  }
  if {$reach < $end} {
    return 0
  }
  set orient [$inst getOrient]
  foreach entry $over {
    odb::dbInst_destroy [lindex $entry 2]
  }
  foreach piece [fill_gap $end $reach $y $orient [vt_flavour $master] $prefix] {
    lassign $piece x1 x2 piece_inst
    lappend kept [list $x1 $x2 $piece_inst]
  }
  dict set fill $y $kept
  set inst [replace_master $inst $master]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

# Carry out planned repairs: the resizer for setup, then a chain of hold
# buffers in front of each endpoint pin, one buffer for each 8 ps missed
# and one more, then a buffer in front of the slow loads of each net with
# a slow pin, placed on fill between the driver and those loads as every
# new cell is. The buffer takes each load of the net within
# eco_slew_split of the limit, so that the driver's load and wire shrink.
# Return the edits dict of place_and_route_change.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffer_delay 8.0
set slew_buffer BUFx4_ASAP7_75t_R
set eco_slew_split 40.0
proc make_repairs {} {
  global repairs repair_round
  set cells {}
  set resized {}
  set in_place {}
  if {[dict size [dict get $repairs setup]] > 0} {
    set resizing [resize_change]
    set cells [dict get $resizing cells]
    set resized [dict get $resizing resized]
    set in_place [dict get $resizing in_place]
  }
  set count 0
  dict for {key slack} [dict get $repairs hold] {
    set split [string last / $key]
    set inst [[block] findInst [string range $key 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $key [expr {$split + 1}] end]]
    set net [$iterm getNet]
    set buffers [expr {int(ceil(-$slack / $::hold_buffer_delay)) + 1}]
    $iterm disconnect
    for {set index 0} {$index < $buffers} {incr index} {
      incr count
      set name eco12_hold_${repair_round}_$count
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::hold_buffer] u_$name]
      set output [odb::dbNet_create [block] $name]
      $output setSigType SIGNAL
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set net $output
      lappend cells u_$name
    }
    $iterm connect $net
    puts [format "eco12: repair %d: %d hold buffers in front of %s, %.1f ps missed" \
      $repair_round $buffers $key $slack]
  }
  set count 0
  dict for {net_name loads} [dict get $repairs electrical] {
    set net [[block] findNet $net_name]
    incr count
    set name eco12_slew_${repair_round}_$count
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::slew_buffer] u_$name]
    set output [odb::dbNet_create [block] $name]
    $output setSigType SIGNAL
    foreach key $loads {
      set split [string last / $key]
      set iterm [[[block] findInst [string range $key 0 [expr {$split - 1}]]] \
        findITerm [string range $key [expr {$split + 1}] end]]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend cells u_$name
    puts "eco12: repair $repair_round: $::slew_buffer u_$name in front of [llength $loads] slow loads of $net_name\
      ([join $loads {, }])"
  }
  lappend ::new_cells {*}$cells
  set ::repair_changes [dict create cells $cells resized $resized in_place $in_place]
  return [dict create cells $cells resized $resized in_place $in_place]
}

# A repair round: place_change of flow/rpc_top/eco12_lib.tcl, where the
# edits may also name cells resized on their sites (in_place), whose nets
# are routed again but which are not placed.
proc place_repair {label edit_command fill_prefix} {
  set start [clock seconds]
  set snapshot [connection_snapshot]
  set fill_before [fill_names]
  set hashes [wire_hashes]
  set kept [keep_wires]
  global_route -start_incremental
  set change [uplevel #0 $edit_command]
  foreach key {cells renamed removed resized in_place} {
    if {![dict exists $change $key]} {
      dict set change $key {}
    }
  }
  set cells [dict get $change cells]
  set resized [dict get $change resized]
  set in_place [dict get $change in_place]
  foreach name $cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "NONE"} {
      error "eco12: $label: new cell $name is missing or placed already"
    }
  }
  set fill_removed 0
  if {[llength $cells] + [llength $resized] > 0} {
    set fill_removed [place_on_fill [concat $cells $resized] 20.0 $fill_prefix]
  }
  set fill_added 0
  foreach inst [[block] getInsts] {
    if {[string match $fill_prefix* [$inst getName]]} {
      incr fill_added
    }
  }
  set changed [concat $cells $resized $in_place]
  set faults [unexpected_cell_changes $snapshot $fill_before $changed {} {}]
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "eco12: $label: [llength $faults] cells changed that the repairs do not name"
  }
  global_connect
  check_placement -verbose
  set touched [eco_touched_nets $snapshot $changed {}]
  puts "eco12: $label: [llength $touched] nets to route again, $fill_removed fill cells removed,\
    $fill_added added, [expr {[clock seconds] - $start}] s"
  global_route -end_incremental
  set restored [restore_wires $kept $touched]
  puts "eco12: $label: $restored wires given back after global routing"
  return [dict create hashes $hashes touched $touched fill_removed $fill_removed fill_added $fill_added]
}

# Write the database and state of the next round and stop this session.
proc next_round {} {
  global repair_round results
  set next [expr {$repair_round + 1}]
  incr ::repair_time [expr {[clock seconds] - $::stage_start}]
  save_stage $results 6_repair_$next
  write_state $results/6_repair_$next.tcl {edits policy_before policy_before_shift place_time route_time \
    new_cells routed markers differing fill_removed fill_added repair_log vt_swaps repair_time \
    marked_report marker_passes repairs_done blind_spots_mended change_checked}
  puts "eco12: round $repair_round done, round $next follows"
  exit
}

# A round whose routing left markers hands them to the next session, which
# moves the new cells beside them and routes again as the routing stage's
# marker passes do (move_marker_cells), before anything is timed: revision
# B's first repair round routed its 117 nets with one M2 short left.
# Existing cells, resized or not, stay where they are.
set eco_repair_marker_passes 3
if {$marked_report ne {}} {
  incr marker_passes
  if {$marker_passes > $eco_repair_marker_passes} {
    error "eco12: markers left after $eco_repair_marker_passes repair marker passes, see $marked_report"
  }
  set next_report $reports/eco_repair_move_${repair_round}_drc.rpt
  set prefix ECO12_FILL_RM${repair_round}_
  set moved [move_marker_cells "repair marker pass $marker_passes" $marked_report $routed $new_cells \
    $prefix $next_report]
  set routed [lsort -unique [concat $routed [dict get $moved targets]]]
  incr fill_removed [dict get $moved fill_removed]
  foreach inst [[block] getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      incr fill_added
    }
  }
  lappend repair_log [format "marker pass %d: %d nets routed again, %d markers left" \
    $marker_passes [llength [dict get $moved targets]] [dict get $moved markers]]
  set marked_report [expr {[dict get $moved markers] > 0 ? $next_report : {}}]
  set blind_spots_mended 0
  set change_checked 0
  if {$marked_report eq {}} {
    check_placement -verbose
    check_supplies
  }
  next_round
}

# time the change, and repair it if it misses; then hand over to the next
# round's session
write_and_extract
set repairs [plan_repairs]
set misses [expr {[dict size [dict get $repairs setup]] + [dict size [dict get $repairs hold]] \
  + [dict size [dict get $repairs electrical]] + [llength [dict get $repairs unrepaired]]}]
puts "eco12: round $repair_round: [dict size [dict get $repairs setup]] setup endpoints,\
  [dict size [dict get $repairs hold]] hold endpoints, [dict size [dict get $repairs electrical]] nets with slow pins,\
  [llength [dict get $repairs unrepaired]] misses outside the change"
if {$misses > 0 && $repairs_done < $repair_rounds && [llength [dict get $repairs unrepaired]] == 0} {
  incr repairs_done
  set blind_spots_mended 0
  set change_checked 0
  set repair_report $reports/eco_repair_${repair_round}_drc.rpt
  set placed_repair [place_repair "repair $repair_round" make_repairs ECO12_FILL_R${repair_round}_]
  # A round of Vt changes alone leaves every wire as it was and no net to
  # route; the router stops on a route of no net (DRT-0626, revision A's
  # round 1 in r40), so such a round routes nothing.
  if {[llength [dict get $placed_repair touched]] == 0} {
    puts "eco12: repair $repair_round: no net to route"
    check_placement -verbose
    check_supplies
    set repair [dict create touched {} markers 0 differing 0 \
      fill_removed [dict get $placed_repair fill_removed] fill_added [dict get $placed_repair fill_added]]
  } elseif {[catch {route_change "repair $repair_round" $placed_repair $repair_report} repair]} {
    if {![string match "*routed with * markers*" $repair]} {
      error $repair
    }
    puts "eco12: $repair; the next round moves the new cells beside them"
    set marked_report $repair_report
    set repair [dict create touched [dict get $placed_repair touched] markers 0 differing 0 \
      fill_removed [dict get $placed_repair fill_removed] fill_added [dict get $placed_repair fill_added]]
  }
  lappend repair_log [format "round %d: %d setup endpoints, %d cells added, %d moved to a larger master, %d grown on their sites; %d hold endpoints buffered; %d nets with slow pins buffered; %d nets routed again" \
    $repair_round [dict size [dict get $repairs setup]] [llength [dict get $::repair_changes cells]] \
    [llength [dict get $::repair_changes resized]] [llength [dict get $::repair_changes in_place]] \
    [dict size [dict get $repairs hold]] [dict size [dict get $repairs electrical]] \
    [llength [dict get $repair touched]]]
  incr fill_removed [dict get $repair fill_removed]
  incr markers [dict get $repair markers]
  incr differing [dict get $repair differing]
  incr fill_added [dict get $repair fill_added]
  set routed [lsort -unique [concat $routed [dict get $repair touched]]]
  # Vt swaps of the round that the database lost between the resizer and
  # here are made again: without this, revision A's database of a round
  # held none of the round's Vt swaps, and each round swapped the same
  # cells again
  set lost 0
  dict for {name master} $vt_masters {
    set inst [[block] findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr lost
    }
  }
  puts "eco12: repair $repair_round: [dict size $vt_masters] Vt swaps, $lost of them made again"
  next_round
}
# With nothing left to repair, the rows' gaps are filled and the nets over
# new or wider cells routed again (flow/rpc_top/eco12_blind.tcl), once
# after the last change of cells, and the next session times the result.
if {!$blind_spots_mended} {
  set mended [mend_blind_spots "round $repair_round" $results/release_1.1.tsv ECO12_FILL_G${repair_round}_ \
    $reports/eco_blind_${repair_round}_drc.rpt]
  set routed [lsort -unique [concat $routed [dict get $mended nets]]]
  foreach inst [[block] getInsts] {
    if {[string match ECO12_FILL_G${repair_round}_* [$inst getName]]} {
      incr fill_added
    }
  }
  lappend repair_log [format "round %d: %d runs of empty sites filled, %d nets over new or wider cells routed again, %d markers" \
    $repair_round [dict get $mended filled] [llength [dict get $mended nets]] [dict get $mended markers]]
  if {[dict get $mended markers] > 0} {
    set marked_report $reports/eco_blind_${repair_round}_drc.rpt
  } else {
    check_supplies
  }
  set blind_spots_mended 1
  set change_checked 0
  next_round
}
# Once the blind spots are mended and timed, the router's checker reads the
# change with every wire as it stands (check_change_routing), once after
# the last change of wires; a marker that it finds goes to the next round's
# marker pass, which routes its nets again together.
if {!$change_checked} {
  set check_report $reports/eco_check_${repair_round}_drc.rpt
  set found [check_change_routing "round $repair_round" $routed $new_cells $check_report]
  lappend repair_log [format "round %d: the router's checker over the change found %d markers" $repair_round $found]
  set change_checked 1
  if {$found > 0} {
    set marked_report $check_report
    next_round
  }
}
incr repair_time [expr {[clock seconds] - $stage_start}]
close [open $results/repair_done w]

# paths through the change, in both modes
set tables {}
foreach {mode sdc} [list func $::env(FLOW_SDC) shift $shift_sdc] {
  read_constraints $sdc
  dict set tables $mode [write_slack_table [change_rows] $reports/eco_paths_after_$mode.txt]
  dict set tables policy_$mode [write_slack_table [policy_rows] $reports/eco_policy_after_$mode.txt]
  set fields {slew capacitance fanout}
  set setup_report $reports/eco_setup_ss_$mode.rpt
  set hold_report $reports/eco_hold_ff_$mode.rpt
  file delete $setup_report $hold_report
  foreach {label arguments} [change_rows] {
    report_checks {*}$arguments -path_delay max -scenes ss -format full_clock_expanded -fields $fields >> $setup_report
    report_checks {*}$arguments -path_delay min -scenes ff -format full_clock_expanded >> $hold_report
  }
}
read_constraints $::env(FLOW_SDC)

# the usual stage reports
check_constrained $reports/6_final_unconstrained.txt
report_stage $results 6_final
report_clock_arrivals $reports/6_final_clocks.txt
report_top_paths $results 6_final

# record the change
proc worst_of {slacks index} {
  set worst {}
  foreach {label setup hold} $slacks {
    set value [lindex [list $setup $hold] $index]
    if {$value ne {} && ($worst eq {} || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}
set fill_total 0
foreach inst [[block] getInsts] {
  if {[string match ECO12_FILL_* [$inst getName]]} {
    incr fill_total
  }
}
set channel [open $reports/eco_summary.txt w]
puts $channel "start: $start/6_final.odb"
puts $channel "cells added: [llength $new_cells] ([join $new_cells {, }])"
puts $channel "flops added: [llength $new_flops] ([join $new_flops {, }])"
puts $channel "cells renamed: [llength $renamed] ([join [lmap pair $renamed {join $pair { -> }}] {, }])"
puts $channel "cells removed: [llength $removed] ([join $removed {, }])"
puts $channel "fill cells removed: $fill_removed"
puts $channel "fill cells added: $fill_added ($fill_total in the final database)"
puts $channel "nets routed again: [llength $routed] ([join [lsort $routed] {, }])"
puts $channel "router markers: $markers"
puts $channel "other wires changed: $differing"
puts $channel "repairs: [expr {[llength $repair_log] ? [join $repair_log {; }] : {none}}]"
puts $channel "cells given another Vt in place: [llength [lsort -unique $vt_swaps]] ([join [lsort -unique $vt_swaps] {, }])"
foreach mode {func shift} {
  set slacks [dict get $tables $mode]
  puts $channel [format "worst through the change, %s mode: setup %s ps at SS, hold %s ps at FF" \
    $mode [slack_text [worst_of $slacks 0]] [slack_text [worst_of $slacks 1]]]
}
puts $channel "policy paths, before and after (SS setup / FF hold, ps):"
foreach {mode before} [list func $policy_before shift $policy_before_shift] {
  foreach {label setup hold} $before {label_after setup_after hold_after} [dict get $tables policy_$mode] {
    puts $channel [format "  %-5s %-44s %8s / %-8s %8s / %-8s" $mode $label [slack_text $setup] [slack_text $hold] \
      [slack_text $setup_after] [slack_text $hold_after]]
  }
}
puts $channel "misses left: [expr {[llength [dict get $repairs unrepaired]] + [dict size [dict get $repairs setup]] \
  + [dict size [dict get $repairs hold]] + [dict size [dict get $repairs electrical]]}] [join [dict get $repairs unrepaired] {; }]"
puts $channel "run time: $place_time s placing, $route_time s routing, $repair_time s timing and repairing in [expr {$repair_round + 1}] rounds"
close $channel
puts [exec cat $reports/eco_summary.txt]

# stop on a path through the change that still misses
foreach mode {func shift} {
  set slacks [dict get $tables $mode]
  foreach index {0 1} {
    set worst [worst_of $slacks $index]
    if {$worst ne {} && $worst < 0} {
      error [format "eco12: a path through the change misses by %.1f ps in the %s mode" $worst $mode]
    }
  }
}

# stop on a pin slower than the slew limit less the margin
set slow_left [llength [lsearch -all [dict get $repairs unrepaired] "slew *"]]
incr slow_left [dict size [dict get $repairs electrical]]
if {$slow_left > 0} {
  error "eco12: $slow_left slow pins or nets with slow pins left, see misses left in $reports/eco_summary.txt"
}
