# ============================================================================
# views_timing.tcl  Hand-off netlist, SPEF and SDC read by sta
# ============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set netlist $::env(NETLIST)
set spef    $::env(SPEF)
set sdc     $::env(SDC)

# Lane views for the top, this corner's first, since link takes the cell
# from the first library that holds it
set view_liberty {}
if {[info exists ::env(VIEW_LIBERTY)]} {
  set view_liberty $::env(VIEW_LIBERTY)
}

source flow/platform.tcl
set thread_count 4
if {[info exists ::env(NUM_THREADS)]} {
  set thread_count [expr {min($::env(NUM_THREADS), 4)}]
}
sta::set_thread_count $thread_count

# A Liberty timing group on an output pin, harmless
suppress_msg 1212

foreach file [concat $view_liberty $netlist $spef $sdc] {
  if {![file readable $file]} {
    error "views: $file is missing"
  }
}

# Runs one read and stops on any warning that it gives
proc read_view {file command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "views: $file: $error"
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $messages]
  if {[llength $warnings]} {
    error "views: $file: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# ============================================================================
# Libraries
# ============================================================================

foreach file [cell_liberty $corner] {
  read_liberty $file
}
foreach macro $memory_macros {
  read_liberty [memory_liberty $macro]
}
set view_library ""
foreach file $view_liberty {
  set known [get_libs -quiet *]
  read_view $file [list read_liberty $file]
  foreach library [get_libs -quiet *] {
    if {$library ni $known && $view_library eq ""} {
      set view_library [$library name]
    }
  }
}

# ============================================================================
# Netlist
# ============================================================================

read_view $netlist [list read_verilog $netlist]
read_view $netlist [list link_design $level]

# Link leaves a cell that it can't find as a black box with a warning only
set instances 0
set unresolved {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr instances
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unresolved [get_full_name $instance]
  }
}
$iterator finish
if {[llength $unresolved]} {
  error "views: $netlist: [llength $unresolved] instances unresolved, first [lindex $unresolved 0]"
}

if {$view_library ne ""} {
  set blocks [get_cells -quiet -filter "ref_name == snap_lane" *]
  if {![llength $blocks]} {
    error "views: $netlist instantiates no snap_lane"
  }
  foreach block $blocks {
    set library [[[$block liberty_cell] liberty_library] name]
    if {$library ne $view_library} {
      error "views: [get_full_name $block] is linked to $library, not $view_library"
    }
  }
  puts "views: $level $mode: [llength $blocks] snap_lane instances linked to $view_library"
}
puts "views: $level $mode: $instances instances linked from $netlist"

# ============================================================================
# Parasitics
# ============================================================================

read_view $spef [list read_spef $spef]

# A driver without parasitics fails unless it has no load, as the tree
# builder's load cells, the lane's unread address bits and the writer's
# _NC nets on the top's unread lane outputs have none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "views: $spef: annotation report names $name, which is no pin of $netlist"
  }
  set net [$pin net]
  set ends 0
  if {$net ne "NULL"} {
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$ends < 2} {
    incr unloaded
  } else {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "views: $spef: [llength $bare] drivers of nets without parasitics, first [lindex $bare 0]"
}
puts "views: $level $mode: $spef annotates every loaded net, $unloaded drivers without a load"

# ============================================================================
# Constraints
# ============================================================================

read_view $sdc [list read_sdc $sdc]

# A hand-off SDC reads without the sign-off procedures, and the routed layout
# has its trees built
if {[info procs ::at_mean_arrival] ne ""} {
  error "views: $sdc sources the sign-off procedures"
}
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "views: $sdc leaves [get_name $clock] ideal"
  }
  lappend clocks [get_name $clock]
}
if {![llength $clocks]} {
  error "views: $sdc declares no clock"
}
puts "views: $level $mode: $sdc read with clocks [lsort $clocks]"
puts "views: $level $mode $corner read back"
