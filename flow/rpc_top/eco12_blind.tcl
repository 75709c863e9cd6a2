# rpc_top release 1.2: what the router does not check in an ECO on a
# routed database, found and mended before the final timing.
#
# Every net that the change does not route is held as fixed special wiring
# while the router runs (flow/lib/eco_route.tcl), and the router checks no
# fixed shape against another: a held wire over a new cell's pin or
# internal metal is a short that no marker shows. The sign-off's trace of
# revision A's first release 1.2 layout (r40) found three: two held nets on
# the output pins of new gates and one on the internal M2 of a new scan
# flop. The same layout had a piece of n-well between two gaps that the
# edits' removed cells had left in both rows of a well, so it reached no
# tap. Both are mended here: every empty site of a row is filled, and every
# net with a wire or via over a new or wider cell's shapes (other than its
# own pin) is routed again with the cells in place.

# Return the shapes of an instance on the given layers, in database units,
# each {layer x1 y1 x2 y2 net}: net is the pin's net, or {} for internal
# metal. Only the orientations of standard cell rows are taken.
proc cell_shapes {inst layers} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "eco12: [$inst getName] has orientation $orient"
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    set net {}
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [[$iterm getNet] getName]
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend boxes $shape $net
      }
    }
  }
  foreach shape [$master getObstructions] {
    lappend boxes $shape {}
  }
  set shapes {}
  foreach {shape net} $boxes {
    if {[$shape isVia] || [$shape getTechLayer] eq "NULL"} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set x1 [$shape xMin]
    set x2 [$shape xMax]
    set y1 [$shape yMin]
    set y2 [$shape yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    lappend shapes [list $layer [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}] $net]
  }
  return $shapes
}

# Return the names of the cells that are not in the release 1.1 netlist
# (dump) or whose master there has another footprint: new cells and cells
# that took a wider master. A change of Vt alone keeps the footprint.
proc changed_footprints {dump} {
  set old [dict create]
  set channel [open $dump r]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "I"} {
      dict set old [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $channel
  if {[dict size $old] == 0} {
    error "eco12: no instance read from $dump"
  }
  set db [ord::get_db]
  set names {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $old $name]} {
      lappend names $name
      continue
    }
    set before [$db findMaster [dict get $old $name]]
    if {$before eq "NULL" || [master_footprint $before] ne [master_footprint $master]} {
      lappend names $name
    }
  }
  return $names
}

# Return the signal nets with a wire or via shape that overlaps a shape of
# the named cells on their own layers, other than a pin of the same net,
# and print each overlap.
proc nets_over_cells {names} {
  set layers {M1 V1 M2}
  set bin [database_units 2.0]
  set index [dict create]
  set count 0
  foreach name $names {
    set inst [[block] findInst $name]
    foreach shape [cell_shapes $inst $layers] {
      lassign $shape layer x1 y1 x2 y2 net
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          dict lappend index $layer,$bx,$by [list $name {*}$shape]
        }
      }
      incr count
    }
  }
  set found [dict create]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set net_name [$net getName]
    set boxes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] vx vy
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL"} {
              lappend boxes [list [[$box getTechLayer] getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] ne "NULL"} {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$layer ni $layers} {
        continue
      }
      set seen [dict create]
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          if {![dict exists $index $layer,$bx,$by]} {
            continue
          }
          foreach entry [dict get $index $layer,$bx,$by] {
            lassign $entry cell - cx1 cy1 cx2 cy2 pin_net
            if {$pin_net eq $net_name || [dict exists $seen $entry]} {
              continue
            }
            dict set seen $entry 1
            if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
              if {![dict exists $found $net_name]} {
                puts [format "eco12: %s on %s at %.3f %.3f um over %s of %s" $net_name $layer \
                  [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] \
                  [expr {$pin_net eq {} ? "internal metal" : "the pin of $pin_net"}] $cell]
              }
              dict set found $net_name 1
            }
          }
        }
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  puts "eco12: [llength $names] new or wider cells, $count of their shapes on [join $layers {, }],\
    [dict size $found] nets over them"
  return [dict keys $found]
}

