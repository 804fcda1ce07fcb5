# ============================================================================
# cts_fast.tcl  Hold repair at the fast corner after the clock tree
# ============================================================================

# The fast corner is loaded alone: with several corners in one session the
# divided clocks take the slow corner's latency up to their dividers.
source flow/common.tcl
open_stage 5_cts.odb $fast_corner
set ::clock_tree_built 1
read_flow_constraints
set_wire_estimates
set_dont_use $dont_use_cells
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
set_dont_touch [get_nets -of_objects [get_pins $clock_source_pins]]
estimate_parasitics -placement

# Clock pins whose hold changes most between placement and routing get a
# wider hold uncertainty in this repair, in place of their clock's
if {[info exists hold_pin_uncertainty]} {
  foreach {pattern value} $hold_pin_uncertainty {
    set_clock_uncertainty -hold $value [get_pins $pattern]
  }
}

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name [report_file cts_fast check_placement.txt]

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_timing_summary cts_fast
report_cell_count cts_fast
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file cts_fast hold.txt]

save_stage 5_1_cts_fast.odb
