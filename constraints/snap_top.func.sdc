# ============================================================================
# snap_top.func.sdc  Block top constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set core_period 833.3
set half_period [expr {2 * $core_period}]
set lanes       {0 1 2 3 4 5 6 7}

# ============================================================================
# Clocks
# ============================================================================

# clk_core reaches every lane's clk_core pin, where the lane abstracts refer
# all their checks
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Divide-by-2 clock, declared on the clock buffer after the divider flop
create_generated_clock -name clk_half -source [get_ports clk_core] \
  -master_clock clk_core -divide_by 2 [get_pins u_half_buffer.u_cell/Y]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $half_period}] [get_clocks clk_half]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_half}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the test clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops load their D input
set_case_analysis 0 [get_ports scan_en]

# Functional mode: the test clock pin is held low
set_case_analysis 0 [get_ports clk_test]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their own delays carry 10%
set memories [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Lane ports
# ============================================================================

set core_outside   [at_mean_arrival clk_core]

# The budgets of the block's south ports, against clk_core, whose edges
# include every divided edge
foreach lane $lanes {
  set write_detect_inputs [get_ports [list wd${lane}_valid[*] wd${lane}_addr0[*] wd${lane}_addr1[*] wd${lane}_flop_dirty[*]]]
  set state_read_inputs   [get_ports [list sr${lane}_req_ready sr${lane}_rsp_valid sr${lane}_rsp_data[*]]]
  set state_read_outputs  [get_ports [list sr${lane}_req_valid sr${lane}_req_segment[*]]]
  set stall_output        [get_ports wd${lane}_stall]

  # Write-detect reports in 1.50 ns, the stall out in 1.50 ns (assumed)
  set_input_delay  {*}$core_outside -max 1500 $write_detect_inputs
  set_input_delay  {*}$core_outside -min 0    $write_detect_inputs
  set_output_delay {*}$core_outside -max 1500 $stall_output
  set_output_delay {*}$core_outside -min 0    $stall_output

  # State-read requests out in 0.75 ns, responses in 0.83 ns
  set_input_delay  {*}$core_outside -max 830 $state_read_inputs
  set_input_delay  {*}$core_outside -min 0   $state_read_inputs
  set_output_delay {*}$core_outside -max 750 $state_read_outputs
  set_output_delay {*}$core_outside -min 0   $state_read_outputs
}

# The lane's views refer the pins that it registers on clk_half or clk_qtr
# to its clk_core pin, with the divider, clock buffer, test mux and divided
# tree inside each arc. Those arcs check at every core edge, while the lane
# captures and launches these pins only on its divided edges, which are
# aligned with the clusters' by div_sync. Each multicycle below stands for
# that divided edge, and the bench asserts that every such pin changes only
# in the core cycle after it.
set write_detect_pins [get_pins {u_lane*/wd_valid[*] u_lane*/wd_addr0[*] u_lane*/wd_addr1[*] u_lane*/wd_flop_dirty[*]}]
set stall_pins        [get_pins u_lane*/wd_stall]
set response_pins     [get_pins {u_lane*/sr_req_ready u_lane*/sr_rsp_valid u_lane*/sr_rsp_data[*]}]
set request_pins      [get_pins {u_lane*/sr_req_valid u_lane*/sr_req_segment[*]}]

# Write-detect reports: the lane captures them on clk_qtr, four core
# periods after the cluster's clk_qtr edge that launched them
set_multicycle_path -setup 4 -through $write_detect_pins
set_multicycle_path -hold  3 -through $write_detect_pins

# Stall: the lane launches it on clk_qtr, and the cluster takes it on its
# next clk_qtr edge, four core periods later
set_multicycle_path -setup 4 -through $stall_pins
set_multicycle_path -hold  3 -through $stall_pins

# State-read responses: the lane captures them on clk_half, two core
# periods after the cluster's clk_half edge that launched them
set_multicycle_path -setup 2 -through $response_pins
set_multicycle_path -hold  1 -through $response_pins

# State-read requests: the lane launches them on clk_half, and the cluster
# takes them on its next clk_half edge, two core periods later
set_multicycle_path -setup 2 -through $request_pins
set_multicycle_path -hold  1 -through $request_pins

# The lanes' views carry clk_test arcs, which their when conditions on
# test_mode cut in this mode. check_setup ignores those conditions and
# would count each lane's clk_test pin as an unclocked register clock, and
# every lane input as unconstrained, so the pins get the test clock here.
# The block's clk_test pin stays at 0, and no path is timed on this clock.
set test_period 10000.0
create_clock -name clk_test -period $test_period [get_pins u_lane*/clk_test]
set_clock_uncertainty -setup 300 [get_clocks clk_test]
set_clock_uncertainty -hold  10  [get_clocks clk_test]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_test]
}