# Fill every run of empty sites of every row, in the row's orientation and
# the Vt of the cell west of it (R where there is none). Return the number
# of runs filled.
proc fill_empty_sites {prefix} {
  set rows [dict create]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set taken [dict create]
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] - ([$box yMin] % $height)}]} {$y < [$box yMax]} {incr y $height} {
      if {[dict exists $rows $y]} {
        dict lappend taken $y [list [$box xMin] [$box xMax] $inst]
      }
    }
  }
  set runs 0
  set sites 0
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  dict for {y segments} $rows {
    set cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach segment $segments {
      lassign $segment row_x1 row_x2 orient
      set x $row_x1
      set west {}
      foreach cell $cells {
        lassign $cell x1 x2 inst
        if {$x2 <= $row_x1 || $x1 >= $row_x2} {
          continue
        }
        if {$x1 > $x} {
          set flavour R
          if {$west ne {} && [regexp {_ASAP7_75t_(L|R|SL)$} [[$west getMaster] getName] -> found]} {
            set flavour $found
          }
          fill_gap $x $x1 $y $orient $flavour $prefix
          incr runs
          incr sites [expr {($x1 - $x) / $site_width}]
          puts [format "eco12: %d empty sites at %.3f to %.3f um, y %.3f um, filled" \
            [expr {($x1 - $x) / $site_width}] [expr {$x / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y / 1000.0}]]
        }
        if {$x2 > $x} {
          set x $x2
          set west $inst
        }
      }
      if {$x < $row_x2} {
        set flavour R
        if {$west ne {} && [regexp {_ASAP7_75t_(L|R|SL)$} [[$west getMaster] getName] -> found]} {
          set flavour $found
        }
        fill_gap $x $row_x2 $y $orient $flavour $prefix
        incr runs
        incr sites [expr {($row_x2 - $x) / $site_width}]
        puts [format "eco12: %d empty sites at %.3f to %.3f um, y %.3f um, filled" \
          [expr {($row_x2 - $x) / $site_width}] [expr {$x / 1000.0}] [expr {$row_x2 / 1000.0}] [expr {$y / 1000.0}]]
      }
    }
  }
  puts "eco12: $runs runs of empty sites filled, $sites sites"
  return $runs
}

# Fill the rows' gaps and route again the nets over new or wider cells.
# Return the nets routed and the markers left.
proc mend_blind_spots {label dump fill_prefix drc_report} {
  set filled [fill_empty_sites $fill_prefix]
  set nets [nets_over_cells [changed_footprints $dump]]
  if {[llength $nets] == 0} {
    check_placement -verbose
    return [dict create nets {} markers 0 filled $filled]
  }
  set hashes [wire_hashes]
  refresh_guides $nets
  set held_changed [route_nets_incremental $nets $drc_report $::eco_route_rounds]
  set markers [count_markers $drc_report]
  global_connect
  set differing [changed_wires $hashes [wire_hashes] $nets]
  puts "eco12: $label: [llength $nets] nets over new or wider cells routed again, $markers markers,\
    [llength $differing] other wires changed"
  if {$held_changed != 0 || [llength $differing] != 0} {
    error "eco12: $label: wires of other nets changed: [lrange $differing 0 19]"
  }
  check_placement -verbose
  set left [nets_over_cells [changed_footprints $dump]]
  if {$markers == 0 && [llength $left] != 0} {
    error "eco12: $label: nets still over new or wider cells after routing: [lrange $left 0 19]"
  }
  return [dict create nets $nets markers $markers filled $filled]
}

