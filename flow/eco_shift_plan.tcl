# ============================================================================
# eco_shift_plan.tcl  The shift mode's hold misses at the fast corner
# ============================================================================

# Run by eco.tcl in a session of its own, with the fast corner loaded alone
# and the shift constraints read: the functional session of eco_insert.tcl
# does not see the clk_test tree, and pass-8's top missed shift hold at FF
# by 0.9 ps on 3 scan paths between bitmap merges after its ECO. Each
# path under the threshold of eco_paths.tcl is written as one line: its
# slack in ps, its endpoint and the pins along it from the endpoint back,
# for eco_insert.tcl to choose from with the functional setup slack in
# view. An empty plan is written when no path is under the threshold.
source flow/common.tcl
open_stage $::env(ECO_INPUT) $fast_corner
set ::clock_tree_built 1
read_constraints $sdc_shift
set_wire_estimates
extract_in_session $build_dir/$::env(ECO_INPUT) $build_dir/6_1_shift_before.spef
read_constraints $sdc_shift
report_worst_slack -min -digits 1

source flow/eco_paths.tcl
set lines [failing_hold_paths $eco_hold_threshold 20]
set channel [open $build_dir/$::env(ECO_OUTPUT) w]
foreach line $lines {
  puts $channel $line
}
close $channel
utl::info FLW 98 "[llength $lines] shift hold paths under $eco_hold_threshold ps at $fast_corner written to $::env(ECO_OUTPUT)"
