# ============================================================================
# eco_hold_plan.tcl  Hold paths under the threshold, written as a plan
# ============================================================================

# Run by eco.tcl in a session of its own, with the fast corner loaded alone,
# once for each mode (ECO_MODE func or shift): the functional session does
# not see the clk_test tree, and pass-8's top missed shift hold at FF by
# 0.9 ps on 3 scan paths between bitmap merges after its ECO. The
# functional session extracts the swapped database's parasitics to
# ROUND_swap.spef (ECO_ROUND, 6_1 for the first round of delay cells and
# 6_2 for the second); the shift session and the steps after it read that
# file.
# Each path under the threshold of eco_paths.tcl is written as one line:
# its slack in ps, its endpoint and the pins along it from the endpoint
# back, for eco_insert.tcl to choose from. An empty plan is written when no
# path is under the threshold.
source flow/common.tcl
set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)
open_stage $::env(ECO_INPUT) $fast_corner
set ::clock_tree_built 1
switch -- $mode {
  func {
    read_flow_constraints
    set_wire_estimates
    extract_in_session $build_dir/$::env(ECO_INPUT) $build_dir/${round}_swap.spef
    read_flow_constraints
  }
  shift {
    read_constraints $sdc_shift
    set_wire_estimates
    read_spef $build_dir/${round}_swap.spef
  }
  default {
    utl::error FLW 105 "ECO_MODE $mode: func or shift expected"
  }
}
report_worst_slack -min -digits 1

source flow/eco_paths.tcl
set lines [failing_hold_paths $eco_hold_threshold 20]
set channel [open $build_dir/$::env(ECO_OUTPUT) w]
foreach line $lines {
  puts $channel $line
}
close $channel
utl::info FLW 98 "[llength $lines] $mode hold paths under $eco_hold_threshold ps at $fast_corner written to $::env(ECO_OUTPUT)"
