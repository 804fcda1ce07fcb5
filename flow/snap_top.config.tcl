# ============================================================================
# snap_top.config.tcl  Block top settings by flow stage
# ============================================================================

set design_name snap_top

# ============================================================================
# Synthesis
# ============================================================================

# The lane is hardened on its own and stays a black box here, but the
# frontend resolves every module that its source names
set rtl_files [concat \
  rtl/snap_pkg.sv \
  [lsort [glob rtl/common/*.sv]] \
  [lsort [glob rtl/top/*.sv]] \
  [lsort [glob rtl/lane/*.sv]]]

set synth_macros           {fakeram7_128x64 fakeram_256x128 fakeram_256x64}
set synth_blackboxes       {snap_lane}
set synth_separate_modules {}
set hard_blocks            {snap_lane}

# Flattened register names, as read_slang gives them
# u_round.ctl_abort_q holds one copy for each lane, which would otherwise
# be merged into one register
set keep_registers {
  u_round.ctl_abort_q
  div_sync_q
  divider_load_q
  u_divider.half_q
  u_*_reset_sync.stage1_q
  u_*_reset_sync.stage2_q
}

set abc_delay_ps 833
set abc_driver   BUFx2_ASAP7_75t_L
set abc_load_ff  3.898

# ============================================================================
# Constraints
# ============================================================================

set sdc_func  constraints/snap_top.func.sdc
set sdc_shift constraints/snap_top.shift.sdc

# ============================================================================
# Floorplan
# ============================================================================

set aspect_ratio   3.0
set core_margin    1.08
set west_margin    10.0
set lane_channel   10.0
set lane_row_y     4.0
set journal_column 100.0
set macro_halo     2.0

# The divider, the div_sync stages and the reset synchronizers stay plain,
# and the chains' lockup latches are no part of a chain
set scan_exclude {
  div_sync_q*
  divider_load_q*
  u_divider.*
  u_*_reset_sync.*
  scan_chain*_lockup*
}

# Macros by master and by the lane or slot number in their names
set lane_master        snap_lane
set lane_name          {^u_lane(\d+)$}
set bank_master        fakeram7_128x64
set bank_name          {^u_bitmap(\d+)\.u_[a-z]+(\d)\.}
set bank_gap           10.0
set journal_master     fakeram_256x128
set journal_name       {u_journal(\d)\.}
set journal_pair_gap   6.0
set header_master      fakeram_256x64
set header_gap         6.0

set pin_layers      {M3 M5}
set west_pin_layers {M4 M6}
set journal_pins    {jn_valid jn_last jn_data jn_ready}
# Pins moved to the middle of the journal row, each in its turn
set journal_middle_pins {jn_ready}

# West edge, south to north; the clocks sit just above the lane row, where
# the clk_core spine leaves for the lanes
set west_pins {
  clk_core clk_test div_sync rst_core_n rst_half_n rst_qtr_n
  test_mode scan_en scan_in scan_out
  axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
  axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr
  axi_rvalid axi_rready axi_rdata axi_rresp
}

# ============================================================================
# Power grid
# ============================================================================

# M1 and M2 rails, M5 to M7 straps; M7 carries the feed points
# M6 and M7 straps are the widest of the kit's width table, because the
# 7 mA spreading out of each feed point sets the top's drop, and the M5
# straps are the joins to the journal memories' M4 pins. M7 repeats every
# 2.16 um for each net, where the top's signals use few of its tracks.
# On pass-7's routed top 11.4 of the worst VDD pin's 14.1 mV were in the
# M6 and M7 mesh, between two feed points of the last column
# (scripts/ir_layers.py); the worst VSS pins lay in the band above the
# lanes, which M5 alone crosses at full width. M5 is 0.216 um there, the
# next width of the kit's table, as the lanes' own straps: it adds about a
# tenth to the mesh's vertical conductance and doubles the band's.
set grid_pin_layers M7
set grid_straps {
  M5 0.216 2.7  0.675
  M7 0.544 2.16 1.08
}

# M6 by row band, offsets being the first strap's centre above the core's
# lower edge. The band between the lanes' upper edge (y 108.76) and the
# bitmap memories (y 118.75) carries most of the top's horizontal wires,
# so M6 there is one 0.16 um pair every 5.4 um. These still join the band's
# M5 straps to M7, because an empty band leaves its cells fed only along
# M5. The bitmap row holds a row of feed points and keeps the full M6.
set grid_strap_bands {
  M6 0.544 2.7  1.35   39
  M6 0.16  5.4  106.65 2
  M6 0.544 2.7  118.8  0
}
set macro_grids {
  fakeram* {{M4 M5}}
  snap_lane {{M5 M6}}
}
set feed_pitch 50.0

# ============================================================================
# Placement
# ============================================================================

set place_density      0.60
set min_routing_layer  M2
set max_routing_layer  M7

# The power grid takes half of the M6 tracks outside the band above the
# lanes and two thirds of the M7 tracks, which the router already counts
# as blocked; a further 25% on every layer left the top's
# global route 50 rounds of overflow removal and made each net that the
# repair touched as slow to route again, where the routed usage stays below
# 20% on every layer
set routing_adjustment 0.15
set repair_on_placement 1

# The clock nets route without the tree builder's non-default rule: with
# it, the router gave the rule up on the three core-clock spine nets after
# a round of 50 overflow iterations each, and then stopped on GRT-0183 in
# the route after the repair (pass-14, runs 2 and 3)
set clock_ndr_off 1

# Repair on placement estimates left 1,390 pins over the 320 ps slew limit
# on pass-4's global route, median 359 ps, from nets that detour in the band
# above the lanes: slew and capacitance are repaired with 30% to spare
set repair_margin 30
set slew_buffer   BUFx6f_ASAP7_75t_L
# The slew step at global route buffers every net over 85% of the limit on
# the global routes' estimates, for the coupling and vias that the routed
# extraction adds
set slew_step_margin 15
set slew_step_rounds 2
# Pass-7's routed top broke the slew limit on collection-tree nets of
# 140 um between pins, which the global router left on M2 and M3 in the
# band above the lanes: at ASAP7's lower-metal resistance such a wire
# reads 380 to 490 ps behind a BUFx6f. The placement and global-route
# repairs split every wire longer than 100 um, which on pass-7's final
# layout were 764 nets.
set max_wire_length 100
# The lanes' views time their divided-clock reset pins with one input slew
set block_pin_buffers {u_lane*/rst_half_n u_lane*/rst_qtr_n}

# The global router gives the clock nets that clock no register directly
# (the spines and the upper levels of the trees) M6 and M7, and the
# estimates before routing give them M6's resistance, 40% below M5's. The
# leaf nets into registers, memories and the lanes' clock pins stay on the
# signal layers.
set min_clock_layer    M6
set max_clock_layer    M7
set clock_wire_layer   M6
set port_buffer        BUFx2_ASAP7_75t_L
# The inputs that run straight into the lanes' pins missed hold on pass-7's
# routed top, in shift mode by up to 20.2 ps at FF and 10.2 ps at TT (the
# lanes' registers take clk_test about 50 ps after the top's mean arrival,
# from which the budgets count) and in the functional mode by up to 6.0 ps
# at FF: 617 of the 621 endpoints under hold at FF. A hold buffer of the
# slowest flavour in place of the port buffer adds about 27 ps at FF and
# 60 ps at SS to these paths, whose setup is multicycle in the functional
# mode and timed at the 10 ns test period in shift. The lanes' pins lie
# 4 um from the die edge, where hold buffers beside them crowded the strip
# and stalled the global route of pass-7's first top (section 4.1 of its
# record); the port buffer adds no cell.
set block_input_buffer HB4xp67_ASAP7_75t_R
# sr*_rsp_valid keeps its plain buffer: it had 60 to 69 ps of setup at SS
# on pass-7's routed top (every other input here 370 ps or more, and at
# least 17 ps of hold in every mode), and a first placement of this pass
# with the delay cell on it missed setup there by 30 ps after the tree.
set block_input_ports {
  wd*_valid* wd*_addr0* wd*_addr1* wd*_flop_dirty*
  sr*_req_ready sr*_rsp_data* scan_in*
}
# sr*_rsp_valid takes a fast port buffer instead. In flat timing of
# pass-8's layout, its paths into the lanes' read buffers missed setup at
# SS by up to 14.8 ps in five lanes (the lane's 830 ps budget counts from
# its own pin, and the top's port buffer, a BUFx2 LVT at 61.8 ps, comes on
# top of it), while sign-off of the top read 31.9 to 62.4 ps of setup there
# from the lane's view; hold at FF had 12.9 ps (shift) and 31.9 ps (func)
# at the least. An SLVT BUFx4f, faster at every corner, drives the pin.
set fast_input_buffer BUFx4f_ASAP7_75t_SL
set fast_input_ports  {sr*_rsp_valid}

# The top's segment of each chain leaves lane 7 westwards through a band
# of the clk_core tree and ends on the clk_half registers of the register
# port, beside the west pins
set scan_chains    8
set scan_band_axis y
set scan_trees {
  core u_core_mux.u_cell
  half u_half_mux.u_cell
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
# Clock tree and routing
# ============================================================================

# The clock buffers are SLVT: a buffer's own delay sets most of the
# insertion, and at SS the SLVT buffers are 15% faster than LVT under the
# same load, which the block's 595 ps insertion needs
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set hold_margin       10

# The kit's delay cells, barred with the other fractional drives, are freed
# for hold repair: the SRAM inputs need 50 ps of hold at every corner and
# the fast corner put 2,300 endpoints under hold, which plain buffers met
# with 12,000 cells
set hold_delay_cells  {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# A gap's filler must match the threshold implant of its neighbours, so
# fillers of all three flavours are offered
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# Database that the final views are written from
set final_source 6_1_eco.odb

# ============================================================================
# Clock trees
# ============================================================================

# The top's own trees hang from its test muxes, built by the tree builder.
# With its own spacing the builder put 10 to 11 buffers on every path of the
# core tree, 403 ps from the mux on pass-3's placement; buffers 100 um apart
# on the long segments give 5 to 6 and 312 ps.
set clock_port_buffers  {}
set clock_tree_nets     {core_clock half_clock}
set clock_tree_options  {-distance_between_buffers 100}
set clock_trunk_nets    {}
set clock_trunk_options {}

# clk_core and clk_test each get a placed spine on the row band above the
# lanes: both reach every lane's pins through the same buffers and wire,
# and the test muxes and the divider take the run's nearest buffer
set spine_repeater BUFx16f_ASAP7_75t_SL
set spine_centre   BUFx24_ASAP7_75t_SL
set spine_leaf     BUFx12_ASAP7_75t_SL
set spine_tap      BUFx4_ASAP7_75t_SL
set spine_segment  130.0
set clock_spines {
  clk_core {u_lane*/clk_core} {u_core_mux.u_cell/B2 u_divider.half_q_reg/CLK} 112.05
  clk_test {u_lane*/clk_test} {u_core_mux.u_cell/A2 u_half_mux.u_cell/A2}     112.86
}
# Each tap buffer stands beside its run buffer, this many rows off the run
# (away from the other spine), and drives the wire to its pin itself
set spine_tap_rows {clk_core -1 clk_test 1}
# The divider takes its clock from the run buffer that feeds the core
# tree's mux, not from the run buffer nearest to it, and the half tree's
# test input likewise. From the run's first buffer (pass-11) the divider's
# clock had 173 ps of spine fewer in common with the core tree and eight
# BUFx4 delay buffers in their place: a chain of cells with no wire, whose
# delay shrinks more at FF than the core tree's wire-laden stages, and the
# top's clk_half to clk_core crossing read 48.5 ps of skew at SS and 97.1
# ps at FF (80). Sharing the spine leaves only the branches below the
# centre to differ.
set spine_shared_taps {
  u_divider.half_q_reg/CLK u_core_mux.u_cell/B2
  u_half_mux.u_cell/A2     u_core_mux.u_cell/A2
}

# The divided tree is delayed ahead of its divider's clock pin, not after
# the divider: the divider's phase outputs are data into the clk_core
# registers, and the spine's root beside the pin would have the divider
# launch them 500 ps before the registers' clock
set clock_balance_roots {
  clk_core u_core_mux.u_cell/B2
  clk_half u_divider.half_q_reg/CLK
}
set clock_delay_buffer  BUFx4_ASAP7_75t_SL
# Each delay buffer ahead of a mux or a lane pin adds 25 to 30 ps here, and
# a step is taken only where it lands nearer the target
set clock_balance_step  30.0

# Shift mode keeps the functional balance: each test-clock pin is delayed
# to its functional twin's arrival
set test_clock_pairs {
  u_lane*/clk_core     u_lane*/clk_test
  u_core_mux.u_cell/B2 u_core_mux.u_cell/A2
  u_half_mux.u_cell/B2 u_half_mux.u_cell/A2
}
set clock_source_pins   {u_*_buffer.u_cell/A u_divider.*_q_reg/QN}

# Synthesis gives the divider flop and the inverter behind it RVT at x1:
# 166 ps from the divider's clock to the inverter's output at SS in
# pass-11, a delay that shrinks more at FF than the SLVT clock tree's.
# Both take SLVT cells of greater drive once the trees are built.
set clock_path_masters        {u_divider.half_q_reg DFFHQNx3_ASAP7_75t_SL}
set clock_path_driver_masters {u_half_buffer.u_cell/A INVx3_ASAP7_75t_SL}
set detached_clock_pins {u_bitmap*.u_bank*.u_macro/clk u_journal_buffer.u_*.u_macro/clk}

# The memories' clock pins hang on the register tree's leaves after the
# tree is built, and pass-3's routed top missed hold at FF by 8.4 ps at 23
# bitmap address pins before its ECO, with the flow's 10 ps of margin over
# the 10 ps of hold uncertainty: the FF hold repair gives those pins 15 ps
# more (uncertainty in ps, set on the memories' clock pins)
# The round controller's command register takes the divider's phase from
# a flop ahead of the core tree, 250 ps earlier than its own clock at FF.
# Pass-7 repaired those paths to 36 ps of hold slack on placement
# estimates at FF; routed, the capture clock came 29 ps later and the data
# 25 ps earlier, and hold missed by 16.1 ps. Their repair takes 70 ps of
# hold uncertainty, which covers that 52 ps and keeps the flow's margin.
set hold_pin_uncertainty {
  u_bitmap*.u_bank*.u_macro/clk     25
  u_journal_buffer.u_*.u_macro/clk  25
  u_round.command_q*_reg/CLK        70
}
set block_clock_pins    {u_lane*/clk_core}

# Pass-6's routed top missed hold at FF by 26.3 ps at its clk_half to
# clk_core crossing, whose skew grew from 46.0 ps at SS to 82.5 ps at FF:
# the delay buffers ahead of the divider shrink more at FF than the wire
# of the clk_core spine and tree. The repair at TT and FF takes 40 ps of
# hold uncertainty on that crossing (launching clock, capturing clock, ps).
set hold_crossing_uncertainty {
  clk_half clk_core 40
}
