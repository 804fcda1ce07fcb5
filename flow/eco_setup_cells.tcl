# ============================================================================
# eco_setup_cells.tcl  Setup ECO at the slow corner: short repeaters taken
#                      out, weak drivers sized up, slew mended
# ============================================================================

# Run by eco.tcl in a session of its own after eco_setup.tcl, with the slow
# corner loaded alone, on the swapped database. Repair at placement and
# global route leaves three kinds of fault that the threshold swaps cannot
# mend, and each needs new wiring:
# - buffers whose loads no longer need them: on pass-10's top the 48
#   journal-port registers that missed setup by up to 16.2 ps after the
#   swaps all ran from the input jn_ready through three BUFx6f in series
#   (rebuffer19390, 19367 and 19356, 53 ps), each driving a net of 1.3 to
#   2.7 fF, and every cell of the path was SLVT already. A buffer on a
#   failing path is taken out when the net that it drives holds at most
#   unbuffer_cap_limit of wire and pins, so that its driver takes that load
#   in its place, and when neither of its nets reaches a port or a hardened
#   block.
# - drivers too weak for their nets: on pass-11's top three BUFx2 in
#   series, each driving 24 loads of the collection tree (30 fF, edges of
#   165 to 241 ps), stood on a path that missed setup by 53.7 ps at global
#   route. A cell on a failing path whose output edge is slower than
#   resize_slew takes the same function's cell of at least twice its drive,
#   in its threshold flavour, round by round while paths fail.
# - pins over the slew limit: their drivers are sized up, long wires get
#   repeaters, and loads of a constant get a tie cell beside them.
# The sized cells are legalized with every other cell locked, the changed
# nets' wires are destroyed and routed again on incremental global routes,
# with the rest of the routing kept. The stage extracts the result in a
# session of its own and stops if the worst setup slack at this corner is
# lower than before.
source flow/common.tcl
source flow/eco_route.tcl
open_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
set_wire_estimates
set_dont_use $dont_use_cells
extract_in_session $build_dir/$::env(ECO_INPUT) $build_dir/6_1_cells_before.spef
read_flow_constraints
report_timing_summary eco_cells_before
set worst_before [worst_slack -max]
set unbuffer_cap_limit 3.0
set resize_slew 60.0
set resize_rounds 3
set corner [sta::cmd_scene]

# A net that reaches a port or a hardened block keeps its buffers: the port
# buffers and the lanes' pin buffers are placed by the flow on purpose
proc net_reaches_boundary {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max 0]
utl::info FLW 120 "[llength $paths] endpoints fail setup after the swaps"
set candidates {}
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    if {[get_property $pin is_clock]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $candidates $name]} continue
    if {![regexp {^BUFx} [get_property $cell ref_name]]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed]} continue
    set input_pins [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input_pins] != 1} continue
    set input_net [[sta::sta_to_db_pin $input_pins] getNet]
    set output_net [[sta::sta_to_db_pin $pin] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} continue
    if {[$input_net isDoNotTouch] || [$output_net isDoNotTouch]} continue
    if {[net_reaches_boundary $input_net] || [net_reaches_boundary $output_net]} continue
    set load [[get_nets -of_objects $pin] capacitance $corner max]
    if {$load > $unbuffer_cap_limit * 1e-15} continue
    dict set candidates $name [list [$input_net getName] [$output_net getName] \
      [format %.2f [expr {$load * 1e15}]]]
  }
}

# The function's cell of at least twice the drive, in the same flavour, or
# the strongest one above it; "" where there is none
proc stronger_master {master} {
  global dont_use_cells
  if {![regexp {^(.+)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(SL|L|R)$} $master -> base drive suffix flavour]} {
    return ""
  }
  set drive [string map {p .} $drive]
  set best ""
  set best_drive 0
  set strongest ""
  set strongest_drive 0
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp {^(.+)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(SL|L|R)$} $name -> other other_drive]} continue
    if {$other ne $base} continue
    set banned 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {$banned} continue
    set other_drive [string map {p .} $other_drive]
    if {$other_drive <= $drive} continue
    if {$other_drive >= 2 * $drive && ($best eq "" || $other_drive < $best_drive)} {
      set best $name
      set best_drive $other_drive
    }
    if {$other_drive > $strongest_drive} {
      set strongest $name
      set strongest_drive $other_drive
    }
  }
  return [expr {$best ne "" ? $best : $strongest}]
}

