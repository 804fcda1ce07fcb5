# ============================================================================
# grid_fill.tcl  Supply straps on free M7 tracks over the lanes
# ============================================================================

source flow/common.tcl
open_stage 6_1_eco.odb

# Strap settings
# With the lanes at their own run's power, the lane pins were the worst VDD
# nodes (14.6 mV). Each gap between two M7 straps over a lane gets a VDD
# strap where no signal uses it, joined to every M6 VDD strap that it
# crosses; the signal routing stays as it is. A width of 9 tracks keeps the
# strap off the even multiples of the minimum width that the deck bars.
set grid_fill_nets            {VDD}
set grid_fill_layer           M7
set grid_fill_lower           M6
set grid_fill_cut             V6
set grid_fill_width           0.288
set grid_fill_lower_width     0.544
set grid_fill_margin          0.08
set grid_fill_grid            0.032
set grid_fill_min_run         6.0
set grid_fill_cut_size        0.032
set grid_fill_cut_space       0.046
set grid_fill_lower_enclosure 0.022
set grid_fill_upper_enclosure 0.022
set grid_fill_cut_inset       0.011

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set strap_layer [$tech findLayer $grid_fill_layer]
set lower_layer [$tech findLayer $grid_fill_lower]
set cut_layer   [$tech findLayer $grid_fill_cut]
set width   [expr {round($grid_fill_width * $dbu)}]
set margin  [expr {round($grid_fill_margin * $dbu)}]
set grid    [expr {round($grid_fill_grid * $dbu)}]
set min_run [expr {round($grid_fill_min_run * $dbu)}]

# ============================================================================
# Lanes
# ============================================================================

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $lanes] == 0} {
  utl::error FLW 140 "grid fill: no instance of $lane_master"
}

proc over_lane {x_low x_high} {
  global lanes
  foreach lane $lanes {
    lassign $lane lx ly hx hy
    if {$x_low >= $lx && $x_high <= $hx} {
      return $lane
    }
  }
  return {}
}

