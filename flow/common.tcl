# ============================================================================
# common.tcl  Views, constraints and checkpoints for OpenROAD stages
# ============================================================================

set level     $::env(LEVEL)
source flow/platform.tcl
set build_dir $build_root/$level
source flow/$level.config.tcl

set thread_count 4
if {[info exists ::env(NUM_THREADS)]} {
  set thread_count $::env(NUM_THREADS)
}
set_thread_count $thread_count

# A Liberty timing group on an output pin, harmless
suppress_message STA 1212

# ============================================================================
# Views
# ============================================================================

proc read_physical_views {} {
  global tech_lef cell_lefs synth_macros hard_blocks build_root
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  foreach macro $synth_macros {
    read_lef [memory_lef $macro]
  }
  foreach block $hard_blocks {
    read_lef $build_root/$block/$block.lef
  }
}

proc read_timing_views {corner} {
  global synth_macros hard_blocks build_root
  foreach file [cell_liberty $corner] {
    read_liberty $file
  }
  foreach macro $synth_macros {
    read_liberty [memory_liberty $macro]
  }
  foreach block $hard_blocks {
    read_liberty $build_root/$block/${block}_$corner.lib
  }
}

# ============================================================================
# Constraints
# ============================================================================

# read_sdc only warns about a name that matches nothing. Such a constraint is
# lost silently, so the stage stops instead.
proc read_constraints {file} {
  set failed [catch {tee -quiet -variable messages [list read_sdc $file]} error]
  if {[info exists messages] && $messages ne ""} {
    puts $messages
  }
  if {$failed} {
    utl::error FLW 4 "$file: $error"
  }
  set lost {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects|is not a valid|matches nothing} $line]} {
      lappend lost $line
    }
  }
  if {[llength $lost]} {
    utl::error FLW 1 "$file: [llength $lost] constraints match nothing"
  }
}

proc set_wire_estimates {} {
  global clock_wire_layer
  set_kit_wire_rc
  set_wire_rc -clock -layer $clock_wire_layer
}

# ============================================================================
# Checkpoints
# ============================================================================

proc open_stage {database {corner ""}} {
  global build_dir slow_corner
  if {$corner eq ""} {
    set corner $slow_corner
  }
  read_physical_views
  read_timing_views $corner
  read_db $build_dir/$database
}

proc set_routing_rules {} {
  global min_routing_layer max_routing_layer min_clock_layer max_clock_layer routing_adjustment
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_clock_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
}

proc save_stage {database} {
  global build_dir
  write_db $build_dir/$database
}

proc report_file {stage name} {
  global build_dir
  file mkdir $build_dir/reports/$stage
  return $build_dir/reports/$stage/$name
}

# Timing summary at the slow corner, one line a clock
proc report_timing_summary {stage} {
  set channel [open [report_file $stage timing_summary.txt] w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000]
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      set worst [expr {min($worst, $slack)}]
    }
    puts $channel [format "%-10s wns %9.1f ps  tns %11.1f ps  failing %6d" $name $worst $total $failing]
  }
  puts $channel [format "%-10s wns %9.1f ps  tns %11.1f ps" all [worst_slack -max] [total_negative_slack -max]]
  close $channel
  puts [exec cat [report_file $stage timing_summary.txt]]
}

# Worst setup paths, one per endpoint, with their logic depth (cells
# between the launching register or port and the endpoint)
proc report_worst_paths {stage count} {
  set channel [open [report_file $stage worst_paths.txt] w]
  puts $channel [format "%9s  %5s  %-10s  %-50s  %s" slack depth clock startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -sort_by_slack \
                  -group_path_count $count -endpoint_path_count 1] {
    set depth 0
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq "NULL" || [get_property $pin is_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set depth [expr {max(0, [llength [lsort -unique $cells]] - 1)}]
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    set ends {}
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      lappend ends [expr {$end eq "NULL" ? "-" : [get_full_name $end]}]
    }
    puts $channel [format "%9.1f  %5d  %-10s  %-50s  %s" [get_property $path slack] $depth $clock {*}$ends]
  }
  close $channel
}

