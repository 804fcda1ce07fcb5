# ============================================================================
# flat_insertion.tcl  Block clock insertion delay from flat timing
# ============================================================================

# ============================================================================
# Targets
# ============================================================================

# Late rising arrivals at SS in ps, from the block's clk_core pin. The
# targets judge every sink. The shares of the budget are only reported
# here, since the clock-tree check of each level judges them.
set sink_targets {
  clk_core  595
  clk_half  715
  clk_qtr   715
}
set trunk_budget       250
set lane_spread_budget 20
set lane_tree_budgets {
  clk_core  330
  clk_half  320
  clk_qtr   320
}

# ============================================================================
# Design
# ============================================================================

# The linked and constrained design of flat timing, in the functional mode
# at SS with both levels' parasitics, and with every clock tree as built
foreach name {TOP_SPEF LANE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat insertion: no $name given, and the figures need both levels' parasitics"
  }
}
set ::env(MODE)         func
set ::env(CORNER)       SS
set ::env(IDEAL_LEVELS) ""
set flat_design_only    1
source scripts/flat_timing.tcl

set report_file $output_dir/insertion.txt
set sinks_file  $output_dir/sinks.txt

# ============================================================================
# Parasitics of the clock network
# ============================================================================

# A clock net without parasitics has no wire delay and would read early.
# Unconnected outputs, as on the tree builder's load cells, need none.
step "parasitic annotation"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated       0
set unloaded_clock    0
set bare_clock_nets   {}
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr unannotated $count
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "flat insertion: unparsed line in the parasitic annotation report: $line"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "flat insertion: annotation report names $name, which is no pin of the design"
  }
  if {![sta::is_clock $pin]} continue
  set net [$pin net]
  if {$net eq "NULL"} {
    incr unloaded_clock
    continue
  }
  lappend bare_clock_nets "[get_full_name $net] (driver $name)"
}
if {[llength $bare_clock_nets]} {
  error "flat insertion: [llength $bare_clock_nets] clock nets have no parasitics: [lrange $bare_clock_nets 0 9]"
}

# ============================================================================
# Arrivals
# ============================================================================

# Late rising arrival of each clock at a pin, less the clock's edge. The
# generated clocks' own source paths through the divider flops are skipped,
# and any other tag stops the run, so no arrival is lost unseen.
proc late_arrivals {pin} {
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[regexp {\(genclk\)} $tag]} continue
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} $tag -> clock mark]} {
      $paths finish
      error "flat insertion: unparsed arrival tag at [get_full_name $pin]: $tag"
    }
    set edge  [expr {$mark eq "^" ? "rise" : "fall"}]
    set value [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {![dict exists $arrivals $clock] || $value > [dict get $arrivals $clock]} {
      dict set arrivals $clock $value
    }
  }
  $paths finish
  return $arrivals
}

proc clock_family {clock} {
  global sink_targets
  regsub {^u_lane\d+/} $clock {} family
  if {![dict exists $sink_targets $family]} {
    error "flat insertion: clock $clock has no insertion target"
  }
  return $family
}

step "clock arrivals"
# The arrivals are read from the timer's vertices, which no report has
# brought up to date since the last constraint: with flat timing's own cut
# from scan_in, the last command of flat_timing.tcl, the clk_core pin read
# no arrival at all
sta::find_timing -full_update
set origin_pin [sta::find_pin clk_core]
if {$origin_pin eq "NULL" || $origin_pin eq "" || [sta::find_clock clk_core] eq "NULL"} {
  error "flat insertion: no clock clk_core at a block pin clk_core"
}
set origin_arrivals [late_arrivals $origin_pin]
if {![dict exists $origin_arrivals clk_core]} {
  error "flat insertion: clk_core has no arrival at its own pin"
}
set origin [dict get $origin_arrivals clk_core]

# Every register, latch and memory clock pin, one record a clock
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set arrivals [late_arrivals $pin]
  if {![dict size $arrivals]} {
    error "flat insertion: sink $name has no clock arrival in the functional mode"
  }
  set memory [expr {[get_property [$pin instance] ref_name] in $memory_macros}]
  dict for {clock value} $arrivals {
    lappend sinks [list $name [scope_of $name] [clock_family $clock] [expr {$value - $origin}] $memory]
  }
}
if {![llength $sinks]} {
  error "flat insertion: no register clock pin found"
}

# Each lane's clk_core pin is a hierarchical pin without a timing vertex, so
# it is read at the leaf pins right behind it, the lane's root buffer
set lane_pin_arrival {}
foreach instance $lane_instances {
  set values {}
  foreach load [inner_loads [get_pins $instance/clk_core] $instance] {
    set arrivals [late_arrivals $load]
    if {[dict exists $arrivals clk_core]} {
      lappend values [expr {[dict get $arrivals clk_core] - $origin}]
      lappend lane_pin_loads($instance) [get_full_name $load]
    }
  }
  if {![llength $values]} {
    error "flat insertion: clk_core does not reach the leaf pins behind $instance/clk_core"
  }
  dict set lane_pin_arrival $instance [tcl::mathfunc::min {*}$values]
  dict set lane_pin_slew $instance [tcl::mathfunc::max {*}[lmap load [inner_loads [get_pins $instance/clk_core] $instance] {
    get_property $load slew_max
  }]]
}

# ============================================================================
# Figures
# ============================================================================

