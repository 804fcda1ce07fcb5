# ============================================================================
# clock_spine.tcl  Placed clock spines from the west pins to the lanes
# ============================================================================

# A spine is built by script, not by the tree builder: a root buffer beside
# the clock pin, a run of repeaters east along the row band above the lanes
# to the middle of the lanes' clock pins, and from there a binary tree that
# halves the lane row at each level, so every lane pin sits behind the same
# number of buffers and the same length of wire. Pins near the run (the
# test muxes' inputs and the divider) take the run's nearest buffer. The
# spine is built from the lanes up with the resizer's buffer insertion, so
# each new net gets its estimated parasitics, and every buffer is fixed.

# Boxes of the fixed cells (taps, end caps, buffers placed so far), which a
# spine buffer must not overlap
proc spine_fixed_boxes {} {
  global spine_fixed
  if {![info exists spine_fixed]} {
    set spine_fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
      set box [$inst getBBox]
      lappend spine_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $spine_fixed
}

proc spine_free {x y width height} {
  foreach box [spine_fixed_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}

# Free site of the row nearest to x, y in microns for a cell of the given
# master: x, y and the row's orientation
proc spine_site {master x y} {
  global spine_fixed
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] - 4 * $width} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $row
    }
  }
  if {$best eq ""} {
    utl::error FLW 20 "no row at $x $y"
  }
  lassign [$best getOrigin] row_x row_y
  set site [[$best getSite] getWidth]
  set x [expr {$row_x + round(double($x - $row_x) / $site) * $site}]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set candidate [expr {$x + $shift * $site}]
    if {$candidate >= $row_x && [spine_free $candidate $row_y $width $height]} {
      lappend spine_fixed [list $candidate $row_y [expr {$candidate + $width}] [expr {$row_y + $height}]]
      return [list [expr {$candidate / double($dbu)}] [expr {$row_y / double($dbu)}] [$best getOrient]]
    }
  }
  utl::error FLW 25 "no free site near $x $y"
}

# One fixed buffer at x, y driving the given pins, which are all on the
# port net; returns its input pin
proc spine_buffer {spine master x y loads} {
  global spine_count
  set index [incr spine_count($spine)]
  lassign [spine_site [[ord::get_db] findMaster $master] $x $y] x y orient
  set name [get_full_name [insert_buffer -buffer_cell $master -load_pins $loads \
    -location [list $x $y] -buffer_name ${spine}_spine_$index -net_name ${spine}_spine_net_$index]]

  # The buffer goes exactly on the site found, in its row's orientation:
  # the resizer moves it by half a row, where it would meet the rails
  # upside down
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  [[$inst findITerm Y] getNet] setSigType CLOCK
  return [get_pins $name/A]
}

# Repeaters from a subtree's top at x back towards its parent at x0, at
# most one segment apart; returns the input pin that the parent drives
proc spine_run {spine pin x x0 y} {
  global spine_segment spine_repeater
  set steps [expr {int(ceil(abs($x - $x0) / $spine_segment)) - 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set pin [spine_buffer $spine $spine_repeater \
      [expr {$x + ($x0 - $x) * $step / double($steps + 1)}] $y [list $pin]]
  }
  return $pin
}

# pins holds pairs of x and pin, sorted by x; returns the subtree's input
proc spine_tree {spine pins y} {
  global spine_repeater spine_leaf
  set centre [expr {([lindex $pins 0] + [lindex $pins end-1]) / 2.0}]
  if {[llength $pins] <= 4} {
    set loads {}
    foreach {x pin} $pins {
      lappend loads $pin
    }
    return [list $centre [spine_buffer $spine $spine_leaf $centre $y $loads]]
  }
  set half [expr {[llength $pins] / 4 * 2}]
  set loads {}
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    lassign [spine_tree $spine $part $y] x pin
    lappend loads [spine_run $spine $pin $x $centre $y]
  }
  return [list $centre [spine_buffer $spine $spine_repeater $centre $y $loads]]
}

