# ============================================================================
# views_physical.tcl  Hand-off LEF, Liberty and LVS netlist in openroad
# ============================================================================

set level       $::env(LEVEL)
set lef         $::env(LEF)
set lvs_netlist $::env(LVS_NETLIST)
set liberty     {}
if {[info exists ::env(LIBERTY)]} {
  set liberty $::env(LIBERTY)
}

source flow/platform.tcl

set block_name snap_lane

foreach file [concat $lef $liberty $lvs_netlist] {
  if {![file readable $file]} {
    error "views: $file is missing"
  }
}

# Runs one read and stops on any warning or error that it gives, except
# the codes given
proc read_view {file command {allowed {}}} {
  set failed [catch {tee -quiet -variable messages $command} error]
  if {[info exists messages]} {
    puts -nonewline $messages
  }
  if {$failed} {
    error "views: $file: $error"
  }
  set found {}
  foreach line [split $messages \n] {
    if {![regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind code]} continue
    if {$code ni $allowed} {
      lappend found $line
    }
  }
  if {[llength $found]} {
    error "views: $file: [llength $found] messages, first: [lindex $found 0]"
  }
}

# ============================================================================
# Abstract
# ============================================================================

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
if {$level eq "snap_top"} {
  foreach macro $memory_macros {
    read_lef [memory_lef $macro]
  }
}
read_view $lef [list read_lef $lef]

set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL" || ![$master isBlock]} {
  error "views: $lef holds no block $block_name"
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
if {![dict size $lef_pins]} {
  error "views: $lef: $block_name has no signal pins"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "views: %s: %s %.3f x %.3f um, %d signal pins" $lef $block_name \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [dict size $lef_pins]]

# Every timing view has exactly the abstract's signal pins, with their
# directions. write_timing_model gives the supplies as plain inputs, which
# are set aside and named.
foreach file $liberty {
  set known [get_libs -quiet *]
  read_view $file [list read_liberty $file]
  set added {}
  foreach library [get_libs -quiet *] {
    if {$library ni $known} {
      lappend added $library
    }
  }
  if {[llength $added] != 1} {
    error "views: $file adds [llength $added] libraries"
  }
  set cell [[lindex $added 0] find_liberty_cell $block_name]
  if {$cell eq "NULL"} {
    error "views: $file holds no cell $block_name"
  }
  set view_pins {}
  set view_supplies {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set view_pins [get_name [$members next]] $direction
      }
      $members finish
    } elseif {[get_name $port] in $lef_supplies} {
      lappend view_supplies [get_name $port]
    } else {
      dict set view_pins [get_name $port] $direction
    }
  }
  $ports finish
  set differences {}
  foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $view_pins]]] {
    set in_lef  [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "absent"}]
    set in_view [expr {[dict exists $view_pins $name] ? [dict get $view_pins $name] : "absent"}]
    if {$in_lef ne $in_view} {
      lappend differences "$name (LEF $in_lef, Liberty $in_view)"
    }
  }
  if {[llength $differences]} {
    error "views: $file differs from $lef at [llength $differences] pins, first [lindex $differences 0]"
  }
  set note ""
  if {[llength $view_supplies]} {
    set note ", supplies [lsort $view_supplies] as plain pins"
  }
  puts "views: $file: $block_name with the abstract's [dict size $view_pins] signal pins$note"
}

# ============================================================================
# LVS netlist
# ============================================================================

# No Liberty is read for linking, so every master reports that it has none
read_view $lvs_netlist [list read_verilog $lvs_netlist]
read_view $lvs_netlist [list link_design $level] {ORD-2011}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "views: $lvs_netlist: no block $level after linking"
}

# Every supply pin of every cell is connected
set instances 0
set open_supplies {}
foreach instance [$block getInsts] {
  incr instances
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$instance getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  error "views: $lvs_netlist: [llength $open_supplies] supply pins open, first [lindex $open_supplies 0]"
}
foreach supply {VDD VSS} {
  if {[$block findNet $supply] eq "NULL"} {
    error "views: $lvs_netlist has no $supply net"
  }
}
puts "views: $lvs_netlist: $instances instances linked, every supply pin connected"
puts "views: $level physical views read back"