proc figures {records index} {
  set values [lmap record $records {lindex $record $index}]
  set least    [tcl::mathfunc::min {*}$values]
  set greatest [tcl::mathfunc::max {*}$values]
  set mean     [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  foreach record $records {
    if {[lindex $record $index] == $greatest} {
      set latest [lindex $record 0]
      break
    }
  }
  return [list [llength $values] $least $mean $greatest $latest]
}

set scopes   [concat top $lane_instances]
set families [dict keys $sink_targets]
foreach record $sinks {
  lassign $record name scope family
  dict lappend groups [list $scope $family] $record
  dict lappend groups [list block $family] $record
}

set failures {}
set miss_lines {}
set lines {}
lappend lines "Clock insertion delay from flat timing: snap_top with eight snap_lane instances, func mode, SS"
lappend lines "Late rising arrivals in ps from the block's clk_core pin, with the SDC's derates and propagated clocks"
lappend lines "Netlists: $top_netlist, $lane_netlist"
lappend lines "Parasitics: top $top_spef, lane $lane_spef on each instance"
lappend lines "Drivers without parasitics: $unannotated, none on a loaded clock net ($unloaded_clock unconnected clock cell outputs)"
lappend lines ""

# Sinks against the targets
lappend lines "Sinks by level and clock against the targets (the verdict)."
set format "%-8s %-9s %6s %6s %8s %8s %8s %7s %6s %-6s  %s"
lappend lines [format $format level clock sinks memory least mean greatest target over result latest]
foreach scope [concat $scopes block] {
  foreach family $families {
    if {![dict exists $groups [list $scope $family]]} continue
    set records [dict get $groups [list $scope $family]]
    lassign [figures $records 3] count least mean greatest latest
    set target [dict get $sink_targets $family]
    set over 0
    set stored 0
    foreach record $records {
      if {[lindex $record 3] > $target} {
        incr over
      }
      incr stored [lindex $record 4]
    }
    set result [expr {$over ? "MISS" : "met"}]
    lappend lines [format "%-8s %-9s %6d %6d %8.1f %8.1f %8.1f %7d %6d %-6s  %s" \
      $scope $family $count $stored $least $mean $greatest $target $over $result $latest]
    if {$over && $scope ne "block"} {
      lappend failures [format "%s %s: %d of %d sinks over %d ps, latest %s at %.1f ps" \
        $scope $family $over $count $target $latest $greatest]
      dict set miss_lines [lindex $failures end] [format "MISS %s_%s %.1f ps %d sinks" $scope $family $greatest $over]
    }
  }
}
foreach family $families {
  if {![dict exists $groups [list block $family]]} {
    lappend failures "no $family sink in the block"
  }
}
lappend lines ""

# Trunk to the lanes
set pin_values [dict values $lane_pin_arrival]
set pin_spread [expr {[tcl::mathfunc::max {*}$pin_values] - [tcl::mathfunc::min {*}$pin_values]}]
lappend lines "Trunk from the block's clk_core pin to each lane's clk_core pin, read at the leaf pin behind it, with the late slew there (budget $trunk_budget ps, pins within $lane_spread_budget ps)."
lappend lines [format "%-8s %8s %7s %-6s %6s  %s" lane arrival budget share slew "leaf pin"]
foreach instance $lane_instances {
  set value [dict get $lane_pin_arrival $instance]
  lappend lines [format "%-8s %8.1f %7d %-6s %6.1f  %s" $instance $value $trunk_budget \
    [expr {$value > $trunk_budget ? "over" : "within"}] [dict get $lane_pin_slew $instance] \
    [join $lane_pin_loads($instance) {, }]]
}
lappend lines [format "%-8s %8.1f %7d %-6s" spread $pin_spread $lane_spread_budget \
  [expr {$pin_spread > $lane_spread_budget ? "over" : "within"}]]
lappend lines ""

# Each lane's own tree from its pin
lappend lines "Each lane's own tree, sinks less the lane's pin arrival (budget from the pin: clk_core [dict get $lane_tree_budgets clk_core] ps, divided clocks [dict get $lane_tree_budgets clk_half] ps)."
lappend lines [format "%-8s %-9s %6s %8s %8s %8s %7s %-6s" lane clock sinks least mean greatest budget share]
foreach family $families {
  set all {}
  foreach instance $lane_instances {
    if {![dict exists $groups [list $instance $family]]} continue
    set pin [dict get $lane_pin_arrival $instance]
    set records [lmap record [dict get $groups [list $instance $family]] {
      lreplace $record 3 3 [expr {[lindex $record 3] - $pin}]
    }]
    lappend all {*}$records
    lassign [figures $records 3] count least mean greatest
    set budget [dict get $lane_tree_budgets $family]
    lappend lines [format "%-8s %-9s %6d %8.1f %8.1f %8.1f %7d %-6s" $instance $family $count $least $mean $greatest \
      $budget [expr {$greatest > $budget ? "over" : "within"}]]
  }
  if {[llength $all]} {
    lassign [figures $all 3] count least mean greatest
    set budget [dict get $lane_tree_budgets $family]
    lappend lines [format "%-8s %-9s %6d %8.1f %8.1f %8.1f %7d %-6s" lanes $family $count $least $mean $greatest \
      $budget [expr {$greatest > $budget ? "over" : "within"}]]
  }
}
lappend lines ""

# Every sink, latest first
set channel [open $sinks_file w]
puts $channel [format "%-8s %-9s %8s  %s" level clock arrival sink]
foreach record [lsort -real -decreasing -index 3 $sinks] {
  lassign $record name scope family value
  puts $channel [format "%-8s %-9s %8.1f  %s" $scope $family $value $name]
}
close $channel

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
  lappend lines "FAIL $failure"
  if {[dict exists $miss_lines $failure]} {
    lappend lines [dict get $miss_lines $failure]
  }
}
if {[llength $failures]} {
  lappend lines "flat_insertion: [llength $failures] groups failed"
} else {
  lappend lines "flat_insertion: passed"
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $failures]} {
  exit 1
}