# ============================================================================
# Journal and register ports
# ============================================================================

# Journal records out and ready in, 0.42 ns each way
set journal_inputs  [get_ports jn_ready]
set journal_outputs [get_ports {jn_valid jn_last jn_data[*]}]
set_input_delay  {*}$core_outside -max 420 $journal_inputs
set_input_delay  {*}$core_outside -min 0   $journal_inputs
set_output_delay {*}$core_outside -max 420 $journal_outputs
set_output_delay {*}$core_outside -min 0   $journal_outputs

# AXI4-Lite, 0.67 ns each way
set half_outside [at_mean_arrival clk_half]
set register_inputs [get_ports {
  axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready axi_arvalid axi_araddr[*] axi_rready
}]
set register_outputs [get_ports {
  axi_awready axi_wready axi_bvalid axi_bresp[*]
  axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]
}]
set_input_delay  {*}$half_outside -max 670 $register_inputs
set_input_delay  {*}$half_outside -min 0   $register_inputs
set_output_delay {*}$half_outside -max 670 $register_outputs
set_output_delay {*}$half_outside -min 0   $register_outputs

# div_sync in 0.42 ns, and the scan ports, which carry no data in this mode,
# as much (both figures assumed)
set sync_inputs [get_ports {div_sync scan_in[*]}]
set_input_delay  {*}$core_outside -max 420 $sync_inputs
set_input_delay  {*}$core_outside -min 0   $sync_inputs
set_output_delay {*}$core_outside -max 420 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out[*]]

# The lockup latch that ends each scan chain passes its bit on the falling
# edge of clk_core, half a period before a register outside could take it.
# scan_out carries data only in shift mode, so its setup check is cut here
# and its hold check stays. The testbench assertion scan_en_low_in_func
# checks that scan_en is low whenever test_mode is low.
set_false_path -setup -to [get_ports scan_out[*]]

# Each lane's scan_out pin leaves the same kind of lockup latch, and the top
# register after it takes the bit on its scan input only in shift mode,
# where the shift constraints time it. Its setup check is cut here as well;
# its hold check stays. The testbench assertion scan_en_low_in_func covers
# this cut too, since scan_en alone selects that scan input.
set_false_path -setup -through [get_pins u_lane*/scan_out[*]]

# Each scan_in port runs through its port buffer into one lane's scan_in
# pin. The lane's view carries no functional arc there, since the register
# behind each pin is clocked by a divided clock and the view's divided-clock
# checks cover the functional data pins only, so this mode times no path
# from scan_in and needs no cut (pass-9's cut matched no path in pass-10's
# sign-off). Flat timing, which has the lanes' scan flops, cuts the setup
# check from scan_in itself (scripts/flat_timing.tcl, reason flat_scan_in).

# ============================================================================
# Resets
# ============================================================================

# Reset pins are asynchronous and enter only the first stages of the
# synchronizers, here and in every lane. The input delay names the clock of
# the top's own stage; a core period bounds the wire to each first stage,
# with no hold relation to an unrelated edge.
set_input_delay -clock clk_core 0 [get_ports {rst_core_n rst_qtr_n}]
set_input_delay -clock clk_half 0 [get_ports rst_half_n]

set reset_first_stages [get_pins {
  u_core_reset_sync.stage1_q_reg/D
  u_half_reset_sync.stage1_q_reg/D
  u_lane*/rst_core_n
}]
set reset_lane_pins [get_pins {u_lane*/rst_half_n u_lane*/rst_qtr_n}]

# Asynchronous reset pins: bounded by one core period to the first stages
set_max_delay -ignore_clock_latency $core_period \
  -from [get_ports {rst_core_n rst_half_n}] -to $reset_first_stages
set_max_delay -ignore_clock_latency $core_period \
  -from [get_ports {rst_half_n rst_qtr_n}] -through $reset_lane_pins

# Asynchronous reset pins: no hold check against the first stages' clocks
set_false_path -hold \
  -from [get_ports {rst_core_n rst_half_n}] -to $reset_first_stages
set_false_path -hold \
  -from [get_ports {rst_half_n rst_qtr_n}] -through $reset_lane_pins
