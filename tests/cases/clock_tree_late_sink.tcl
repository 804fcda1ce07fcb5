# ============================================================================
# clock_tree_late_sink.tcl  Lane tree with one sink delayed by buffers
# ============================================================================

source flow/common.tcl
read_physical_views
read_db $::env(DATABASE)

# Eight buffers in front of the stall register's clock pin make it the
# latest clk_qtr sink by far more than the skew target. Its flop stores the
# register's complement, hence the name _n_reg.
set block [ord::get_db_block]
set sink  [$block findInst u_capture.wd_stall_n_reg]
if {$sink eq "NULL"} {
  utl::error CHK 21 "no instance u_capture.wd_stall_n_reg"
}
set clock_pin [$sink findITerm CLK]
set net       [$clock_pin getNet]
lassign [$sink getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_sink_buffer_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block late_sink_net_$stage]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  set net $next
}
$clock_pin disconnect
$clock_pin connect $net
write_db $::env(OUTPUT)
