# Clock insertion and skew of the flat layout

# Return the first file that exists, or stop the check.
proc first_existing {what candidates} {
  foreach file $candidates {
    if {$file ne "" && [file exists $file]} {
      return $file
    }
  }
  puts "clocks: no $what among: [join $candidates {, }]"
  exit 1
}

# Read a setting from the environment.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CLOCK_CORNER slow]
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  puts "clocks: unknown corner $corner"
  exit 1
}
set tag [dict get $corner_tags $corner]

# Final netlists and parasitics of both levels
set top_netlist [first_existing "top netlist" [list [setting FLAT_TOP_NETLIST build/rpc_top/6_final.v]]]
set port_netlist [first_existing "partition netlist" [list [setting FLAT_PORT_NETLIST build/rpc_port/6_final.v]]]
set suffix [string tolower $tag]
set top_spef [first_existing "top SPEF" [list [setting FLAT_TOP_SPEF ""] \
  build/rpc_top/6_final_$suffix.spef build/rpc_top/6_final.spef build/signoff/rpc_top/parasitics/$tag.spef]]
set port_spef [first_existing "partition SPEF" [list [setting FLAT_PORT_SPEF ""] \
  build/rpc_port/6_final_$suffix.spef build/rpc_port/6_final.spef build/signoff/rpc_port/parasitics/$tag.spef]]
set sdc flow/constraints/rpc_top.sdc

# Liberty of the corner
source flow/lib/platform.tcl
puts "clocks: corner $corner ($tag)"
suppress_msg 1212
foreach file [concat [cell_liberty $tag] [macro_liberty]] {
  read_liberty $file
}

# Netlists and parasitics of both levels, linked flat
puts "clocks: $top_netlist with $port_netlist"
read_verilog $port_netlist
read_verilog $top_netlist
link_design rpc_top
set partitions {}
foreach cell [get_cells -filter "ref_name == rpc_port" *] {
  set partition [get_full_name $cell]
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    puts "clocks: $partition is a black box, so the partition netlist defines no rpc_port"
    exit 1
  }
  lappend partitions $partition
}
if {[llength $partitions] != 4} {
  puts "clocks: expected four rpc_port copies, found [llength $partitions]"
  exit 1
}
foreach partition $partitions {
  puts "clocks: $port_spef on $partition"
  read_spef -path $partition $port_spef
}
puts "clocks: $top_spef on the top"
read_spef $top_spef
set ::clock_tree_built 1
puts "clocks: $sdc, propagated clocks"
read_sdc $sdc

# Budgets of the plan at SS: insertion from the clock ports to the mean
# arrival at the top's registers, and from a partition's clk pin to the mean
# arrival at its own registers.
set top_insertion_limit 350.0
set partition_insertion_limit 200.0

# Port budgets count from the mean arrival, so a port register that is
# clocked away from the mean takes the difference out of its port's
# budget. It must stay within 5% of the period or 30 ps, whichever is wider.
set port_spread_pct 5.0
set port_spread_floor 30.0

# Return the arrival of a rising clock edge at a pin, midway between early and late.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

# Registers on port paths: those that take an input port or drive an output port
set port_registers {}
set inputs [all_inputs -no_clocks]
foreach cell [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
puts "clocks: [dict size $port_registers] registers on port paths"

set failed 0
foreach clock {clk axi_clk} {
  set period [get_property [get_clocks $clock] period]
  set spread_limit [expr {max($port_spread_floor, $period * $port_spread_pct / 100.0)}]

  # Sort the clock's register pins into the top and each partition. SRAMs
  # and clock gates are no registers here, as in the port budgets' mean.
  set groups [dict create top {}]
  set port_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $::macro_names || [string match ICG* $master]} {
      continue
    }
    set name [get_full_name $pin]
    set group top
    foreach partition $partitions {
      if {[string match "$partition/*" $name]} {
        set group $partition
      }
    }
    set time [arrival $pin]
    dict lappend groups $group $time
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {$group eq "top" && [dict exists $port_registers $instance]} {
      lappend port_arrivals $time
    }
  }

  # every register of the clock, flat
  set all_times [concat {*}[dict values $groups]]
  lassign [statistics $all_times] mean earliest latest
  puts [format "clocks: %s flat: %d registers, insertion %.1f ps, arrivals %.1f to %.1f ps, skew %.1f ps" \
    $clock [llength $all_times] $mean $earliest $latest [expr {$latest - $earliest}]]

  # top registers
  set top_times [dict get $groups top]
  if {[llength $top_times] == 0} {
    puts "clocks: $clock reaches no register of the top"
    set failed 1
    continue
  }
  lassign [statistics $top_times] mean earliest latest
  set verdict [expr {$mean <= $top_insertion_limit ? "met" : "over"}]
  puts [format "clocks: %s top: %d registers, insertion %.1f ps (limit %.0f) %s, arrivals %.1f to %.1f ps, skew %.1f ps" \
    $clock [llength $top_times] $mean $top_insertion_limit $verdict $earliest $latest [expr {$latest - $earliest}]]
  if {$mean > $top_insertion_limit} {
    set failed 1
  }

  # port registers of the top against the top's mean
  if {[llength $port_arrivals]} {
    set spread 0.0
    foreach time $port_arrivals {
      set spread [expr {max($spread, abs($time - $mean))}]
    }
    set verdict [expr {$spread <= $spread_limit ? "met" : "over"}]
    puts [format "clocks: %s top port registers: %d, furthest %.1f ps from the mean (limit %.1f) %s" \
      $clock [llength $port_arrivals] $spread $spread_limit $verdict]
    if {$spread > $spread_limit} {
      set failed 1
    }
  }

  # each partition from its clk pin, taken as the earliest arrival at the
  # cells that the pin drives
  foreach partition $partitions {
    if {![dict exists $groups $partition]} {
      continue
    }
    set times [dict get $groups $partition]
    set pin_arrival {}
    foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend pin_arrival [arrival $pin]
      }
    }
    set pin_arrival [lindex [statistics $pin_arrival] 1]
    lassign [statistics $times] mean earliest latest
    set insertion [expr {$mean - $pin_arrival}]
    set verdict [expr {$insertion <= $partition_insertion_limit ? "met" : "over"}]
    puts [format "clocks: %s %s: %d registers, clk pin at %.1f ps, insertion %.1f ps (limit %.0f) %s, skew %.1f ps" \
      $clock $partition [llength $times] $pin_arrival $insertion $partition_insertion_limit $verdict [expr {$latest - $earliest}]]
    if {$insertion > $partition_insertion_limit} {
      set failed 1
    }
  }
}

if {$failed} {
  puts "clocks: FAIL"
  exit 1
}
puts "clocks: PASS"
