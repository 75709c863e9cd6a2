# Stage checks that stop the flow

# Fail on any timing setup problem: unconstrained endpoints, unclocked
# registers, ports without delays, loops.
proc check_constrained {report} {
  file mkdir [file dirname $report]
  set clean [check_setup -verbose > $report]
  set channel [open $report r]
  set text [string trim [read $channel]]
  close $channel
  if {!$clean || $text ne {}} {
    puts $text
    error "check: timing setup is not clean, see $report"
  }
  puts "check: timing setup clean"
}

# Fail on a macro that is unplaced, outside the core, turned, off the
# manufacturing grid, off the M4 pitch or over another macro.
proc check_macros {orientations} {
  set core [[block] getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set pitch [database_units 0.048]
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name is [$inst getOrient], allowed $orientations"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box yMin] % $pitch} {
      lappend faults "$name puts its pins off the M4 tracks"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set first [lindex $macros $i]
      set second [lindex $macros $j]
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {$faults ne {}} {
    puts [join $faults \n]
    error "check: [llength $faults] macro placement faults"
  }
  puts "check: [llength $macros] macros legal"
}

# Fail on a supply pin of any instance that is on no net or on a net of the
# wrong kind.
proc check_supplies {} {
  set pins 0
  set faults {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {$faults ne {}} {
    puts [join [lrange $faults 0 19] \n]
    error "check: [llength $faults] of $pins supply pins unconnected"
  }
  puts "check: $pins supply pins connected"
}

# Fail when SLVT cells exceed their share of the standard cells.
proc check_slvt_share {limit_percent} {
  set cells [count_cells]
  set share [expr {100.0 * [dict get $cells vt SL] / max([dict get $cells cells], 1)}]
  if {$share > $limit_percent} {
    error [format "check: SLVT is %.1f%% of the cells, over %s%%" $share $limit_percent]
  }
  puts [format "check: SLVT is %.1f%% of the cells" $share]
}
