# ============================================================================
# eco_setup_slack.tcl  Setup slack at the slow corner of the planned pins
# ============================================================================

# Run by eco.tcl in a session of its own, with the slow corner loaded alone
# and the functional constraints read on the swapped database's parasitics
# (ROUND_swap.spef, ECO_ROUND as for eco_hold_plan.tcl). Every input pin named in the two hold plans is written
# with its setup slack at this corner in ps, one pin a line, for
# eco_insert.tcl: a delay cell adds about three times the delay at SS that
# it adds at FF, and pass-9's lane put 43 delay cells at data pins of the
# read buffer with 201 ps of SS setup, which raised the lane view's setup
# arc at sr_rsp_valid from 418 to 439 ps. A pin whose slack is not known
# (no constrained path through it) is written as "none".
source flow/common.tcl
set round $::env(ECO_ROUND)
open_stage $::env(ECO_INPUT) $slow_corner
set ::clock_tree_built 1
read_flow_constraints
set_wire_estimates
read_spef $build_dir/${round}_swap.spef
report_worst_slack -max -digits 1

set names {}
foreach plan [list ${round}_func_plan.txt ${round}_shift_plan.txt] {
  set channel [open $build_dir/$plan]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 0]]} {
      utl::error FLW 106 "$plan: line not understood: $line"
    }
    foreach name [lindex $line 2] {
      dict set names $name 1
    }
  }
  close $channel
}
set channel [open $build_dir/$::env(ECO_OUTPUT) w]
set written 0
foreach name [dict keys $names] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e20} {
    set slack none
  }
  puts $channel [list $name $slack]
  incr written
}
close $channel
utl::info FLW 107 "$written planned pins with their setup slack at $slow_corner written to $::env(ECO_OUTPUT)"
