# rpc_top release 1.2 ECO: procedures of its three stages, placement
# (flow/rpc_top/eco12_place.tcl), routing (flow/rpc_top/eco12_route.tcl)
# and timing repair (flow/rpc_top/eco12.tcl)

# Return boxes, in database units, where no new cell may go: west of the
# partitions' east edge and 7 um beyond it. The channels between the
# partitions open there beside the policy units, and the source-MAC
# compare cells that the change reads stand in their mouths: with new
# cells placed in a channel, their wires crossed the mouth back to the
# policy, and every marker but one of revision A's first routing passes
# lay in it (x 320.5 to 321.6 um). With the keep-out, the first pass left
# 3 markers, none there.
proc partition_keep_outs {} {
  set east 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rpc_port"} {
      set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
  }
  set die [[ord::get_db_block] getDieArea]
  puts "eco12: no new cell west of [expr {($east + 7000) / 1000.0}] um"
  return [list [list [$die xMin] [$die yMin] [expr {$east + 7000}] [$die yMax]]]
}

# Return an instance by its database name, or by the name with its
# brackets escaped.
proc find_cell {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco12: no cell $name in the database"
  }
  return $inst
}

# Return the timing pins of a list of database pin names. A list given to
# get_pins matched only the names without brackets, so each is found alone.
proc sta_pins {names} {
  set pins {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco12: no pin $name in the timing graph"
    }
    lappend pins $pin
  }
  return $pins
}

proc find_pin {name} {
  set split [string last / $name]
  set inst [find_cell [string range $name 0 [expr {$split - 1}]]]
  return [sta_pins [list [$inst getName]/[string range $name [expr {$split + 1}] end]]]
}

