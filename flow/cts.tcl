# ============================================================================
# cts.tcl  Clock trees, balancing, constraints after the tree, repair
# ============================================================================

source flow/common.tcl
open_stage 5_0_trees.odb
read_flow_constraints
set_wire_estimates
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ============================================================================
# Divided clock cells
# ============================================================================

# Cells on a divided clock's path take the masters that the level names:
# by instance, or as the driver of a pin. Legalized with the macro pins
# below.
if {[info exists clock_path_masters]} {
  foreach {pattern master} $clock_path_masters {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      utl::error FLW 72 "clock_path_masters: $pattern matches no cell"
    }
    foreach cell $cells {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      utl::info FLW 70 "[get_full_name $cell] is now $master"
    }
  }
}
if {[info exists clock_path_driver_masters]} {
  foreach {pattern master} $clock_path_driver_masters {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      utl::error FLW 72 "clock_path_driver_masters: $pattern matches no pin"
    }
    foreach pin $pins {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        utl::error FLW 73 "clock_path_driver_masters: [get_full_name $pin] has no single driver"
      }
      set cell [get_cells -of_objects $driver]
      set old  [get_property [get_lib_cells -of_objects $cell] name]
      if {[regsub {x[0-9p]+_.*$} $old {}] ne [regsub {x[0-9p]+_.*$} $master {}]} {
        utl::error FLW 74 "clock_path_driver_masters: [get_full_name $cell] is $old, not a $master"
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      utl::info FLW 70 "[get_full_name $cell], driver of [get_full_name $pin], is now $master"
    }
  }
}

# ============================================================================
# Macro clock pins
# ============================================================================

set detached {}
foreach inst [[ord::get_db_block] getInsts] {
  set property [odb::dbStringProperty_find $inst detached_clock_net]
  if {$property eq "NULL"} continue
  lassign [$property getValue] mterm net_name
  lappend detached [$inst findITerm $mterm] $net_name
  odb::dbProperty_destroy $property
}
attach_to_leaves $detached [lindex $clock_buffers 0]
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Trunk
# ============================================================================

# The trunk on the raw clk_core net is built in a session of its own: the
# tree builder stops with CTS-0065 on a second run in one session.
#
# A root buffer goes next to the clock pin first. The port's outside driver
# would otherwise drive the wire to the tree builder's root, which it puts
# at the middle of its sinks, 230 um and 290 ps away on the top.
set trunk_roots {}
foreach name $clock_trunk_nets {
  lappend trunk_roots [buffer_clock_port $name $clock_root_buffer]
}
if {[llength $clock_trunk_nets]} {
  detailed_placement
  clock_tree_synthesis -clk_nets $trunk_roots \
    -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_trunk_options
}

# Spines are placed by script where the level has them. The file also
# gives match_test_pins, which both levels use.
source flow/clock_spine.tcl
if {[info exists clock_spines]} {
  foreach {port block_pins local_pins y} $clock_spines {
    build_clock_spine $port $block_pins $local_pins $y
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The nets from the divider flops to the clock buffers carry the divided
# clocks. Hold repair would otherwise pad the dividers' own feedback paths
# on them and delay every divided sink.
set_dont_touch [get_nets -of_objects [get_pins $clock_source_pins]]

# Long clock wires are repaired before the trees are measured: their slew
# alone put the top's sinks 200 ps later than after repair
repair_clock_nets
estimate_parasitics -placement
if {[size_macro_clock_buffers $clock_buffers]} {
  detailed_placement
  estimate_parasitics -placement
}
report_clock_latencies cts latency_tree.txt

# ============================================================================
# Balancing
# ============================================================================

# Each ratio crossing is one core period with no exception, so the sinks of
# all clocks of a level are brought within the skew target of each other:
# every tree but the latest gets delay buffers ahead of its test mux.
balance_clock_roots $clock_balance_roots $clock_delay_buffer [block_sink_target]
balance_block_pins $clock_balance_roots $clock_delay_buffer
if {[info exists test_clock_pairs]} {
  match_test_pins $test_clock_pairs $clock_delay_buffer
  detailed_placement
}
estimate_parasitics -placement
report_clock_latencies cts latency_balanced.txt

# Port budgets count from the mean arrival at the port registers, which
# only the built and balanced tree gives, so the constraints are read again
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
# Hold repair may use the level's delay cells, as at TT and FF
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name [report_file cts check_placement.txt]

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_latencies cts latency.txt
report_clock_skew > [report_file cts skew.txt]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_timing_summary cts
report_worst_paths cts 50
report_cell_count cts
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file cts hold.txt]

save_stage 5_cts.odb
