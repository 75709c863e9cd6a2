# Yosys synthesis

yosys -import
source [file dirname [info script]]/lib/platform.tcl

set top $::env(FLOW_TOP)
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

# read cells and macros as black boxes
set mapping_liberty [cell_liberty SS]
foreach file $mapping_liberty {
  read_liberty -lib $file
}
# A hardened block below this level comes in as a black box from its view.
set blackbox_liberty {}
if {[info exists ::env(FLOW_BLACKBOX_LIBERTY)]} {
  set blackbox_liberty $::env(FLOW_BLACKBOX_LIBERTY)
}
foreach file [concat [macro_liberty] $blackbox_liberty] {
  read_liberty -lib $file
}

# read the RTL
puts "synth: reading [llength $::env(FLOW_RTL)] RTL files for $top"
read_slang --top $top --ignore-assertions {*}$::env(FLOW_RTL)
hierarchy -check -top $top

# keep register copies apart
# Flat synthesis merges equal registers, which would undo a copy made to sit
# beside a distant load, such as the key copy beside each SRAM way. FLOW_KEEP
# names those registers.
yosys proc
set keep_patterns {}
if {[info exists ::env(FLOW_KEEP)]} {
  set keep_patterns $::env(FLOW_KEEP)
}
foreach pattern $keep_patterns {
  setattr -set keep 1 w:$pattern %ci1 t:\$dff %i
}

# elaborate and optimize generic logic, flat
synth -top $top -flatten -noabc
chformal -remove
opt -purge

# name every flop after the register it holds
yosys rename -wire -suffix _reg t:\$_*DFF*

# map flops to the QN flops that have a scan twin
set flavour [lindex $::vt_flavours 0]
dfflibmap -liberty [flop_liberty SS $flavour] -dont_use DFFHQx4*
opt

# map logic at the slow corner for the clock period
set dont_use_args {}
foreach pattern $::dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach file $mapping_liberty {
  lappend liberty_args -liberty $file
}
set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx4_ASAP7_75t_R"
puts $channel "set_load 10"
close $channel
puts "synth: mapping for $::env(FLOW_PERIOD) ps"
abc -D $::env(FLOW_PERIOD) -constr $constraints {*}$liberty_args {*}$dont_use_args

# clean up and tie constants
setundef -zero
splitnets
opt_clean -purge
hilomap -hicell {*}$::tie_high_cell -locell {*}$::tie_low_cell
insbuf -buf {*}$::pass_buffer_cell
check -assert -mapped

# report and write
set stat_liberty {}
foreach file [concat $mapping_liberty [macro_liberty] $blackbox_liberty] {
  lappend stat_liberty -liberty $file
}
tee -q -o $reports/1_synth_stat.txt stat {*}$stat_liberty
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

# count cells by kind and Vt
set count [dict create logic 0 buffer 0 tie 0 flop 0 clock_gate 0 macro 0]
set by_vt [dict create L 0 R 0 SL 0]
set channel [open $reports/1_synth_stat.txt r]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s+(\d+)\s+(?:\S+\s+)?(\S+)$} $line -> number cell]} {
    continue
  }
  if {$cell in $::macro_names} {
    dict incr count macro $number
    continue
  }
  if {![regexp {^(\S+)_ASAP7_75t_(L|R|SL)$} $cell -> base vt]} {
    continue
  }
  dict incr by_vt $vt $number
  switch -glob $base {
    BUF* -
    HB* {dict incr count buffer $number}
    TIE* {dict incr count tie $number}
    DFF* -
    SDF* {dict incr count flop $number}
    ICG* {dict incr count clock_gate $number}
    default {dict incr count logic $number}
  }
}
close $channel
set cells [expr {[dict get $by_vt L] + [dict get $by_vt R] + [dict get $by_vt SL]}]
set channel [open $reports/1_synth_cells.txt w]
foreach kind [dict keys $count] {
  puts $channel [format "%-12s %7d" $kind [dict get $count $kind]]
}
puts $channel [format "%-12s %7d" total $cells]
foreach vt [dict keys $by_vt] {
  puts $channel [format "%-12s %7d %5.1f%%" vt_$vt [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / max($cells, 1)}]]
}
close $channel
puts "synth: cell count of $top"
puts [exec cat $reports/1_synth_cells.txt]
