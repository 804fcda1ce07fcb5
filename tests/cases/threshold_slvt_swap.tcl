# ============================================================================
# threshold_slvt_swap.tcl  Lane database with every LVT and RVT cell made SLVT
# ============================================================================

source flow/common.tcl
read_physical_views
read_db $::env(DATABASE)

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} fast]} continue
  set master [[ord::get_db] findMaster $fast]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUTPUT)
