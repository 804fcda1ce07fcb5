# ============================================================================
# eco_hold_revert.tcl  Hold swaps that cost setup at the slow corner, undone
# ============================================================================

# Run by eco.tcl in a session of its own after eco_hold.tcl, with the slow
# corner loaded alone, on the parasitics that eco_hold.tcl extracted
# (6_1_hold_before.spef; a swap keeps every wire). eco_hold.tcl swaps a
# cell for its slower twin where setup at the fast corner keeps half a
# period, which does not bound setup at the slow corner: on pass-10's top
# its swap of _54632_ (AO221x1, SLVT to RVT) left the round controller's
# read_value registers at -12.2 ps at SS. Every cell of 6_1_hold_swaps.txt
# that lies on a path failing setup here takes its master before the hold
# step back, round by round, until no failing path holds such a cell; the
# hold paths that this reopens are taken by the delay cells of
# eco_insert.tcl, whose pins are chosen by setup at this corner.
source flow/common.tcl
open_stage $::env(ECO_INPUT)
set ::clock_tree_built 1
read_flow_constraints
set_wire_estimates
read_spef $build_dir/6_1_hold_before.spef
read_flow_constraints
report_worst_slack -max -digits 1

set original {}
set channel [open $build_dir/6_1_hold_swaps.txt]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} {
    utl::error FLW 110 "6_1_hold_swaps.txt: line not understood: $line"
  }
  lassign $line instance master swapped
  if {[get_property [get_cells $instance] ref_name] ne $swapped} {
    utl::error FLW 111 "$instance is not the $swapped that eco_hold.tcl left"
  }
  dict set original $instance $master
}
close $channel

set reverted 0
for {set round 0} {$round < 10} {incr round} {
  # Pin names first: replace_cell leaves paths found before it pointing at
  # vertices that are gone
  set instances {}
  set failing 0
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 \
                  -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max 0] {
    incr failing
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set instance [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $original $instance]} {
        dict set instances $instance 1
      }
    }
  }
  set moves 0
  foreach instance [dict keys $instances] {
    set master [dict get $original $instance]
    if {[get_property [get_cells $instance] ref_name] eq $master} continue
    replace_cell [get_cells $instance] [lindex [get_lib_cells */$master] 0]
    utl::info FLW 112 "$instance: back to $master"
    incr moves
  }
  utl::info FLW 113 "revert round $round: $failing failing setup paths, $moves hold swaps taken back"
  incr reverted $moves
  if {$moves == 0} {
    break
  }
}
utl::info FLW 114 "$reverted of [dict size $original] hold swaps taken back"
report_worst_slack -max -digits 1
save_stage $::env(ECO_OUTPUT)
