# Netlist dump for the release 1.2 edits

set output $::env(FLOW_DUMP_OUT)
if {[info exists ::env(FLOW_DUMP_DB)]} {
  read_db $::env(FLOW_DUMP_DB)
} else {
  # a synthesized netlist, linked on the cells' and the partition's abstracts
  source flow/lib/platform.tcl
  foreach lef [concat [list $::tech_lef] [cell_lefs] [macro_lefs] $::env(FLOW_DUMP_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(FLOW_DUMP_VERILOG)
  link_design $::env(FLOW_DUMP_TOP)
}

# write every instance's pins with their nets and directions
set channel [open $output w]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins "[[$iterm getMTerm] getName]=[string index [$iterm getIoType] 0]=[$net getName]"
  }
  puts $channel "I\t[$inst getName]\t[$master getName]\t[join $pins \t]"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $channel "P\t[$bterm getName]\t[string index [$bterm getIoType] 0]\t[$net getName]"
  }
}
close $channel
puts "dump: [llength [$block getInsts]] instances written to $output"
