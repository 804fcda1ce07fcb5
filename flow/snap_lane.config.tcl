# ============================================================================
# snap_lane.config.tcl  Lane partition settings by flow stage
# ============================================================================

set design_name snap_lane

# ============================================================================
# Synthesis
# ============================================================================

set rtl_files [concat \
  rtl/snap_pkg.sv \
  [lsort [glob rtl/common/*.sv]] \
  [lsort [glob rtl/lane/*.sv]]]

set synth_macros           {}
set synth_blackboxes       {}
set synth_separate_modules {crc32c_engine}
set hard_blocks            {}

# Flattened register names, as read_slang gives them
set keep_registers {
  divider_load_q
  u_divider.half_q
  u_divider.quarter_q
  u_*_reset_sync.stage1_q
  u_*_reset_sync.stage2_q
}

set abc_delay_ps 833
set abc_driver   BUFx2_ASAP7_75t_L
set abc_load_ff  3.898
# The lane's cells must fit 58% of the outline frozen at the RTL freeze
# (check_utilization, within 2 points). The settings marked "area" below
# took the repaired lane from 63.6% (pass-13) to 59.8% at global route in
# a trial at 7 threads (runs/pass-14.rst, section 2).
# Area: ABC maps without its fanout buffers (the 'buffer -c' step), which
# placement's repair replaced in any case (12 um2 at placement).
set abc_buffering 0
# Area: flops store the complement of their register, so that QN gives the
# value and no inverter follows the flop (1,439 INVx1 to 526, 56 um2 of
# the synthesized lane)
set flop_phase_inversion 1

# ============================================================================
# Constraints
# ============================================================================

set sdc_func  constraints/snap_lane.func.sdc
set sdc_shift constraints/snap_lane.shift.sdc

# ============================================================================
# Floorplan
# ============================================================================

set utilization  0.58
# Routed cell area over the floorplan's cell area (synthesized cells with
# scan flops), measured on pass-1: 2,965 / 2,697 um2 (specification 10.2.1)
set implementation_growth 1.0994
set aspect_ratio 2.0
set core_margin  1.08

# Outline frozen at the RTL freeze (pass-1's cells at 58%), which the top's
# floorplan and the locked die area follow
set frozen_die   {52.380 104.760}

# The divider, the div_sync stage and the reset synchronizers stay plain,
# and the chains' lockup latches are no part of a chain
set scan_exclude {
  divider_load_q*
  u_divider.*
  u_*_reset_sync.*
  scan_chain*_lockup*
}

# Pins run west to east in these orders, bits from 0 up
set south_pins {
  wd_valid wd_addr0 wd_addr1 wd_flop_dirty wd_stall
  sr_req_valid sr_req_segment sr_req_ready sr_rsp_valid sr_rsp_data
}
set north_west_pins {
  bm_set_valid bm_set_ready bm_set_index bm_set_mask
  bm_scan_valid bm_scan_ready bm_scan_index bm_scan_word
}
set north_middle_pins {
  scan_in clk_test rst_core_n rst_half_n clk_core rst_qtr_n div_sync
  test_mode scan_en scan_out
}
set north_east_pins {
  ctl_round_active ctl_stall_request ctl_abort st_drained st_idle st_owned_count
  sg_valid sg_ready sg_last sg_segment sg_crc sg_data
}
set pin_layers       {M3 M5}
# Pins reach 0.72 um into the die. The outer 0.45 um of each edge holding
# pins is kept free of the lane's own wiring on M2 to M5, so the lane wires
# each pin at its inner end and the top's router reaches its outer end
# through a band that holds nothing else
set pin_length       0.72
set pin_keepout      0.45
set pin_keepout_layers {M2 M3 M4 M5}
set middle_pin_pitch 0.216
set macro_halo       2.0

# ============================================================================
# Power grid
# ============================================================================

# M1 and M2 rails; M5 straps, which are the lane's supply pins. The top's
# drop at the lanes' pins runs along these straps between the top's M6
# joins, so they are 0.216 um wide where 0.12 um left the top 2 mV over
# its share.
set grid_pin_layers M5
set grid_straps {
  M5 0.216 5.4 1.35
}
set macro_grids {}

# ============================================================================
# Placement
# ============================================================================

# The global placer keeps a 4 um band along the south pins free, where the
# port nets fan out. Without it, global routing overflowed M2 and M4 in the
# south-west corner of the repaired lane (364 overflows, 106 of them there)
# and detailed routing still had 290 violations after 30 iterations.
set place_density      0.66
set place_pin_band_um  4.0
set min_routing_layer  M2
set min_clock_layer    M4
set max_routing_layer  M5
set max_clock_layer   M5
set routing_adjustment 0.25
set clock_wire_layer   M5
set port_buffer        BUFx2_ASAP7_75t_L

# Each chain takes a stripe of every clock tree in this order: down
# through clk_half, across clk_qtr at the south edge, and back up through
# clk_core to the north pins, where it ends on clk_core like the lane's
# other north outputs
set scan_chains    8
set scan_band_axis x
set scan_trees {
  half    u_half_mux.u_cell
  quarter u_quarter_mux.u_cell
  core    u_core_mux.u_cell
}

# Ports that the functional SDC holds by case analysis, with their values
set held_inputs {
  test_mode 0
  scan_en   0
}

# Clock buffers that carry the generated clocks, left as they are
set fixed_cells {
  u_*_buffer.u_cell
}

# ============================================================================
# Views for the top
# ============================================================================

set abstract_source 6_final.odb

# Routing layers that the top may not cross over the lane
set abstract_closed_layers {M1 M2 M3 M4 M5}

# ============================================================================
# Clock tree and routing
# ============================================================================

# The clock buffers are SLVT: a buffer's own delay sets most of the
# insertion, and at SS the SLVT buffers are 15% faster than LVT under the
# same load, which the block's 595 ps insertion needs
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Area: the repair's hold margin is 5 ps over the SDC's 10 ps of hold
# uncertainty, and hold repair may use the kit's two smaller delay cells.
# With 10 ps and BUFx2 only, pass-13's lane took 1,099 hold buffers (80
# um2); of the endpoints under 10 ps at FF after the tree, 576 of 922 met
# hold with their uncertainty and only wanted the margin.
set hold_margin       5
set hold_delay_cells  {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}
# Area: nets are split at 32 loads in the global-route repair (24 by
# default); slew and capacitance are repaired with their margin as before
set repair_max_fanout 32
# A gap's filler must match the threshold implant of its neighbours, so
# fillers of all three flavours are offered
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# Trees hang from the test muxes; the raw clk_core net keeps the dividers
# Clock pins buffered at the pin; at the top clk_core starts its trunk
set clock_port_buffers {clk_core clk_test}
set clock_tree_nets     {core_clock half_clock quarter_clock}
# Area and insertion: no dummy loads at the leaves (316 cells, 44 um2 in
# pass-13), and leaves of up to 30 sinks, where the builder had chosen 10
# (372 leaf buffers, 65 um2). The trees then have one level less: the
# divided trees' mean sink arrival fell from 294.4 ps (pass-13) to 278.7
# ps in the trial, and the core tree is delayed to it.
set clock_tree_options  {-dont_use_dummy_load -sink_clustering_size 30 -sink_clustering_max_diameter 50}
set clock_balance_roots {
  clk_core u_core_mux.u_cell/B2
  clk_half u_half_mux.u_cell/B2
  clk_qtr  u_quarter_mux.u_cell/B2
}
set clock_delay_buffer  BUFx4_ASAP7_75t_SL

# Shift mode keeps the functional balance: the test clock's input of each
# mux is delayed to the arrival at its functional input. Without this the
# lane's registers ran ahead of their functional timing by the core tree's
# delay buffers in shift mode, and the top's port registers missed hold by
# up to 45 ps in pass-6 (runs/pass-6.rst, section 4.3).
set test_clock_pairs {
  u_core_mux.u_cell/B2    u_core_mux.u_cell/A2
  u_half_mux.u_cell/B2    u_half_mux.u_cell/A2
  u_quarter_mux.u_cell/B2 u_quarter_mux.u_cell/A2
}

# The divider flops start the divided clocks, whose insertion sets the
# lane's (the core tree is delayed to it). Synthesis gives them its first
# flavour at x1 (DFFHQNx1, LVT), 68 ps from clock to QN at SS in pass-6;
# they are swapped for the strongest SLVT twin before placement.
set clock_source_masters {
  u_divider.half_q_reg    DFFHQNx3_ASAP7_75t_SL
  u_divider.quarter_q_reg DFFHQNx3_ASAP7_75t_SL
}
# The inverter that synthesis puts between each divider flop's QN and its
# clock buffer was INVx1 (25 ps for clk_half, 32 ps in RVT for clk_qtr at
# SS in pass-13). The divided trees set the lane's insertion, since the
# core tree is delayed to them.
set clock_path_driver_masters {
  u_half_buffer.u_cell/A    INVx3_ASAP7_75t_SL
  u_quarter_buffer.u_cell/A INVx3_ASAP7_75t_SL
}
set detached_clock_pins {}
set clock_trunk_nets    {}
set clock_trunk_options {}
set block_clock_pins    {}
set clock_source_pins   {u_*_buffer.u_cell/A u_divider.*_q_reg/QN}

# Database that the final views are written from
set final_source 6_1_eco.odb
