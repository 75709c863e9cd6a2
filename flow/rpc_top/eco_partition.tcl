# rpc_top on the release 1.1 partition

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/backend.tcl
source flow/rpc_top/reports.tcl
set results $::env(FLOW_RESULTS)
set released $::env(FLOW_ECO_START)
set reports $results/reports
file mkdir $reports

# open release 1.0's final top on the ECO'd partition's timing views
# The partition's abstract is release 1.0's, so the top's netlist,
# placement and wires stay as they are. Only its timing is read again.
read_platform {ss ff}
set_top_threads
read_partition_liberty {ss ff}
puts "open: $released/6_final.odb"
read_db $released/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# write the final views of this release
save_stage $results 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v

# extract and time each corner, as the released flow does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $::flow_corners {
  read_spef -corner $corner $results/6_final.spef
}
check_constrained $reports/6_final_unconstrained.txt
report_stage $results 6_final
report_clock_arrivals $reports/6_final_clocks.txt
report_top_paths $results 6_final

# paths of the changed boundary signal at each port
set channel [open $reports/eco_lkp_tagged.txt w]
puts $channel [format "%-28s %10s %10s" pin "SS setup" "FF hold"]
foreach pin [get_pins -hierarchical */lkp_tagged] {
  set slacks {}
  foreach {corner min_max} {ss max ff min} {
    set paths [find_timing_paths -through $pin -path_delay $min_max -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "eco: no timed path through [get_full_name $pin] at $corner"
    }
    lappend slacks [format "%.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
  puts $channel [format "%-28s %10s %10s" [get_full_name $pin] {*}$slacks]
}
close $channel
