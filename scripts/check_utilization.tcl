# ============================================================================
# check_utilization.tcl  Cell density of the core against its target
# ============================================================================

source scripts/check_common.tcl

# The lane outline is set for 58% of its routed cells: the synthesized
# cells grown by the flow's measured growth for scan, clock trees and hold
# repair, rounded up to whole rows and sites (0.2 points). Two points cover
# the rounding and the spread of the growth; beyond them the outline no
# longer fits its netlist and is set again. A database from before the
# clock tree is held to 58% divided by the growth from global placement to
# routing. The top has no planned figure and is reported only.
#
# The growth is measured: routed cell area over the cell area at global
# placement (synthesized cells, scan flops, port buffers and lockup
# latches), the database that CI holds to this target. Pass-14's lane:
# 3,080.1 / 2,855.0 um2 (its 6_final.odb, and CI's 4_1_ci_global.odb of
# the same netlist). The floorplan's growth (implementation_growth, from
# pass-1) counts from before the port buffers.
set lane_target_pct    58.0
set lane_tolerance_pct 2.0
set lane_placed_growth 1.0789
if {$level eq "snap_lane" && ![regexp {^[56]_} [file tail $database]]} {
  set growth $lane_placed_growth
  set lane_target_pct [expr {$lane_target_pct / $growth}]
  puts [format "before the clock tree: target 58%% / %.4f growth = %.1f%%" \
    $growth $lane_target_pct]
}

open_database
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# ============================================================================
# Areas by class
# ============================================================================

set area  [dict create cell 0.0 tap 0.0 fill 0.0 macro 0.0]
set count [dict create cell 0 tap 0 fill 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class  [cell_class $master]
  if {$class eq "unknown"} {
    fail "instance [$inst getName] of [$master getName] ([$master getType]) fits no class"
    continue
  }
  dict set area $class [expr {[dict get $area $class] + [master_area $master]}]
  dict incr count $class
}

# Macros take their footprint and halo out of the core that cells can use
set blocked 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set x_low  [$box xMin]
  set y_low  [$box yMin]
  set x_high [$box xMax]
  set y_high [$box yMax]
  if {$halo ne "NULL"} {
    set x_low  [expr {$x_low - [$halo xMin]}]
    set y_low  [expr {$y_low - [$halo yMin]}]
    set x_high [expr {$x_high + [$halo xMax]}]
    set y_high [expr {$y_high + [$halo yMax]}]
  }
  set x_low  [expr {max($x_low, [$core xMin])}]
  set y_low  [expr {max($y_low, [$core yMin])}]
  set x_high [expr {min($x_high, [$core xMax])}]
  set y_high [expr {min($y_high, [$core yMax])}]
  if {$x_high > $x_low && $y_high > $y_low} {
    set blocked [expr {$blocked + [microns [expr {$x_high - $x_low}]] * [microns [expr {$y_high - $y_low}]]}]
  }
}
set free_area [expr {$core_area - $blocked}]

# ============================================================================
# Figures
# ============================================================================

# Utilization here is the area of cells on the placed_cells basis (no taps,
# fill or decap) over the core less macros and their halos. Sign-off's
# utilisation_pct counts cells, taps and macros over the whole core.
set cell_pct   [expr {100.0 * [dict get $area cell] / $free_area}]
set signoff_pct [expr {100.0 * ([dict get $area cell] + [dict get $area tap] + [dict get $area macro]) / $core_area}]

puts [format "%-26s %10.1f um2" "core" $core_area]
puts [format "%-26s %10.1f um2" "macros with halos" $blocked]
puts [format "%-26s %10.1f um2" "core for cells" $free_area]
foreach class {cell tap fill macro} {
  puts [format "%-26s %10.1f um2  %6d instances" $class [dict get $area $class] [dict get $count $class]]
}
puts [format "%-26s %10.1f %%" "utilization" $cell_pct]
puts [format "%-26s %10.1f %%" "sign-off utilisation_pct" $signoff_pct]

if {![dict get $count cell]} {
  fail "no standard cells in $database"
}
if {$level eq "snap_lane"} {
  if {abs($cell_pct - $lane_target_pct) > $lane_tolerance_pct} {
    fail [format "utilization %.1f%%, target %.1f%% within %.0f points" \
      $cell_pct $lane_target_pct $lane_tolerance_pct] utilization [list [format %.1f $cell_pct] pct]
  }
} else {
  puts "no planned utilization for $level, figures reported only"
}

verdict check_utilization
