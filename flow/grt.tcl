# ============================================================================
# grt.tcl  Global routing and repair on routed estimates
# ============================================================================

source flow/common.tcl
open_stage 5_1_cts_fast.odb
set ::clock_tree_built 1
read_flow_constraints
set_wire_estimates
set_dont_use $dont_use_cells
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
set_dont_touch [get_nets -of_objects [get_pins $clock_source_pins]]
set_routing_rules

# The tree builder gives its root nets a non-default rule of double
# spacing. On pass-14's top (run 3) the router gave the rule up on the
# three core-clock spine nets, one net after each round of 50 overflow
# iterations (76 minutes for the first route, no overflow left), and the
# full route after the repair then stopped on GRT-0183 (heap underflow in
# the maze router, net6198), as in run 2. A level that sets clock_ndr_off
# routes every net without the rule from the first route on.
if {[info exists clock_ndr_off] && $clock_ndr_off} {
  set cleared {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend cleared [$net getName]
    }
  }
  utl::info FLW 143 "non-default rule taken off [llength $cleared] nets: [lrange $cleared 0 9]"
}

# ============================================================================
# Global routing
# ============================================================================

# The kit's slew limit (default_max_transition of the cell libraries, ps),
# and the share of it that the slew step below keeps free
set slew_limit 320.0
if {![info exists slew_step_margin]} {
  set slew_step_margin 0
}

# Resistance-aware layer assignment puts long nets on the upper layers: on
# the top of pass-1 it took the worst slack before repair from -178 ps on
# 793 endpoints to -80 ps on 2
global_route -resistance_aware -allow_congestion -verbose \
  -congestion_report_file [report_file grt congestion.rpt]
estimate_parasitics -global_routing
report_timing_summary grt_before_repair

# Where the router needed its overflow rounds, every net that the repair
# touches takes them again, and the repair of the top under its dense grid
# ran past an hour: such a level repairs on placement estimates instead
if {[info exists repair_on_placement] && $repair_on_placement} {
  estimate_parasitics -placement
}

# ============================================================================
# Repair
# ============================================================================

# A 93-load net of the pass-2 lane read 133 ps of slew at its far loads on
# global-route estimates and 340 ps on the routed extraction, over the
# 320 ps limit: its wire resistance and vias, which the estimate leaves
# out, dominate. Nets are therefore split to at most 24 loads, and slew and
# capacitance are repaired with a margin. A level that repairs on placement
# estimates sets a wider one, since those estimates miss the detours.
set max_fanout 24
if {[info exists repair_max_fanout]} {
  set max_fanout $repair_max_fanout
}
set_max_fanout $max_fanout [current_design]
set margin 15
if {[info exists repair_margin]} {
  set margin $repair_margin
}
# Pins of hardened blocks whose view times them with one input slew get a
# buffer beside them, so that their edge is as sharp as the view assumes.
# Pass-6's rst_qtr_n reached lanes 5 to 7 with slow edges, and flat timing
# read 54 to 86 ps less slack there than the lane's view.
if {[info exists block_pin_buffers]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach pin [get_pins $block_pin_buffers] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set name [string map {/ _} [get_full_name $pin]]
    insert_buffer -buffer_cell $port_buffer -load_pins [list $pin] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name pin_buffer_$name
  }
  detailed_placement
  utl::info FLW 77 "[llength [get_pins $block_pin_buffers]] block pins buffered"
}

# Case analysis hides the held inputs from repair_design, as in placement,
# though their nets reach every clock mux: pass-6's routed top read 676 ps
# of slew on test_mode at the core mux. They are repaired free, then the
# constraints are read again.
foreach {port value} $held_inputs {
  unset_case_analysis [get_ports $port]
}
if {[info exists max_wire_length]} {
  repair_design -slew_margin $margin -cap_margin $margin -max_wire_length $max_wire_length
} else {
  repair_design -slew_margin $margin -cap_margin $margin
}
read_flow_constraints
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# The incremental router keeps no record of the nets that a repair on
# placement estimates made, and stops on the first of them (signal 11 in
# addDirtyNet), so such a level is routed again in full
if {[info exists repair_on_placement] && $repair_on_placement} {
  detailed_placement
  global_route -resistance_aware -allow_congestion \
    -congestion_report_file [report_file grt congestion_final.rpt]
} else {
  # Should this incremental route stop, as the maze router did with
  # GRT-0183 (heap underflow) in the top's full route after its repair on
  # pass-14, the level is routed again in full, as after the slew buffers
  # below
  global_route -start_incremental
  detailed_placement
  if {[catch {global_route -end_incremental -resistance_aware -allow_congestion \
        -congestion_report_file [report_file grt congestion_final.rpt]} error]} {
    utl::warn FLW 142 "incremental route after the repair stopped ($error), routed again in full"
    global_route -resistance_aware -allow_congestion \
      -congestion_report_file [report_file grt congestion_final.rpt]
  }
}