proc on_lane {x_low y_low x_high y_high} {
  global lanes margin
  foreach lane $lanes {
    lassign $lane lx ly hx hy
    if {$x_high + $margin >= $lx && $x_low - $margin <= $hx && $y_high + $margin >= $ly && $y_low - $margin <= $hy} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Signal shapes on the strap layer
# ============================================================================

# Wires and via landings of every signal net, widened by the margin; a new
# strap stops short of each
set blocked {}
set walker [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set piece  [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [$piece cget -shape]
      set hit 0
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[$via getTopLayer] eq $strap_layer || [$via getBottomLayer] eq $strap_layer} { set hit 1 }
      } elseif {[$shape getTechLayer] eq $strap_layer} {
        set hit 1
      }
      if {$hit && [on_lane [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend blocked [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $strap_layer && [on_lane [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "grid fill: [llength $blocked] signal shapes on $grid_fill_layer"

# ============================================================================
# Supply straps
# ============================================================================

# Straps of the net on the strap layer and on the layer below, which the
# new straps join
proc net_straps {net layer thickness} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {$thickness ne "" && [$box getDY] != $thickness && [$box getDX] != $thickness} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $straps
}

# Every other strap of the layer, either net, bounds the gaps
set occupied {}
foreach name {VDD VSS} {
  foreach strap [net_straps [$block findNet $name] $strap_layer ""] {
    lappend occupied $strap
  }
}

# ============================================================================
# Via
# ============================================================================

# The lower straps' full width by the new strap's width, cuts at the grid's
# own pitch
set cut_size  [expr {round($grid_fill_cut_size * $dbu)}]
set cut_space [expr {round($grid_fill_cut_space * $dbu)}]
set lower_width [expr {round($grid_fill_lower_width * $dbu)}]
set edge_low  [expr {round($grid_fill_lower_enclosure * $dbu)}]
set edge_high [expr {round($grid_fill_upper_enclosure * $dbu)}]
set columns [expr {($width - 2 * $edge_high + $cut_space) / ($cut_size + $cut_space)}]
set rows    [expr {($lower_width - 2 * $edge_low + $cut_space) / ($cut_size + $cut_space)}]
set array_x [expr {$columns * $cut_size + ($columns - 1) * $cut_space}]
set array_y [expr {$rows * $cut_size + ($rows - 1) * $cut_space}]
set via_name "grid_fill_${grid_fill_lower}_${grid_fill_layer}_${width}_${lower_width}_${rows}_${columns}"
set via [odb::dbVia_create $block $via_name]
set params [odb::dbViaParams]
$params setBottomLayer $lower_layer
$params setCutLayer $cut_layer
$params setTopLayer $strap_layer
$params setXCutSize $cut_size
$params setYCutSize $cut_size
$params setXCutSpacing $cut_space
$params setYCutSpacing $cut_space
$params setNumCutRows $rows
$params setNumCutCols $columns
$params setXBottomEnclosure [expr {round($grid_fill_cut_inset * $dbu)}]
$params setYBottomEnclosure [expr {($lower_width - $array_y) / 2}]
$params setXTopEnclosure [expr {($width - $array_x) / 2}]
$params setYTopEnclosure [expr {round($grid_fill_cut_inset * $dbu)}]
$via setViaParams $params
puts "grid fill: via $via_name, $rows x $columns cuts"

# ============================================================================
# Fill
# ============================================================================

proc free_runs {x_low x_high y_low y_high} {
  global blocked margin
  set cuts {}
  foreach shape $blocked {
    lassign $shape sx sy tx ty
    if {$tx + $margin <= $x_low || $sx - $margin >= $x_high} continue
    if {$ty + $margin <= $y_low || $sy - $margin >= $y_high} continue
    lappend cuts [list [expr {$sy - $margin}] [expr {$ty + $margin}]]
  }
  set runs {}
  set start $y_low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high
    if {$low > $start} {
      lappend runs [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $y_high} {
    lappend runs [list $start $y_high]
  }
  return $runs
}

set claimed [dict create]
set total_straps 0
set total_vias 0
set total_length 0
foreach name $grid_fill_nets {
  set net [$block findNet $name]
  set lower_straps [net_straps $net $lower_layer $lower_width]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strap [net_straps $net $strap_layer ""] {
    lassign $strap sx sy tx ty
    foreach side {-1 1} {
      # The gap beside the strap, up to the next strap of either net
      if {$side < 0} {
        set gap_high $sx
        set gap_low -1
        foreach other $occupied {
          set other_high [lindex $other 2]
          if {$other_high < $sx && $other_high > $gap_low} { set gap_low $other_high }
        }
      } else {
        set gap_low $tx
        set gap_high -1
        foreach other $occupied {
          set other_low [lindex $other 0]
          if {$other_low > $tx && ($gap_high < 0 || $other_low < $gap_high)} { set gap_high $other_low }
        }
      }
      if {$gap_low < 0 || $gap_high < 0} continue
      set centre [expr {($gap_low + $gap_high) / 2}]
      set x_low [expr {(($centre - $width / 2) / $grid) * $grid}]
      set x_high [expr {$x_low + $width}]
      if {$x_low - $gap_low < $margin || $gap_high - $x_high < $margin} continue
      if {[dict exists $claimed $x_low]} continue
      dict set claimed $x_low 1
      set lane [over_lane $x_low $x_high]
      if {$lane eq {}} continue
      lassign $lane lx ly hx hy

      # Free runs over the lane, each held by at least two joins
      foreach run [free_runs $x_low $x_high $ly $hy] {
        lassign $run run_low run_high
        if {$run_high - $run_low < $min_run} continue
        set joins {}
        foreach lower $lower_straps {
          lassign $lower ax ay bx by
          if {$ax > $x_low || $bx < $x_high} continue
          set y [expr {($ay + $by) / 2}]
          if {$y - $lower_width / 2 < $run_low || $y + $lower_width / 2 > $run_high} continue
          lappend joins $y
        }
        if {[llength $joins] < 2} continue
        set joins [lsort -integer -unique $joins]
        set y_low  [expr {[lindex $joins 0] - $lower_width / 2}]
        set y_high [expr {[lindex $joins end] + $lower_width / 2}]
        odb::dbSBox_create $swire $strap_layer $x_low $y_low $x_high $y_high STRIPE
        foreach y $joins {
          odb::dbSBox_create $swire $via [expr {($x_low + $x_high) / 2}] $y STRIPE
          incr total_vias
        }
        incr total_straps
        incr total_length [expr {$y_high - $y_low}]
      }
    }
  }
}
puts [format "grid fill: %d straps, %.1f um, %d joins on %s" $total_straps \
  [expr {double($total_length) / $dbu}] $total_vias $grid_fill_nets]
if {$total_straps == 0} {
  utl::error FLW 141 "grid fill: no free track took a strap"
}

global_connect
save_stage 6_2_grid.odb
