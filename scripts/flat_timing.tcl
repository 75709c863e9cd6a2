# Flat timing of rpc_top with its partitions

# Return the first file that exists, or stop the check.
proc first_existing {what candidates} {
  foreach file $candidates {
    if {$file ne "" && [file exists $file]} {
      return $file
    }
  }
  puts "flat: no $what among: [join $candidates {, }]"
  exit 1
}

# Read a setting from the environment.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Run one corner a session: FLAT_CORNER=slow (SS) or fast (FF).
set corner [setting FLAT_CORNER slow]
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  puts "flat: unknown corner $corner"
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
set sdc [first_existing "SDC" [list [setting FLAT_SDC flow/constraints/rpc_top.sdc]]]

# Liberty of the corner
source flow/lib/platform.tcl
puts "flat: corner $corner ($tag)"
suppress_msg 1212
foreach file [concat [cell_liberty $tag] [macro_liberty]] {
  read_liberty $file
}

# Netlists of both levels, linked flat
puts "flat: $top_netlist with $port_netlist"
read_verilog $port_netlist
read_verilog $top_netlist
link_design rpc_top

# Parasitics, the partition's own for each copy
set partitions {}
foreach cell [get_cells -filter "ref_name == rpc_port" *] {
  set partition [get_full_name $cell]
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    puts "flat: $partition is a black box, so the partition netlist defines no rpc_port"
    exit 1
  }
  lappend partitions $partition
}
if {[llength $partitions] != 4} {
  puts "flat: expected four rpc_port copies, found [llength $partitions]"
  exit 1
}
foreach partition $partitions {
  puts "flat: $port_spef on $partition"
  read_spef -path $partition $port_spef
}
puts "flat: $top_spef on the top"
read_spef $top_spef
report_parasitic_annotation

# Constraints of the top, with the built tree propagated
# FLAT_IDEAL_CLOCKS=1 serves netlists that have no clock tree yet.
set ::clock_tree_built [expr {[setting FLAT_IDEAL_CLOCKS 0] ? 0 : 1}]
puts "flat: $sdc, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
read_sdc $sdc

# Worst paths
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1

# Slack against zero
set failed 0
foreach {check flag} {setup -max hold -min} {
  set worst [worst_slack $flag]
  set total [total_negative_slack $flag]
  set verdict [expr {$worst < 0 ? "negative" : "met"}]
  puts [format "flat: %s %s WNS %.1f ps TNS %.1f ps %s" $corner $check $worst $total $verdict]
  if {$worst < 0} {
    set failed 1
  }
}

if {$failed} {
  puts "flat: $corner FAIL"
  exit 1
}
puts "flat: $corner PASS"
