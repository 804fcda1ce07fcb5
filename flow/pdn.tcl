# ============================================================================
# pdn.tcl  Supply nets and power grid
# ============================================================================

source flow/common.tcl
open_stage 2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Cell rails and straps
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -extend_to_core_ring -spacing [expr {$pitch / 2.0 - $width}]
}

# Row bands of one layer
# Each set starts at its offset above the core's lower edge and stops after
# its count of strap pairs (0 runs to the core's upper edge), so a layer can
# be dense in one band and light in the next.
set strap_layers {}
foreach {layer width pitch offset} $grid_straps {
  lappend strap_layers $layer
}
if {[info exists grid_strap_bands]} {
  foreach {layer width pitch offset count} $grid_strap_bands {
    set limit {}
    if {$count > 0} {
      set limit [list -number_of_straps $count]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
      -extend_to_core_ring -spacing [expr {$pitch / 2.0 - $width}] {*}$limit
    lappend strap_layers $layer
  }
}
set strap_layers [lsort -unique $strap_layers]

add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach layer $strap_layers {
  # pdngen's default arrays between M6 and M7 put cuts 34 nm apart, below
  # the deck's 45-nm V6 spacing
  if {$lower eq "M6"} {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch {0.078 0.078}
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer]
  }
  set lower $layer
}

# ============================================================================
# Macros
# ============================================================================

# Memories carry M4 supply pins, lanes M5 straps; each is joined to the
# straps that cross it
foreach {pattern layers} $macro_grids {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend masters [$master getName]
    }
  }
  if {![llength $masters]} continue
  set name [string trim $pattern *]
  define_pdn_grid -macro -cells [lsort -unique $masters] -name $name \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -voltage_domains CORE
  foreach pair $layers {
    if {$pair eq {M6 M7}} {
      add_pdn_connect -grid $name -layers $pair -cut_pitch {0.078 0.078}
    } else {
      add_pdn_connect -grid $name -layers $pair
    }
  }
}

pdngen

# ============================================================================
# Checks
# ============================================================================

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 3 "$unconnected supply pins on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file pdn $net.errors.txt]
}

# ============================================================================
# Pin bands
# ============================================================================

# Along each edge that holds pins, the routing layers get obstructions over
# the outer band, cut open at the pins and supply wires of the same layer
# with their spacing. The lane's router then reaches each pin at its inner
# end, and the band holds only pins for the top's router. The abstract
# leaves these obstructions out.
proc cut_intervals {from to holes} {
  set pieces {}
  set start $from
  foreach hole [lsort -real -index 0 $holes] {
    lassign $hole low high
    if {$high <= $start} continue
    if {$low > $start} {
      lappend pieces [list $start [expr {min($low, $to)}]]
    }
    set start [expr {max($start, $high)}]
    if {$start >= $to} break
  }
  if {$start < $to} {
    lappend pieces [list $start $to]
  }
  return $pieces
}

if {[info exists pin_keepout]} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set depth [expr {round($pin_keepout * $dbu)}]
  set edges {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == [$die yMin]} { lappend edges south }
        if {[$box yMax] == [$die yMax]} { lappend edges north }
        if {[$box xMin] == [$die xMin]} { lappend edges west }
        if {[$box xMax] == [$die xMax]} { lappend edges east }
      }
    }
  }
  set count 0
  foreach edge [lsort -unique $edges] {
    switch $edge {
      south { set band [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $depth}]] }
      north { set band [list [$die xMin] [expr {[$die yMax] - $depth}] [$die xMax] [$die yMax]] }
      west  { set band [list [$die xMin] [$die yMin] [expr {[$die xMin] + $depth}] [$die yMax]] }
      east  { set band [list [expr {[$die xMax] - $depth}] [$die yMin] [$die xMax] [$die yMax]] }
    }
    lassign $band bx1 by1 bx2 by2
    set along_x [expr {$edge in {south north}}]
    foreach name $pin_keepout_layers {
      set layer [$tech findLayer $name]
      set space [$layer getSpacing]
      set shapes {}
      foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach net [$block getNets] {
        foreach wire [$net getSWires] {
          foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
              lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      set holes {}
      foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$x2 <= $bx1 || $x1 >= $bx2 || $y2 <= $by1 || $y1 >= $by2} continue
        if {$along_x} {
          lappend holes [list [expr {$x1 - $space}] [expr {$x2 + $space}]]
        } else {
          lappend holes [list [expr {$y1 - $space}] [expr {$y2 + $space}]]
        }
      }
      if {$along_x} {
        set pieces [cut_intervals $bx1 $bx2 $holes]
      } else {
        set pieces [cut_intervals $by1 $by2 $holes]
      }
      foreach piece $pieces {
        lassign $piece low high
        if {$along_x} {
          odb::dbObstruction_create $block $layer $low $by1 $high $by2
        } else {
          odb::dbObstruction_create $block $layer $bx1 $low $bx2 $high
        }
        incr count
      }
    }
  }
  utl::info FLW 40 "$count pin band obstructions on [join $pin_keepout_layers {, }] along [join [lsort -unique $edges] {, }]"
}

# ============================================================================
# Feed points
# ============================================================================

# One point a bump site on the nearest top strap of each net, at the bump
# pitch, for the drop analysis of sign-off. The sites are centred on the
# core, so the strips along opposite edges are fed alike.
if {[info exists feed_pitch]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set step [expr {$feed_pitch * $dbu}]
  set first_x [expr {[$core xMin] + ([$core dx] - (floor([$core dx] / $step) - 1) * $step) / 2}]
  set first_y [expr {[$core yMin] + ([$core dy] - (floor([$core dy] / $step) - 1) * $step) / 2}]
  set channel [open [report_file pdn power_sources.toml] w]
  foreach name {VDD VSS} {
    set straps {}
    foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] eq $grid_pin_layers} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
    set points {}
    for {set y $first_y} {$y < [$core yMax]} {set y [expr {$y + $step}]} {
      for {set x $first_x} {$x < [$core xMax]} {set x [expr {$x + $step}]} {
        set best {}
        foreach strap $straps {
          lassign $strap centre low high
          if {$y < $low || $y > $high} continue
          if {![llength $best] || abs($centre - $x) < abs([lindex $best 0] - $x)} {
            set best [list $centre $y]
          }
        }
        if {[llength $best]} {
          lappend points [format {["%s", %.3f, %.3f]} $grid_pin_layers \
            [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
        }
      }
    }
    puts $channel "sources.$name = \[[join $points {, }]\]"
  }
  close $channel
}

save_stage 3_pdn.odb
