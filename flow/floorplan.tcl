# ============================================================================
# floorplan.tcl  Die, scan flops, macros, rows, taps and pins
# ============================================================================

source flow/common.tcl
source flow/scan.tcl

read_physical_views
read_timing_views $slow_corner
read_verilog $build_dir/synth.v
link_design $design_name

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Scan flops
# ============================================================================

# Swapped ahead of the die's sizing, which then counts the scan flops' area
scan_replace_flops

# ============================================================================
# Die
# ============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site_name] ne "NULL"} {
    set site [$library findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

if {$level eq "snap_lane"} {
  # Core sized for the utilization of the routed cells, which are the
  # synthesized cells grown by scan, the clock trees and hold repair, with
  # the die at the aspect ratio: the die width w solves (w - 2m)(a w - 2m)
  # = core. The core height is then rounded up to whole row pairs and the
  # die width to whole sites.
  set core_target [expr {$cell_area * $implementation_growth / $utilization}]
  set m $core_margin
  set a $aspect_ratio
  set w [expr {((2 + 2 * $a) * $m + sqrt(pow((2 + 2 * $a) * $m, 2) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
  set core_height [snap [expr {$a * $w - 2 * $m}] [expr {2 * $row_height}]]
  set die_height  [expr {$core_height + 2 * $m}]
  set die_width   [snap [expr {$die_height / $a}] $site_width]
  set core_width  [expr {$die_width - 2 * $m}]
  set derivation [format "cells %.1f um2 x %.4f growth / %.2f = %.1f um2 core; die %.3f x %.3f um (%.4f:1) with %.2f um margins, core %.3f x %.3f um" \
    $cell_area $implementation_growth $utilization $core_target $die_width $die_height [expr {$die_height / $die_width}] $m $core_width $core_height]

  # The outline frozen at the RTL freeze stands, whatever the cells now ask
  if {[info exists frozen_die]} {
    lassign $frozen_die die_width die_height
    set core_width  [expr {$die_width - 2 * $m}]
    set core_height [expr {$die_height - 2 * $m}]
    append derivation [format "\nfrozen die %.3f x %.3f um, core %.3f x %.3f um, planned utilization %.1f%%" \
      $die_width $die_height $core_width $core_height \
      [expr {100.0 * $cell_area * $implementation_growth / ($core_width * $core_height)}]]
  }
} else {
  # Lane row, channels and the journal column set the width; the height
  # follows the block's aspect ratio
  set lane_view   [[ord::get_db] findMaster $lane_master]
  set lane_width  [expr {[$lane_view getWidth] / double($dbu)}]
  set lane_height [expr {[$lane_view getHeight] / double($dbu)}]
  set lane_count  0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      incr lane_count
    }
  }
  set row_width   [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
  set die_width   [snap [expr {$west_margin + $row_width + $lane_channel + $journal_column}] [expr {4 * $site_width}]]
  set die_height  [snap [expr {$die_width / $aspect_ratio}] [expr {2 * $row_height}]]
  set derivation [format "%d lanes of %.3f um with %.1f um channels = %.1f um; + west %.1f + channel + journal column %.1f = %.3f um wide; / %.1f = %.3f um tall" \
    $lane_count $lane_width $lane_channel $row_width $west_margin $journal_column $die_width $aspect_ratio $die_height]
}

set channel [open [report_file floorplan die.txt] w]
puts $channel [format "cell area   %10.1f um2" $cell_area]
puts $channel [format "macro area  %10.1f um2" $macro_area]
puts $channel $derivation
close $channel
puts [exec cat [report_file floorplan die.txt]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Macros
# ============================================================================

# Instances matching a master and a name pattern, keyed by the numbers that
# the pattern captures, or else by name
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ ""} [$inst getName]]
    set match [regexp -inline $pattern $name]
    if {[llength $match] > 1} {
      dict set found [join [lrange $match 1 end] .] $inst
    } elseif {[llength $match]} {
      dict set found $name $inst
    }
  }
  return $found
}

proc place_macro_at {inst x y orientation} {
  place_inst -name [$inst getName] -location [list $x $y] \
    -orientation $orientation -status FIRM
}

# Greatest common divisor and least common multiple of two integers
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

# Shift in database units that puts the most signal pins of a placed
# instance on the routing tracks of their layers. Pins on horizontal layers
# fix the shift in y and pins on vertical layers the shift in x; the search
# covers one common period of the layers' track pitches, and of equal
# counts the smallest shift wins. The detailed router reaches a macro pin
# whose centre no track crosses only by a jog that its neighbours' wires
# often leave no room for (DRT-0419, then DRT-0255).
proc track_alignment {inst} {
  set block [ord::get_db_block]
  set result [dict create dx 0 dy 0 period_x 1 period_y 1 aligned 0 total 0]
  foreach axis {x y} direction {VERTICAL HORIZONTAL} {
    set pins {}
    set period 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      if {[$layer getDirection] ne $direction} continue
      set grid [$block findTrackGrid $layer]
      set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
      set origin [lindex $tracks 0]
      set step [expr {[lindex $tracks 1] - $origin}]
      set box [$iterm getBBox]
      set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      lappend pins [list $centre $origin $step]
      set period [lcm $period $step]
    }
    if {![llength $pins]} continue
    set best_count -1
    set best_shift 0
    for {set shift [expr {-$period / 2 + 1}]} {$shift <= $period / 2} {incr shift} {
      set count 0
      foreach pin $pins {
        lassign $pin centre origin step
        if {($centre + $shift - $origin) % $step == 0} {
          incr count
        }
      }
      if {$count > $best_count || ($count == $best_count && abs($shift) < abs($best_shift))} {
        set best_count $count
        set best_shift $shift
      }
    }
    dict set result d$axis $best_shift
    dict set result period_$axis $period
    dict incr result aligned $best_count
    dict incr result total [llength $pins]
  }
  return $result
}

