# rpc_top clock tree helpers

# Return the port at the root of a clock net, through buffers and
# inverters but not through clock gates.
proc buffered_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Give a macro clock pin a buffer of its own beside it, a copy of the
# nearest leaf buffer of the register tree of a clock, fed by the same
# net, so that the macro is clocked with the flops around it.
proc hang_on_leaf {inst pin clock} {
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # find the nearest leaf buffer
  set nearest ""
  set best 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set flops 0
    set others 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      } elseif {[string match SDFH* [$master getName]]} {
        incr flops
      } else {
        incr others
      }
    }
    if {$driver eq "" || $flops == 0 || $others > 0 ||
        ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    if {[buffered_root $input] ne $clock} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of $clock for [$inst getName]"
  }

  # copy it beside the pin
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_clock
  set base $name
  set suffix 1
  while {[[block] findInst ${name}_buffer] ne "NULL" || [[block] findNet $name] ne "NULL"} {
    set name ${base}_$suffix
    incr suffix
  }
  set buffer [odb::dbInst_create [block] [$nearest getMaster] ${name}_buffer]
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on a copy of %s, %.1f um away" [$inst getName] $pin [$nearest getName] [microns $best]]
}

# Give a flop's clock pin a buffer of its own beside it, a copy of the
# leaf buffer that drives it, fed from that leaf's own input, so that the
# flop keeps its clock gate and its arrival. A flop driven straight by a
# clock gate gets a leaf buffer fed from the gate's output. A copy of the
# nearest leaf of the clock's tree, as hang_on_leaf gives a macro, can sit
# behind another gate or none: 16 gated policy flops hung that way in r22
# were clocked on every cycle, and sign-off's equivalence and gate-level
# simulation failed on them.
proc hang_on_own_leaf {inst leaf_cell} {
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    error "cts: no driver on the clock of [$inst getName]"
  }
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set master [$driver getMaster]
    set input [[$driver findITerm A] getNet]
  } else {
    set master [[ord::get_db] findMaster $leaf_cell]
    set input $net
  }
  set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_clock
  set base $name
  set suffix 1
  while {[[block] findInst ${name}_buffer] ne "NULL" || [[block] findNet $name] ne "NULL"} {
    set name ${base}_$suffix
    incr suffix
  }
  set buffer [odb::dbInst_create [block] $master ${name}_buffer]
  set own [odb::dbNet_create [block] $name]
  $own setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $own
  $iterm disconnect
  $iterm connect $own
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/CLK on a copy of its driver %s" [$inst getName] [$driver getName]]
}

# Return the mean late arrival at a list of clock pins, in ps.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max([llength $pins], 1)}]
}

# Return the clock pins of the top's own flops on a clock.
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Delay the clock into one pin by a chain of buffers beside it, until the
# mean arrival at a set of clock pins comes within half a stage of a
# target. A stage that would overshoot the target by more than the chain
# falls short of it is taken out again. The chain grows at the pin, so a
# second call adds to it, and it starts from the stage delay that the call
# before measured: with no step known, the second call added a whole stage
# to axi_clk's chain 7 ps short of its target and left it 24 ps over (r19).
set ::clock_delay_steps [dict create]
proc delay_clock_pin {pin sinks target buffer_cell name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [[$iterm getInst] getLocation] x y
  set location [list [microns $x] [microns $y]]
  estimate_parasitics -placement
  set arrival [mean_arrival $sinks]
  set step 0.0
  if {[dict exists $::clock_delay_steps $pin]} {
    set step [dict get $::clock_delay_steps $pin]
  }
  set first $arrival
  set stages 0
  while {$stages < 40 && $arrival + $step / 2 < $target} {
    set suffix 1
    while {[[block] findInst ${name}_$suffix] ne "NULL"} {
      incr suffix
    }
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $buffer_cell -location $location \
      -buffer_name ${name}_$suffix -net_name ${name}_net_$suffix
    estimate_parasitics -placement
    set later [mean_arrival $sinks]
    set step [expr {$later - $arrival}]
    if {$later - $target > $target - $arrival} {
      # the stage overshoots by more than the chain was short: take it out
      set buffer ""
      foreach driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set buffer [$driver getInst]
        }
      }
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      dict set ::clock_delay_steps $pin $step
      puts [format "cts: a stage of %.1f ps overshoots %s's target, taken out" $step $pin]
      break
    }
    set arrival $later
    incr stages
  }
  if {$stages > 0} {
    dict set ::clock_delay_steps $pin [expr {($arrival - $first) / $stages}]
  }
  puts [format "cts: %s delayed by %d more stages, its flops at %.1f ps for %.1f ps" \
    $pin $stages $arrival $target]
}