# Cell count on the placed_cells basis (no taps, fill or decap), with the
# threshold flavour shares and the physical-only cells beside it
proc report_cell_count {stage} {
  set counts   [dict create LVT 0 RVT 0 SLVT 0]
  set total    0
  set physical 0
  set macros   0
  set area     0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      incr macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
      dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
      incr total
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set channel [open [report_file $stage cells.txt] w]
  puts $channel [format "%-18s %6d" placed_cells $total]
  puts $channel [format "%-18s %8.1f um2" cell_area $area]
  puts $channel [format "%-18s %6d" physical_only $physical]
  puts $channel [format "%-18s %6d" macros $macros]
  foreach flavour {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    puts $channel [format "%-18s %6d  %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
  }
  close $channel
  puts [exec cat [report_file $stage cells.txt]]
}

# ============================================================================
# Flow constraints
# ============================================================================

# The functional SDC holds scan_en by case analysis. The flow leaves it free,
# so the scan-in paths are timed on the functional trees and get their hold
# repair; sign-off's shift mode then holds them at the test clock.
proc read_flow_constraints {} {
  global sdc_func
  read_constraints $sdc_func
  unset_case_analysis [get_ports scan_en]
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Mean, least and greatest rising arrival at the clock pins of one clock's
# registers and macros, at the loaded corner
proc clock_sink_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e9 && $arrival < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return {}
  }
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {$total / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

proc report_clock_latencies {stage name} {
  set channel [open [report_file $stage $name] w]
  puts $channel [format "%-10s %7s %9s %9s %9s %9s" clock sinks least mean greatest spread]
  foreach clock [all_clocks] {
    set figures [clock_sink_arrivals $clock]
    if {![llength $figures]} continue
    lassign $figures count least mean greatest
    puts $channel [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" [get_name $clock] \
      $count $least $mean $greatest [expr {$greatest - $least}]]
  }
  close $channel
  puts [exec cat [report_file $stage $name]]
}

# A delay buffer's expected gain, until the first one is measured
if {![info exists clock_balance_step]} {
  set clock_balance_step 15.0
}

# Delay buffers ahead of the functional input of each earlier tree's test
# mux until each tree's mean sink arrival reaches the latest one's. roots
# holds pairs of clock and that mux input pin. Whole delay buffers go in
# while one fits below the target; the last step then takes the master of
# clock_fine_buffers that lands the mean closest to the target without
# passing it by more than clock_balance_tolerance, or none. Rounding to the
# nearest whole buffer put the lane's clk_core sinks 4.8 ps past its
# divided trees in pass-13, and the east lanes' latest sinks past 595 ps in
# flat timing. In shift mode the test clock enters behind the buffers, so
# the trees stay as balanced as they were built, without the divider's
# delay.
if {![info exists clock_fine_buffers]} {
  set clock_fine_buffers {
    BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
    BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
  }
}
if {![info exists clock_balance_tolerance]} {
  set clock_balance_tolerance 1.0
}

# Takes a one-input buffer out and joins its loads to its input net
proc remove_clock_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 17 "no buffer $name to remove"
  }
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc balance_clock_roots {roots buffer {floor ""}} {
  global clock_balance_step clock_fine_buffers clock_balance_tolerance
  if {[llength $roots] < 2} {
    return
  }
  set means {}
  foreach {clock pin} $roots {
    dict set means $clock [lindex [clock_sink_arrivals [get_clocks $clock]] 2]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  if {$floor ne "" && $floor > $target} {
    set target $floor
  }
  foreach {clock pin} $roots {
    set step 0
    set mean [dict get $means $clock]
    set gain $clock_balance_step
    while {$target - $mean >= $gain && $step < 20} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] \
        -buffer_name balance_${clock}_$step
      estimate_parasitics -placement
      set next [lindex [clock_sink_arrivals [get_clocks $clock]] 2]
      set gain [expr {$next - $mean}]
      set mean $next
      incr step
      if {$gain <= 0} {
        break
      }
    }
    set fine none
    if {$target - $mean > $clock_balance_tolerance && $step < 20} {
      insert_buffer -buffer_cell [lindex $clock_fine_buffers 0] \
        -load_pins [get_pins $pin] -buffer_name balance_${clock}_$step
      # insert_buffer appends a number to the name: the new buffer is the
      # driver of the mux pin
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
      set name [get_full_name [get_cells -of_objects $driver]]
      if {![string match balance_${clock}_$step* $name]} {
        utl::error FLW 18 "$pin is driven by $name, not by the new delay buffer"
      }
      set best_mean $mean
      foreach master $clock_fine_buffers {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        estimate_parasitics -placement
        set next [lindex [clock_sink_arrivals [get_clocks $clock]] 2]
        if {$next <= $target + $clock_balance_tolerance && \
            abs($target - $next) < abs($target - $best_mean)} {
          set best_mean $next
          set fine $master
        }
      }
      if {$fine eq "none"} {
        remove_clock_buffer $name
      } else {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$fine] 0]
        incr step
      }
      estimate_parasitics -placement
      set mean [lindex [clock_sink_arrivals [get_clocks $clock]] 2]
    }
    utl::info FLW 10 [format "%s: %d delay buffers (last %s), mean sink arrival %.1f ps, target %.1f ps" \
      $clock $step $fine $mean $target]
  }
}

