# rpc_top stage reports

# Return the mean insertion delay that the partition's view gives at a
# corner, in ps, as the middle of the rise of its min_clock_tree_path and
# max_clock_tree_path arcs. The max arc alone is the latest register: at SS
# it gave 218 ps where the flat clock report found the partition's registers
# at a mean of 177 ps from the pin (r19), and the top's register tree was
# delayed 40 ps too far to meet it. The middle of the two arcs is 183 ps.
proc partition_insertion {corner} {
  global partition partition_views
  set channel [open $partition_views/${partition}_$corner.lib r]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "reports: no $kind insertion delay in $partition_views/${partition}_$corner.lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

# Return the names of the registers that capture from an input port or
# launch to an output port.
proc port_registers {} {
  set names [dict create]
  set inputs [all_inputs -no_clocks]
  foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set names [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 4] {
    dict set names [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
  }
  return [dict keys $names]
}

# Report the clock arrival at the top's registers, at the registers on port
# paths, at the banks and at the partitions, late at SS and early at FF.
# The partitions' registers are placed at their pin's arrival plus the
# insertion delay of their view.
proc report_clock_arrivals {file} {
  set channel [open $file w]
  set port_names [port_registers]
  foreach clock {clk axi_clk} {
    set late {}
    set early {}
    set port_late {}
    set port_early {}
    set macro_lines {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set rise_late [expr {[get_property $pin arrival_max_rise]}]
      set rise_early [expr {[get_property $pin arrival_min_rise]}]
      if {$master eq $::partition} {
        set ss [expr {$rise_late + [partition_insertion ss]}]
        set ff [expr {$rise_early + [partition_insertion ff]}]
        lappend macro_lines [format "  %-40s pin SS %6.1f FF %6.1f, registers SS %6.1f FF %6.1f" \
          [get_full_name $pin] $rise_late $rise_early $ss $ff]
        continue
      }
      if {[string match fakeram* $master]} {
        lappend macro_lines [format "  %-40s SS %6.1f FF %6.1f" [get_full_name $pin] $rise_late $rise_early]
        continue
      }
      lappend late $rise_late
      lappend early $rise_early
      if {[get_full_name $cell] in $port_names} {
        lappend port_late $rise_late
        lappend port_early $rise_early
      }
    }
    if {$late eq {}} {
      continue
    }
    puts $channel "$clock: [llength $late] top registers"
    lassign [spread $late] low high mean
    puts $channel [format "  SS late    min %6.1f max %6.1f mean %6.1f skew %5.1f ps" $low $high $mean [expr {$high - $low}]]
    lassign [spread $early] low high mean
    puts $channel [format "  FF early   min %6.1f max %6.1f mean %6.1f skew %5.1f ps" $low $high $mean [expr {$high - $low}]]
    if {$port_late ne {}} {
      puts $channel "  [llength $port_late] registers on port paths, against the mean of all"
      foreach {corner values all} [list SS $port_late $late FF $port_early $early] {
        lassign [spread $values] low high
        set mean [lindex [spread $all] 2]
        puts $channel [format "  %s ports   min %6.1f max %6.1f, farthest %5.1f ps from the mean" \
          $corner $low $high [expr {max($high - $mean, $mean - $low)}]]
      }
    }
    puts $channel [join $macro_lines \n]
  }
  close $channel
  puts "report: clock arrivals"
  puts [exec cat $file]
}

# Report the paths that the plan singles out: the multicast request from a
# partition's bin register through the top's input register into a bank
# (review R5), and the descriptor ready of ports 1 and 3, whose wires cross
# the west partition.
proc report_top_paths {results stage} {
  set reports $results/reports
  set bank_inputs {}
  foreach bank [instances_of fakeram_256x64] {
    foreach iterm [$bank getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        lappend bank_inputs [get_pins [$bank getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set fields {slew capacitance fanout}
  set file $reports/${stage}_multicast_ss.txt
  report_checks -path_delay max -scenes ss -format full_clock_expanded -fields $fields \
    -through [get_pins u_port*/mc_bin*] > $file
  report_checks -path_delay max -scenes ss -format full_clock_expanded -fields $fields \
    -from [get_cells *u_queue.input_bin*] -to $bank_inputs >> $file
  report_checks -path_delay max -scenes ss -format full_clock_expanded -fields $fields \
    -to $bank_inputs >> $file
  report_checks -path_delay max -scenes ss -format full_clock_expanded -fields $fields \
    -to [get_ports {desc1_ready desc3_ready}] -group_path_count 2 > $reports/${stage}_desc_ready_ss.txt
  report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -format end \
    > $reports/${stage}_worst_ss.txt
  report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format end \
    > $reports/${stage}_worst_hold_ff.txt

  # print the slack of each
  foreach {label file} [list \
      "multicast request" $reports/${stage}_multicast_ss.txt \
      "desc1/desc3 ready" $reports/${stage}_desc_ready_ss.txt] {
    set channel [open $file r]
    set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} [read $channel]]
    close $channel
    set values {}
    foreach {match value} $slacks {
      lappend values $value
    }
    puts "report: $label slack SS $values ps"
  }
}
