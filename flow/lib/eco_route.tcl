# Incremental routing on a routed database

# Return a net's wire as its encoded opcodes and data, so that two wires
# compare equal only if every segment, via, patch and pin connection is.
proc wire_encoding {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set entries {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}

proc wire_hash {net} {
  set entries [wire_encoding $net]
  return [list [zlib crc32 $entries] [llength $entries]]
}

# Hash the wire of every signal net, by net name.
proc wire_hashes {} {
  set hashes [dict create]
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      dict set hashes [$net getName] [wire_hash $net]
    }
  }
  return $hashes
}

proc write_wire_hashes {hashes file} {
  set channel [open $file w]
  dict for {name hash} $hashes {
    puts $channel "$name $hash"
  }
  close $channel
}

# Return the nets named in both hash sets whose wires differ, leaving out
# the nets listed in skip.
proc changed_wires {before after {skip {}}} {
  set skipped [dict create]
  foreach name $skip {
    dict set skipped $name 1
  }
  set changed {}
  dict for {name hash} $before {
    if {[dict exists $skipped $name] || ![dict exists $after $name]} {
      continue
    }
    if {[dict get $after $name] ne $hash} {
      lappend changed $name
    }
  }
  return $changed
}

# Return a key for a master's outline and its pins and obstructions on the
# routing and cut layers. Masters that differ only in threshold voltage
# share a key, so that swapping between them needs no new wiring.
proc master_footprint {master} {
  set name [$master getName]
  if {[info exists ::eco_footprints($name)]} {
    return $::eco_footprints($name)
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command compare_names [$master getMTerms]] {
    lappend shapes [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [box_shape $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box isVia] || [[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend shapes [box_shape $box]
    }
  }
  set ::eco_footprints($name) [zlib crc32 $shapes]
  return $::eco_footprints($name)
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

proc box_shape {box} {
  if {[$box isVia]} {
    return [list via [[$box getTechVia] getName] [$box xMin] [$box yMin]]
  }
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Return what of a cell the wiring depends on: footprint and placement.
proc cell_state {inst} {
  return [list [master_footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}

# Copy every signal net's wire into an unattached wire of its own. Global
# routing in incremental mode destroys the wire of every net that it marks
# dirty, which includes the nets of a cell swapped for another threshold
# voltage, so the wires are kept aside across a repair.
proc keep_wires {} {
  set kept [dict create]
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set copy [odb::dbWire_create [block]]
    $copy append $wire
    dict set kept [$net getName] $copy
  }
  return $kept
}

# Give each kept net that is not named its own wire back where it lost or
# changed it, and destroy the other copies. Return the number given back.
proc restore_wires {kept names} {
  set skipped [dict create]
  foreach name $names {
    dict set skipped $name 1
  }
  set restored 0
  dict for {name copy} $kept {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $skipped $name]} {
      odb::dbWire_destroy $copy
      continue
    }
    set entries {}
    set length [$copy length]
    for {set index 0} {$index < $length} {incr index} {
      lappend entries [$copy getOpcode $index] [$copy getData $index]
    }
    if {[wire_encoding $net] eq $entries} {
      odb::dbWire_destroy $copy
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
    incr restored
  }
  return $restored
}

# Record every cell's footprint and placement, and every signal net's pins.
proc connection_snapshot {} {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets [dict create]
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [dict create cells $cells nets $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Return the cells on signal nets that are new, moved or of another
# footprint since the snapshot. Fill is left out.
proc changed_cells {snapshot} {
  set cells [dict get $snapshot cells]
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed $inst
        break
      }
    }
  }
  return $changed
}

# Return the names of the signal nets that are new, whose pins changed, or
# that reach a cell that is new, moved or of another footprint since the
# snapshot. Removed cells are covered by the pin lists of their former nets.
proc touched_nets {snapshot} {
  set nets [dict get $snapshot nets]
  set moved [dict create]
  foreach inst [changed_cells $snapshot] {
    dict set moved [$inst getName] 1
  }
  set touched {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      lappend touched $name
      continue
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        lappend touched $name
        break
      }
    }
  }
  return $touched
}

# Return the signal nets named in a router report.
proc marker_nets {report} {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    # Split on blanks alone, because the names keep their escaped brackets.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [[block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend names $name
        }
      }
    }
  }
  return [lsort -unique $names]
}

# Save and clear a net's route guides.
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  return $guides
}

