# ============================================================================
# flat_timing.tcl  Flat timing of the top with its eight lanes
# ============================================================================

# ============================================================================
# Settings
# ============================================================================

set mode         $::env(MODE)
set corner       $::env(CORNER)
set output_dir   $::env(OUTPUT)
set top_netlist  $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)

set top_spef     ""
set lane_spef    ""
set ideal_levels ""
foreach {variable name} {top_spef TOP_SPEF lane_spef LANE_SPEF ideal_levels IDEAL_LEVELS} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

set top_design    snap_top
set lane_design   snap_lane
set lane_count    8
set sdc_helper    /opt/signoff/sdc.tcl
set top_sdc       constraints/$top_design.$mode.sdc
set lane_sdc      constraints/$lane_design.$mode.sdc

# Skew targets in ps: within a level, and between the levels
set level_skew_target     80.0
set hierarchy_skew_target 100.0

# Transition given to the clock pins behind a level whose tree is not built
# yet, about the leaf slew of the lane's trial tree
set ideal_clock_slew 20.0

set path_limit 1000000

if {$mode ni {func shift}} {
  error "flat timing: mode $mode is neither func nor shift"
}
if {$corner ni {SS FF}} {
  error "flat timing: corner $corner is neither SS nor FF"
}

source flow/platform.tcl

set thread_count 4
if {[info exists ::env(NUM_THREADS)]} {
  set thread_count [expr {min($::env(NUM_THREADS), 4)}]
}
sta::set_thread_count $thread_count

# A Liberty timing group on an output pin, harmless
suppress_msg 1212

file mkdir $output_dir

set start_time [clock seconds]
proc step {text} {
  puts [format "flat timing %4d s: %s" [expr {[clock seconds] - $::start_time}] $text]
  flush stdout
}

# ============================================================================
# Written reasons
# ============================================================================

# Every constraint of both SDCs is kept, applied per lane instance, moved or
# dropped for one of these reasons, and exceptions.txt counts them.
set reasons {
  top_clock
    "The block's clocks at its pins and the top's own divided clock, as at the top."
  top_mode
    "Mode setting at the block pins. It reaches every lane through the top's wiring."
  top_disable
    "Cuts the functional leg of the top's core clock mux in shift mode, because check_setup ignores the case analysis on its select."
  top_derate
    "Variation of 5% on cells and nets, and 10% on the memories, whose views are typical only."
  top_drive
    "Drivers and loads at the block's ports."
  top_port_budget
    "Budget of a block port, or the clock that launches a reset pin, as at the top."
  top_reset
    "Asynchronous reset pins: one core period from the block pin to the top's first synchronizer stages, with no hold relation to an unrelated edge."
  top_scan_out
    "scan_out carries data only in shift mode, and the lockup latch at the end of each chain passes its bit on the falling edge of clk_core. Setup to the block's scan_out ports is cut and hold stays."
  flat_scan_in
    "Flat timing's own cut, functional mode only. The top's constraints need none, since the lane's view has no functional arc at its scan_in pins. The lanes' scan flops check setup at SI whatever SE holds (the cell's Liberty has an unconditioned setup arc there), so flat timing times each scan_in port into a chain's first register on a divided clock. scan_in carries data only in shift mode, with scan_en high; the testbench assertion scan_en_low_in_func checks that scan_en is low whenever test_mode is low. Setup from the block's scan_in ports is cut and hold stays."
  top_divider_load
    "In shift mode the tester holds div_sync low, so the top's load stage is static and its path into the divider carries no transition. Bounded by one core period, with no hold check, between the two register groups only."
  top_divider_scan
    "In shift mode the top's divider, which clk_core still clocks, reaches only D inputs of scan flops, which take SI. Bounded by one test period, with no hold check."
  top_south_budget
    "The top gives this block port a budget against clk_core because the lane abstract has no divided clock. The lane's own budget against its divided clock is applied to the port instead."
  top_lane_pin_delay
    "A delay on a lane pin stands in for a check that the lane abstract lacks. Flat timing runs through the pin to the lane's registers."
  top_lane_multicycle
    "The multicycle stands for the lane's divided capture edge at the abstract (DR-9). Flat timing has the real divided clocks, and the multicycle would move their capture edge by whole divided periods."
  top_lane_clock
    "A clock on the lane pins gives the lane abstract's clk_test arcs a clock in the functional mode, where check_setup ignores their conditions on test_mode. Flat timing has no such arcs, and the clock would reach every lane register through the lane's test muxes."
  top_lane_reset
    "Reset bound that ends at a lane pin of the abstract. The lane's own bound, applied per instance, covers the path from the block pin to the lane's first synchronizer stage."
  lane_inherited_clock
    "The block's clock of the same name reaches this lane pin. A second clock here would drop the latency from the block pin."
  lane_divided_clock
    "Divided clock of this lane's divider, named after the instance. Its source is the block's clk_core pin, so its latency counts the trunk, the lane's tree and the divider."
  lane_uncertainty
    "Uncertainty of this lane's divided clocks. The top sets the figures of the block's own clocks."
  lane_propagated
    "Clocks are propagated from the block pins in flat timing."
  lane_mode
    "Mode setting of this lane, put on the leaf pins behind the lane pin because sta evaluates constants on leaf pins only. It must agree with the value that arrives from the block pin."
  lane_disable
    "Cuts the functional leg of this lane's core clock mux in shift mode, because check_setup ignores the case analysis on its select."
  lane_derate
    "The top's SDC sets the same variation for the whole block."
  lane_drive
    "A lane port is an inner pin in flat timing, driven and loaded by the top's cells."
  lane_south_budget
    "Budget of a block port on this lane's clock, from the mean arrival at this lane's port registers."
  lane_inner_delay
    "A lane port is an inner pin in flat timing. The path through it is timed from register to register."
  lane_reset
    "Asynchronous reset pins: one core period from the block pin through this lane pin to the first synchronizer stage, with no hold relation to an unrelated edge. The lane's -from on its reset pins becomes a -through, since the path starts at the block pin."
  lane_scan_out
    "scan_out carries data only in shift mode, and the lockup latch at the end of each chain passes its bit on the falling edge of clk_core. Setup is cut through this lane's scan_out pins, which lead on to the next chain segment, and hold stays."
  lane_divider_load
    "In shift mode the tester holds div_sync low, so this lane's load stage is static and its path into the divider carries no transition. Bounded by one core period, with no hold check, between the two register groups only."
  lane_divider_scan
    "In shift mode this lane's divider, which clk_core still clocks, reaches only D inputs of scan flops, which take SI. Bounded by one test period, with no hold check."
}

