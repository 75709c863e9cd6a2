# rpc_top final database, netlist and timing

source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/rpc_top/setup.tcl
source flow/rpc_top/views.tcl
source flow/rpc_top/backend.tcl
source flow/rpc_top/reports.tcl
set results $::env(FLOW_RESULTS)
set reports $results/reports

# open the routed top
read_platform {ss ff}
set_top_threads
read_partition_liberty {ss ff}
puts "open: $results/5_2_eco.odb"
read_db $results/5_2_eco.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# write the final views
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $results 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v

# extract and time each corner
# The platform has one set of extraction rules, so both corners read the
# same SPEF.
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