# ============================================================================
# Slew on global-route estimates
# ============================================================================

# A repair on placement estimates misses the detours of the global routes.
# On pass-5's top 1,142 pins read over the slew limit on the routes, most of
# them two-load nets of x1 scan flops with 250 to 400 um of routed wire.
# Each net still over the limit, less a margin, gets a strong buffer beside
# its driver, and the new nets are routed incrementally. The margin covers
# the routed extraction's coupling and vias, which the estimates leave out.
# A net that a buffer beside its driver leaves over the limit is a long
# wire on the resistive lower layers: on pass-7's top 35 pins stayed over
# it on the global routes after the first round, at 380 to 490 ps behind
# BUFx6f drivers, and 11 of them broke the limit after detailed routing
# (collection-tree nets of 140 um between pins). A level may set
# slew_step_rounds to 2: the second round puts its buffer midway between
# the driver and its loads' centre, which splits the wire in two.
if {![info exists slew_step_rounds]} {
  set slew_step_rounds 1
}
if {[info exists repair_on_placement] && $repair_on_placement} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  for {set round 0} {$round < $slew_step_rounds} {incr round} {
    estimate_parasitics -global_routing
    foreach {port value} $held_inputs {
      unset_case_analysis [get_ports $port]
    }
    set_max_transition [expr {(100.0 - $slew_step_margin) / 100.0 * $slew_limit}] [current_design]
    set violators [report_file grt electrical_routes_$round.txt]
    report_check_types -max_slew -violators > $violators
    set channel [open $violators]
    set pins {}
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
    close $channel
    if {[llength $pins] != [sta::max_slew_violation_count]} {
      utl::error FLW 63 "read [llength $pins] slew violators from $violators, expected [sta::max_slew_violation_count]"
    }
    set slew_nets {}
    foreach name $pins {
      set pin [get_pins $name]
      if {[get_property $pin is_clock]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] is_memory]} continue
      dict set slew_nets [get_full_name $net] [get_full_name $driver]
    }
    utl::info FLW 62 [format "round %d: %d nets over %.0f ps of slew on global-route estimates" \
      $round [dict size $slew_nets] [expr {(100.0 - $slew_step_margin) / 100.0 * $slew_limit}]]
    if {![dict size $slew_nets]} {
      set_max_transition $slew_limit [current_design]
      read_flow_constraints
      break
    }

    # The buffers go in on placement estimates, so that no insertion calls
    # the router: with the routes' estimates, the parasitic update after an
    # insertion routed the dirty nets one by one and stopped on a data net
    # with GRT-0183 (heap underflow in the maze router). The new and changed
    # nets are then routed together at the end of the incremental route, or
    # the level is routed again in full if that stops.
    estimate_parasitics -placement
    global_route -start_incremental
    dict for {name driver} $slew_nets {
      set box [[sta::sta_to_db_pin [get_pins $driver]] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$round > 0} {
        set sx 0.0
        set sy 0.0
        set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        foreach load $loads {
          set lbox [[sta::sta_to_db_pin $load] getBBox]
          set sx [expr {$sx + ([$lbox xMin] + [$lbox xMax]) / 2.0 / $dbu}]
          set sy [expr {$sy + ([$lbox yMin] + [$lbox yMax]) / 2.0 / $dbu}]
        }
        set x [expr {($x + $sx / [llength $loads]) / 2.0}]
        set y [expr {($y + $sy / [llength $loads]) / 2.0}]
      }
      insert_buffer -net [get_nets $name] -buffer_cell $slew_buffer -location [list $x $y] \
        -buffer_name slew_grt_$count
      incr count
    }
    detailed_placement
    if {[catch {global_route -end_incremental -resistance_aware -allow_congestion \
          -congestion_report_file [report_file grt congestion_slew_$round.rpt]} error]} {
      utl::warn FLW 79 "incremental route after the slew buffers stopped ($error), routed again in full"
      global_route -resistance_aware -allow_congestion \
        -congestion_report_file [report_file grt congestion_slew_$round.rpt]
    }

    # The constraints are read again only now. A trial that read them ahead
    # of the incremental route stopped in it with GRT-0183 (heap underflow in
    # the router) as a buffer went in.
    set_max_transition $slew_limit [current_design]
    read_flow_constraints
  }
}
check_placement -verbose -report_file_name [report_file grt check_placement.txt]
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_timing_summary grt
report_worst_paths grt 50
report_cell_count grt
report_clock_latencies grt latency.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [report_file grt setup.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file grt hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file grt electrical.txt]

save_stage 5_2_grt.odb
