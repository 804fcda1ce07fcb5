# ============================================================================
# place.tcl  Placement, scan chains, design repair and legalization
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
open_stage 3_pdn.odb
read_constraints $sdc_func
set_wire_estimates
set_dont_use $dont_use_cells

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# ============================================================================
# Global placement
# ============================================================================

# Cells that start a clock take the master that the level names for them
if {[info exists clock_source_masters]} {
  foreach {pattern master} $clock_source_masters {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      utl::error FLW 71 "clock_source_masters: $pattern matches no cell"
    }
    foreach cell $cells {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      utl::info FLW 70 "[get_full_name $cell] is now $master"
    }
  }
}

# A soft blockage along the pin edge keeps the global placer's cells off
# the band where the port nets fan out; legalization may still use it
if {[info exists place_pin_band_um] && $place_pin_band_um > 0} {
  set core [[ord::get_db_block] getCoreArea]
  set band [expr {int($place_pin_band_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$core xMin] [$core yMin] \
    [$core xMax] [expr {[$core yMin] + $band}]]
  $blockage setSoft
}

scan_release_inputs
set placement_args [list -timing_driven -density $place_density]
if {[info exists place_routability_driven] && $place_routability_driven} {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args

# ============================================================================
# Scan chains
# ============================================================================

scan_stitch_chains

# ============================================================================
# Port buffers and repair
# ============================================================================

# Case analysis hides test_mode and scan_en from buffer_ports and
# repair_design, though both nets reach every scan flop and clock mux. They
# are buffered and repaired free, then held again.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# The inputs that a level names, each running straight into one pin of a
# hardened block, take a cell of the level's choosing as their port buffer
# (see the level's config for the reasons): a delay cell where hold is
# short, a fast buffer where setup is. The cells are kept from the repairs
# that follow.
proc swap_port_buffers {master_name patterns} {
  global port_buffer hard_blocks
  set master [lindex [get_lib_cells */$master_name] 0]
  set cells {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      utl::error FLW 81 "port buffer swap: $pattern matches no port"
    }
    foreach port $ports {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      set loads [[$bterm getNet] getITerms]
      set buffer [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || [[$buffer getMaster] getName] ne $port_buffer} {
        utl::error FLW 83 "[get_full_name $port] has no port buffer of its own"
      }
      set sinks {}
      foreach sink [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$sink getInst] ne $buffer} {
          lappend sinks $sink
        }
      }
      if {[llength $sinks] != 1 || [[[[lindex $sinks 0] getInst] getMaster] getName] ni $hard_blocks} {
        utl::error FLW 84 "[get_full_name $port] does not run straight into one pin of a hardened block"
      }
      set cell [get_cells [$buffer getName]]
      replace_cell $cell $master
      lappend cells $cell
    }
  }
  utl::info FLW 82 "[llength $cells] inputs into hardened blocks buffered by $master_name"
  return $cells
}
set kept_port_buffers {}
if {[info exists block_input_buffer]} {
  lappend kept_port_buffers {*}[swap_port_buffers $block_input_buffer $block_input_ports]
}
if {[info exists fast_input_buffer]} {
  lappend kept_port_buffers {*}[swap_port_buffers $fast_input_buffer $fast_input_ports]
}
if {[llength $kept_port_buffers]} {
  # The new masters' supply pins join the grid before the cells are kept
  # from change: global_connect leaves a dont_touch cell as it is, and
  # pass-8's top carried its 3,376 port delay cells off the supply nets to
  # sign-off
  global_connect
  set_dont_touch $kept_port_buffers
}
foreach {port value} $held_inputs {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_port_buffer
  unset_case_analysis [get_ports $port]
}

# The generated clocks stay on their own buffer cells
set_dont_touch [get_cells $fixed_cells]
if {[info exists max_wire_length]} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
foreach {port value} $held_inputs {
  set_case_analysis $value [get_ports $port]
}
report_design_area

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file place check_placement.txt]

# ============================================================================
# Timing at the slow corner
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [report_file place setup.txt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file place hold.txt]
report_worst_slack -max -digits 1
report_tns -digits 1
report_timing_summary place
report_worst_paths place 50
report_cell_count place
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place electrical.txt]

save_stage 4_place.odb
