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

# The shift mode's repair comes last. The functional constraints hold
# clk_test by case analysis, and pass-7's first lane missed shift hold at
# FF by 1.9 ps on 12 endpoints, inputs whose budget counts from the core
# tree and whose registers hang on the half tree, which is later in shift
# mode at FF.
if {![info exists ::env(HOLD_CORNER)]} {
  set input 5_cts.odb
  set outputs {}
  # A level with hardened blocks leaves the shift session out: on pass-7's
  # top it put 2,562 hold buffers in, besides 4,138 from the functional
  # sessions, and the first global route then slowed to 40 s an overflow
  # round and was stopped
  set sessions [list TT func $fast_corner func]
  if {![llength $hard_blocks]} {
    lappend sessions $fast_corner shift
  }
  foreach {corner mode} $sessions {
    set output 5_1_cts_${corner}_$mode.odb
    exec env LEVEL=$level BUILD_ROOT=$build_root HOLD_CORNER=$corner HOLD_MODE=$mode \
      HOLD_INPUT=$input HOLD_OUTPUT=$output \
      openroad -no_init -exit flow/cts_fast.tcl >@ stdout 2>@ stderr
    lappend outputs $output
    set input $output
  }
  file rename -force $build_dir/$input $build_dir/5_1_cts_fast.odb
  foreach output [lrange $outputs 0 end-1] {
    file delete $build_dir/$output
  }
  exit
}

set corner $::env(HOLD_CORNER)
set mode   $::env(HOLD_MODE)
open_stage $::env(HOLD_INPUT) $corner
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_constraints $sdc_shift
} else {
  read_flow_constraints
}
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
if {[info exists hold_crossing_uncertainty] && $mode eq "func"} {
  foreach {launch capture value} $hold_crossing_uncertainty {
    set_clock_uncertainty -hold $value -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# The shift mode's margin is smaller: with the functional margin, the
# lane's shift repair put 210 buffers at its port inputs for 12 endpoints
# that missed by up to 1.9 ps, and detailed routing stopped converging
# with 103 violations
set margin $hold_margin
if {$mode eq "shift"} {
  set margin 4
}
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $margin
detailed_placement
check_placement -verbose -report_file_name [report_file cts_fast check_placement_${corner}_$mode.txt]

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_timing_summary cts_fast_${corner}_$mode
report_cell_count cts_fast_${corner}_$mode
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file cts_fast hold_${corner}_$mode.txt]

save_stage $::env(HOLD_OUTPUT)
