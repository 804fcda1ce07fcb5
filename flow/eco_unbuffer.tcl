# ============================================================================
# eco_unbuffer.tcl  Setup ECO at the slow corner: short repeaters taken out
# ============================================================================

# Run by eco.tcl in a session of its own after eco_setup.tcl, with the slow
# corner loaded alone, on the swapped database. Setup repair at placement
# and global route leaves buffers on paths whose loads no longer need them:
# on pass-10's top the 48 journal-port registers that missed setup by up to
# 16.2 ps after the swaps all ran from the input jn_ready through three
# BUFx6f in series (rebuffer19390, 19367 and 19356, 53 ps), each driving a
# net of 1.3 to 2.7 fF, and every cell of the path was SLVT already. A
# buffer on a failing path is taken out when the net that it drives holds
# at most unbuffer_cap_limit of wire and pins, so that its driver takes
# that load in its place, and when neither of its nets reaches a port or a
# hardened block. The changed nets' wires are destroyed and routed again on
# incremental global routes, with the rest of the routing kept. The stage
# extracts the result in a session of its own and stops if the worst setup
# slack at this corner is lower than before.
source flow/common.tcl
source flow/eco_route.tcl
open_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
set_wire_estimates
extract_in_session $build_dir/$::env(ECO_INPUT) $build_dir/6_1_unbuffer_before.spef
read_flow_constraints
report_timing_summary eco_unbuffer_before
set worst_before [worst_slack -max]
set unbuffer_cap_limit 3.0
set corner [sta::cmd_scene]

# A net that reaches a port or a hardened block keeps its buffers: the port
# buffers and the lanes' pin buffers are placed by the flow on purpose
proc net_reaches_boundary {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max 0]
utl::info FLW 120 "[llength $paths] endpoints fail setup after the swaps"
set candidates {}
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    if {[get_property $pin is_clock]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $candidates $name]} continue
    if {![regexp {^BUFx} [get_property $cell ref_name]]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed]} continue
    set input_pins [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input_pins] != 1} continue
    set input_net [[sta::sta_to_db_pin $input_pins] getNet]
    set output_net [[sta::sta_to_db_pin $pin] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} continue
    if {[$input_net isDoNotTouch] || [$output_net isDoNotTouch]} continue
    if {[net_reaches_boundary $input_net] || [net_reaches_boundary $output_net]} continue
    set load [[get_nets -of_objects $pin] capacitance $corner max]
    if {$load > $unbuffer_cap_limit * 1e-15} continue
    dict set candidates $name [list [$input_net getName] [$output_net getName] \
      [format %.2f [expr {$load * 1e15}]]]
  }
}

if {![dict size $candidates]} {
  utl::info FLW 121 "no buffer on a failing path drives $unbuffer_cap_limit fF or less"
  save_stage $::env(ECO_OUTPUT)
} else {

  set channel [open [report_file eco unbuffered.txt] w]
  puts $channel "# Buffers taken out by eco_unbuffer.tcl: instance, master, input net, output net, load in fF"
  dict for {name item} $candidates {
    lassign $item input_net output_net load
    puts $channel "$name [get_property [get_cells $name] ref_name] $input_net $output_net $load"
    utl::info FLW 122 "$name: drives $load fF"
  }
  close $channel

  # The resizer's remove_buffers stops on the incremental global routes
  # (GRT-0703, a pin with no segment of the route) whether the wires are
  # destroyed first or not, so each buffer is taken out in the database:
  # the loads of its output net move to its input net, and the cell and its
  # output net are destroyed. The incremental router sees each change.
  set_routing_rules
  remove_fillers
  global_route -start_incremental
  set names [dict keys $candidates]
  set kept {}
  foreach name $names {
    set inst [$block findInst $name]
    set input_iterm ""
    set output_iterm ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        set input_iterm $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output_iterm $iterm
      }
    }
    if {$input_iterm eq "" || $output_iterm eq ""} {
      utl::error FLW 123 "$name: no signal input and output pin"
    }
    set input_net [$input_iterm getNet]
    set output_net [$output_iterm getNet]
    $output_iterm disconnect
    $input_iterm disconnect
    foreach iterm [$output_net getITerms] {
      $iterm disconnect
      $iterm connect $input_net
    }
    if {[llength [$output_net getITerms]] || [llength [$output_net getBTerms]]} {
      utl::error FLW 128 "$name: its output net [$output_net getName] still has pins"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend kept [$input_net getName]
  }
  # The net that takes each buffer's loads keeps the wires that ran to the
  # buffer's input; they are destroyed, and the net is routed again
  set kept [lsort -unique $kept]
  set rerouted 0
  foreach net_name $kept {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 129 "$net_name: the net that took a buffer's loads is gone"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental -resistance_aware -allow_congestion \
    -congestion_report_file [report_file eco congestion_unbuffer.rpt]
  set drc [report_file eco drc_unbuffer.rpt]
  set left [eco_detailed_route $drc detailed_route_unbuffer]
  if {$left > 0} {
    utl::error FLW 124 "$left routing violations left after the unbuffered nets were routed ($drc)"
  }
  filler_placement $fill_cells
  global_connect
  utl::info FLW 125 "[llength $names] buffers taken out, $rerouted nets routed again"
  save_stage $::env(ECO_OUTPUT)

  # The result, extracted in a session of its own, against the slack before
  extract_in_session $build_dir/$::env(ECO_OUTPUT) $build_dir/6_1_unbuffer.spef
  read_flow_constraints
  report_timing_summary eco_unbuffer
  set worst_after [worst_slack -max]
  utl::info FLW 126 [format "worst setup slack %.1f ps before, %.1f ps after" $worst_before $worst_after]
  if {$worst_after < $worst_before} {
    utl::error FLW 127 "taking out the buffers lowered the worst setup slack"
  }
}