proc worst_slack {arguments corner min_max} {
  set paths [find_timing_paths {*}$arguments -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc slack_text {slack} {
  if {$slack eq {}} {
    return none
  }
  return [format %.1f $slack]
}

# Write the worst setup slack at SS and hold slack at FF of each row, a
# label and its find_timing_paths arguments, and return the rows' slacks.
proc write_slack_table {rows file} {
  set channel [open $file w]
  puts $channel [format "%-56s %10s %10s" path "SS setup" "FF hold"]
  set slacks {}
  foreach {label arguments} $rows {
    set setup [worst_slack $arguments ss max]
    set hold [worst_slack $arguments ff min]
    lappend slacks $label $setup $hold
    puts $channel [format "%-56s %10s %10s" $label [slack_text $setup] [slack_text $hold]]
  }
  close $channel
  return $slacks
}

# Return table rows for the registers of each policy instance: every path
# into them and every path out of them.
proc policy_rows {} {
  set flops [dict create]
  foreach inst [[block] getInsts] {
    if {[regexp {^g_policy\\?\[(\d+)\\?\]\.u_policy\.} [$inst getName] -> policy]
        && [[$inst getMaster] isSequential]} {
      dict lappend flops $policy [$inst getName]
    }
  }
  set rows {}
  foreach policy [lsort -integer [dict keys $flops]] {
    set names [dict get $flops $policy]
    set inputs {}
    foreach name $names {
      foreach pin {D SI} {
        if {[[[block] findInst $name] findITerm $pin] ne "NULL"} {
          lappend inputs $name/$pin
        }
      }
    }
    lappend rows "into g_policy\[$policy\].u_policy ([llength $names] registers)" [list -to [sta_pins $inputs]]
    lappend rows "out of g_policy\[$policy\].u_policy" [list -from [sta_pins [lmap name $names {string cat $name /CLK}]]]
  }
  return $rows
}

# Edit the netlist, place the new and resized cells on fill, fill the
# rest of the opened runs and give the touched nets global routing, every
# other wire kept. The edit command returns a dict with the keys of the
# edits contract (cells, renamed, removed) and resized, the names of cells
# that it took off their sites and gave another master. Stop if another
# cell changed. Return the round's figures for route_change: the wire
# hashes from before the edits, the nets to route and the fill counts.
proc place_change {label edit_command fill_prefix} {
  set start [clock seconds]
  set snapshot [connection_snapshot]
  set fill_before [fill_names]
  set hashes [wire_hashes]
  set kept [keep_wires]
  puts "eco12: $label: snapshot of cells and wires, [expr {[clock seconds] - $start}] s"
  global_route -start_incremental
  set change [uplevel #0 $edit_command]
  foreach key {cells renamed removed resized} {
    if {![dict exists $change $key]} {
      dict set change $key {}
    }
  }
  set cells [dict get $change cells]
  set resized [dict get $change resized]
  set renamed [dict get $change renamed]

  # place the new and resized cells alone
  foreach name $cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco12: $label: new cell $name is not in the database"
    }
    if {[$inst getPlacementStatus] ne "NONE"} {
      error "eco12: $label: new cell $name is placed already"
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
  puts "eco12: $label: $fill_removed fill cells removed, $fill_added added,\
    [expr {[clock seconds] - $start}] s"

  # check every other cell, then the placement
  set faults [unexpected_cell_changes $snapshot $fill_before [concat $cells $resized] $renamed \
    [dict get $change removed]]
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "eco12: $label: [llength $faults] cells changed that the edits do not name"
  }
  global_connect
  check_placement -verbose

  # guides for the touched nets, wires back for the rest
  set touched [eco_touched_nets $snapshot [concat $cells $resized] $renamed]
  puts "eco12: $label: [llength $touched] nets to route again"
  global_route -end_incremental
  set restored [restore_wires $kept $touched]
  puts "eco12: $label: $restored wires given back after global routing,\
    [expr {[clock seconds] - $start}] s"
  return [dict create hashes $hashes touched $touched fill_removed $fill_removed fill_added $fill_added]
}

# Route the touched nets of a placed round alone, every other wire held.
# Stop if another wire changed or if the router left a marker; then the
# database is kept for reading the markers. Return the round's figures.
proc route_change {label placed drc_report} {
  set start [clock seconds]
  set touched [dict get $placed touched]
  set held_changed [route_nets_incremental $touched $drc_report $::eco_route_rounds]
  set markers [count_markers $drc_report]
  global_connect
  set differing [changed_wires [dict get $placed hashes] [wire_hashes] $touched]
  puts "eco12: $label: $markers markers, [llength $differing] other wires changed,\
    [expr {[clock seconds] - $start}] s"
  if {$held_changed != 0 || [llength $differing] != 0} {
    error "eco12: $label: wires of untouched nets changed: [lrange $differing 0 19]"
  }
  if {$markers != 0} {
    write_db $::results/reports/eco_failed.odb
    error "eco12: $label: the touched nets routed with $markers markers, see $drc_report"
  }
  check_placement -verbose
  check_supplies
  return [dict create touched $touched markers $markers differing [llength $differing] \
    fill_removed [dict get $placed fill_removed] fill_added [dict get $placed fill_added]]
}

proc place_and_route_change {label edit_command fill_prefix drc_report} {
  return [route_change $label [place_change $label $edit_command $fill_prefix] $drc_report]
}

# Write the named global variables as a Tcl script that sets them again.
proc write_state {file names} {
  set channel [open $file w]
  puts $channel "# written by flow/rpc_top/eco12_place.tcl"
  foreach name $names {
    puts $channel [list set ::$name [set ::$name]]
  }
  close $channel
}

# Check the edits and return the dict of place_change: the edits, with
# each new flop's scan and clock connections checked.
proc eco_contract_edits {} {
  set edits [eco_edits]
  foreach key {cells flops renamed removed through} {
    if {![dict exists $edits $key]} {
      dict set edits $key {}
    }
  }
  set ::edits $edits
  set cells [dict create]
  foreach name [dict get $edits cells] {
    dict set cells $name 1
  }

  # check the new flops' scan and clock connections
  foreach name [dict get $edits flops] {
    if {![dict exists $cells $name]} {
      error "eco12: new flop $name is not among the new cells"
    }
    set flop [find_cell $name]
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      error "eco12: new flop $name is a [[$flop getMaster] getName], not a scan flop"
    }
    foreach pin {CLK SE SI QN} {
      if {[[$flop findITerm $pin] getNet] eq "NULL"} {
        error "eco12: new flop $name has no net on $pin"
      }
    }
    if {[[[$flop findITerm CLK] getNet] getSigType] ne "CLOCK"} {
      error "eco12: new flop $name is clocked from a net that is not a clock net"
    }
  }
  foreach pair [dict get $edits renamed] {
    find_cell [lindex $pair 1]
  }
  puts "eco12: [dict size $cells] cells added ([llength [dict get $edits flops]] flops),\
    [llength [dict get $edits renamed]] renamed, [llength [dict get $edits removed]] removed"
  return [dict create cells [dict get $edits cells] renamed [dict get $edits renamed] \
    removed [dict get $edits removed]]
}

# Return each marker of a router report as {box nets}, the box in
# database units and the nets that its sources name, in the report's order.
proc marker_entries {report} {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set entries {}
  foreach {match sources x1 y1 x2 y2} [regexp -all -inline -line \
      {^\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
      }
    }
    lappend entries [list [list [database_units $x1] [database_units $y1] [database_units $x2] \
      [database_units $y2]] $nets]
  }
  if {[llength $entries] != [llength [marker_boxes $report]]} {
    error "eco12: [llength [marker_boxes $report]] markers in $report, [llength $entries] read with their sources"
  }
  return $entries
}