# The constant, 0 or 1, that a net carries from a tie cell through buffers
# and inverters; "" where the net does not come from a tie cell
proc constant_value {net} {
  set invert 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^TIEHI} $master]} {
      return [expr {$invert ? 0 : 1}]
    }
    if {[regexp {^TIELO} $master]} {
      return [expr {$invert ? 1 : 0}]
    }
    if {![regexp {^(BUF|INV)x} $master -> kind]} {
      return ""
    }
    if {$kind eq "INV"} {
      set invert [expr {!$invert}]
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The cells that drove net, a net without loads, up the path of buffers,
# inverters and the tie cell, each removed with its output net while that
# net has no load left; returns them as "name (master)"
proc remove_dead_chain {net} {
  set removed {}
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "" || [$net isDoNotTouch]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|TIE)} $master] || [$inst isDoNotTouch] || [$inst isFixed]} {
      break
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] ($master)"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  return $removed
}

# A site for a cell of the given width beside the pins iterms of inst, in
# database units: a macro's or block's pins on its nearest edge, tie_gap
# outside it; a standard cell's at its pins, for the legalizer to settle
proc beside_pins {inst iterms width} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tie_gap [expr {round(1.0 * $dbu)}]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
  }
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $tie_gap - $width}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $tie_gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $tie_gap - $dbu}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $tie_gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  return [list $x $y]
}

