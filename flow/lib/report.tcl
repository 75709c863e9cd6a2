# Stage reports

# Worst slack and total negative slack of one corner, in ps.
proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
  return [list $worst $total]
}

# Count placed cells by kind and Vt, and the SLVT share of the standard cells.
proc count_cells {} {
  set count [dict create logic 0 buffer 0 inverter 0 tie 0 flop 0 clock_gate 0 tap 0 macro 0]
  set by_vt [dict create L 0 R 0 SL 0]
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      dict incr count macro
      continue
    }
    if {![regexp {^(\S+)_ASAP7_75t_(L|R|SL)$} $name -> base vt]} {
      continue
    }
    if {[string match TAPCELL* $base]} {
      dict incr count tap
      continue
    }
    set area [expr {$area + $cell_area}]
    dict incr by_vt $vt
    switch -glob $base {
      BUF* -
      HB* {dict incr count buffer}
      INV* {dict incr count inverter}
      TIE* {dict incr count tie}
      DFF* -
      SDF* {dict incr count flop}
      ICG* {dict incr count clock_gate}
      default {dict incr count logic}
    }
  }
  set cells [expr {[dict get $by_vt L] + [dict get $by_vt R] + [dict get $by_vt SL]}]
  return [dict create count $count vt $by_vt cells $cells area $area]
}

proc report_stage {results stage} {
  set reports $results/reports
  file mkdir $reports
  set summary $reports/${stage}_summary.txt
  set channel [open $summary w]

  # slack at every corner
  foreach name $::flow_corners {
    lassign [corner_slack $name max] setup_worst setup_total
    lassign [corner_slack $name min] hold_worst hold_total
    puts $channel [format "%-4s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps" \
      $name $setup_worst $setup_total $hold_worst $hold_total]
  }

  # cells, area and utilization
  set cells [count_cells]
  dict for {kind number} [dict get $cells count] {
    puts $channel [format "cells %-12s %7d" $kind $number]
  }
  puts $channel [format "cells %-12s %7d" standard [dict get $cells cells]]
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $inst_area}]
    }
  }
  set cell_area [dict get $cells area]
  puts $channel [format "area cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
    $cell_area $tap_area $macro_area $core_area]
  puts $channel [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  dict for {vt number} [dict get $cells vt] {
    puts $channel [format "vt %-3s %7d %5.1f%%" $vt $number [expr {100.0 * $number / max([dict get $cells cells], 1)}]]
  }
  close $channel
  puts "report: $stage"
  set channel [open $summary r]
  puts [read $channel]
  close $channel

  # worst paths
  report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/${stage}_setup_ss.txt
  report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
    > $reports/${stage}_hold_ff.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# Clock latency and skew at every corner, and the worst slew and mean
# arrival at the register and macro clock pins.
proc report_clock_tree {results stage} {
  set reports $results/reports
  file mkdir $reports
  set report $reports/${stage}_clock.txt
  file delete $report
  foreach name $::flow_corners {
    report_clock_latency -scenes $name -digits 1 >> $report
    report_clock_skew -setup -scenes $name -digits 1 >> $report
  }

  # worst slew and mean latency over the sinks
  set worst_slew 0.0
  set worst_pin {}
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set channel [open $report a]
  puts $channel [format "sinks %d, mean late arrival %.1f ps, worst slew %.1f ps at %s" \
    $count [expr {$total / max($count, 1)}] $worst_slew $worst_pin]
  close $channel
  puts "report: clock tree of $stage"
  set channel [open $report r]
  puts [read $channel]
  close $channel
}