# Return the boxes, in database units, of the wire and via shapes of the
# named nets, each {x1 y1 x2 y2}.
proc net_wire_boxes {names} {
  set boxes {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "eco12: no net $name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] vx vy
          lappend boxes [list $vx $vy $vx $vy]
        } else {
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

# Return the markers of a router report, each {type sources box layer}
# with the box in database units, and stop on a marker that is not read
# whole.
proc read_marker_report {report} {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set markers {}
  foreach block [lrange [split [regsub -all {(^|\n)violation type:} $text "\u0001"] "\u0001"] 1 end] {
    if {![regexp {^\s*([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$} \
        $block -> type sources x1 y1 x2 y2 layer]} {
      error "eco12: a marker of $report is not read: [string range $block 0 200]"
    }
    lappend markers [list [string trim $type] [string trim $sources] \
      [list [database_units $x1] [database_units $y1] [database_units $x2] [database_units $y2]] $layer]
  }
  if {[llength $markers] != [count_markers $report]} {
    error "eco12: [count_markers $report] markers in $report, [llength $markers] read"
  }
  return $markers
}

# Run the router's checker over the change with every wire as it stands,
# and return the number of its markers, which the report lists in the
# router's format for the next round's marker pass. While the change's
# nets routed, every other signal net was held as fixed special wiring, a
# copy of its shapes, and the router checks no fixed shape against another:
# revision B's first release 1.2 layout (r40) routed with no marker, and
# the sign-off's checker found an M2 end-of-line keep-out and a spacing
# fault between two nets of the change, a clock leaf net and a scan-enable
# leaf net.
# The checker reads windows of 8 by 8 of its tiles (seven global-routing
# cells a side) that hold a wire of the nets given or a cell given, a row of
# adjacent windows at a time. A bare run of the checker also reports
# markers on the lines between its tiles, which lie on every seventh line
# of the global-routing grid whatever box it is given: on the partition's
# routed database (r41), 300 of its 301 markers over the whole die lay within
# 60 nm of such a line, and the one that did not was the router's own last
# marker. Markers within 60 nm of a tile line are left out and counted; the
# report that the next round reads holds the others.
# Return 1 if the span from low to high, in database units, crosses a tile
# line or lies within reach of one.
proc near_tile_line {low high origin tile reach} {
  set a [expr {$low - $origin}]
  set b [expr {$high - $origin}]
  if {$a < 0 || $b < 0} {
    error "eco12: a marker lies before the grid's origin"
  }
  if {$a / $tile != $b / $tile} {
    return 1
  }
  set below [expr {($a / $tile) * $tile}]
  return [expr {$a - $below <= $reach || $below + $tile - $b <= $reach}]
}

set eco_check_window_tiles 8
set eco_check_tile_line_reach 0.06
proc check_change_routing {label nets cells report} {
  set grid [[block] getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set origin_x [lindex $grid_x 0]
  set origin_y [lindex $grid_y 0]
  set tile_x [expr {7 * $step_x}]
  set tile_y [expr {7 * $step_y}]
  set window_x [expr {$::eco_check_window_tiles * $tile_x}]
  set window_y [expr {$::eco_check_window_tiles * $tile_y}]
  set boxes [net_wire_boxes $nets]
  foreach name $cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco12: $label: no cell $name to check"
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    error "eco12: $label: nothing to check"
  }
  # the windows that the boxes reach, by row
  set windows [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set wy [expr {($y1 - $origin_y) / $window_y}]} {$wy <= ($y2 - $origin_y) / $window_y} {incr wy} {
      for {set wx [expr {($x1 - $origin_x) / $window_x}]} {$wx <= ($x2 - $origin_x) / $window_x} {incr wx} {
        dict set windows $wy $wx 1
      }
    }
  }
  set die [[block] getDieArea]
  set margin [database_units 0.5]
  set start [clock seconds]
  set raw [file rootname $report]_raw.rpt
  set raw_channel [open $raw w]
  set seen [dict create]
  set kept {}
  set on_lines 0
  set count 0
  set reach [database_units $::eco_check_tile_line_reach]
  set part $report.part
  dict for {wy row} $windows {
    set columns [lsort -integer [dict keys $row]]
    set runs {}
    foreach wx $columns {
      if {[llength $runs] > 0 && [lindex $runs end 1] == $wx - 1} {
        lset runs end 1 $wx
      } else {
        lappend runs [list $wx $wx]
      }
    }
    foreach run $runs {
      lassign $run first last
      set x1 [expr {max([$die xMin], $origin_x + $first * $window_x - $margin)}]
      set x2 [expr {min([$die xMax], $origin_x + ($last + 1) * $window_x + $margin)}]
      set y1 [expr {max([$die yMin], $origin_y + $wy * $window_y - $margin)}]
      set y2 [expr {min([$die yMax], $origin_y + ($wy + 1) * $window_y + $margin)}]
      file delete $part
      drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $part
      if {![file exists $part]} {
        error "eco12: $label: the router's checker wrote no report for [microns $x1] [microns $y1]\
          [microns $x2] [microns $y2] um"
      }
      incr count
      set channel [open $part r]
      puts -nonewline $raw_channel [read $channel]
      close $channel
      foreach marker [read_marker_report $part] {
        if {[dict exists $seen $marker]} {
          continue
        }
        dict set seen $marker 1
        lassign [lindex $marker 2] mx1 my1 mx2 my2
        set near [expr {[near_tile_line $mx1 $mx2 $origin_x $tile_x $reach]
          || [near_tile_line $my1 $my2 $origin_y $tile_y $reach]}]
        if {$near} {
          incr on_lines
        } else {
          lappend kept $marker
        }
      }
    }
  }
  close $raw_channel
  file delete $part
  set channel [open $report w]
  foreach marker $kept {
    lassign $marker type sources box layer
    lassign $box x1 y1 x2 y2
    puts $channel "violation type: $type"
    puts $channel "\tsrcs: $sources"
    puts $channel [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" [microns $x1] [microns $y1] \
      [microns $x2] [microns $y2] $layer]
    puts [format "eco12: %s: %s on %s at %.3f %.3f um: %s" $label $type $layer [microns $x1] [microns $y1] $sources]
  }
  close $channel
  puts [format "eco12: %s: the router's checker over %d windows of %.2f um in %d runs (%d nets, %d cells):\
    %d markers, %d more on its tile lines left out, %d s" $label [expr {[llength [concat {*}[dict values $windows]]] / 2}] \
    [microns $window_x] $count [llength $nets] [llength $cells] [llength $kept] $on_lines \
    [expr {[clock seconds] - $start}]]
  return [llength $kept]
}