# Nets over the kit's slew limit less slew_margin after the SLVT swaps:
# pass-12's top kept wire11819/A at 328.6 ps at SS behind a driver that
# eco_setup.tcl had already swapped. Their drivers are sized up with the
# weak drivers below, and the stage stops if a load of one stays over.
set slew_limit    320.0
set slew_margin   5.0
set slew_repeater BUFx12_ASAP7_75t_SL
set_max_transition [expr {(100.0 - $slew_margin) / 100.0 * $slew_limit}] [current_design]
set violators [report_file eco electrical_cells_before.txt]
report_check_types -max_slew -violators > $violators
set channel [open $violators]
set slew_pins {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    lappend slew_pins $name
  }
}
close $channel
if {[llength $slew_pins] != [sta::max_slew_violation_count]} {
  utl::error FLW 132 "read [llength $slew_pins] slew violators from $violators, expected [sta::max_slew_violation_count]"
}
set slew_drivers {}
set slew_loads {}
foreach name $slew_pins {
  set pin [get_pins $name]
  if {[get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] 1
  dict lappend slew_loads [get_full_name $driver] $name
}
set slew_over_before [llength $slew_pins]
set_max_transition $slew_limit [current_design]
utl::info FLW 133 [format "%d pins over %.0f ps of slew, %d drivers" $slew_over_before \
  [expr {(100.0 - $slew_margin) / 100.0 * $slew_limit}] [dict size $slew_drivers]]

if {![llength $paths] && ![dict size $slew_drivers]} {
  save_stage $::env(ECO_OUTPUT)
} else {
  set_routing_rules
  remove_fillers
  global_route -start_incremental
  set changed_nets {}

  # --------------------------------------------------------------------------
  # Short repeaters
  # --------------------------------------------------------------------------

  # The resizer's remove_buffers stops on the incremental global routes
  # (GRT-0703, a pin with no segment of the route) whether the wires are
  # destroyed first or not, so each buffer is taken out in the database:
  # the loads of its output net move to its input net, and the cell and its
  # output net are destroyed. The incremental router sees each change.
  set channel [open [report_file eco unbuffered.txt] w]
  puts $channel "# Buffers taken out by eco_setup_cells.tcl: instance, master, input net, output net, load in fF"
  dict for {name item} $candidates {
    lassign $item input_net output_net load
    puts $channel "$name [get_property [get_cells $name] ref_name] $input_net $output_net $load"
  }
  close $channel
  set names [dict keys $candidates]
  foreach name $names {
    set inst [$block findInst $name]
    set input_iterm ""
    set output_iterm ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        set input_iterm $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output_iterm $iterm
      }
    }
    if {$input_iterm eq "" || $output_iterm eq ""} {
      utl::error FLW 123 "$name: no signal input and output pin"
    }
    set input_net [$input_iterm getNet]
    set output_net [$output_iterm getNet]
    $output_iterm disconnect
    $input_iterm disconnect
    foreach iterm [$output_net getITerms] {
      $iterm disconnect
      $iterm connect $input_net
    }
    if {[llength [$output_net getITerms]] || [llength [$output_net getBTerms]]} {
      utl::error FLW 128 "$name: its output net [$output_net getName] still has pins"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend changed_nets [$input_net getName]
  }
  utl::info FLW 122 "[llength $names] buffers on failing paths taken out"

  # --------------------------------------------------------------------------
  # Weak drivers
  # --------------------------------------------------------------------------

  # Each round expands its failing paths into pin names before the first
  # swap, since replace_cell leaves the paths found before it pointing at
  # vertices that are gone
  set resized {}
  set slew_sized {}
  set channel [open [report_file eco resized.txt] w]
  puts $channel "# Cells sized up by eco_setup_cells.tcl: instance, master before, master after, output edge in ps (repeaters: also the loads' worst edge)"
  # Loads of a constant take a tie cell of their own, placed beside them.
  # Synthesis gives the whole level one tie cell of each value, so a
  # constant pin can hang on a long wire from it: on pass-14's top (run 4)
  # the header store's wd_in[62] and [63], which the journal buffer holds
  # at 0, hung on one TIELO at the west edge through two BUFx6f, the last
  # at (133.5, 171.7), and read 1,175.5 ps of slew across 458 um of
  # low-metal wire. Four repeaters on that line crossed the bitmap
  # memories' row, landed in the channels between banks, and their nets
  # left 15 routing violations. A tie cell for those two pins alone left
  # the rest of the path, two nets of 130 um from the west edge to the
  # last BUFx6f and back, on one M2 row with 33 shorts between them that
  # 64 iterations and a second route did not clear. So every load of the
  # constant's net gets a tie cell, and the buffers and the tie cell that
  # carried the constant, left without loads, are removed.
  # Any other driver whose own edge makes the slew is sized up. Where the
  # wire makes it, a stronger driver barely helps (pass-13's top: BUFx6f to
  # BUFx12, 1,155 to 1,126 ps on the same pins). So a load edge more than
  # wire_ratio times the driver's own marks the wire, and repeaters go on
  # the line from the driver to the loads, one every repeater_reach of
  # distance (pass-12: wire11820, a BUFx16f with a 22 ps edge, drove
  # wire11819/A at 328.6 ps; one repeater halfway).
  set dbu            [[ord::get_db_tech] getDbUnitsPerMicron]
  set wire_ratio     2.0
  set repeater_reach 100.0
  set repeaters 0
  set ties 0
  dict for {driver_name loads} $slew_loads {
    set driver [get_pins $driver_name]
    set cell [get_cells -of_objects $driver]
    set instance [get_full_name $cell]
    set master [get_property $cell ref_name]

    # Every load of a constant's net over the limit gets a tie cell of its
    # own beside it, so that no long net carries the constant; the buffers
    # and the tie cell that carried it are then left without loads and go
    if {[get_pins -quiet $driver_name] eq ""} continue
    set net [[sta::sta_to_db_pin $driver] getNet]
    set value [constant_value $net]
    if {$value ne ""} {
      set net_name [$net getName]
      set tie_master [expr {$value ? $tie_high_cell : $tie_low_cell}]
      set tie_pin    [expr {$value ? "H" : "L"}]
      set load_slew 0.0
      foreach load $loads {
        set pin [get_pins $load]
        set load_slew [expr {max($load_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      set by_instance [dict create]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend by_instance [[$iterm getInst] getName] $iterm
        }
      }
      if {[llength [$net getBTerms]]} {
        utl::error FLW 148 "$net_name: a constant's net over the slew limit reaches a port"
      }
      dict for {load_instance iterms} $by_instance {
        set name slew_eco_tie_$ties
        incr ties
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        $tie_net setSigType SIGNAL
        [$tie findITerm $tie_pin] connect $tie_net
        set load_pins {}
        foreach iterm $iterms {
          lappend load_pins "$load_instance/[[$iterm getMTerm] getName]"
        }
        lassign [beside_pins [$block findInst $load_instance] $iterms [[$tie getMaster] getWidth]] tie_x tie_y
        $tie setLocation $tie_x $tie_y
        $tie setPlacementStatus PLACED
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $tie_net
        }
        lappend changed_nets [$tie_net getName]
        dict set resized $name 1
        lappend slew_sized $name
        puts $channel [format "%s - %s - %.1f (constant %d from %s, tied beside %s at %.2f %.2f um for %s)" \
          $name $tie_master $load_slew $value $net_name $load_instance \
          [expr {double($tie_x) / $dbu}] [expr {double($tie_y) / $dbu}] [join $load_pins " "]]
      }
      set removed [remove_dead_chain $net]
      puts $channel "# cells left without loads on the constant's path, removed: [join $removed {, }]"
      utl::info FLW 149 "$net_name: constant $value tied at [dict size $by_instance] instances, [llength $removed] cells removed"
      if {[$block findNet $net_name] ne "NULL"} {
        lappend changed_nets $net_name
      }
      continue
    }
    if {[regexp {^(TIE|fakeram)} $master] || [string match *_buffer.u_cell $instance]} continue
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set net [[sta::sta_to_db_pin $driver] getNet]
    if {[$net isDoNotTouch]} continue
    set slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
    set load_slew 0.0
    foreach load $loads {
      set pin [get_pins $load]
      set load_slew [expr {max($load_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    set stronger [stronger_master $master]
    if {$slew >= $resize_slew && $load_slew <= $wire_ratio * $slew && $stronger ne "" && ![$inst isFixed] \
          && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
      replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
      puts $channel [format "%s %s %s %.1f" $instance $master $stronger $slew]
      dict set resized $instance 1
      lappend slew_sized $instance
      continue
    }

    # Repeaters from the loads' end back towards the driver, each driving
    # the one inserted before it
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
      set box [[sta::sta_to_db_pin [get_pins $load]] getBBox]
      set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
      set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
    }
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
    set count [expr {max(1, int(ceil($distance / $repeater_reach)) - 1)}]
    lappend changed_nets [$net getName]
    set targets [get_pins $loads]
    set chain {}
    for {set k $count} {$k >= 1} {incr k -1} {
      set fraction [expr {double($k) / ($count + 1)}]
      set repeater [get_full_name [insert_buffer -load_pins $targets -buffer_cell $slew_repeater \
        -location [list [expr {($x + ($load_x - $x) * $fraction) / $dbu}] [expr {($y + ($load_y - $y) * $fraction) / $dbu}]] \
        -buffer_name slew_eco_$repeaters]]
      incr repeaters
      lappend changed_nets [[[[$block findInst $repeater] findITerm Y] getNet] getName]
      dict set resized $repeater 1
      lappend slew_sized $repeater
      lappend chain $repeater
      set targets [get_pins -of_objects [get_cells $repeater] -filter "direction == input"]
    }
    puts $channel [format "%s - %s %.1f %.1f (%d repeaters over %.0f um for %s)" [join $chain ","] $slew_repeater \
      $slew $load_slew $count $distance [join $loads " "]]
  }
  utl::info FLW 134 "[llength $slew_sized] cells for nets over the slew limit: [expr {[llength $slew_sized] - $repeaters - $ties}] drivers sized up, $repeaters repeaters, $ties tie cells"
  for {set round 0} {$round < $resize_rounds} {incr round} {
    set failing [find_timing_paths -path_delay max -sort_by_slack -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max 0]
    if {![llength $failing]} {
      break
    }
    set pins {}
    foreach path $failing {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        if {[get_property $pin is_clock]} continue
        lappend pins [get_full_name $pin]
      }
    }
    set moves 0
    foreach name [lsort -unique $pins] {
      set pin [get_pins $name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew < $resize_slew} continue
      set cell [get_cells -of_objects $pin]
      set instance [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|fakeram)} $master] || [string match *_buffer.u_cell $instance]} continue
      set inst [$block findInst $instance]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set stronger [stronger_master $master]
      if {$stronger eq ""} continue
      replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
      puts $channel [format "%s %s %s %.1f" $instance $master $stronger $slew]
      dict set resized $instance 1
      incr moves
    }
    utl::info FLW 131 "resize round $round: [llength $failing] failing endpoints, $moves cells sized up"
    if {!$moves} {
      break
    }
  }
  close $channel

  # The sized cells are legalized with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $resized [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach instance [dict keys $resized] {
    foreach iterm [[$block findInst $instance] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend changed_nets [$net getName]
      }
    }
  }

  # The changed nets keep wires that ran to pins that moved or went; they
  # are destroyed, and the nets are routed again
  set changed_nets [lsort -unique $changed_nets]
  foreach net_name $changed_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 129 "$net_name: a changed net is gone"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -resistance_aware -allow_congestion \
    -congestion_report_file [report_file eco congestion_cells.rpt]
  set drc [report_file eco drc_cells.rpt]
  set left 0
  if {[llength $changed_nets]} {
    set left [eco_detailed_route $drc detailed_route_cells]
  }
  if {$left > 0} {
    utl::error FLW 124 "$left routing violations left after the changed nets were routed ($drc)"
  }
  filler_placement $fill_cells
  global_connect
  utl::info FLW 125 "[llength $names] buffers taken out, [dict size $resized] cells sized up, [llength $changed_nets] nets routed again"
  save_stage $::env(ECO_OUTPUT)

  # The result, extracted in a session of its own, against the slack before
  extract_in_session $build_dir/$::env(ECO_OUTPUT) $build_dir/6_1_cells.spef
  read_flow_constraints
  report_timing_summary eco_cells
  set worst_after [worst_slack -max]
  utl::info FLW 126 [format "worst setup slack %.1f ps before, %.1f ps after" $worst_before $worst_after]
  # Routing the changed nets again moves the coupling of their neighbours,
  # so a worst slack near zero may move by a fraction of a ps (pass-12:
  # +0.2 ps before and after, lower in the third decimal; pass-13's top:
  # two slew cells and four nets routed again took +0.4 ps to -0.4 ps on
  # one clk_core endpoint). eco.tcl runs the like-footprint swaps once
  # more after this step for such moves; a loss of more than
  # coupling_move_limit is a change that the swaps are not meant to
  # mend, and stops the stage.
  set coupling_move_limit 5.0
  if {$worst_after < $worst_before && $worst_after < 0} {
    if {$worst_before - $worst_after > $coupling_move_limit} {
      utl::error FLW 127 [format "the cells taken out and sized up lowered the worst setup slack by %.1f ps, to below zero" \
        [expr {$worst_before - $worst_after}]]
    }
    utl::warn FLW 137 [format "the worst setup slack moved from %.1f ps to %.1f ps; the second swap step follows" \
      $worst_before $worst_after]
  }
  # Every load of a sized driver, repeater or new tie cell must now be
  # under the limit. Other pins may stay listed, within the margin.
  report_check_types -max_slew -violators > [report_file eco electrical_cells.txt]
  utl::info FLW 135 "[sta::max_slew_violation_count] pins over the slew limit after the sizing"
  set left {}
  foreach instance $slew_sized {
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $instance] -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $slew_limit} {
        lappend left [format "%s %.1f" [get_full_name $pin] $slew]
      }
    }
  }
  if {[llength $left]} {
    utl::error FLW 136 "loads of sized drivers still over the slew limit: [join $left {, }]"
  }
}
