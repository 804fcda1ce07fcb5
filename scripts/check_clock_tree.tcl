# ============================================================================
# check_clock_tree.tcl  Insertion delay and skew against the clock budget
# ============================================================================

source scripts/check_common.tcl

# ============================================================================
# Budget
# ============================================================================

# Arrivals in ps at SS from the level's clk_core pin. The lane holds its
# share of the block budget: the test mux and clk_core tree, and the
# divider with its buffer, mux and divided tree, counted from its own pin.
if {$level eq "snap_lane"} {
  set limits {
    core_sinks     330
    divided_root   120
    divided_sinks  320
  }
} else {
  set limits {
    lane_pins      250
    lane_spread    20
    core_sinks     595
    divided_sinks  715
  }
}
set skew_limit        80
set tree_fanout_limit 64

# ============================================================================
# Timing
# ============================================================================

open_database
read_timing_views $slow_corner
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_estimates
estimate_parasitics -placement

set clock_port [sta::find_pin clk_core]
if {$clock_port eq "NULL" || $clock_port eq ""} {
  utl::error CHK 4 "no clk_core port"
}
set origin [get_property $clock_port arrival_max_rise]

proc arrival {pin} {
  global origin
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e9} {
    return ""
  }
  return [expr {$value - $origin}]
}

# ============================================================================
# Tree structure
# ============================================================================

# Walks back from a clock pin through single-input cells to the test mux
# output or the port that its tree hangs from. Returns the root name and the
# number of cells passed.
proc clock_root {iterm} {
  set passed 0
  set net [$iterm getNet]
  while {$passed < 64} {
    if {$net eq "NULL"} {
      return [list none $passed]
    }
    if {[llength [$net getBTerms]]} {
      return [list port $passed]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list none $passed]
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $passed]
    }
    incr passed
    set net [[lindex $inputs 0] getNet]
  }
  return [list none $passed]
}

# Sinks of each clock: name, arrival, root, master
set clock_names {}
set unbuffered  {}
foreach clock [all_clocks] {
  set name [get_name $clock]

  # A clock declared on the lanes' own pins stands in for their views'
  # test-mode arcs and clocks nothing of this level
  set own_sources 0
  foreach source [get_property $clock sources] {
    set iterm [sta::sta_to_db_pin $source]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] ni $hard_blocks} {
      incr own_sources
    }
  }
  if {!$own_sources} continue

  lappend clock_names $name
  set records {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]

    # A lane's view has a clock pin for each of its clocks; only the one
    # that this clock enters counts
    if {[[[$iterm getInst] getMaster] getName] in $hard_blocks && [[$iterm getMTerm] getName] ne $name} continue
    set time [arrival $pin]
    if {$time eq ""} {
      fail "$name sink [get_full_name $pin] has no arrival"
      continue
    }
    lassign [clock_root $iterm] root passed
    if {$root eq "none"} {
      fail "$name sink [get_full_name $pin] has no traceable clock root"
      continue
    }
    # The divider flops hang on the raw clk_core net by design
    if {$passed == 0 && $root ne "port"} {
      lappend unbuffered [get_full_name $pin]
    }
    lappend records [list [get_full_name $pin] $time $root [[[$iterm getInst] getMaster] getName]]
  }
  dict set sinks $name $records
}

# A database before clock-tree synthesis has no budget to judge
set largest 0
foreach pin [all_registers -clock_pins] {
  set count 0
  foreach load [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$load isInputSignal]} {
      incr count
    }
  }
  if {$count > $largest} {
    set largest     $count
    set largest_net [[[sta::sta_to_db_pin $pin] getNet] getName]
  }
}
if {$largest > $tree_fanout_limit || [llength $unbuffered]} {
  utl::error CHK 5 "no built clock tree in $database: net $largest_net drives $largest clock pins, [llength $unbuffered] clock pins hang on their root net"
}

# ============================================================================
# Figures
# ============================================================================

proc spread {records} {
  set times {}
  foreach record $records {
    lappend times [lindex $record 1]
  }
  set least    [tcl::mathfunc::min {*}$times]
  set greatest [tcl::mathfunc::max {*}$times]
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  foreach record $records {
    if {[lindex $record 1] == $least}    { set early [lindex $record 0] }
    if {[lindex $record 1] == $greatest} { set late  [lindex $record 0] }
  }
  return [list [llength $times] $least [expr {$total / [llength $times]}] $greatest \
    [expr {$greatest - $least}] $early $late]
}