set notes {}

proc note {level command action reason {count 1}} {
  global notes
  dict incr notes [list $level $command $action $reason] $count
}

# ============================================================================
# Inputs
# ============================================================================

set liberty_files [cell_liberty $corner]
foreach macro $memory_macros {
  lappend liberty_files [memory_liberty $macro]
}

foreach file [concat $liberty_files $sdc_helper $top_sdc $lane_sdc $top_netlist $lane_netlist $top_spef $lane_spef] {
  if {![file readable $file]} {
    error "flat timing: $file is missing"
  }
}

step "reading [llength $liberty_files] Liberty files and both netlists"
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design $top_design

# ============================================================================
# Linking
# ============================================================================

# Link leaves a cell that it can't find as a black box with a warning only
set unresolved {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unresolved "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
$iterator finish
if {[llength $unresolved]} {
  error "flat timing: [llength $unresolved] instances unresolved after linking: [lrange $unresolved 0 9]"
}

set lane_instances {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend lane_instances u_lane$lane
}
foreach instance [get_cells -quiet -filter "ref_name == $lane_design" *] {
  if {[get_full_name $instance] ni $lane_instances} {
    error "flat timing: [get_full_name $instance] is a lane the plan does not have"
  }
}
foreach name $lane_instances {
  set instance [get_cells -quiet $name]
  if {$instance eq ""} {
    error "flat timing: lane instance $name is missing from $top_netlist"
  }
  if {[get_property $instance ref_name] ne $lane_design || ![get_property $instance is_hierarchical]} {
    error "flat timing: $name is not linked to $lane_design from $lane_netlist"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$lane_spef ne ""} {
  foreach instance $lane_instances {
    read_spef -path $instance $lane_spef
  }
}
sta::redirect_file_begin $output_dir/parasitics.txt
report_parasitic_annotation
sta::redirect_file_end

# ============================================================================
# Lane ports at the block's south edge
# ============================================================================

# Leaf pins inside the instance behind one of its input pins
proc inner_loads {pin instance} {
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [$other is_load] && [string match $instance/* [get_full_name $other]]} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

# Each lane's wd_ and sr_ ports reach the block port of the same name with
# the lane number, through the top's port buffers only
proc buffered_to {net targets} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[get_full_name $pin] in $targets} {
        $iterator finish
        return 1
      }
      if {![$pin is_leaf] || ![$pin is_load]} continue
      set cell [[$pin instance] liberty_cell]
      if {$cell eq "NULL" || ![$cell is_buffer]} continue
      set outputs [[$pin instance] pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[$output is_driver]} {
          set next [$output net]
        }
      }
      $outputs finish
    }
    $iterator finish
    set net $next
  }
  return 0
}

set south_ports {}
foreach instance $lane_instances {
  regexp {(\d+)$} $instance -> lane
  foreach pin [get_pins $instance/*] {
    if {![regexp {^(wd|sr)_(.*)$} [$pin port_name] -> prefix rest]} continue
    set port [get_ports -quiet $prefix${lane}_$rest]
    if {$port eq ""} {
      error "flat timing: [get_full_name $pin] has no block port $prefix${lane}_$rest"
    }
    if {[get_property $pin direction] eq "input"} {
      set joined [buffered_to [[[sta::get_port_pin $port] term] net] [get_full_name $pin]]
    } else {
      set joined [buffered_to [$pin net] [get_full_name $port]]
    }
    if {!$joined} {
      error "flat timing: [get_full_name $port] does not reach [get_full_name $pin] through buffers"
    }
    dict set south_ports [get_full_name $port] $port
  }
}

# ============================================================================
# Clock latencies
# ============================================================================

# Mean of the early and late arrival of the clock's edge at a register's
# clock pin, for each clock there. Every register of the kit and the
# memories samples on the rising edge.
proc clock_latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend times $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    $paths finish
  }
  set latencies {}
  dict for {clock values} $times {
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    dict set latencies $clock [sta::time_sta_ui $middle]
  }
  return $latencies
}

proc scope_of {name} {
  if {[regexp {^(u_lane\d+)/} $name -> instance]} {
    return $instance
  }
  return top
}

# Registers by instance: clock pin, scope, latencies, sink of the tree.
# Memories and dividers are no sinks, as in the port budgets' mean arrival.
proc register_table {{scope ""}} {
  global memory_macros
  sta::worst_slack_cmd max
  set sources {}
  foreach pin [all_registers -output_pins] {
    if {[sta::is_clock $pin]} {
      dict set sources [get_full_name [$pin instance]] 1
    }
  }
  set table {}
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [$pin instance]]
    set level [scope_of $instance]
    if {$scope ne "" && $level ne $scope} continue
    set memory [expr {[get_property [$pin instance] ref_name] in $memory_macros}]
    dict set table $instance [dict create pin $pin scope $level \
      latencies [clock_latencies $pin] sink [expr {!$memory && ![dict exists $sources $instance]}]]
  }
  return $table
}

# Budget reference at the scope's mean arrival of the clock
proc mean_arrival_words {clock scope table} {
  set pins {}
  dict for {instance entry} $table {
    if {[dict get $entry scope] ne $scope || ![dict get $entry sink]} continue
    if {![dict exists $entry latencies $clock]} continue
    lappend pins [list [dict get $entry latencies $clock] [get_full_name [dict get $entry pin]] [dict get $entry pin]]
  }
  if {![llength $pins] || ![get_property [get_clocks $clock] is_propagated]} {
    return [list -clock $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $pins {lindex $item 0}]] / [llength $pins]}]
  set ranked [lmap item $pins {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1] [lindex $item 2]}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  return [list -clock $clock -reference_pin [lindex $nearest 2]]
}

# ============================================================================
# Constraint contexts
# ============================================================================

# Each SDC runs in an interpreter of its own, in which every SDC command
# reaches one of the procedures below. A command that they do not know stops
# the run, so no constraint is lost unseen.
set exception_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
set clock_commands    {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_disable_timing}
set path_commands     {set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_timing_derate set_driving_cell set_load}
set generated_clocks  {}
set inherited_clocks  {}
set own_clocks        {}
set pending_cases     {}
set lane_pin_clocks   {}

# The written reason of an exception follows from what it names: reset
# pins, scan_out pins, the divider's load stage or the divider's paths into
# scan flops in shift mode. Any other exception stops
# the run until a reason is written here.
proc exception_kind {arguments} {
  set names {}
  foreach option {-from -to} {
    set objects [option_value $arguments $option]
    dict set names $option [lmap object $objects {get_full_name $object}]
  }
  if {[lsearch -regexp [dict get $names -from] {(^|/)rst_[a-z]+_n$}] >= 0} {
    return reset
  }
  if {[lsearch -regexp [dict get $names -to] {(^|/)scan_out\[\d+\]$}] >= 0} {
    return scan_out
  }
  if {[lsearch -regexp [dict get $names -from] {(^|/)divider_load_q_reg$}] >= 0} {
    return divider_load
  }
  if {[lsearch -regexp [dict get $names -from] {(^|/)u_divider\.[a-z]+_q_reg$}] >= 0
      && [lsearch -exact [dict get $names -to] clk_test] >= 0} {
    return divider_scan
  }
  error "the exception -from {[dict get $names -from]} -to {[dict get $names -to]} has no written reason for flat timing"
}

# An SDC command with its arguments in one list. sta reads the text of every
# calling frame back as a list to name the line of a warning, so no frame
# on the way to it may hold an argument expansion.
proc sdc {command arguments} {
  return [uplevel #0 [linsert $arguments 0 $command]]
}

# A bus index in a name, as in wd_valid[*], reaches the interpreter as a
# command; sta's own interpreter returns it as text, and so do these
proc is_bus_index {command arguments} {
  return [expr {![llength $arguments] && [regexp {^(\*|\d+)$} $command]}]
}

proc lookup {command arguments {prefix ""}} {
  set options  [lrange $arguments 0 end-1]
  set patterns [lindex $arguments end]
  set found {}
  foreach pattern $patterns {
    set objects [sdc $command [linsert $options end $prefix$pattern]]
    if {![llength $objects]} {
      error "$command $prefix$pattern matches nothing"
    }
    lappend found {*}$objects
  }
  return $found
}

proc lane_of_pin {object} {
  global lane_instances
  if {[sta::object_type $object] ne "Pin" || ![$object is_hierarchical]} {
    return ""
  }
  set instance [get_full_name [$object instance]]
  return [expr {$instance in $lane_instances ? $instance : ""}]
}

proc is_south_port {object} {
  global south_ports
  return [expr {[sta::object_type $object] eq "Port" && [dict exists $south_ports [get_full_name $object]]}]
}

proc option_value {arguments option} {
  set index [lsearch -exact $arguments $option]
  return [expr {$index < 0 ? "" : [lindex $arguments $index+1]}]
}

proc source_helper {file} {
  global sdc_helper
  if {$file ne $sdc_helper} {
    error "source $file: only $sdc_helper may be sourced from an SDC"
  }
  if {[info commands ::clock_arrival::set_delay] eq ""} {
    uplevel #0 [list source $file]
  }
}

# An interpreter for one SDC; its own source command is kept under another
# name, so that an error names the SDC's line
proc sdc_context {variables handler} {
  set context [interp create]
  $context eval $variables
  $context eval {rename source source_file}
  interp alias $context unknown {} {*}$handler
  interp alias $context source {} source_helper
  return $context
}

proc run_sdc {context file} {
  sta::redirect_string_begin
  set failed [catch {$context eval [list source_file $file]} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> line
    error "flat timing: $file line $line: $error"
  }
  set warnings [regexp -all -line {^Warning} $messages]
  if {$warnings} {
    error "flat timing: $file: $warnings warnings while applying it, a constraint matches nothing or was refused"
  }
  interp delete $context
}

# ============================================================================
# Top constraints
# ============================================================================

proc top_command {command args} {
  global exception_options generated_clocks
  if {[is_bus_index $command $args]} {
    return "\[$command\]"
  }
  switch -- $command {
    get_clocks {
      if {[lindex $args end] in $::lane_pin_clocks} {
        return ""
      }
      return [lookup $command $args]
    }
    get_ports - get_pins - get_cells - get_nets - get_lib_cells {
      return [lookup $command $args]
    }
    all_inputs - all_outputs - all_clocks - all_registers {
      return [sdc $command $args]
    }
    at_mean_arrival {
      return [mean_arrival_words [lindex $args 0] top [register_table top]]
    }
    create_clock {
      set lane_pins 0
      foreach object [lindex $args end] {
        if {[lane_of_pin $object] ne ""} {
          incr lane_pins
        }
      }
      if {$lane_pins && $lane_pins == [llength [lindex $args end]]} {
        note snap_top $command dropped top_lane_clock
        lappend ::lane_pin_clocks [option_value $args -name]
        return ""
      }
      note snap_top $command kept top_clock
      return [sdc $command $args]
    }
    set_clock_uncertainty - set_propagated_clock {
      if {![llength [lindex $args end]]} {
        note snap_top $command dropped top_lane_clock
        return ""
      }
      note snap_top $command kept top_clock
      return [sdc $command $args]
    }
    create_generated_clock {
      note snap_top $command kept top_clock
      dict set generated_clocks [option_value $args -name] [list top [option_value $args -master_clock]]
      return [sdc $command $args]
    }
    set_case_analysis {
      note snap_top $command kept top_mode
      return [sdc $command $args]
    }
    set_disable_timing {
      note snap_top $command kept top_disable
      return [sdc $command $args]
    }
    set_timing_derate {
      note snap_top $command kept top_derate
      return [sdc $command $args]
    }
    set_driving_cell - set_load {
      note snap_top $command kept top_drive
      return [sdc $command $args]
    }
    set_input_delay - set_output_delay {
      set kept {}
      foreach object [lindex $args end] {
        if {[lane_of_pin $object] ne ""} {
          note snap_top $command dropped top_lane_pin_delay
        } elseif {[is_south_port $object]} {
          note snap_top $command moved top_south_budget
        } else {
          lappend kept $object
        }
      }
      if {[llength $kept]} {
        note snap_top $command kept top_port_budget [llength $kept]
        sdc $command [linsert [lrange $args 0 end-1] end $kept]
      }
      return ""
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      set arguments {}
      set lane_pins 0
      set emptied 0
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        lappend arguments $word
        if {$word ni $exception_options} continue
        incr index
        set kept {}
        foreach object [lindex $args $index] {
          if {[lane_of_pin $object] ne ""} {
            incr lane_pins
          } else {
            lappend kept $object
          }
        }
        if {![llength $kept]} {
          set emptied 1
        }
        lappend arguments $kept
      }
      if {$lane_pins} {
        set reason [expr {$command eq "set_multicycle_path" ? "top_lane_multicycle" : "top_lane_reset"}]
        note snap_top $command [expr {$emptied ? "dropped" : "lane pins dropped"}] $reason
      }
      if {$emptied} {
        return ""
      }
      note snap_top $command kept top_[exception_kind $args]
      return [sdc $command $arguments]
    }
    default {
      error "$command is not handled in flat timing"
    }
  }
}

source $sdc_helper

step "top constraints"
run_sdc [sdc_context {set clock_tree_built 1} top_command] $top_sdc

# ============================================================================
# Levels without a clock tree
# ============================================================================

# A level whose tree is not built yet has one driver for thousands of clock
# pins. Its clock cells get no delay and a fixed output transition, as an
# ideal network would, so the built level beside it is timed as it is.
proc idealize_clock_network {scopes slew} {
  set pending [all_registers -clock_pins]
  set register_outputs {}
  foreach pin [all_registers -output_pins] {
    dict set register_outputs [get_full_name $pin] 1
  }
  set visited {}
  set cells {}
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$pin net]
    if {$net eq "NULL"} continue
    set net [$net highest_connected_net]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {![$other is_leaf] || ![$other is_driver] || [$other is_top_level_port]} continue
      if {[dict exists $register_outputs [get_full_name $other]]} continue
      set instance [$other instance]
      set inputs {}
      foreach input [get_pins -of_objects $instance] {
        if {[get_property $input direction] eq "input" && [sta::is_clock $input]} {
          lappend inputs $input
          lappend pending $input
        }
      }
      if {[scope_of [get_full_name $instance]] in $scopes} {
        dict set cells [get_full_name $instance] [list $other $inputs]
      }
    }
    $iterator finish
  }
  dict for {name entry} $cells {
    lassign $entry output inputs
    foreach input $inputs {
      set_assigned_delay -cell -from $input -to $output 0
    }
    set_assigned_transition $slew $output
  }
  return [dict size $cells]
}

set ideal_scopes {}
foreach level $ideal_levels {
  switch -- $level {
    snap_top  { lappend ideal_scopes top }
    snap_lane { lappend ideal_scopes {*}$lane_instances }
    default   { error "flat timing: $level is not a level of this block" }
  }
}
if {[llength $ideal_scopes]} {
  step "ideal clock cells in $ideal_levels: [idealize_clock_network $ideal_scopes $ideal_clock_slew]"
}

# ============================================================================
# Lane constraints, per instance
# ============================================================================

proc lane_clock {instance name} {
  global own_clocks
  if {[dict exists $own_clocks $instance $name]} {
    return [dict get $own_clocks $instance $name]
  }
  if {[string match $instance/* $name]} {
    return $name
  }
  if {[sta::find_clock $name] eq "NULL"} {
    error "clock $name of the lane is neither its own nor the block's"
  }
  return $name
}

proc lane_command {instance command args} {
  global pass clock_commands path_commands exception_options own_clocks
  global generated_clocks inherited_clocks south_ports registers lane_count
  global pending_cases
  if {[is_bus_index $command $args]} {
    return "\[$command\]"
  }
  if {$command in $clock_commands && $pass ne "clocks"} {
    return ""
  }
  if {$command in $path_commands && $pass ne "paths"} {
    return ""
  }
  set level "$::lane_design x$lane_count"
  switch -- $command {
    get_ports - get_pins - get_cells - get_nets {
      set kind [expr {$command eq "get_ports" ? "get_pins" : $command}]
      return [lookup $kind $args $instance/]
    }
    get_clocks {
      set clocks {}
      foreach name [lindex $args end] {
        lappend clocks [get_clocks [lane_clock $instance $name]]
      }
      return $clocks
    }
    all_inputs - all_outputs {
      set direction [expr {$command eq "all_inputs" ? "input" : "output"}]
      return [get_pins -filter "direction == $direction" $instance/*]
    }
    all_clocks {
      set clocks {}
      if {[dict exists $own_clocks $instance]} {
        foreach name [dict values [dict get $own_clocks $instance]] {
          lappend clocks [get_clocks $name]
        }
      }
      foreach entry $inherited_clocks {
        if {[lindex $entry 0] eq $instance} {
          lappend clocks [get_clocks [lindex $entry 2]]
        }
      }
      return $clocks
    }
    at_mean_arrival {
      set clock [lane_clock $instance [lindex $args 0]]
      if {$pass ne "paths"} {
        return [list -clock $clock]
      }
      return [mean_arrival_words $clock $instance $registers]
    }
    create_clock {
      set name [option_value $args -name]
      if {[sta::find_clock $name] eq "NULL"} {
        error "the lane's clock $name has no clock of the block behind it"
      }
      foreach pin [lindex $args end] {
        lappend inherited_clocks [list $instance $pin $name]
      }
      note $level $command inherited lane_inherited_clock
      return ""
    }
    create_generated_clock {
      set name   [option_value $args -name]
      set master [option_value $args -master_clock]
      set mapped $instance/$name
      set arguments {}
      for {set index 0} {$index < [llength $args] - 1} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
          -name         { lappend arguments -name $mapped; incr index }
          -source       { lappend arguments -source [get_property [get_clocks $master] sources]; incr index }
          -master_clock { lappend arguments -master_clock $master; incr index }
          default       { lappend arguments $word }
        }
      }
      sdc create_generated_clock [linsert $arguments end [lindex $args end]]
      dict set own_clocks $instance $name $mapped
      dict set generated_clocks $mapped [list $instance $master]
      note $level $command "per instance" lane_divided_clock
      return ""
    }
    set_clock_uncertainty {
      set own {}
      foreach clock [lindex $args end] {
        if {[string match $instance/* [get_name $clock]]} {
          lappend own $clock
        }
      }
      if {[llength $own]} {
        sdc set_clock_uncertainty [linsert [lrange $args 0 end-1] end $own]
        note $level $command "per instance" lane_uncertainty
      }
      if {[llength $own] < [llength [lindex $args end]]} {
        note $level $command "skipped for the block's clocks" lane_uncertainty
      }
      return ""
    }
    set_propagated_clock {
      note $level $command "per instance" lane_propagated
      return [sdc set_propagated_clock $args]
    }
    set_case_analysis {
      foreach pin [lindex $args end] {
        set loads [inner_loads $pin $instance]
        if {![llength $loads]} {
          error "[get_full_name $pin] has no leaf load inside $instance"
        }
        lappend pending_cases [list [lindex $args 0] $pin $loads]
      }
      note $level $command "per instance" lane_mode
      return ""
    }
    set_disable_timing {
      note $level $command "per instance" lane_disable
      return [sdc set_disable_timing $args]
    }
    set_timing_derate {
      foreach word $args {
        if {![string match -* $word] && ![string is double -strict $word]} {
          error "set_timing_derate on objects is not handled in flat timing"
        }
      }
      note $level $command skipped lane_derate
      return ""
    }
    set_driving_cell - set_load {
      note $level $command skipped lane_drive
      return ""
    }
    set_input_delay - set_output_delay {
      set ports {}
      regexp {(\d+)$} $instance -> lane
      foreach pin [lindex $args end] {
        if {[regexp {^(wd|sr)_(.*)$} [$pin port_name] -> prefix rest]} {
          lappend ports [dict get $south_ports $prefix${lane}_$rest]
        } else {
          note $level $command skipped lane_inner_delay
        }
      }
      if {[llength $ports]} {
        set arguments [lrange $args 0 end-1]
        set index [lsearch -exact $arguments -clock]
        if {$index >= 0} {
          lset arguments $index+1 [lane_clock $instance [lindex $arguments $index+1]]
        }
        sdc $command [linsert $arguments end $ports]
        note $level $command "moved to block port" lane_south_budget [llength $ports]
      }
      return ""
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      # A path runs on past a lane pin in flat timing, so a -from or -to on
      # this lane's pins becomes a -through the same pins
      set arguments {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-from -to} && [lane_of_pin [lindex $args $index+1 0]] eq $instance} {
          set word -through
        }
        lappend arguments $word
        if {$word in $exception_options} {
          incr index
          lappend arguments [lindex $args $index]
        }
      }
      note $level $command "per instance" lane_[exception_kind $args]
      return [sdc $command $arguments]
    }
    default {
      error "$command is not handled in flat timing"
    }
  }
}

# A lane's case analysis must agree with the value that the block pins give
# its leaf loads. All are checked before any is set, in one propagation.
proc apply_lane_cases {} {
  global pending_cases
  foreach entry $pending_cases {
    lassign $entry value pin loads
    foreach load $loads {
      set arriving [sta::pin_sim_logic_value $load]
      if {$arriving in {0 1} && $arriving ne $value} {
        error "flat timing: case $value on [get_full_name $pin] disagrees with $arriving from the block pin"
      }
    }
  }
  sta::redirect_string_begin
  foreach entry $pending_cases {
    lassign $entry value pin loads
    sdc set_case_analysis [list $value $loads]
  }
  set messages [sta::redirect_string_end]
  if {[regexp -line {^Warning.*} $messages warning]} {
    error "flat timing: lane case analysis: $warning"
  }
}

# Clocks and modes of every lane first, so that one pass of the timer gives
# the arrivals from which each lane's port budgets count
foreach pass {clocks paths} {
  if {$pass eq "paths"} {
    apply_lane_cases
    set_propagated_clock [all_clocks]
    step "register latencies"
    set registers [register_table]
  }
  foreach instance $lane_instances {
    step "lane constraints, $pass, $instance"
    run_sdc [sdc_context {set clock_tree_built 1; set port_drivers 0; set top_port_allowance 0} [list lane_command $instance]] $lane_sdc
  }
}

# Each clock the lane takes from the block must reach the leaf pins behind
# its lane pin
foreach entry $inherited_clocks {
  lassign $entry instance pin name
  foreach load [inner_loads $pin $instance] {
    set names [lmap clock [get_property $load clocks] {get_name $clock}]
    if {$name ni $names} {
      error "flat timing: clock $name does not reach [get_full_name $load] behind [get_full_name $pin]"
    }
  }
}

# Flat timing's own exceptions, each with its written reason
if {$mode eq "func"} {
  sdc set_false_path [list -setup -from [get_ports {scan_in[*]}]]
  note flat set_false_path added flat_scan_in
}

set channel [open $output_dir/exceptions.txt w]
puts $channel "Delays count ports and pins, the other commands count commands."
puts $channel [format "%-14s %-24s %-32s %6s  %s" level command action count reason]
dict for {key count} [lsort -stride 2 -index 0 $notes] {
  lassign $key level command action reason
  puts $channel [format "%-14s %-24s %-32s %6d  %s" $level $command $action $count [dict get $reasons $reason]]
}
close $channel

# A script that sources this one for the linked and constrained design
# alone sets flat_design_only, and the reports below are left to it
if {[info exists ::flat_design_only] && $::flat_design_only} {
  return
}

# ============================================================================
# Timing
# ============================================================================

step "check_setup"
check_setup -verbose > $output_dir/check_setup.txt

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc path_ends {delay args} {
  global path_limit
  return [sdc find_timing_paths [concat [list -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1] $args]]
}

# Registers at both ends of a path
proc path_registers {end} {
  global registers
  set start [get_full_name [[get_property $end startpoint] instance]]
  set capture [get_property $end endpoint_clock_pin]
  if {$capture eq "" || ![dict exists $registers $start]} {
    return {}
  }
  set finish [get_full_name [$capture instance]]
  if {![dict exists $registers $finish]} {
    return {}
  }
  return [list $start $finish]
}

# Skew of a register pair
proc pair_skew {start finish launch capture} {
  global registers
  return [expr {[dict get $registers $finish latencies $capture] - [dict get $registers $start latencies $launch]}]
}

# A tally of worst slack and skew over path ends. sta frees the path ends
# of one search at the next, so each search is added to its tallies at once.
proc tally_new {} {
  return [dict create max "" min "" max_path "" min_path "" skew "" pair "" pairs {} clocks {}]
}

proc tally_add {name delay ends within} {
  upvar $name tally
  foreach end $ends {
    set registers [path_registers $end]
    if {![llength $registers]} continue
    lassign $registers start finish
    if {![{*}$within $start $finish]} continue
    set launch  [get_name [get_property $end startpoint_clock]]
    set capture [get_name [get_property $end endpoint_clock]]
    dict set tally clocks [expr {$launch eq $capture ? $launch : "$launch>$capture"}] 1
    set slack [ps [$end slack]]
    if {[dict get $tally $delay] eq "" || $slack < [dict get $tally $delay]} {
      dict set tally $delay $slack
      dict set tally ${delay}_path "$start ($launch) to $finish ($capture)"
    }
    if {[dict exists $tally pairs "$start $finish"]} continue
    set value [pair_skew $start $finish $launch $capture]
    dict set tally pairs "$start $finish" $value
    if {[dict get $tally skew] eq "" || abs($value) > abs([dict get $tally skew])} {
      dict set tally skew $value
      dict set tally pair "$start ($launch) to $finish ($capture)"
    }
  }
}

proc tally_report {channel title tally target} {
  set skews [dict values [dict get $tally pairs]]
  set over 0
  foreach skew $skews {
    if {abs($skew) > $target} {
      incr over
    }
  }
  puts $channel "$title: [llength $skews] register pairs, $over with a skew over $target ps"
  puts $channel [format "  worst setup %9s ps  %s" [figure [dict get $tally max]] [dict get $tally max_path]]
  puts $channel [format "  worst hold  %9s ps  %s" [figure [dict get $tally min]] [dict get $tally min_path]]
  puts $channel [format "  worst skew  %9s ps  %s" [figure [dict get $tally skew]] [dict get $tally pair]]
  if {[llength $skews]} {
    puts $channel [format "  skew from %.1f to %.1f ps" [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
  }
}

proc both_in {scope start finish} {
  return [expr {[scope_of $start] eq $scope && [scope_of $finish] eq $scope}]
}

proc across_levels {start finish} {
  return [expr {[scope_of $start] ne [scope_of $finish]}]
}

proc every_pair {start finish} {
  return 1
}

# ============================================================================
# Reports
# ============================================================================

set rows {}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

proc add_row {kind scope clocks setup hold skew target {result met}} {
  global rows mode corner
  if {$setup eq "" && $hold eq "" && $kind ne "check"} {
    set result "no paths"
  }
  if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
    set result MISS
  }
  if {$skew ne "" && $target ne "" && abs($skew) > $target} {
    set result MISS
  }
  lappend rows [format "%-6s %-6s %-9s %-8s %-34s %9s %9s %9s %7s  %s" $mode $corner $kind $scope $clocks \
    [figure $setup] [figure $hold] [figure $skew] [expr {$target eq "" ? "-" : [format %.0f $target]}] $result]
}

# check_setup findings
set channel [open $output_dir/check_setup.txt]
set findings [llength [lsearch -all -inline -not [split [read $channel] \n] ""]]
close $channel
add_row check - "check_setup, $findings lines" "" "" "" "" [expr {$findings ? "MISS" : "met"}]

step "clock groups"
# Worst slack by clock group
set channel [open $output_dir/clock_groups.txt w]
puts $channel [format "%-22s %10s %12s %8s %10s %12s %8s" group setup_wns setup_tns failing hold_wns hold_tns failing]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  set figures {}
  foreach delay {max min} {
    set worst [lindex [sdc find_timing_paths [list -path_delay $delay -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]] 0]
    set worst [expr {$worst eq "" ? "" : [ps [$worst slack]]}]
    set total 0.0
    set failing [path_ends $delay -path_group [list $group] -slack_max 0]
    foreach end $failing {
      set total [expr {$total + [ps [$end slack]]}]
    }
    lappend figures $worst $total [llength $failing]
  }
  lassign $figures setup setup_total setup_failing hold hold_total hold_failing
  if {$setup eq "" && $hold eq ""} continue
  puts $channel [format "%-22s %10s %12.1f %8d %10s %12.1f %8d" $group \
    [figure $setup] $setup_total $setup_failing [figure $hold] $hold_total $hold_failing]
  add_row group - $group $setup $hold "" ""
}
close $channel

step "worst paths"
# The 20 worst paths for setup and for hold
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
foreach {delay name} {max setup min hold} {
  set worst [lrange [sdc find_timing_paths [list -path_delay $delay -sort_by_slack -group_path_count 20 -endpoint_path_count 1]] 0 19]
  set channel [open $output_dir/worst_$name.txt w]
  puts $channel [format "%9s  %-18s %-18s  %-56s %s" slack launch capture startpoint endpoint]
  foreach end $worst {
    set launch  [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $channel [format "%9.1f  %-18s %-18s  %-56s %s" [ps [$end slack]] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $channel ""
  close $channel
  sta::redirect_file_append_begin $output_dir/worst_$name.txt
  sta::report_path_ends $worst
  sta::redirect_file_end
}

step "ratio crossings"
# Ratio crossings: every divided clock against its master, inside the level
# that holds its divider. Pairs with an end in another level are counted
# apart, since the plan has none.
set channel [open $output_dir/crossings.txt w]
puts $channel "Clock latency at the register clock pins of each level, mean of early and late, in ps"
puts $channel [format "%-8s %-18s %9s %9s %9s %9s" scope clock registers least mean most]
set latencies {}
dict for {instance entry} $registers {
  if {![dict get $entry sink]} continue
  dict for {clock latency} [dict get $entry latencies] {
    dict lappend latencies [list [dict get $entry scope] $clock] $latency
  }
}
foreach key [lsort [dict keys $latencies]] {
  set values [dict get $latencies $key]
  puts $channel [format "%-8s %-18s %9d %9.1f %9.1f %9.1f" {*}$key [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
puts $channel ""
dict for {divided entry} $generated_clocks {
  lassign $entry scope master
  set inside  [tally_new]
  set outside [tally_new]
  foreach {launch capture} [list $divided $master $master $divided] {
    foreach delay {max min} {
      set found [path_ends $delay -from [get_clocks $launch] -to [get_clocks $capture]]
      tally_add inside  $delay $found [list both_in $scope]
      tally_add outside $delay $found across_levels
    }
  }
  add_row crossing $scope "[string map [list $scope/ {}] $divided] / $master" \
    [dict get $inside max] [dict get $inside min] [dict get $inside skew] $level_skew_target
  tally_report $channel "$scope, $divided and $master" $inside $level_skew_target
  if {[dict size [dict get $outside pairs]]} {
    tally_report $channel "$scope, $divided and $master, with an end in another level" $outside $level_skew_target
  }
}
if {![dict size $generated_clocks]} {
  puts $channel "No divided clock in $mode mode."
  add_row crossing - "no divided clock in $mode mode" "" "" "" ""
}
close $channel

step "lane interfaces"
# Interface of each lane with the top: every path through its north pins
set channel [open $output_dir/interfaces.txt w]
foreach instance $lane_instances {
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {[regexp {^(wd_|sr_|clk_|rst_|test_mode$|scan_en$)} [$pin port_name]]} continue
    lappend pins $pin
  }
  set interface [tally_new]
  foreach delay {max min} {
    tally_add interface $delay [path_ends $delay -through $pins] every_pair
  }
  add_row interface $instance [join [lsort [dict keys [dict get $interface clocks]]] ,] \
    [dict get $interface max] [dict get $interface min] [dict get $interface skew] $hierarchy_skew_target
  tally_report $channel "$instance north pins" $interface $hierarchy_skew_target
}
close $channel

set channel [open $output_dir/table.txt w]
puts $channel [format "%-6s %-6s %-9s %-8s %-34s %9s %9s %9s %7s  %s" mode corner kind scope clocks setup_ps hold_ps skew_ps target result]
puts $channel [string repeat - 118]
puts $channel [join $rows \n]
close $channel

set misses [llength [lsearch -all $rows "* MISS"]]
step "[llength $rows] rows, $misses miss their targets"