proc restore_guides {net guides} {
  foreach entry $guides {
    lassign $entry layer via_layer x1 y1 x2 y2 congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

# Add a rectangle to a special wire. The router reads a special box as a
# path with truncated ends whose width is the box's even side, and stops
# on a box with two odd sides, so such a box grows by one unit.
proc add_special_rect {swire layer x1 y1 x2 y2} {
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  set grown 0
  if {$dx % 2 && $dy % 2} {
    incr x2
    incr dx
    set grown 1
  }
  if {$dy % 2 == 0 && ($dy <= $dx || $dx % 2)} {
    set direction 1
  } else {
    set direction 2
  }
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
  return $grown
}

# Copy a net's wire into special wires: segments and vias from the path
# iterator, and the router's patches from the encoding, which the iterator
# leaves out. A patch follows a path start on its layer and one point.
proc copy_to_special {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set grown 0
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        incr grown [add_special_rect $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  set tech [[ord::get_db] getTech]
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} {
      continue
    }
    set codes {}
    foreach offset {-3 -2 -1} {
      lappend codes [expr {[$wire getOpcode [expr {$index + $offset}]] & 31}]
    }
    if {$codes ne {0 4 5}} {
      error "eco route: patch of net [$net getName] after opcodes $codes"
    }
    set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData [expr {$index - 3}]]]
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    lassign [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
      [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]] left bottom right top
    incr grown [add_special_rect $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] \
      [expr {$x + $right}] [expr {$y + $top}]]
  }
  return $grown
}

# Hold a net for the router: its wire is detached and kept, its guides are
# taken, and it becomes special with a copy of its shapes, which the router
# treats as fixed. The router destroys every attached wire that is not of
# type FIXED before it writes its own, so the wire must be detached. Its
# pins lose their preferred access points, because the router finds none
# for pins of special nets and crashed while writing back the stale ones
# of a cell whose access it had analysed again.
proc hold_net {net} {
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  set guides [take_guides $net]
  set wire [$net getWire]
  set grown 0
  if {$wire ne "NULL"} {
    set grown [copy_to_special $net]
    $wire detach
  }
  $net setSpecial
  return [list $net $wire $guides $grown]
}

proc release_net {held} {
  lassign $held net wire guides
  $net destroySWires
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  restore_guides $net $guides
}

# Route the named signal nets again, and only those. Every other signal
# net keeps its wire exactly: it is held as fixed special wiring while the
# router runs, then given back its own wire. Return the number of nets
# whose wires changed, which must be zero.
proc route_nets_incremental {names drc_report route_rounds} {
  set targets [dict create]
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco route: $name is not a signal net of the database"
    }
    dict set targets $name $net
  }

  # record the other wires
  set before [dict create]
  foreach net [[block] getNets] {
    if {![$net isSpecial] && ![dict exists $targets [$net getName]]} {
      dict set before [$net getName] [wire_hash $net]
    }
  }

  # destroy the wires of the nets to route
  foreach net [dict values $targets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # hold every other signal net
  set start [clock seconds]
  set held {}
  set grown 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $targets [$net getName]]} {
      continue
    }
    set record [hold_net $net]
    lappend held $record
    incr grown [lindex $record 3]
  }
  puts "eco route: [llength $held] nets held, $grown boxes grown by one unit,\
    [dict size $targets] nets to route, [expr {[clock seconds] - $start}] s"

  # route the rest
  set failed [catch {
    detailed_route -output_drc $drc_report -droute_end_iter $route_rounds -verbose 1
  } result]

  # release the held nets
  set start [clock seconds]
  foreach record $held {
    release_net $record
  }
  puts "eco route: [llength $held] nets released, [expr {[clock seconds] - $start}] s"
  if {$failed} {
    error "eco route: detailed_route failed: $result"
  }

  # check the held wires and the new ones
  set changed 0
  dict for {name entries} $before {
    if {[wire_hash [[block] findNet $name]] ne $entries} {
      incr changed
      puts "eco route: ERROR wire of held net $name changed"
    }
  }
  set unrouted 0
  dict for {name net} $targets {
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
      puts "eco route: WARNING net $name has no wire"
    }
  }
  puts "eco route: [dict size $before] held wires compared, $changed changed,\
    [dict size $targets] nets routed, $unrouted without a wire"
  return $changed
}

# Make the global router route the named nets again, between
# global_route -start_incremental and -end_incremental: each net's wire is
# destroyed and one of its pins is disconnected and connected again, which
# marks the net dirty. An untouched net keeps the guides that incremental
# global routing writes back for it, and those missed its pins once its
# wire was routed again (DRT-0218); a dirty net gets guides of its own.
proc mark_for_global_route {names} {
  set marked 0
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco route: $name is not a signal net of the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] > 0} {
      set pin [lindex $iterms 0]
    } elseif {[llength $bterms] > 0} {
      set pin [lindex $bterms 0]
    } else {
      continue
    }
    $pin disconnect
    $pin connect $net
    incr marked
  }
  return $marked
}

# Give the named nets new guides by an incremental global route of them
# alone, every other net keeping its wire.
proc refresh_guides {names} {
  set kept [keep_wires]
  global_route -start_incremental
  set marked [mark_for_global_route $names]
  global_route -end_incremental
  set restored [restore_wires $kept $names]
  puts "eco route: $marked nets routed globally again, $restored other wires given back"
}