proc pin_centre {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc build_clock_spine {port block_pins local_pins y} {
  global spine_count spine_repeater spine_segment spine_centre spine_tap
  set spine_count($port) -1
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_net [get_nets [[[$block findBTerm $port] getNet] getName]]

  set lanes {}
  foreach pin [get_pins $block_pins] {
    lappend lanes [list [lindex [pin_centre $pin] 0] $pin]
  }
  set lanes [concat {*}[lsort -real -index 0 $lanes]]
  set named [concat [get_pins $block_pins] [get_pins $local_pins]]
  foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
    if {[lsearch -exact $named $pin] < 0} {
      utl::error FLW 21 "$port drives [get_full_name $pin], which the spine does not name"
    }
  }

  # Positions of the run from the pin to the middle of the lane row
  set box    [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set root_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set centre [expr {([lindex $lanes 0] + [lindex $lanes end-1]) / 2.0}]
  set steps  [expr {int(ceil(($centre - $root_x) / $spine_segment))}]
  set run {}
  for {set step 0} {$step <= $steps} {incr step} {
    lappend run [expr {$root_x + ($centre - $root_x) * $step / double($steps)}]
  }

  # Nearby pins on the nearest buffer of the run, or on the buffer of the
  # pin that spine_shared_taps names, each behind a tap buffer of its own:
  # a register's clock pin on a run net would make it a leaf net, which
  # the estimates and the global router treat as signal wire. The tap
  # stands beside its run buffer, spine_tap_rows rows off the run, so that
  # the run's nets stay straight lines: with the tap at its pin, pass-11's
  # router took the centre net's east half through the tap of u_core_mux,
  # 30 um north of the run, and the trunk to lanes 4 to 7 came 24 ps later
  # than to lanes 0 to 3.
  global spine_shared_taps spine_tap_rows
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set tap_offset [expr {[dict get $spine_tap_rows $port] * $row_height}]
  set steps_of [dict create]
  set nearby [dict create]
  foreach pin [get_pins $local_pins] {
    lassign [pin_centre $pin] x0 y0
    set name [get_full_name $pin]
    set best 0
    set best_distance 1e18
    for {set step 0} {$step <= $steps} {incr step} {
      set y_run [expr {$step ? $y : $root_y}]
      set distance [expr {abs([lindex $run $step] - $x0) + abs($y_run - $y0)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $step
      }
    }
    if {[dict exists $spine_shared_taps $name]} {
      set other [dict get $spine_shared_taps $name]
      if {![dict exists $steps_of $other]} {
        utl::error FLW 26 "$name shares the run buffer of $other, which the spine has not placed before it"
      }
      set best [dict get $steps_of $other]
      set y_run [expr {$best ? $y : $root_y}]
      set best_distance [expr {abs([lindex $run $best] - $x0) + abs($y_run - $y0)}]
    }
    dict set steps_of $name $best
    set y_run [expr {$best ? $y : $root_y}]
    set pin [spine_buffer $port $spine_tap [lindex $run $best] [expr {$y_run + $tap_offset}] [list $pin]]
    dict lappend nearby $best $pin
    utl::info FLW 22 [format "%s on the %s run's buffer %d, %.1f um away" \
      $name $port $best $best_distance]
  }

  # Lane tree, then the run back to the pin
  set half [expr {[llength $lanes] / 4 * 2}]
  set loads {}
  foreach part [list [lrange $lanes 0 [expr {$half - 1}]] [lrange $lanes $half end]] {
    lassign [spine_tree $port $part $y] x pin
    lappend loads [spine_run $port $pin $x $centre $y]
  }
  for {set step $steps} {$step >= 0} {incr step -1} {
    if {[dict exists $nearby $step]} {
      lappend loads {*}[dict get $nearby $step]
    }
    set y_run [expr {$step ? $y : $root_y}]
    set cell  [expr {$step == $steps ? $spine_centre : $spine_repeater}]
    set loads [list [spine_buffer $port $cell [lindex $run $step] $y_run $loads]]
  }
  utl::info FLW 23 [format "%s spine: %d buffers for %d lane pins and %d nearby pins" $port \
    [expr {$spine_count($port) + 1}] [expr {[llength $lanes] / 2}] [llength [get_pins $local_pins]]]
}

# Delay buffers ahead of each test-clock pin until clk_test reaches it when
# clk_core, or the clock derived from it, reaches its functional twin, so
# that shift mode keeps the functional balance. The test clock is declared
# at the block's pin for the measurement only, with the functional mode's
# hold on it lifted and any declaration of it at the lanes' pins taken out;
# the constraints are read again after the balancing.
proc match_test_pins {pairs buffer} {
  global clock_balance_step
  unset_case_analysis [get_ports clk_test]
  foreach clock [get_clocks -quiet clk_test] {
    delete_clock $clock
  }
  create_clock -name spine_probe -period 10000 [get_ports clk_test]
  set_propagated_clock [get_clocks spine_probe]
  estimate_parasitics -placement
  foreach {func_pattern test_pattern} $pairs {
    foreach func_pin [get_pins $func_pattern] {
      set instance [file dirname [get_full_name $func_pin]]
      set test_pin [get_pins $instance/[file tail $test_pattern]]
      set target  [get_property $func_pin arrival_max_rise]
      set arrival [get_property $test_pin arrival_max_rise]
      set step 0
      set gain $clock_balance_step
      while {$target - $arrival > 0.5 * $gain && $step < 40} {
        insert_buffer -buffer_cell $buffer -load_pins [list $test_pin] \
          -buffer_name match_[string map {. _ / _} $instance]_$step
        estimate_parasitics -placement
        set next [get_property $test_pin arrival_max_rise]
        set gain [expr {$next - $arrival}]
        set arrival $next
        incr step
        if {$gain <= 0} {
          break
        }
      }
      utl::info FLW 24 [format "%s: %d delay buffers, %.1f ps against %.1f ps" \
        [get_full_name $test_pin] $step $arrival $target]
    }
  }
  delete_clock [get_clocks spine_probe]
  set_case_analysis 0 [get_ports clk_test]
}