# The lanes' sinks lie behind their clock pins by the lane's own mean
# clk_core insertion, which the lane's final report gives. The top's trees
# are balanced to that arrival.
proc block_insertion {} {
  global hard_blocks build_root
  set block [lindex $hard_blocks 0]
  set report $build_root/$block/reports/final/latency.txt
  set channel [open $report]
  set inside ""
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "clk_core"} {
      set inside [lindex $line 3]
    }
  }
  close $channel
  if {$inside eq ""} {
    utl::error FLW 11 "$report gives no clk_core insertion"
  }
  return $inside
}

proc block_sink_target {} {
  global block_clock_pins
  if {![llength $block_clock_pins]} {
    return ""
  }
  set inside [block_insertion]
  set total 0.0
  set pins [get_pins $block_clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set target [expr {$total / [llength $pins] + $inside}]
  utl::info FLW 12 [format "block pins at %.1f ps, block sinks at %.1f ps" \
    [expr {$total / [llength $pins]}] $target]
  return $target
}

# ============================================================================
# Macro clock pins
# ============================================================================

# Disconnects the pins and returns pairs of instance-terminal and net
proc detach_clock_pins {patterns} {
  set detached {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern] {
      set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached $iterm [$net getName]
      $iterm disconnect
    }
  }
  utl::info FLW 13 "[expr {[llength $detached] / 2}] macro clock pins detached"
  return $detached
}

# Each pin gets a buffer of its own, driven from the input net of the
# nearest leaf buffer of the tree that now hangs from its old net. Hung on
# the leaf's output in pass-6, two journal memories and twelve registers
# shared one leaf: the memories' pins and wire put that leaf's sinks 55 to
# 70 ps behind its input, the top's latest sinks by 30 ps, and its
# registers' clock-pin slew over the limit at TT.
proc attach_to_leaves {detached buffer} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set attached {}
  foreach {iterm net_name} $detached {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match "clkbuf_leaf_*_$net_name" $name]} continue
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $inst
      }
    }
    if {$best eq ""} {
      utl::error FLW 14 "no leaf buffer of $net_name for [[$iterm getInst] getName]"
    }
    $iterm connect [[$best findITerm A] getNet]
    lappend attached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    utl::info FLW 15 [format "%s on a buffer of its own from %s's input, %.1f um away" \
      [lindex $attached end-2] [$best getName] [expr {$best_distance / double($dbu)}]]
  }

  # insert_buffer stops with EST-0104 on a net that changed since the last
  # estimate
  estimate_parasitics -placement
  foreach {pin_name x y} $attached {
    set instance [string map {. _ / _} [file dirname $pin_name]]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin_name] -location [list $x $y] \
      -buffer_name clkbuf_macro_$instance -net_name clknet_macro_$instance
  }
}

