# ============================================================================
# eco_route.tcl  Detailed routing of an ECO's changed nets
# ============================================================================

# Sourced by the ECO steps that change nets on the routed database, once
# their nets' wires are destroyed and their global routes are updated.
# The router can stop on a pin that has no access point (DRT-1231), on a
# net that the ECO did not touch, beside a new cell: on pass-9's top it
# stopped 30 minutes in at a scan input of the AXI port's register. Each
# such net's wires are destroyed too and the routing runs again.
#
# The router keeps the wires of the nets that the ECO did not touch, and
# its iterations can end with violations between them and the new wiring
# or the moved cells. After a route that leaves violations, every net that
# the report names, directly or by an instance or one of its pins, has its
# wires destroyed and is routed again from its global route, as
# eco_drc.tcl does for the route stage's last violations, up to
# reroute_rounds times, or until a round leaves the same report as the
# round before: the router repeats exactly, so such a round would repeat.
# Returns the number of violations left in the report drc; the caller
# decides whether that stops the stage.
set reroute_rounds 3

# The signal and clock nets that the report drc names, as database nets
proc violation_nets {drc} {
  set block [ord::get_db_block]
  set channel [open $drc]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> items]} continue
    foreach item [regexp -all -inline {\S+} $items] {
      if {![regexp {^(net|inst|iterm|bterm):(.+)$} $item -> kind name]} continue
      set plain [string map {\\ ""} $name]
      set found {}
      switch $kind {
        net {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            set net [$block findNet $plain]
          }
          lappend found $net
        }
        iterm {
          set iterm [$block findITerm $name]
          if {$iterm eq "NULL"} {
            set iterm [$block findITerm $plain]
          }
          if {$iterm ne "NULL"} {
            lappend found [$iterm getNet]
          }
        }
        inst {
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            set inst [$block findInst $plain]
          }
          if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
              lappend found [$iterm getNet]
            }
          }
        }
        bterm {
          set bterm [$block findBTerm $name]
          if {$bterm eq "NULL"} {
            set bterm [$block findBTerm $plain]
          }
          if {$bterm ne "NULL"} {
            lappend found [$bterm getNet]
          }
        }
      }
      if {![llength $found] || [lindex $found 0] eq "NULL"} {
        utl::warn FLW 146 "$drc names $kind $name, which the database does not hold on a net"
      }
      foreach net $found {
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc file_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

proc violation_count {drc} {
  set channel [open $drc]
  set left [regexp -all {violation type:} [read $channel]]
  close $channel
  return $left
}

proc eco_detailed_route {drc log_name} {
  global reroute_rounds
  set left [eco_detailed_route_once $drc $log_name]
  for {set round 1} {$left > 0 && $round <= $reroute_rounds} {incr round} {
    file copy -force $drc [file rootname $drc]_$round.rpt
    set nets [violation_nets $drc]
    set cleared 0
    foreach net $nets {
      if {![llength [$net getGuides]]} {
        utl::warn FLW 144 "[$net getName]: named by a violation, but has no global route to follow"
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::info FLW 145 "reroute round $round: $left violations on [llength $nets] nets, the wires of $cleared destroyed"
    if {!$cleared} {
      break
    }
    set left [eco_detailed_route_once $drc ${log_name}_reroute$round]
    if {$left > 0 && [file_text $drc] eq [file_text [file rootname $drc]_$round.rpt]} {
      utl::warn FLW 147 "reroute round $round left the same $left violations; no further round"
      break
    }
  }
  return $left
}

proc eco_detailed_route_once {drc log_name} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set attempt_log [report_file eco ${log_name}_$attempt.log]
    if {![catch {tee -file $attempt_log [list detailed_route -output_drc $drc \
          -droute_end_iter 64 -verbose 1]} error]} {
      break
    }
    set channel [open $attempt_log]
    set text [read $channel]
    close $channel
    set cleared 0
    foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      # The message gives the database's name, whose brackets are escaped;
      # the plain name is tried as well
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::warn FLW 104 "$name: no such pin on a net in the database"
        continue
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        utl::info FLW 102 "[$net getName]: wires destroyed, its pin $name had no access point"
      }
    }
    if {!$cleared || $attempt == 3} {
      utl::error FLW 103 "detailed routing of the ECO's nets stopped: $error"
    }
  }
  return [violation_count $drc]
}