# Moves a placed macro onto the track grid and records the shift; a macro
# with any signal pin left off its tracks stops the flow
proc align_macro {inst} {
  global alignment_report
  set alignment [track_alignment $inst]
  set location [$inst getLocation]
  set x [expr {[lindex $location 0] + [dict get $alignment dx]}]
  set y [expr {[lindex $location 1] + [dict get $alignment dy]}]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  lappend alignment_report [format "%-36s shift %4d %4d nm, %d of %d signal pins on tracks" \
    [$inst getName] [dict get $alignment dx] [dict get $alignment dy] \
    [dict get $alignment aligned] [dict get $alignment total]]
  if {[dict get $alignment aligned] != [dict get $alignment total]} {
    utl::error FLW 6 "[$inst getName]: [expr {[dict get $alignment total] - [dict get $alignment aligned]}] signal pins off the track grid"
  }
  return $alignment
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

if {$level eq "snap_top"} {
  # Lanes in one row above the south edge, lane 0 west. Lane 0 is moved
  # onto the track grid and the lane pitch is rounded down to whole periods
  # of that grid, so every lane's pins fall on the top's tracks and no
  # channel grows
  set lanes [find_macros $lane_master $lane_name]
  set first [dict get $lanes 0]
  place_macro_at $first $west_margin $lane_row_y R0
  set period [dict get [align_macro $first] period_x]
  set lane_pitch [expr {int(floor(($lane_width + $lane_channel) * $dbu / $period)) * $period}]
  set lane_origin [lindex [$first getLocation] 0]
  set alignment_report {}
  set lane_x {}
  dict for {number inst} $lanes {
    set x [expr {($lane_origin + $number * $lane_pitch) / double($dbu)}]
    place_macro_at $inst $x $lane_row_y R0
    align_macro $inst
    dict set lane_x $number [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  }

  # Each lane's banks stand north of it with their pin edges facing: the
  # even bank mirrored at the west, the odd bank at the east
  lassign [master_size $bank_master] bank_width bank_height
  set bank_y [expr {$lane_row_y + $lane_height + $bank_gap}]
  dict for {key inst} [find_macros $bank_master $bank_name] {
    lassign [split $key .] number bank
    set x [dict get $lane_x $number]
    if {$bank == 0} {
      place_macro_at $inst $x $bank_y MY
    } else {
      place_macro_at $inst [expr {$x + $lane_width - $bank_width}] $bank_y R0
    }
    align_macro $inst
  }

  # Journal column east of lane 7: two facing pairs at the north, the
  # header store below the west pair. The column is measured from lane 7's
  # placed edge, since the rounded lane pitch moves lane 7 west of where
  # the plan puts it and the channel would grow by that much.
  lassign [master_size $journal_master] journal_width journal_height
  lassign [master_size $header_master] header_width header_height
  set last_lane [lindex [lsort -integer [dict keys $lane_x]] end]
  set column_x  [expr {floor(([dict get $lane_x $last_lane] + $lane_width + $lane_channel) * $dbu) / $dbu}]
  set column_to [expr {$die_width - $core_margin - $macro_halo}]
  set pair_gap  [expr {($column_to - $column_x - 4 * $journal_width - $journal_pair_gap) / 2.0}]
  set journal_y [expr {$die_height - $core_margin - $macro_halo - $journal_height}]
  dict for {slot inst} [find_macros $journal_master $journal_name] {
    set pair [expr {$slot / 2}]
    set x [expr {$column_x + $pair * (2 * $journal_width + $pair_gap + $journal_pair_gap)}]
    if {$slot % 2 == 0} {
      place_macro_at $inst $x $journal_y MY
    } else {
      place_macro_at $inst [expr {$x + $journal_width + $pair_gap}] $journal_y R0
    }
    align_macro $inst
  }
  # The channel between the two pairs faces the memories' backs and carries
  # no pin. Pass-6's tree placed its journal buffers there, between two
  # rows of feed points and with M1 rails 6 um long, and the top's worst
  # drop (16.2 mV against 12 to 14 around it) lay in it. It gets no rows
  # (below, once the taps are in).
  set journals [find_macros $journal_master $journal_name]
  set back_channel [list [[dict get $journals 1] getBBox] [[dict get $journals 2] getBBox]]

  set header_y [expr {$journal_y - $header_gap - $header_height}]
  foreach inst [dict values [find_macros $header_master {.}]] {
    place_macro_at $inst $column_x $header_y MY
    align_macro $inst
  }

  set channel [open [report_file floorplan macros.txt] w]
  puts $channel [join $alignment_report \n]
  close $channel

  set unplaced {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
      lappend unplaced [$inst getName]
    }
  }
  if {[llength $unplaced]} {
    utl::error FLW 5 "macros left unplaced: $unplaced"
  }
}

# ============================================================================
# Pins
# ============================================================================

# Expands bus names into their bits, lowest first
proc pin_names {groups} {
  set block [ord::get_db_block]
  set names {}
  foreach group $groups {
    if {[$block findBTerm $group] ne "NULL"} {
      lappend names $group
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string first "$group\[" $name] == 0 && [regexp {\[(\d+)\]$} $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 2 "no port $group"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Nearest routing track of a layer across the given direction
proc track_position {layer value axis} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($value * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

proc place_pin_at {name layer x y edge} {
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set axis  [expr {$edge in {north south} ? "x" : "y"}]
  if {$axis eq "x"} {
    set x [track_position $layer $x x]
    set size [list $width $::pin_length]
  } else {
    set y [track_position $layer $y y]
    set size [list $::pin_length $width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size $size -force_to_die_boundary -placed_status
}

# Spreads pins evenly over a stretch of one edge, alternating layers
proc place_pin_row {names edge from to layers} {
  global die_width die_height
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set i 0
  foreach name $names {
    set position [expr {$from + ($i + 0.5) * $step}]
    set layer    [lindex $layers [expr {$i % [llength $layers]}]]
    switch $edge {
      north { place_pin_at $name $layer $position $die_height north }
      south { place_pin_at $name $layer $position 0 south }
      west  { place_pin_at $name $layer 0 $position west }
      east  { place_pin_at $name $layer $die_width $position east }
    }
    incr i
  }
}

if {![info exists pin_length]} {
  set pin_length 0.27
}
suppress_message PPL 70

if {$level eq "snap_lane"} {
  set south [pin_names $south_pins]
  place_pin_row $south south $core_margin [expr {$die_width - $core_margin}] $pin_layers

  # Clocks, resets and test pins at the middle of the north edge, the
  # bitmap ports west of them and the segment and round ports east
  set middle [pin_names $north_middle_pins]
  set middle_half [expr {[llength $middle] * $middle_pin_pitch / 2.0}]
  set centre [expr {$die_width / 2.0}]
  place_pin_row $middle north [expr {$centre - $middle_half}] [expr {$centre + $middle_half}] $pin_layers
  place_pin_row [pin_names $north_west_pins] north $core_margin [expr {$centre - $middle_half}] $pin_layers
  place_pin_row [pin_names $north_east_pins] north [expr {$centre + $middle_half}] [expr {$die_width - $core_margin}] $pin_layers
}

if {$level eq "snap_top"} {
  # Each lane's south pins lie straight below the lane's own pins, on the
  # same layer
  dict for {number inst} $lanes {
    set origin [dict get $lane_x $number]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set box [$mterm getBBox]
      if {[$box yMin] > 0} continue
      set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
      set x [expr {$origin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      foreach bterm [[$iterm getNet] getBTerms] {
        place_pin_at [$bterm getName] $layer $x 0 south
      }
    }
  }

  # Journal port east of lane 7, AXI4-Lite, clocks, resets and test west.
  # The journal's ready input, which enables all of the port's output
  # registers, stands in the middle of its row: at the row's east end, on
  # pass-10's top, its 256 registers spread up to the row's width from it
  # and its paths missed setup by 16.2 ps at SS through 13 stages.
  set journal_x $column_x
  set names [pin_names $journal_pins]
  foreach name $journal_middle_pins {
    set at [lsearch -exact $names $name]
    if {$at < 0} {
      utl::error FLW 130 "$name is no journal pin"
    }
    set names [lreplace $names $at $at]
    set names [linsert $names [expr {[llength $names] / 2}] $name]
  }
  place_pin_row $names south $journal_x [expr {$die_width - $core_margin}] $pin_layers
  set west_from [expr {$lane_row_y + $lane_height + 2.0}]
  place_pin_row [pin_names $west_pins] west $west_from [expr {$die_height - $core_margin}] $west_pin_layers
}


# ============================================================================
# Rows and taps
# ============================================================================

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows of the journal back channel, with their end caps, taken out
if {[info exists back_channel]} {
  lassign $back_channel west_box east_box
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$west_box xMax] || [$box xMax] > [$east_box xMin]} continue
    if {[$box yMax] <= [$west_box yMin] || [$box yMin] >= [$west_box yMax]} continue
    odb::dbRow_destroy $row
    incr removed
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin]
        && [$box yMax] > [$west_box yMin] && [$box yMin] < [$west_box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
  if {!$removed} {
    utl::error FLW 78 "no rows found in the journal back channel"
  }
  utl::info FLW 74 [format "%d rows taken out of the journal back channel, x %.2f to %.2f um" $removed \
    [expr {[$west_box xMax] / double($dbu)}] [expr {[$east_box xMin] / double($dbu)}]]
}

save_stage 2_floorplan.odb
