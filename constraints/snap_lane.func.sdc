# ============================================================================
# snap_lane.func.sdc  Lane partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set core_period    833.3
set half_period    [expr {2 * $core_period}]
set quarter_period [expr {4 * $core_period}]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]

# Divide-by-2 clock, declared on the clock buffer after the divider flop
create_generated_clock -name clk_half -source [get_ports clk_core] \
  -master_clock clk_core -divide_by 2 [get_pins u_half_buffer.u_cell/Y]

# Divide-by-4 clock, declared on the clock buffer after the divider flop
create_generated_clock -name clk_qtr -source [get_ports clk_core] \
  -master_clock clk_core -divide_by 4 [get_pins u_quarter_buffer.u_cell/Y]

set_clock_uncertainty -setup [expr {0.03 * $core_period}]    [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $half_period}]    [get_clocks clk_half]
set_clock_uncertainty -setup [expr {0.03 * $quarter_period}] [get_clocks clk_qtr]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_half clk_qtr}]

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

# ============================================================================
# Drivers and loads
# ============================================================================

# Views of the lane are written with no port drivers, because
# write_timing_model counts the clock port's driver into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# South ports
# ============================================================================

set quarter_outside [at_mean_arrival clk_qtr]
set half_outside    [at_mean_arrival clk_half]

# Write-detect reports and the stall, 1.50 ns each way (the stall's
# figure is assumed, as for the reports)
set write_detect_inputs [get_ports {wd_valid[*] wd_addr0[*] wd_addr1[*] wd_flop_dirty[*]}]
set_input_delay  {*}$quarter_outside -max 1500 $write_detect_inputs
set_input_delay  {*}$quarter_outside -min 0    $write_detect_inputs
set_output_delay {*}$quarter_outside -max 1500 [get_ports wd_stall]
set_output_delay {*}$quarter_outside -min 0    [get_ports wd_stall]

# State-read requests out in 0.75 ns, responses in 0.83 ns. The responses
# reach the lane through a port buffer of the top (a BUFx4f on
# sr*_rsp_valid), which the lane's own budget does not see; the lane keeps
# 60 ps for it, so that its timing view leaves the top that margin. Flat
# timing, which times the top's buffer itself, sets the allowance to 0.
if {![info exists ::top_port_allowance]} {
  set ::top_port_allowance 60
}
set state_read_inputs  [get_ports {sr_req_ready sr_rsp_valid sr_rsp_data[*]}]
set state_read_outputs [get_ports {sr_req_valid sr_req_segment[*]}]
set_input_delay  {*}$half_outside -max [expr {830 + $::top_port_allowance}] $state_read_inputs
set_input_delay  {*}$half_outside -min 0   $state_read_inputs
set_output_delay {*}$half_outside -max 750 $state_read_outputs
set_output_delay {*}$half_outside -min 0   $state_read_outputs

# ============================================================================
# North ports
# ============================================================================

# Both sides register these ports, and a transfer between a lane register
# and a top register takes one core period. The lane keeps 60% of the period
# inside; 40% is left for the wire and the top's register.
set core_outside [at_mean_arrival clk_core]
set north_budget [expr {0.40 * $core_period}]

set north_inputs [get_ports {
  bm_set_ready bm_scan_valid bm_scan_index[*] bm_scan_word[*] sg_ready
  ctl_round_active ctl_stall_request ctl_abort div_sync scan_in[*]
}]
set north_outputs [get_ports {
  bm_set_valid bm_set_index[*] bm_set_mask[*] bm_scan_ready
  sg_valid sg_last sg_data[*] sg_segment[*] sg_crc[*]
  st_drained st_idle st_owned_count[*] scan_out[*]
}]
set_input_delay  {*}$core_outside -max $north_budget $north_inputs
set_input_delay  {*}$core_outside -min 0             $north_inputs
set_output_delay {*}$core_outside -max $north_budget $north_outputs
set_output_delay {*}$core_outside -min 0             $north_outputs

# The lockup latch that ends each scan chain passes its bit on the falling
# edge of clk_core, half a period before a register outside could take it.
# scan_out carries data only in shift mode, so its setup check is cut here
# and its hold check stays. The testbench assertion scan_en_low_in_func
# checks that scan_en is low whenever test_mode is low.
set_false_path -setup -to [get_ports scan_out[*]]

# ============================================================================
# Resets
# ============================================================================

# Reset pins are asynchronous at the lane's edge and enter only the first
# stage of their synchronizer. The input delay names the clock of that
# stage; a core period bounds the wire to it, with no hold relation to an
# unrelated edge.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_half 0 [get_ports rst_half_n]
set_input_delay -clock clk_qtr  0 [get_ports rst_qtr_n]

set reset_first_stages [get_pins {
  u_core_reset_sync.stage1_q_reg/D
  u_half_reset_sync.stage1_q_reg/D
  u_quarter_reset_sync.stage1_q_reg/D
}]

# Asynchronous reset pins: bounded by one core period to the first stage
set_max_delay -ignore_clock_latency $core_period \
  -from [get_ports {rst_core_n rst_half_n rst_qtr_n}] -to $reset_first_stages

# Asynchronous reset pins: no hold check against the first stage's clock
set_false_path -hold \
  -from [get_ports {rst_core_n rst_half_n rst_qtr_n}] -to $reset_first_stages
