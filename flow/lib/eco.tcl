# Routing repair on a routed database

# Count the markers in a router report.
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report r]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Destroy the wires of every signal net named in a router report, so that
# the next detailed_route routes them again around what is left. Supply
# nets and instances in a marker are left as they are.
proc destroy_marker_wires {report} {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    # Split on blanks alone, because the names keep their escaped brackets.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  set destroyed 0
  foreach name [lsort -unique $names] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $report is not in the database"
    }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco: wires of $destroyed nets destroyed from $report"
  return $destroyed
}

# Extract the routed wires with the platform's single set of rules, and
# read the result at every corner of the session.
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}

# Repair setup and hold on a routed database, then legalize and route
# only what changed. Unchanged cells are locked around legalization, so
# that only new and resized cells move. With parasitics "global_routing"
# the repair times on the global routes, and with "extracted" on the
# parasitics already read. Edits, a script, run first, before the repair.
proc repair_routed_timing {setup_margin hold_margin fill_cells route_rounds drc_report {parasitics global_routing} {edits {}}} {
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # repair on the global routes
  remove_fillers
  global_route -start_incremental
  uplevel #0 $edits
  if {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin

  # legalize the new and resized cells alone
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # destroy the wires of every net on a changed cell
  set changed 0
  set nets [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $changed cells new, resized or moved, [dict size $nets] nets to route again"

  # route the changed nets and fill again
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter $route_rounds -verbose 1
  filler_placement $fill_cells
  global_connect
}