# Move the new cells (movable) beside each marker of a pass and route
# again; the routing stage and the repair rounds both take it. The
# new cells within 1 um of a marker leave their sites, which are filled;
# the marker's box grown by 1 um becomes a keep-out, and the cells are
# placed on fill again as the edits were. The nets of the moved cells
# take guides from incremental global routing, since their pins moved;
# the other routed nets of the markers are routed again on their own
# guides; every other net is held. Revision B's first pass left 5 markers
# in 20 rounds, each a short beside new cells under 2 to 5 wire shapes of
# other nets, where the new cells of three policy units crowd together
# (x 324 to 341 um).
# A marker with no new cell within 1 um gives every signal net in it, a
# held one too, new guides, and they are routed again together: on
# revision A (r40) a touched net shorted on M7 with a held net's jog in
# three passes on the same guides, with no new cell within 5 um to move.
# Return the nets routed and the markers left.
proc move_marker_cells {label drc_report routed movable fill_prefix next_report} {
  set halo [database_units 1.0]
  set boxes [marker_boxes $drc_report]
  set routed_names [dict create]
  foreach name $routed {
    dict set routed_names $name 1
  }
  set moved {}
  set beside [dict create]
  foreach name $movable {
    set inst [[block] findInst $name]
    set box [$inst getBBox]
    set index 0
    foreach marker $boxes {
      lassign $marker x1 y1 x2 y2
      if {[$box xMin] < $x2 + $halo && [$box xMax] > $x1 - $halo
          && [$box yMin] < $y2 + $halo && [$box yMax] > $y1 - $halo} {
        if {[lindex $moved end] ne $name} {
          lappend moved $name
        }
        dict set beside $index 1
      }
      incr index
    }
  }
  # the nets of each marker with no new cell beside it take new guides
  set regrouted {}
  set index 0
  foreach entry [marker_entries $drc_report] {
    if {![dict exists $beside $index]} {
      foreach name [lindex $entry 1] {
        set net [[block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          lappend regrouted $name
        }
      }
    }
    incr index
  }
  set regrouted [lsort -unique $regrouted]
  foreach marker $boxes {
    lassign $marker x1 y1 x2 y2
    lappend ::eco_place_keep_outs [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] \
      [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  }
  set marked {}
  foreach name [marker_nets $drc_report] {
    if {[dict exists $routed_names $name]} {
      lappend marked $name
    }
  }
  puts "eco12: $label: [llength $boxes] markers, [llength $moved] new cells within 1 um of them to move,\
    [llength $marked] routed nets in them, [llength $regrouted] nets of markers with no new cell beside\
    them to route again on new guides ([join $regrouted {, }])"

  set snapshot [connection_snapshot]
  set fill_before [fill_names]
  set hashes [wire_hashes]
  set kept [keep_wires]
  global_route -start_incremental
  foreach name $moved {
    set inst [[block] findInst $name]
    set box [$inst getBBox]
    $inst setPlacementStatus NONE
    fill_gap [$box xMin] [$box xMax] [$box yMin] [$inst getOrient] [vt_flavour [$inst getMaster]] $fill_prefix
  }
  set fill_removed [place_on_fill $moved 20.0 $fill_prefix]
  set faults [unexpected_cell_changes $snapshot $fill_before $moved {} {}]
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "eco12: $label: [llength $faults] cells changed that were not moved"
  }
  global_connect
  check_placement -verbose
  set touched [eco_touched_nets $snapshot $moved {}]
  mark_for_global_route $regrouted
  global_route -end_incremental
  restore_wires $kept [concat $touched $regrouted]
  set targets [lsort -unique [concat $touched $marked $regrouted]]
  set held_changed [route_nets_incremental $targets $next_report $::eco_route_rounds]
  set markers [count_markers $next_report]
  global_connect
  set differing [changed_wires $hashes [wire_hashes] $targets]
  puts "eco12: $label: [llength $targets] nets routed again, $markers markers, [llength $differing] other wires changed"
  if {$held_changed != 0 || [llength $differing] != 0} {
    error "eco12: $label: wires of untouched nets changed: [lrange $differing 0 19]"
  }
  return [dict create targets $targets markers $markers fill_removed $fill_removed]
}
