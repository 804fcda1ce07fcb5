# ============================================================================
# final.tcl  Final database, DEF, netlist and reports
# ============================================================================

source flow/common.tcl

# The Makefile names the stage's database (FINAL_INPUT), which overrides
# the level's configuration
if {[info exists ::env(FINAL_SOURCE)]} {
  set final_source $::env(FINAL_SOURCE)
}
open_stage $final_source
set ::clock_tree_built 1
read_flow_constraints
global_connect

# ============================================================================
# Views
# ============================================================================

save_stage 6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v

# ============================================================================
# Reports at the slow corner, extracted
# ============================================================================

# The port budgets count from the mean clock arrival, which the SDC takes
# when it is read, so it is read again once the parasitics are annotated
extract_and_annotate $build_dir/6_final.spef
read_flow_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_timing_summary final
report_worst_paths final 50
report_cell_count final
report_clock_latencies final latency.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [report_file final setup.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file final hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final electrical.txt]
