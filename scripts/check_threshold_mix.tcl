# ============================================================================
# check_threshold_mix.tcl  SLVT share of the placed cells
# ============================================================================

source scripts/check_common.tcl

set slvt_limit_pct 28.0

open_database

# Cells on the placed_cells basis, by the threshold tag of the kit's names
set flavours [dict create LVT 0 RVT 0 SLVT 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[cell_class $master] ne "cell"} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    fail "instance [$inst getName] of [$master getName] has no threshold tag"
    continue
  }
  dict incr flavours [dict get {L LVT R RVT SL SLVT} $tag]
  incr total
}
if {!$total} {
  utl::error CHK 6 "no standard cells in $database"
}

foreach flavour {LVT RVT SLVT} {
  set share [expr {100.0 * [dict get $flavours $flavour] / $total}]
  puts [format "%-5s %7d  %5.1f%%" $flavour [dict get $flavours $flavour] $share]
}
puts [format "%-5s %7d" cells $total]

set slvt_pct [expr {100.0 * [dict get $flavours SLVT] / $total}]
if {$slvt_pct > $slvt_limit_pct} {
  fail [format "SLVT %.1f%% of %d cells, at most %.0f%%" $slvt_pct $total $slvt_limit_pct] \
    slvt_share [list [format %.1f $slvt_pct] pct]
}

verdict check_threshold_mix