# Return the boxes, in database units, of the markers in a router report.
proc marker_boxes {report} {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list [database_units $x1] [database_units $y1] [database_units $x2] [database_units $y2]]
  }
  return $boxes
}

# Return the signal nets, clock nets left out, that run within halo (in
# um) of the boxes and are not among the names given.
proc neighbour_nets_of_boxes {boxes halo names} {
  set skipped [dict create]
  foreach name $names {
    dict set skipped $name 1
  }
  set neighbours {}
  foreach name [nets_near_boxes $boxes $halo] {
    set net [[block] findNet $name]
    if {[dict exists $skipped $name] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    lappend neighbours $name
  }
  return $neighbours
}

# Return the signal nets that have a wire shape within halo (in um) of any
# of the boxes, each {x1 y1 x2 y2} in database units.
proc nets_near_boxes {boxes halo} {
  set reach [database_units $halo]
  set bin [database_units 2.0]
  set bins [dict create]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    set area [list [expr {$bx1 - $reach}] [expr {$by1 - $reach}] \
      [expr {$bx2 + $reach}] [expr {$by2 + $reach}]]
    lassign $area x1 y1 x2 y2
    for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
      for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
        dict lappend bins $column,$row $area
      }
    }
  }

  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set near {}
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set found 0
    $iterator begin $wire
    while {!$found && [$iterator getNextPath $path]} {
      while {!$found && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set left [$shape xMin]
        set bottom [$shape yMin]
        set right [$shape xMax]
        set top [$shape yMax]
        for {set column [expr {$left / $bin}]} {!$found && $column <= $right / $bin} {incr column} {
          for {set row [expr {$bottom / $bin}]} {!$found && $row <= $top / $bin} {incr row} {
            if {![dict exists $bins $column,$row]} {
              continue
            }
            foreach area [dict get $bins $column,$row] {
              lassign $area x1 y1 x2 y2
              if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
                set found 1
                break
              }
            }
          }
        }
      }
    }
    if {$found} {
      lappend near [$net getName]
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $near
}

# Repair setup by sizing and Vt swaps and hold by buffers on a routed
# database, legalize the new and resized cells alone, and route only the
# nets that they touch, every other net holding its wiring. Return 1 if
# the touched nets routed without a marker and no other wire changed.
proc repair_incremental {hold_margin fill_cells route_rounds drc_report {edits {}}} {
  set snapshot [connection_snapshot]
  set hashes_before [wire_hashes]
  set kept [keep_wires]

  # make the given edits, then repair on the parasitics read, so that hold
  # repair sees the clocks that the edits leave
  remove_fillers
  global_route -start_incremental
  if {$edits ne {}} {
    uplevel #0 $edits
  }
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin

  # legalize the new and resized cells alone, Vt swaps staying put
  set cells [dict get $snapshot cells]
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $cells $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [touched_nets $snapshot]
  puts "eco: [llength [changed_cells $snapshot]] cells changed, [llength $touched] nets to route again"

  # guides for the touched nets, wires back for the rest
  global_route -end_incremental
  set restored [restore_wires $kept $touched]
  puts "eco: $restored wires given back after global routing"

  # fill, and route the touched nets alone
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  if {[llength $touched] == 0} {
    puts "eco: no net to route"
    return 1
  }

  # Route the touched nets again, with twice the rounds, while markers are
  # left. Adding the held neighbours of a marker stopped the router, since
  # incremental global routing had left them guides that miss their pins
  # (DRT-0218).
  # A second pass routes the touched nets again with every net that runs
  # within a halo of a marker of the first, which get new guides first.
  # Held, such a net's M2 wire took a new pin's only access: r22's first
  # pass left 8 shorts on M2 beside new hold buffers, and a second pass of
  # the touched nets alone 16. Routing every net within half a micron of
  # each new or resized cell as well (2,170 nets beside r22's 265 cells)
  # still left 1,301 markers after three rounds.
  set targets $touched
  set changed 0
  set rounds $route_rounds
  for {set pass 1} {1} {incr pass} {
    if {[catch {route_nets_incremental $targets $drc_report $rounds} result]} {
      puts "eco: pass $pass failed: $result"
      return 0
    }
    incr changed $result
    set markers [count_markers $drc_report]
    if {$markers == 0 || $pass == 2} {
      break
    }
    # Every net of the second pass gets new guides, the first pass's too:
    # with the neighbours' alone, the incremental global route wrote back
    # guides of the first pass's nets that missed their pins (DRT-0218 on
    # r24's revision A).
    set neighbours [neighbour_nets_of_boxes [marker_boxes $drc_report] $::eco_neighbour_halo $targets]
    set targets [concat $targets $neighbours]
    if {[catch {refresh_guides $targets} result]} {
      puts "eco: new guides for the second pass failed: $result"
      return 0
    }
    set rounds [expr {2 * $rounds}]
    puts "eco: pass $pass left $markers markers, routing the touched nets again with\
      [llength $neighbours] nets within $::eco_neighbour_halo um of them in $rounds rounds"
  }
  global_connect
  set differing [changed_wires $hashes_before [wire_hashes] $targets]
  puts "eco: $markers markers on [llength $targets] routed nets, [llength $differing] other wires changed"
  set ::eco_incremental [dict create changed $changed differing [llength $differing] markers $markers]
  return [expr {$changed == 0 && [llength $differing] == 0 && $markers == 0}]
}

