# ============================================================================
# eco_paths.tcl  Failing hold paths for the routed ECO's steps
# ============================================================================

# Sourced by eco_hold.tcl and eco_insert.tcl. The timer's path search gives
# an endpoint's paths from the clock that launches its worst path only, so
# each launching clock is searched in turn: on pass-8's top the register
# port's path from clk_half into the round controller's command register
# (-21.0 ps in the flow, -22.4 ps at sign-off) stood behind the divider's
# path from clk_core into the same pin and was never listed. Each path is
# returned as its slack, endpoint and the names of its pins from the
# endpoint back, expanded before any other timer query: a query updates the
# timer, and a path found before it then points at vertices that are gone
# (signal 11 on pass-8's top).
# Sign-off's extraction gives hold slack up to 1.4 ps below the flow's on
# pass-8's top (the register port's path: -21.0 ps here, -22.4 ps there;
# shift paths between bitmap merges at +0.03 ps here, -0.9 ps there), so
# the delay cells of eco_insert.tcl go on every path under this threshold
# in either mode, and bring it to the flow's hold margin. On pass-8's top
# the shift mode had 4 paths under 1 ps, 8 under 2 and 19 under 4.
set eco_hold_threshold 3.0

proc failing_hold_paths {slack_max endpoint_paths} {
  set expanded {}
  foreach clock [all_clocks] {
    foreach path [find_timing_paths -from $clock -path_delay min -sort_by_slack \
                    -group_path_count 5000 -endpoint_path_count $endpoint_paths \
                    -unique_paths_to_endpoint -slack_max $slack_max] {
      set names {}
      foreach point [lreverse [get_property $path points]] {
        lappend names [get_full_name [get_property $point pin]]
      }
      lappend expanded [list [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] $names]
    }
  }
  return [lsort -real -index 0 $expanded]
}