# Take the clock pins of the flops whose names match a pattern off a
# clock net, and return them.
proc detach_clock_pins {clock pattern} {
  set source [[[block] findBTerm $clock] getNet]
  set detached {}
  foreach iterm [$source getITerms] {
    if {[regexp $pattern [[$iterm getInst] getName]]} {
      $iterm disconnect
      lappend detached $iterm
    }
  }
  if {$detached eq {}} {
    error "cts: no flops on $clock match $pattern"
  }
  return $detached
}

# Put a list of clock pins on a net of their own, driven straight from a
# clock port by a buffer at their centre.
proc attach_clock_pins {clock iterms name buffer_cell} {
  set source [[[block] findBTerm $clock] getNet]
  set sinks {}
  foreach iterm $iterms {
    $iterm connect $source
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  lassign [buffer_sinks $source $sinks $buffer_cell ${name}_buffer] input x y
  [[block] findNet ${name}_buffer_net] rename $name
  puts [format "cts: %d flops on %s, driven from %.1f %.1f" [llength $iterms] $name [microns $x] [microns $y]]
}

# Create a buffer at the centre of a list of {iterm x y} sinks, fed by a
# net, and move the sinks onto the buffer's own net.
proc buffer_sinks {input sinks cell name} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set count [llength $sinks]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] [expr {$x / $count}] [expr {$y / $count}]]
}

# Split a list in a number of runs of nearly equal length.
proc split_runs {items runs} {
  set total [llength $items]
  set result {}
  for {set run 0} {$run < $runs} {incr run} {
    lappend result [lrange $items [expr {$run * $total / $runs}] [expr {($run + 1) * $total / $runs - 1}]]
  }
  return $result
}

# Build a binary tree for a line of flops on one net: the net's driver
# feeds two halves, each half two quarters, and each quarter a number of
# leaf buffers of nearly equal flop count, every buffer at the centre of
# what it drives. The line runs along x or y.
proc build_line_tree {net_name leaves branch_cell leaf_cell {axis x}} {
  set net [[block] findNet $net_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set sinks [lsort -integer -index [expr {$axis eq "x" ? 1 : 2}] $sinks]
  set count 0
  foreach half [split_runs $sinks 2] half_index {0 1} {
    set quarters {}
    foreach quarter [split_runs $half 2] quarter_index {0 1} {
      set leaf_inputs {}
      foreach leaf [split_runs $quarter $leaves] leaf_index [lsearch -all [lrepeat $leaves x] x] {
        set name ${net_name}_leaf_${half_index}${quarter_index}_$leaf_index
        lappend leaf_inputs [buffer_sinks $net $leaf $leaf_cell $name]
        incr count
      }
      lappend quarters [buffer_sinks $net $leaf_inputs $branch_cell ${net_name}_quarter_${half_index}$quarter_index]
    }
    buffer_sinks $net $quarters $branch_cell ${net_name}_half_$half_index
  }
  puts "cts: $net_name on a line tree of $count leaves"
}

# Return the names of the flops whose clock pin stands further than a
# distance, in database units, from the driver of its clock net.
proc far_clock_flops {reach} {
  set far {}
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
          lappend far [$inst getName]
        }
      }
    }
  }
  return $far
}

