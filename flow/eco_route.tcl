# ============================================================================
# eco_route.tcl  Detailed routing of an ECO's changed nets
# ============================================================================

# Sourced by the ECO steps that change nets on the routed database, once
# their nets' wires are destroyed and their global routes are updated.
# The router can stop on a pin that has no access point (DRT-1231), on a
# net that the ECO did not touch, beside a new cell: on pass-9's top it
# stopped 30 minutes in at a scan input of the AXI port's register. Each
# such net's wires are destroyed too and the routing runs again. Returns
# the number of violations left in the report drc.
proc eco_detailed_route {drc log_name} {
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
  set channel [open $drc]
  set left [regexp -all {violation type:} [read $channel]]
  close $channel
  return $left
}