proc report_group {label records} {
  lassign [spread $records] count least mean greatest width early late
  puts [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f  %s" $label $count $least $mean $greatest $width $late]
  return [list $least $mean $greatest $width $early $late]
}

puts "rising arrivals in ps from the clk_core pin: late, SS, the SDC's derates, placement parasitics"
puts [format "%-34s %6s %8s %8s %8s %8s  %s" group sinks least mean greatest spread latest]

# Per clock, then per tree root: the raw clk_core sinks (divider flops,
# div_sync stages and, at the top, the lanes) apart from the mux trees
foreach name $clock_names {
  set records [dict get $sinks $name]
  if {![llength $records]} {
    fail "clock $name reaches no register"
    continue
  }
  report_group "$name all" $records
  set roots {}
  foreach record $records {
    dict lappend roots [lindex $record 2] $record
  }
  dict for {root group} $roots {
    set tree($name,$root) $group
  }
}

set trees [lsort [array names tree]]
foreach key $trees {
  lassign [split $key ,] name root
  set records $tree($key)
  if {$root eq "port"} {
    set plain {}
    set lanes {}
    foreach record $records {
      if {[lindex $record 3] eq "snap_lane"} {
        lappend lanes $record
      } else {
        lappend plain $record
      }
    }
    if {[llength $plain]} {
      report_group "$name raw clock (divider)" $plain
    }
    if {[llength $lanes]} {
      lassign [report_group "$name lane clk_core pins" $lanes] least mean greatest width early late
      set budget [dict get $limits lane_pins]
      if {$greatest > $budget} {
        fail [format "trunk to %s is %.1f ps, budget %d ps" $late $greatest $budget] \
          trunk [list [format %.1f $greatest] ps]
      }
      set budget [dict get $limits lane_spread]
      if {$width > $budget} {
        fail [format "lane clk_core pins spread %.1f ps (%s to %s), at most %d ps" $width $early $late $budget] \
          lane_pin_spread [list [format %.1f $width] ps]
      }
    }
    continue
  }

  # Trees from a test mux
  lassign [report_group "$name tree $root" $records] least mean greatest width early late
  if {$name eq "clk_core"} {
    set budget [dict get $limits core_sinks]
  } else {
    set budget [dict get $limits divided_sinks]
    if {[dict exists $limits divided_root]} {
      set root_time [arrival [get_pins $root]]
      set root_budget [dict get $limits divided_root]
      puts [format "%-34s %6s %8s %8s %8.1f" "$name root $root" "" "" "" $root_time]
      if {$root_time > $root_budget} {
        fail [format "%s root %s at %.1f ps, budget %d ps" $name $root $root_time $root_budget] \
          ${name}_root [list [format %.1f $root_time] ps]
      }
    }
  }
  if {$greatest > $budget} {
    fail [format "%s sinks reach %.1f ps at %s, budget %d ps" $name $greatest $late $budget] \
      ${name}_sinks [list [format %.1f $greatest] ps]
  }
  if {$width > $skew_limit} {
    fail [format "%s tree spread %.1f ps, %s at %.1f to %s at %.1f, at most %d ps" \
      $name $width $early $least $late $greatest $skew_limit] \
      ${name}_tree_spread [list [format %.1f $width] ps]
  }
}

# ============================================================================
# Ratio crossings
# ============================================================================

# Registers on both sides of every path between two clocks, each at its own
# clock's arrival; both clocks rise together at phase 0. A lane's clk_core
# pin is left out, because the lane's own tree follows it: the lane check
# covers its crossings, and flat timing the paths between levels.
foreach name $clock_names {
  foreach record [dict get $sinks $name] {
    if {[lindex $record 3] in $hard_blocks} continue
    set pin [lindex $record 0]
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set sink_of($name,$cell) $record
  }
}

puts ""
puts [format "%-34s %6s %8s %8s %8s %8s  %s" crossing flops least mean greatest spread latest]
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch eq $capture} continue
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set members {}
    set ends {}
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set cell [get_full_name [get_cells -quiet -of_objects $endpoint]]
      if {[info exists sink_of($capture,$cell)]} {
        dict set members $cell $sink_of($capture,$cell)
        lappend ends $endpoint
      }
    }
    if {![llength $ends]} continue
    foreach cell [get_fanin -to $ends -startpoints_only -only_cells -flat] {
      set cell [get_full_name $cell]
      if {[info exists sink_of($launch,$cell)]} {
        dict set members $cell $sink_of($launch,$cell)
      }
    }
    lassign [report_group "$launch to $capture" [dict values $members]] least mean greatest width early late
    if {$width > $skew_limit} {
      fail [format "%s to %s crossing spread %.1f ps, %s at %.1f to %s at %.1f, at most %d ps" \
        $launch $capture $width $early $least $late $greatest $skew_limit] \
        ${launch}_to_${capture}_spread [list [format %.1f $width] ps]
    }
  }
}

# ============================================================================
# Clock-pin slew
# ============================================================================

# The SDC sets no clock-path slew limit, so the figure is reported only
set slowest 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts [format "\nslowest clock pin %s, slew %.1f ps" $slowest_pin $slowest]

verdict check_clock_tree
