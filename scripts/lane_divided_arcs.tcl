# ============================================================================
# lane_divided_arcs.tcl  Lane pin timing on divided clocks, against clk_core
# ============================================================================

# Sourced by flow/abstract.tcl after write_timing_model, with the lane's
# view constraints read and one corner loaded. Writes divided_arcs_file and
# ends with the session's constraints changed.

set divided_clocks   {clk_half clk_qtr}
set divided_inputs   [get_ports {
  wd_valid[*] wd_addr0[*] wd_addr1[*] wd_flop_dirty[*]
  sr_req_ready sr_rsp_valid sr_rsp_data[*] rst_half_n rst_qtr_n
}]
set divided_outputs  [get_ports {wd_stall sr_req_valid sr_req_segment[*]}]

# Pins on clk_core, measured the same way and held against the arcs that
# write_timing_model gave them, so that the method is seen to agree
set reference_inputs [get_ports {bm_scan_valid sg_ready ctl_abort div_sync}]
set reference_limit  1.0

# Every data input on clk_core. write_timing_model gives their checks as
# scalars, measured at an ideal input edge and without variation; they are
# measured again here at each input slew and written as tables that replace
# those scalars: on pass-10's layout the top drove sg_ready of u_lane0 with
# a 102 ps edge, and flat timing found the lane's path from that pin 47 ps
# longer than the view's scalar setup check allowed.
set core_inputs [get_ports {
  bm_set_ready bm_scan_valid bm_scan_index[*] bm_scan_word[*] sg_ready
  ctl_round_active ctl_stall_request ctl_abort div_sync
}]

set core_period [get_property [get_clocks clk_core] period]
set path_count  100000

# ============================================================================
# Functional mode
# ============================================================================

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay  0 -clock clk_core [concat $divided_inputs $core_inputs]
set_output_delay 0 -clock clk_core $divided_outputs

# ============================================================================
# Checks at the inputs
# ============================================================================

# An input delay of 0 on clk_core starts each path at a core edge. Every
# capture register samples on the rising edge, so the setup relation to the
# divided capture edge is one core period and the hold relation is zero, and
# each check follows from the worst slack. These are the margins that
# write_timing_model writes for a clock at a port.
proc input_margins {port expected} {
  global core_period path_count
  set margins {}
  foreach delay {max min} {
    foreach rf {rise fall} {
      set worst ""
      foreach end [find_timing_paths -${rf}_from $port -path_delay $delay \
                     -group_path_count $path_count -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
        if {$clock ni $expected} {
          error "[get_full_name $port] reaches a register on $clock, not on $expected"
        }
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend margins ""
      } elseif {$delay eq "max"} {
        lappend margins [expr {$core_period - $worst}]
      } else {
        lappend margins [expr {-$worst}]
      }
    }
  }
  return $margins
}

# The checks are measured at each input slew of the table below and
# written as tables over the constrained pin's transition: a scalar check,
# measured at one slew, was up to 36.5 ps off at wd_flop_dirty[64] once the
# top drove these pins through delay cells with slower edges (pass-8's
# check-lane-views). The slews span the top's port buffers and delay cells.
set input_slews {5 20 40 80 160}
set channel [open $divided_arcs_file w]
puts $channel "# Lane pins on divided clocks, referred to clk_core, in ps and fF ($corner)"
puts $channel "input_index $input_slews"