# Repair setup by Vt swaps alone, which keep every cell's outline and pins,
# so that no wire changes. Incremental global routing still destroys the
# wires of the swapped cells' nets, so every wire is given back after it.
# Return the number of wires that differ afterwards, which must be 0.
proc swap_vt_for_setup {setup_margin {hold_floor 0.0}} {
  set snapshot [connection_snapshot]
  set hashes [wire_hashes]
  set kept [keep_wires]
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp \
    -match_cell_footprint -repair_tns 100
  global_route -end_incremental
  set restored [restore_wires $kept {}]

  # Swap back every cell on a hold path that now misses, because faster
  # cells that mend setup can break hold at FF (r15: -5.4 ps).
  set reverted 0
  for {set round 0} {$round < 10} {incr round} {
    set swapped_back 0
    foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $hold_floor] {
      foreach pin [[$end path] pins] {
        set inst [[block] findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
        if {$inst eq "NULL" || ![dict exists $masters [$inst getName]]} {
          continue
        }
        set master [dict get $masters [$inst getName]]
        if {[$inst getMaster] ne $master} {
          $inst swapMaster $master
          incr swapped_back
        }
      }
    }
    incr reverted $swapped_back
    if {$swapped_back == 0} {
      break
    }
  }
  puts "eco: $reverted Vt swaps taken back on hold paths under [format %.1f $hold_floor] ps"

  set differing [llength [changed_wires $hashes [wire_hashes]]]
  set resized [llength [changed_cells $snapshot]]
  puts "eco: Vt swaps for setup, $restored wires given back, $differing wires and $resized cell outlines changed"
  return [expr {$differing + $resized}]
}

# Route the nets of a router report's markers again, every other net held,
# with a keep-out over each marker on its layer and the layer above, so
# that the router does not put the same via in the same place. A keep-out
# that would cover a pin of a net to route is left out. Return the number
# of markers left, or -1 if a held wire changed.
proc reroute_markers {drc_report out_report route_rounds halo} {
  set channel [open $drc_report r]
  set text [read $channel]
  close $channel
  set tech [[ord::get_db] getTech]
  set reach [database_units $halo]
  set names {}
  set boxes {}
  foreach {block sources x1 y1 x2 y2 layer_name} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set marker_nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [[block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend marker_nets $net
          lappend names $name
        }
      }
    }
    set layer [$tech findLayer $layer_name]
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    set box [list [expr {[database_units $x1] - $reach}] [expr {[database_units $y1] - $reach}] \
      [expr {[database_units $x2] + $reach}] [expr {[database_units $y2] + $reach}]]
    set covers_pin 0
    foreach net $marker_nets {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
      }
      foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
      }
      foreach pin $pins {
        if {[$pin xMin] < [lindex $box 2] && [lindex $box 0] < [$pin xMax] &&
            [$pin yMin] < [lindex $box 3] && [lindex $box 1] < [$pin yMax]} {
          set covers_pin 1
        }
      }
    }
    if {$covers_pin} {
      # keep out of the marker's own box alone, on its layer
      set box [list [database_units $x1] [database_units $y1] [database_units $x2] [database_units $y2]]
      puts "eco markers: keep-out over the marker alone at [format {%.3f %.3f} $x1 $y1], a pin of its net lies within $halo um"
      lappend boxes [odb::dbObstruction_create [block] $layer {*}$box]
    } else {
      foreach keep [list $layer $above] {
        if {$keep ne "NULL"} {
          lappend boxes [odb::dbObstruction_create [block] $keep {*}$box]
        }
      }
    }
  }
  set names [lsort -unique $names]
  if {$names eq {}} {
    error "eco markers: no signal net in the markers of $drc_report"
  }
  puts "eco markers: [llength $names] nets to route again, [llength $boxes] keep-outs"
  refresh_guides $names
  set changed [route_nets_incremental $names $out_report $route_rounds]
  foreach box $boxes {
    odb::dbObstruction_destroy $box
  }
  if {$changed != 0} {
    return -1
  }
  return [count_markers $out_report]
}
