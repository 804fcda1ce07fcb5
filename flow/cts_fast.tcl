# ============================================================================
# cts_fast.tcl  Hold repair at the typical and fast corners after the tree
# ============================================================================

# Each corner is loaded alone, in a session of its own: with several corners
# in one session the divided clocks take the slow corner's latency up to
# their dividers. The typical corner goes first. Pass-6 repaired hold at
# the fast corner only, and its routed top missed hold at TT by 9.1 ps on
# jn_ready, whose budget counts from the port registers' mean arrival and
# whose capture register lies late in the tree: that miss grows with the
# tree's spread, which is widest at the slower corners.
source flow/common.tcl

if {![info exists ::env(HOLD_CORNER)]} {
  set input 5_cts.odb
  foreach corner [list TT $fast_corner] {
    exec env LEVEL=$level BUILD_ROOT=$build_root HOLD_CORNER=$corner \
      HOLD_INPUT=$input HOLD_OUTPUT=5_1_cts_$corner.odb \
      openroad -no_init -exit flow/cts_fast.tcl >@ stdout 2>@ stderr
    set input 5_1_cts_$corner.odb
  }
  file rename -force $build_dir/$input $build_dir/5_1_cts_fast.odb
  file delete $build_dir/5_1_cts_TT.odb
  exit
}

set corner $::env(HOLD_CORNER)
open_stage $::env(HOLD_INPUT) $corner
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

# Crossings whose skew changes most between placement and routing, as
# pairs of launching and capturing clock
if {[info exists hold_crossing_uncertainty]} {
  foreach {launch capture value} $hold_crossing_uncertainty {
    set_clock_uncertainty -hold $value -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name [report_file cts_fast check_placement_$corner.txt]

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_timing_summary cts_fast_$corner
report_cell_count cts_fast_$corner
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file cts_fast hold_$corner.txt]

save_stage $::env(HOLD_OUTPUT)
