# ============================================================================
# eco_drc.tcl  Routing violations left by the router, routed again
# ============================================================================

# Run by eco.tcl in a session of its own, ahead of the timing ECO. The
# router's own report of the route stage names the nets of each violation
# it left. Their wires are destroyed and the router runs once more on the
# routed database, with the global routes kept, so that only those nets
# are routed again, from scratch. Pass-7's top kept one M2 spacing
# violation between a net and a bitmap memory through the route stage's
# last 40 iterations. A report that names no net, or violations left after
# this, stop the stage.
source flow/common.tcl
open_stage $::env(ECO_INPUT)
set_routing_rules

set report $build_dir/reports/route/drc.rpt
if {![file exists $report]} {
  utl::error FLW 85 "$report: the route stage's violation report is missing"
}
set channel [open $report]
set text [read $channel]
close $channel
set violations [regexp -all {violation type:} $text]
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  lappend names $name
}
set names [lsort -unique $names]
utl::info FLW 86 "$violations violations left by the route stage, on [llength $names] nets"

if {$violations > 0} {
  if {![llength $names]} {
    utl::error FLW 87 "$report names no net for its $violations violations"
  }
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 88 "$report names $name, which is no net of the database"
    }
    if {![llength [$net getGuides]]} {
      utl::error FLW 89 "$name has no global route to follow"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 90 "$name: wires destroyed"
  }
  set after [report_file eco drc_after.rpt]
  detailed_route -output_drc $after -droute_end_iter 64 -verbose 1
  set channel [open $after]
  set left [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$left > 0} {
    utl::error FLW 91 "$left routing violations left after the nets were routed again ($after)"
  }
  utl::info FLW 92 "[llength $names] nets routed again, no violation left"
}
save_stage $::env(ECO_OUTPUT)