# Return the instance that drives a net, or "" when a port or nothing does.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Take a buffer out, joining its loads to its input net.
proc take_out_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Trim a legalized delay chain to a target mean arrival, in ps.
# delay_clock_pin adds whole stages of about 20 ps, and legalization moves
# them afterwards: on revision B's tree (r24), the AXI chain ended 18.3 ps
# over its target at the tree stage, and axi_clk's flops came 24.5 ps after
# the core flops' mean at sign-off (356.7 ps against 332.2 ps at SS, over
# the plan's 350 ps), where revision A's chain ended 6.1 ps short and its
# flops came within 1 ps of the mean. A chain more than the tolerance off
# its target loses its last stage while it is over by more than half a
# stage, and the stage at the pin then takes whichever of the candidate
# cells brings the mean nearest the target. Returns 1 when the chain changed.
proc trim_clock_delay {pin sinks target tolerance candidates name} {
  estimate_parasitics -placement
  set error [expr {[mean_arrival $sinks] - $target}]
  if {abs($error) <= $tolerance} {
    puts [format "cts: %s's flops %+.1f ps off the target, chain kept" $pin $error]
    return 0
  }
  set step 20.0
  if {[dict exists $::clock_delay_steps $pin]} {
    set step [dict get $::clock_delay_steps $pin]
  }
  set removed 0
  set untrimmed $error
  while {$error > $step / 2} {
    set stage [net_driver [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
    if {$stage eq "" || ![string match ${name}_* [$stage getName]]} {
      break
    }
    take_out_buffer $stage
    incr removed
    estimate_parasitics -placement
    set error [expr {[mean_arrival $sinks] - $target}]
  }
  set stage [net_driver [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
  if {$stage eq "" || ![string match ${name}_* [$stage getName]]} {
    puts [format "cts: %s's flops %+.1f ps off the target after %d stages taken out, no stage left" \
      $pin $error $removed]
    return [expr {$removed > 0}]
  }
  set best [[$stage getMaster] getName]
  set best_error $error
  foreach cell $candidates {
    if {$cell eq [[$stage getMaster] getName]} {
      continue
    }
    replace_cell [$stage getName] $cell
    estimate_parasitics -placement
    set trial [expr {[mean_arrival $sinks] - $target}]
    if {abs($trial) < abs($best_error)} {
      set best $cell
      set best_error $trial
    }
  }
  if {$best ne [[$stage getMaster] getName]} {
    replace_cell [$stage getName] $best
  }
  puts [format "cts: %s's chain trimmed from %+.1f ps: %d stages taken out, %s at the pin as %s, %+.1f ps off" \
    $pin $untrimmed $removed [$stage getName] $best $best_error]
  return 1
}

# Feed a far flop's own leaf from the level of its tree that brings the
# flop nearest a target arrival, in ps, when the flop is more than the
# tolerance off it. The levels are the nets up the tree from the leaf's
# input, through buffers only, so that a gated flop keeps its gate.
# On revision B (r24's tree), core_rst_n_reg's own leaf was fed from a
# max-length repair buffer of the leaf that the tree builder gave it,
# 101 um away: the flop came 49.7 ps after the core flops' mean at the tree
# stage, and 48.9 ps after the port registers' mean at sign-off, over the
# port skew limit of 47.15 ps. Revision A's far flops came within 15 ps of
# the mean at the tree stage. Returns 1 when the flop was more than the
# tolerance off.
proc balance_own_leaf {inst target tolerance} {
  set pin [get_pins [$inst getName]/CLK]
  set leaf [net_driver [[$inst findITerm CLK] getNet]]
  set input [$leaf findITerm A]
  estimate_parasitics -placement
  set error [expr {[get_property $pin arrival_max_rise] - $target}]
  if {abs($error) <= $tolerance} {
    return 0
  }
  set levels {}
  set net [$input getNet]
  while {$net ne "NULL" && [llength $levels] < 4} {
    lappend levels $net
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set best [lindex $levels 0]
  set best_error $error
  foreach net [lrange $levels 1 end] {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set trial [expr {[get_property $pin arrival_max_rise] - $target}]
    if {abs($trial) < abs($best_error)} {
      set best $net
      set best_error $trial
    }
  }
  $input disconnect
  $input connect $best
  puts [format "cts: %s %+.1f ps off the mean, its leaf fed from %s, %+.1f ps off" \
    [$inst getName] $error [$best getName] $best_error]
  return 1
}
