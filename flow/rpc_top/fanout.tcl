# rpc_top buffer trees of held control nets

# Put a list of {iterm x y} sinks on a new net, driven by a new buffer at
# their centre that a given net feeds, and return {iterm x y} of its input.
proc drive_sinks {input sinks cell name} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create [block] ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Group {iterm x y} sinks by square tiles of a side.
proc tile_groups {sinks side} {
  set unit [database_units $side]
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups "[expr {[lindex $sink 1] / $unit}] [expr {[lindex $sink 2] / $unit}]" $sink
  }
  return [dict values $groups]
}

# Split each group of {iterm x y} sinks into runs of at most a count,
# ordered by x and then y, so that each run lies close together.
proc split_groups {groups most} {
  set runs {}
  foreach group $groups {
    set group [lsort -integer -index 2 [lsort -integer -index 1 $group]]
    for {set first 0} {$first < [llength $group]} {incr first $most} {
      lappend runs [lrange $group $first [expr {$first + $most - 1}]]
    }
  }
  return $runs
}

# Buffer a port's net held constant by case analysis, which repair leaves
# alone: leaf buffers for the sinks of each tile, and levels of branch
# buffers above them up to a single top branch, which a root buffer at the
# pin drives. A leaf drives at most 24 sinks of a tile, a first-level branch
# at most 12 leaves of two by two tiles, and each level above at most four
# branches of a square twice as wide as the level below. With one leaf a
# tile, the tiles of the top region's policy registers held up to several
# hundred SE pins each and reached 1.7 ns of slew (r18); with squares four
# times as wide at each level and 12 branches a buffer, the second level's
# nets spanned 320 um and their far pins reached 648 ps (r19).
proc buffer_held_net {name leaf_cell branch_cell tile {leaf_fanout 24} {branch_fanout 12} {upper_fanout 4}} {
  set net [[block] findNet $name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set leaves {}
  set count 0
  foreach group [split_groups [tile_groups $sinks $tile] $leaf_fanout] {
    lappend leaves [drive_sinks $net $group $leaf_cell ${name}_leaf_$count]
    incr count
  }
  set branches $leaves
  set side [expr {2 * $tile}]
  set level 0
  while {[llength $branches] > 1 || $level == 0} {
    set most [expr {$level == 0 ? $branch_fanout : $upper_fanout}]
    set inputs {}
    foreach group [split_groups [tile_groups $branches $side] $most] {
      lappend inputs [drive_sinks $net $group $branch_cell ${name}_branch_${level}_[llength $inputs]]
    }
    set branches $inputs
    set side [expr {2 * $side}]
    incr level
  }
  lassign [drive_sinks $net $branches $branch_cell ${name}_root] root
  set pin [[lindex [$net getBTerms] 0] getBBox]
  set die [[block] getDieArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [database_units 1.0]), [$die yMax] - [database_units 1.0])}]
  [$root getInst] setLocation $x $y
  puts "place: $name buffered, [llength $sinks] sinks on $count leaves, $level levels of branches and a root at its pin"
}