# Writes the checks of each port in ports over the input slews, each line
# led by prefix, from registers on the clocks expected
proc write_input_tables {channel ports expected prefix} {
  global input_slews
  foreach port $ports {
    set name [get_full_name $port]
    set table {}
    set reaches 0
    foreach slew $input_slews {
      set_input_transition $slew $port
      set margins [input_margins $port $expected]
      if {[join $margins ""] ne ""} {
        set reaches 1
      }
      foreach kind {setup_rise setup_fall hold_rise hold_fall} margin $margins {
        dict lappend table $kind $margin
      }
    }
    set_input_transition 0 $port
    if {!$reaches} {
      puts $channel "# $name reaches no register"
      continue
    }
    foreach kind {setup_rise setup_fall} {
      if {[lsearch -exact [dict get $table $kind] ""] >= 0} {
        error "$name has no $kind check at every input slew"
      }
    }
    set kinds {setup_rise setup_fall}
    if {[lsearch -exact [concat [dict get $table hold_rise] [dict get $table hold_fall]] ""] < 0} {
      lappend kinds hold_rise hold_fall
    }
    foreach kind $kinds {
      set values {}
      foreach value [dict get $table $kind] {
        lappend values [format %.5f $value]
      }
      puts $channel "$prefix$kind $name $values"
    }
  }
}
# ============================================================================
# Method check on clk_core pins
# ============================================================================

# The arcs that write_timing_model gave these pins, read back from its view
set model_arcs {}
set model [open $divided_model_file]
while {[gets $model line] >= 0} {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set kind ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (setup|hold)_rising} $line -> kind]} {
  } elseif {[regexp {values\("([-0-9.]+)"\)} $line -> value] && $related eq "clk_core" && $kind ne ""} {
    dict lappend model_arcs [list $pin $kind] $value
  }
}
close $model

foreach port $reference_inputs {
  set name [get_full_name $port]
  lassign [input_margins $port clk_core] setup_rise setup_fall hold_rise hold_fall
  foreach {kind rise fall} [list setup $setup_rise $setup_fall hold $hold_rise $hold_fall] {
    if {$rise eq ""} continue
    if {![dict exists $model_arcs [list $name $kind]]} {
      error "$divided_model_file has no $kind arc of $name on clk_core"
    }
    lassign [dict get $model_arcs [list $name $kind]] model_rise model_fall
    puts [format "method check: %-12s %-5s measured %8.2f %8.2f, write_timing_model %8.2f %8.2f ps" \
      $name $kind $rise $fall $model_rise $model_fall]
    if {max(abs($rise - $model_rise), abs($fall - $model_fall)) > $reference_limit} {
      error "$name $kind: the measured margin is not write_timing_model's"
    }
  }
}

# ============================================================================
# Tables of the input checks
# ============================================================================

# The checks are measured with the variation of the lane's own constraints
# (5% late and early on cells and nets). At the top a check arc is a
# constant that the top's cell and net derates do not reach, so a check
# measured without them left out 5% of the lane's paths behind the pin:
# on pass-10's layout 34 ps at sg_ready of u_lane0, whose 422 ps data path
# ends at a register 253 ps down the lane's tree. The clock-to-output
# tables below are delays, which the top derates itself, and are measured
# without.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Divided-clock inputs, given clk_core checks in the view
write_input_tables $channel $divided_inputs $divided_clocks ""

# clk_core inputs, whose tables replace write_timing_model's scalar checks
# in the view (scripts/lane_view_arcs.py)
write_input_tables $channel $core_inputs clk_core core_

unset_timing_derate

# ============================================================================
# Clock to output
# ============================================================================

# An output delay of 0 on clk_core, one core period after the divided launch
# edge, gives the arrival at the port from the slack. Each load of the view's
# table is set on the ports in turn, as write_timing_model evaluates the
# port's driver over the same axis.
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
puts $channel "index_1 $loads"
set tables {}
foreach load $loads {
  set_load $load $divided_outputs
  foreach port $divided_outputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set worst ""
      foreach end [find_timing_paths -${rf}_to $port -path_delay max \
                     -group_path_count $path_count -endpoint_path_count 1] {
        set clock [get_property $end startpoint_clock]
        set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
        if {$clock ni $divided_clocks} {
          error "$name is launched by $clock, not by $divided_clocks"
        }
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "$name has no path from a register on $divided_clocks"
      }
      dict lappend tables [list $name $rf delay] [format %.5f [expr {$core_period - $worst}]]
      dict lappend tables [list $name $rf transition] [format %.5f [get_property $port slew_max_$rf]]
    }
  }
}
dict for {key values} $tables {
  lassign $key name rf item
  puts $channel "output $name $rf $item $values"
}
close $channel
