# ============================================================================
# eco_hold.tcl  Hold ECO at the fast corner by slower threshold twins
# ============================================================================

# Run by eco.tcl in a session of its own, with the fast corner loaded alone.
# Each failing hold path gets its cells swapped for their slower threshold
# twin (SLVT to LVT, LVT to RVT), which keeps every pin, edge and wire, from
# the endpoint back to the launching register, until the path meets hold.
# A cell is swapped only where every path through it keeps setup slack of
# at least half a period at this corner. That floor does not keep the slow
# corner's setup: on pass-10's top a swap of an AO221 before the round
# controller's read_value registers left setup at SS at -12.2 ps, so each
# swap is written to 6_1_hold_swaps.txt and eco_hold_revert.tcl takes back
# those on failing setup paths at SS.
source flow/common.tcl
open_stage $::env(ECO_INPUT) $fast_corner
set block [ord::get_db_block]

# Supply pins that a dont_touch cell kept off the grid join it: pass-8's
# top placed its port delay cells under dont_touch before global_connect
# had reached their new masters, and sign-off could not count their
# current. Every cell's dont_touch is lifted for the connection and set
# again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  utl::error FLW 93 "$open_supply supply pins on no supply net after global_connect"
}
set ::clock_tree_built 1
read_flow_constraints
set_wire_estimates
extract_in_session $build_dir/$::env(ECO_INPUT) $build_dir/6_1_hold_before.spef
read_flow_constraints
report_worst_slack -min -digits 1

set setup_floor [expr {0.5 * $core_period}]
set slower {SL L L R}
set eco_rounds 6
set swapped 0
# Each swapped cell's master before this step, for eco_hold_revert.tcl
set original {}

# Each round expands its failing paths into pin names before the first
# swap: replace_cell rebuilds the timing graph around the cell, and a path
# found before it then points at vertices that are gone (on the routed top
# the timer stopped in the second path's expansion, signal 11 or an
# assertion in Properties::getProperty)
source flow/eco_paths.tcl
for {set round 0} {$round < $eco_rounds} {incr round} {
  set paths [failing_hold_paths 0 1]
  if {![llength $paths]} {
    break
  }
  set candidates {}
  foreach path $paths {
    set names {}
    foreach name [lindex $path 2] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "output"} continue
      lappend names $name
    }
    lappend candidates $names
  }
  set moves 0
  foreach names $candidates {
    foreach name $names {
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
      if {[string match *_buffer.u_cell [get_full_name $cell]]} continue
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < $setup_floor} continue
      set twin [get_lib_cells -quiet */${stem}[dict get $slower $flavour]]
      if {![llength $twin]} continue
      set instance [get_full_name $cell]
      if {![dict exists $original $instance]} {
        dict set original $instance $master
      }
      replace_cell $cell [lindex $twin 0]
      incr moves
      break
    }
  }
  utl::info FLW 41 "hold round $round: [llength $paths] failing endpoints, $moves cells swapped"
  incr swapped $moves
  if {$moves == 0} {
    break
  }
}
utl::info FLW 42 "$swapped cells swapped for slower twins"
report_worst_slack -min -digits 1
set channel [open $build_dir/6_1_hold_swaps.txt w]
dict for {instance master} $original {
  puts $channel [list $instance $master [get_property [get_cells $instance] ref_name]]
}
close $channel

save_stage $::env(ECO_OUTPUT)
