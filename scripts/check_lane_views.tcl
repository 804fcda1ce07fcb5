# ============================================================================
# check_lane_views.tcl  Slack at the lanes' pins, by view and flat
# ============================================================================

# One sta session at one corner, on the top netlist with the lane's timing
# view (LANE_VIEW given) or flat, with all eight lanes linked to the lane's
# netlist. Both runs set the same plain constraints, so that the slacks that
# they write differ only by the view's arcs.

set corner       $::env(CORNER)
set output       $::env(OUTPUT)
set top_netlist  $::env(TOP_NETLIST)
set top_spef     $::env(TOP_SPEF)
set lane_view    ""
set lane_netlist ""
set lane_spef    ""
foreach {variable name} {lane_view LANE_VIEW lane_netlist LANE_NETLIST lane_spef LANE_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}

set lane_count  8
set core_period 833.3

source flow/platform.tcl
set thread_count 4
if {[info exists ::env(NUM_THREADS)]} {
  set thread_count [expr {min($::env(NUM_THREADS), 4)}]
}
sta::set_thread_count $thread_count
suppress_msg 1212

# ============================================================================
# Inputs
# ============================================================================

set liberty_files [cell_liberty $corner]
foreach macro $memory_macros {
  lappend liberty_files [memory_liberty $macro]
}
if {$lane_view ne ""} {
  lappend liberty_files $lane_view
  set netlists [list $top_netlist]
  set spefs    [list $top_spef]
} else {
  set netlists [list $lane_netlist $top_netlist]
  set spefs    [list $top_spef $lane_spef]
}
foreach file [concat $liberty_files $netlists $spefs] {
  if {![file readable $file]} {
    error "check_lane_views: $file is missing"
  }
}

foreach file $liberty_files {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
link_design snap_top

set lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set instance [get_cells -quiet u_lane$lane]
  if {$instance eq ""} {
    error "check_lane_views: lane instance u_lane$lane is missing"
  }
  set hierarchical [get_property $instance is_hierarchical]
  if {$hierarchical != ($lane_view eq "")} {
    error "check_lane_views: u_lane$lane is [expr {$hierarchical ? {a netlist} : {a view}}] in this run"
  }
  lappend lanes u_lane$lane
}

read_spef $top_spef
if {$lane_view eq ""} {
  foreach instance $lanes {
    read_spef -path $instance $lane_spef
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Ideal ports and no uncertainty, so that the slacks measure the paths
# alone, with the variation of both levels' constraints (5% late and early
# on cells and nets), which the view's check tables carry for the lane's
# paths behind each input pin
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] \
  -master_clock clk_core -divide_by 2 [get_pins u_half_buffer.u_cell/Y]
if {$lane_view eq ""} {
  foreach instance $lanes {
    create_generated_clock -name $instance/clk_half -source [get_ports clk_core] \
      -master_clock clk_core -divide_by 2 [get_pins $instance/u_half_buffer.u_cell/Y]
    create_generated_clock -name $instance/clk_qtr -source [get_ports clk_core] \
      -master_clock clk_core -divide_by 4 [get_pins $instance/u_quarter_buffer.u_cell/Y]
  }
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en clk_test}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set south_inputs  {}
set south_outputs {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend south_inputs  {*}[get_ports [list wd${lane}_valid[*] wd${lane}_addr0[*] wd${lane}_addr1[*] wd${lane}_flop_dirty[*] \
                                         sr${lane}_req_ready sr${lane}_rsp_valid sr${lane}_rsp_data[*]]]
  lappend south_outputs {*}[get_ports [list wd${lane}_stall sr${lane}_req_valid sr${lane}_req_segment[*]]]
}
set reset_ports [get_ports {rst_half_n rst_qtr_n}]
set reset_pins  [get_pins {u_lane*/rst_half_n u_lane*/rst_qtr_n}]

set_input_delay  0 -clock clk_core [concat $south_inputs $reset_ports]
set_output_delay 0 -clock clk_core $south_outputs

# Reset pins: the bound of the lane's own constraints, from the block pin
set_max_delay -ignore_clock_latency $core_period -from $reset_ports -through $reset_pins
set_false_path -hold -from $reset_ports -through $reset_pins

# ============================================================================
# Slacks
# ============================================================================

# Slack in ps as sta reports it, or - where no path is constrained
proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.2f $value]
}

report_checks -path_delay max -format end > /dev/null
set channel [open $output w]
puts $channel "# [expr {$lane_view eq "" ? "flat" : "view $lane_view"}], $corner, in ps: setup rise, fall, hold rise, fall"

# Each south port reaches one lane pin through the top's port buffers only,
# so the port's slack is that pin's
foreach port [concat $south_inputs $south_outputs] {
  set name [get_full_name $port]
  regexp {^(wd|sr)(\d)_(.*)$} $name -> prefix lane rest
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [ps [get_property $port $property]]
  }
  puts $channel "u_lane$lane/${prefix}_$rest [join $values { }]"
}

# Reset pins: the worst path through each lane's pin
foreach pin $reset_pins {
  set values {}
  foreach delay {max min} {
    foreach rf {rise fall} {
      set end [lindex [find_timing_paths -${rf}_through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
      lappend values [expr {$end eq "" ? "-" : [ps [get_property $end slack]]}]
    }
  }
  puts $channel "[get_full_name $pin] [join $values { }]"
}
# North pins on clk_core: each is driven or loaded by the top's registers
# through the top's wiring, so it takes the slews that the layout gives,
# and the view's checks and clock-to-output tables are judged with them.
# Each slack is the worst path through the lane pin for each edge at the
# pin, as find_timing_paths gives it: in flat timing the slack property of
# the lane's first cell behind sg_ready read 37 ps above the worst path
# through it (pass-10's layout, u_lane2/bm_scan_word[20], SS).
set north_input_names {
  bm_set_ready bm_scan_valid bm_scan_index bm_scan_word sg_ready
  ctl_round_active ctl_stall_request ctl_abort div_sync
}
set north_output_names {
  bm_set_valid bm_set_index bm_set_mask bm_scan_ready sg_valid sg_last sg_data
  sg_segment sg_crc st_drained st_idle st_owned_count
}
proc through_slacks {pin} {
  set values {}
  foreach delay {max min} {
    foreach rf {rise fall} {
      set end [lindex [find_timing_paths -${rf}_through $pin -path_delay $delay \
                         -group_path_count 1 -endpoint_path_count 1] 0]
      lappend values [expr {$end eq "" ? "-" : [ps [get_property $end slack]]}]
    }
  }
  return [list [lindex $values 0] [lindex $values 1] [lindex $values 2] [lindex $values 3]]
}
set north_count 0
foreach lane $lanes {
  foreach name [concat $north_input_names $north_output_names] {
    set pins [lsort -unique [lmap pin [get_pins -quiet [list $lane/$name $lane/$name\[*\]]] {get_full_name $pin}]]
    if {![llength $pins]} {
      error "check_lane_views: $lane has no pin $name"
    }
    # A pin that no path crosses (an unused bit) has no slack in either
    # run, and compare_lane_views.py skips it
    foreach pin $pins {
      puts $channel "$pin [join [through_slacks [get_pins $pin]] { }]"
      incr north_count
    }
  }
}
close $channel
puts "check_lane_views: [llength [concat $south_inputs $south_outputs $reset_pins]] south and reset lane pins and $north_count north pins written to $output"
