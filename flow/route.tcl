# ============================================================================
# route.tcl  Fill and detailed routing
# ============================================================================

source flow/common.tcl
open_stage 5_2_grt.odb
set ::clock_tree_built 1
read_flow_constraints
set_routing_rules

# Fill goes in ahead of the router, so no wire is drawn where a filler's
# rails would later break spacing
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name [report_file route check_placement.txt]

# The router stops (DRT-0255) when it finds no path from a block's pin to
# the edge of its routing window, and then routes nothing. Such a block is
# taken off all its signal nets, with any net that is left with a single
# pin, and the router runs again on new guides; the block's missing
# connections then stand as opens in sign-off, and each block is named in
# the route log. Blocks that an earlier run found so are taken off before
# the first attempt. A stop for any other reason, or a third stop, ends the
# stage.
set detached {}
proc detach_block {inst} {
  upvar detached detached
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lappend detached $iterm $net
    lappend nets $net
    $iterm disconnect
  }
  foreach net [lsort -unique $nets] {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
      set iterm [lindex $iterms 0]
      lappend detached $iterm $net
      $iterm disconnect
    }
  }
  utl::warn FLW 44 "[$inst getName]: no routing path to its pins, its signal pins left unrouted"
}

if {[info exists unroutable_blocks]} {
  foreach pattern $unroutable_blocks {
    foreach inst [get_cells $pattern] {
      detach_block [[ord::get_db_block] findInst [get_full_name $inst]]
    }
  }
}
# The router follows the global routes that the grt stage saved with its
# database, on which that stage repaired slew and timing. Pass-6 routed the
# top globally again here, from scratch: that route detoured nets which the
# grt stage had kept short (a 53 um two-load net went round 300 um of M2
# and M3), and 579 pins broke the slew limit after detailed routing where
# the grt stage's routes left 12. A block taken off its nets (below) needs
# new guides, so the global route runs again only then.
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided == 0} {
  utl::error FLW 72 "5_2_grt.odb holds no global routes"
}
utl::info FLW 73 "$guided nets with global routes from the grt stage"
if {[llength $detached]} {
  global_route -resistance_aware -allow_congestion -congestion_report_file [report_file route congestion.rpt]
}

for {set attempt 0} {$attempt < 3} {incr attempt} {
  set attempt_log [report_file route detailed_route_$attempt.log]
  if {![catch {tee -file $attempt_log [list detailed_route \
        -output_drc [report_file route drc.rpt] -droute_end_iter 64 -verbose 1]} error]} {
    break
  }
  set channel [open $attempt_log]
  set text [read $channel]
  close $channel
  set blocks {}
  foreach {match name} [regexp -all -inline {Maze Route cannot find path of net (\S+) in worker} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend blocks [$iterm getInst]
      }
    }
  }
  set blocks [lsort -unique $blocks]
  if {![llength $blocks] || $attempt == 2} {
    utl::error FLW 43 "detailed routing stopped: $error"
  }
  foreach inst $blocks {
    detach_block $inst
  }
  global_route -resistance_aware -allow_congestion -congestion_report_file [report_file route congestion.rpt]
}
foreach {iterm net} $detached {
  $iterm connect $net
}
utl::info FLW 45 "[expr {[llength $detached] / 2}] pins left unrouted"

save_stage 6_route.odb
