# rpc_top pin placement

# Return the ports whose names match a pattern, in bit order.
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

proc pin_centre_y {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a pin on the die edge nearest to x and y, long across the edge.
proc place_edge_pin {name layer x y} {
  set size [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL" ? {0.084 0.024} : {0.024 0.084}}]
  place_pin -pin_name $name -layer $layer -location [list [microns $x] [microns $y]] \
    -pin_size $size -force_to_die_boundary
}

set die_top [database_units $die_height]
set track [database_units 0.048]
set track_offset [database_units 0.012]

# Place every pin as a DEF of revision A has it: north, south and west pins
# at the same coordinates, east pins at the same offset from the east edge,
# each on its layer and with its size.
proc place_pins_as {def} {
  # read the header and the PINS section alone, line by line
  set channel [open $def r]
  set section ""
  set units ""
  set die ""
  set inside 0
  while {[gets $channel line] >= 0} {
    if {$inside} {
      if {[string match "END PINS*" $line]} {
        break
      }
      append section $line "\n"
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} {
      set die $die_x1
    } elseif {[regexp {^PINS \d+ ;} $line]} {
      set inside 1
    }
  }
  close $channel
  if {$units eq "" || $die eq "" || $section eq ""} {
    error "pins: no units, die area or pins in $def"
  }
  set east [microns [[[block] getDieArea] xMax]]
  set placed 0
  foreach entry [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s} $entry -> name] || [regexp {\+ USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
        ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s} $entry -> x y]} {
      error "pins: cannot read the pin $name in $def"
    }
    set name [string map {\\ {}} $name]
    set cx [expr {($x + ($x0 + $x1) / 2.0) / $units}]
    set cy [expr {($y + ($y0 + $y1) / 2.0) / $units}]
    if {$x + $x1 >= $die_x1} {
      set cx [expr {$east - ($die_x1 / double($units) - $cx)}]
    }
    place_pin -pin_name $name -layer $layer -location [list $cx $cy] \
      -pin_size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]] \
      -force_to_die_boundary
    incr placed
  }
  set signals 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "pins: $def places $placed signal pins, the design has $signals"
  }
  puts "pins: $placed pins placed as in $def"
}

# revision B takes every pin from revision A
if {[info exists ::env(FLOW_PIN_REFERENCE)] && $::env(FLOW_PIN_REFERENCE) ne ""} {
  place_pins_as $::env(FLOW_PIN_REFERENCE)
  return
}

# west: ports 0 and 2 level with their partition's pins
# Each pin lies on the track of the partition pin that it feeds, so the
# west strip buffer connects straight across.
foreach {port inst_name} {0 u_port0 2 u_port2} {
  set inst [[block] findInst $inst_name]
  foreach name [ports_matching "desc${port}_*"] {
    set pin [string map [list "desc${port}_" desc_] $name]
    place_edge_pin $name $horizontal_pin_layer 0 [pin_centre_y $inst $pin]
  }
}

# west: ports 1 and 3 below their partner's pins
# The band starts two tracks under the partner's lowest pin and keeps the
# partition's own pin order, so the wires over the west partition do not
# cross before they turn in the vertical channel.
foreach {port inst_name partner} {1 u_port1 0 3 u_port3 2} {
  set inst [[block] findInst $inst_name]
  set lowest $die_top
  foreach name [ports_matching "desc${partner}_*"] {
    set box [[[block] findBTerm $name] getBBox]
    set lowest [expr {min($lowest, ([$box yMin] + [$box yMax]) / 2)}]
  }
  set order {}
  foreach name [ports_matching "desc${port}_*"] {
    set pin [string map [list "desc${port}_" desc_] $name]
    lappend order [list $name [pin_centre_y $inst $pin]]
  }
  set y [expr {$lowest - 2 * $track}]
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    place_edge_pin [lindex $entry 0] $horizontal_pin_layer 0 $y
    set y [expr {$y - 2 * $track}]
  }
  set partition_bottom [[$inst getBBox] yMin]
  if {$y < $partition_bottom} {
    error "pins: desc${port}_* run below $inst_name"
  }
}

# north and south: pass-through bus over the cluster
# Each bit enters and leaves at the same x, so stage 1 and stage 2 stand
# above each other. The span above the vertical channel is kept free for
# the core clock, reset and scan pins.
set channel_low [database_units [expr {$west_strip + $partition_width}]]
set channel_high [database_units [expr {$west_strip + $partition_width + $vertical_channel}]]
set span_low [database_units [expr {$west_strip + 1}]]
set span_high [database_units [expr {$cluster_east - 1}]]
set inputs [concat [ports_matching "htx_in_data*"] [ports_matching "htx_in_side*"]]
set span [expr {($channel_low - $span_low) + ($span_high - $channel_high)}]
set pitch [expr {($span / [llength $inputs] / $track) * $track}]
if {$pitch < 2 * $track} {
  error "pins: the pass-through bus does not fit over the cluster"
}
set x [expr {$span_low / $track * $track + $track_offset}]
foreach name $inputs {
  if {$x > $channel_low - $pitch && $x < $channel_high} {
    set x [expr {$channel_high / $track * $track + $track_offset}]
  }
  place_edge_pin $name $vertical_pin_layer $x $die_top
  place_edge_pin [string map {htx_in_ htx_out_} $name] $vertical_pin_layer $x 0
  set x [expr {$x + $pitch}]
}
puts [format "pins: pass-through bus at %.3f um pitch" [microns $pitch]]

# north: core clock, reset and scan above the vertical channel
set core_pins [list clk rst_n scan_en]
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  lappend core_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $core_pins -group -order \
  -region [format "top:%.3f-%.3f" [microns [expr {$channel_low + $track}]] [microns [expr {$channel_high - $track}]]]

# north: AXI4-Lite at the north-east, west of the east strip
set axi_pins [list axi_clk axi_rst_n "scan_in\[[expr {$scan_chains - 1}]\]" "scan_out\[[expr {$scan_chains - 1}]\]"]
set axi_pins [concat $axi_pins [ports_matching "s_axi_*"]]
set_io_pin_constraint -pin_names $axi_pins -group -order \
  -region [format "top:%.3f-%.3f" [expr {$cluster_east + 1}] [expr {$strip_west - 1}]]

# east: results by port, north to south
set east_low [expr {$south_strip}]
set east_high [expr {$die_height - $north_strip}]
set band [expr {($east_high - $east_low) / 4}]
for {set port 0} {$port < 4} {incr port} {
  set names [concat [ports_matching "res${port}_valid"] [ports_matching "res${port}_primary*"] \
    [ports_matching "res${port}_pools*"]]
  set high [expr {$east_high - $port * $band}]
  set_io_pin_constraint -pin_names $names -group -order \
    -region [format "right:%.3f-%.3f" [expr {$high - $band + 0.5}] [expr {$high - 0.5}]]
}

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