# A macro's own buffer whose pin arrival passes the latest register of its
# clock takes the first stronger master of clock_buffers that brings it
# back within, or else the one that reaches it earliest. Two journal
# memories of pass-13's top, 14 and 24 um from their leaves, reached their
# pins 19 ps after the latest register through BUFx4 (54 ps in the buffer
# alone), and set both the top's clk_core insertion and its core tree
# spread.
proc size_macro_clock_buffers {masters} {
  set block [ord::get_db_block]
  set changed 0
  set latest {}
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && abs($arrival) < 1e9} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals]} {
      dict set latest [get_name $clock] [tcl::mathfunc::max {*}$arrivals]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} continue
    set name [$inst getName]
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 19 "$name drives [llength $loads] pins, not one macro clock pin"
    }
    set pin [get_pins [lindex $loads 0]]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {![dict exists $latest $clock]} continue
    set limit [dict get $latest $clock]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $limit} continue
    set first [get_property [get_lib_cells -of_objects [get_cells $name]] name]
    set best $first
    set best_arrival $arrival
    foreach master [lrange $masters [expr {[lsearch $masters $first] + 1}] end] {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      estimate_parasitics -placement
      set next [get_property $pin arrival_max_rise]
      if {$next < $best_arrival} {
        set best $master
        set best_arrival $next
      }
      if {$next <= $limit} break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
    estimate_parasitics -placement
    if {$best ne $first} {
      incr changed
    }
    utl::info FLW 20 [format "%s: %s, %s at %.1f ps (was %.1f with %s), latest %s register %.1f ps" \
      $name $best [get_full_name $pin] [get_property $pin arrival_max_rise] $arrival $first $clock $limit]
  }
  return $changed
}

# Delay buffers at each hardened block's clock pin, one at a time, until the
# block's sinks, its pin arrival plus its own insertion, reach the mean sink
# arrival of the level's own trees. Each pin is balanced alone, which also
# brings the blocks within a buffer's delay of each other.
proc balance_block_pins {roots buffer} {
  global block_clock_pins clock_balance_step
  if {![llength $block_clock_pins]} {
    return
  }
  set target 0.0
  foreach {clock net} $roots {
    set target [expr {max($target, [lindex [clock_sink_arrivals [get_clocks $clock]] 2])}]
  }
  set inside [block_insertion]
  foreach pin [get_pins $block_clock_pins] {
    set name [get_full_name $pin]
    set step 0
    set gain $clock_balance_step
    set arrival [get_property $pin arrival_max_rise]
    while {$target - ($arrival + $inside) > 0.5 * $gain && $step < 40} {
      set instance [lindex [split $name /] 0]
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -buffer_name balance_${instance}_$step
      estimate_parasitics -placement
      set next [get_property $pin arrival_max_rise]
      set gain [expr {$next - $arrival}]
      set arrival $next
      incr step
      if {$gain <= 0} {
        break
      }
    }
    utl::info FLW 16 [format "%s: %d delay buffers, pin at %.1f ps, sinks at %.1f ps, target %.1f ps" \
      $name $step $arrival [expr {$arrival + $inside}] $target]
  }
}

# A buffer next to a clock pin, so that the port's outside driver sees one
# input, and the net behind it can be built as a trunk. Returns the name of
# the net that the buffer drives.
proc buffer_clock_port {name buffer} {
  set block [ord::get_db_block]
  set box  [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell $buffer -net $name -location [list $x $y] \
    -buffer_name ${name}_root_buffer -net_name ${name}_root
  set root_buffer [[lindex [[[$block findBTerm $name] getNet] getITerms] 0] getInst]
  return [[[$root_buffer findITerm Y] getNet] getName]
}

# Extraction with the kit's via resistances, written to SPEF and read back:
# timed on the extractor's own annotation, the coupling capacitance is lost
# and a 57-load net read 32 fF where its SPEF holds 61 fF
proc extract_and_annotate {spef} {
  global rcx_rules
  set_kit_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
}

# The same, for a database that this session goes on to save: another
# session extracts, and this one reads the SPEF
proc extract_in_session {database spef} {
  global level build_root
  exec env LEVEL=$level BUILD_ROOT=$build_root DATABASE=$database SPEF=$spef \
    openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
  read_spef $spef
}
