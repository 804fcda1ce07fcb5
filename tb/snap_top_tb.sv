// ============================================================================
// snap_top_tb.sv  Self-checking testbench of the Prairie-SNAP top
// ============================================================================

module snap_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import snap_pkg::*;
  import snap_model_pkg::*;

  // ==========================================================================
  // Registers, responses and bench limits
  // ==========================================================================

  localparam logic [11:0] CONTROL          = 12'h000;
  localparam logic [11:0] STATUS           = 12'h004;
  localparam logic [11:0] ROUND            = 12'h008;
  localparam logic [11:0] SEGMENT_COUNT    = 12'h00C;
  localparam logic [11:0] RECORD_COUNT     = 12'h010;
  localparam logic [11:0] STALL_CYCLES     = 12'h014;
  localparam logic [11:0] ROUNDS_DONE      = 12'h018;

  localparam logic [31:0] START_PRECOPY    = 32'h1;
  localparam logic [31:0] START_CLOSING    = 32'h2;
  localparam logic [31:0] ABORT            = 32'h4;

  localparam int          ST_ROUND_ACTIVE  = 0;
  localparam int          ST_CLOSING       = 1;
  localparam int          ST_INIT_BUSY     = 2;
  localparam int          ST_CORE_RESET    = 3;
  localparam int          ST_ABORTED       = 4;
  localparam int          ST_STALL         = 5;
  localparam int          ST_REJECTED      = 6;
  localparam int          ST_IDLE_LSB      = 8;

  localparam logic [1:0]  OKAY             = 2'b00;
  localparam logic [1:0]  SLVERR           = 2'b10;

  localparam int          HOOK_NONE        = 0;
  localparam int          HOOK_PRECOPY     = 1;
  localparam int          HOOK_CLOSING     = 2;
  localparam int          HOOK_ABORT       = 3;

  localparam int          PIN_RESETS       = 0;
  localparam int          PIN_DIV_SYNC     = 1;
  localparam int          PIN_JN_READY     = 2;

  localparam int          PATTERN_RANDOM   = 0;
  localparam int          PATTERN_BANK     = 1;
  localparam int          PATTERN_FRESH    = 2;
  localparam int          PATTERN_SPREAD   = 3;
  localparam int          PATTERN_RUN      = 4;

  // Largest accepted read-buffer depth, which bounds the
  // requests outstanding on a state-read port
  localparam int          REQUESTS_MAX     = 4;

  // Minimum reset lengths, in clk_core cycles
  localparam int          CORE_RESET_MIN   = 16;
  localparam int          HALF_RESET_MIN   = 2 * 8;
  localparam int          QTR_RESET_MIN    = 4 * 4;

  // An abort reaches the lanes once the scanner has stopped. Its last
  // read-and-clear and the write-back of an offered word each wait at most
  // eight bank cycles and the round controller settles for four, about 32
  // core cycles with the crossings. Twice that after the CONTROL write is
  // taken, no lane may offer a new read.
  localparam int          ABORT_REACH      = 64;

  localparam longint      FULL_ROUND       = 1_200_000;
  localparam longint      SHORT_ROUND      = 60_000;
  localparam longint      FAR              = 64'h0FFF_FFFF_FFFF_FFFF;
  localparam int          ERROR_LIMIT      = 25;
  localparam int          REPORT_LIMIT     = 8;

  // Gather rate at depth 2: steps of two consecutive segments in each busy lane
  localparam int          GATHER_STEPS     = 1000;

  // A clean pass of about 256 core cycles, plus 64 for step settles, flush and poll
  localparam int          SCAN_ROUND_LIMIT = 256 + 64;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic                        clk_core;
  logic                        clk_test;
  logic                        div_sync;
  logic                        rst_core_n;
  logic                        rst_half_n;
  logic                        rst_qtr_n;
  logic                        test_mode;
  logic                        scan_en;
  logic [SCAN_CHAINS-1:0]      scan_in;
  logic [SCAN_CHAINS-1:0]      scan_out;

  logic [1:0]                  wd_valid       [LANES];
  logic [WRITE_ADDR_BITS-1:0]  wd_addr0       [LANES];
  logic [WRITE_ADDR_BITS-1:0]  wd_addr1       [LANES];
  logic [FLOP_GROUPS-1:0]      wd_flop_dirty  [LANES];
  logic                        wd_stall       [LANES];
  logic                        sr_req_valid   [LANES];
  logic [SEGMENT_BITS-1:0]     sr_req_segment [LANES];
  logic                        sr_req_ready   [LANES];
  logic                        sr_rsp_valid   [LANES];
  logic [BEAT_BITS-1:0]        sr_rsp_data    [LANES];

  logic                        jn_valid;
  logic                        jn_last;
  logic [BEAT_BITS-1:0]        jn_data;
  logic                        jn_ready;

  logic                        axi_awvalid;
  logic                        axi_awready;
  logic [AXI_ADDR_BITS-1:0]    axi_awaddr;
  logic                        axi_wvalid;
  logic                        axi_wready;
  logic [AXI_DATA_BITS-1:0]    axi_wdata;
  logic [3:0]                  axi_wstrb;
  logic                        axi_bvalid;
  logic                        axi_bready;
  logic [1:0]                  axi_bresp;
  logic                        axi_arvalid;
  logic                        axi_arready;
  logic [AXI_ADDR_BITS-1:0]    axi_araddr;
  logic                        axi_rvalid;
  logic                        axi_rready;
  logic [AXI_DATA_BITS-1:0]    axi_rdata;
  logic [1:0]                  axi_rresp;

  snap_top dut (
    .clk_core           (clk_core),
    .clk_test           (clk_test),
    .div_sync           (div_sync),
    .rst_core_n         (rst_core_n),
    .rst_half_n         (rst_half_n),
    .rst_qtr_n          (rst_qtr_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    // Lane 0
    .wd0_valid          (wd_valid[0]),
    .wd0_addr0          (wd_addr0[0]),
    .wd0_addr1          (wd_addr1[0]),
    .wd0_flop_dirty     (wd_flop_dirty[0]),
    .wd0_stall          (wd_stall[0]),
    .sr0_req_valid      (sr_req_valid[0]),
    .sr0_req_segment    (sr_req_segment[0]),
    .sr0_req_ready      (sr_req_ready[0]),
    .sr0_rsp_valid      (sr_rsp_valid[0]),
    .sr0_rsp_data       (sr_rsp_data[0]),
    // Lane 1
    .wd1_valid          (wd_valid[1]),
    .wd1_addr0          (wd_addr0[1]),
    .wd1_addr1          (wd_addr1[1]),
    .wd1_flop_dirty     (wd_flop_dirty[1]),
    .wd1_stall          (wd_stall[1]),
    .sr1_req_valid      (sr_req_valid[1]),
    .sr1_req_segment    (sr_req_segment[1]),
    .sr1_req_ready      (sr_req_ready[1]),
    .sr1_rsp_valid      (sr_rsp_valid[1]),
    .sr1_rsp_data       (sr_rsp_data[1]),
    // Lane 2
    .wd2_valid          (wd_valid[2]),
    .wd2_addr0          (wd_addr0[2]),
    .wd2_addr1          (wd_addr1[2]),
    .wd2_flop_dirty     (wd_flop_dirty[2]),
    .wd2_stall          (wd_stall[2]),
    .sr2_req_valid      (sr_req_valid[2]),
    .sr2_req_segment    (sr_req_segment[2]),
    .sr2_req_ready      (sr_req_ready[2]),
    .sr2_rsp_valid      (sr_rsp_valid[2]),
    .sr2_rsp_data       (sr_rsp_data[2]),
    // Lane 3
    .wd3_valid          (wd_valid[3]),
    .wd3_addr0          (wd_addr0[3]),
    .wd3_addr1          (wd_addr1[3]),
    .wd3_flop_dirty     (wd_flop_dirty[3]),
    .wd3_stall          (wd_stall[3]),
    .sr3_req_valid      (sr_req_valid[3]),
    .sr3_req_segment    (sr_req_segment[3]),
    .sr3_req_ready      (sr_req_ready[3]),
    .sr3_rsp_valid      (sr_rsp_valid[3]),
    .sr3_rsp_data       (sr_rsp_data[3]),
    // Lane 4
    .wd4_valid          (wd_valid[4]),
    .wd4_addr0          (wd_addr0[4]),
    .wd4_addr1          (wd_addr1[4]),
    .wd4_flop_dirty     (wd_flop_dirty[4]),
    .wd4_stall          (wd_stall[4]),
    .sr4_req_valid      (sr_req_valid[4]),
    .sr4_req_segment    (sr_req_segment[4]),
    .sr4_req_ready      (sr_req_ready[4]),
    .sr4_rsp_valid      (sr_rsp_valid[4]),
    .sr4_rsp_data       (sr_rsp_data[4]),
    // Lane 5
    .wd5_valid          (wd_valid[5]),
    .wd5_addr0          (wd_addr0[5]),
    .wd5_addr1          (wd_addr1[5]),
    .wd5_flop_dirty     (wd_flop_dirty[5]),
    .wd5_stall          (wd_stall[5]),
    .sr5_req_valid      (sr_req_valid[5]),
    .sr5_req_segment    (sr_req_segment[5]),
    .sr5_req_ready      (sr_req_ready[5]),
    .sr5_rsp_valid      (sr_rsp_valid[5]),
    .sr5_rsp_data       (sr_rsp_data[5]),
    // Lane 6
    .wd6_valid          (wd_valid[6]),
    .wd6_addr0          (wd_addr0[6]),
    .wd6_addr1          (wd_addr1[6]),
    .wd6_flop_dirty     (wd_flop_dirty[6]),
    .wd6_stall          (wd_stall[6]),
    .sr6_req_valid      (sr_req_valid[6]),
    .sr6_req_segment    (sr_req_segment[6]),
    .sr6_req_ready      (sr_req_ready[6]),
    .sr6_rsp_valid      (sr_rsp_valid[6]),
    .sr6_rsp_data       (sr_rsp_data[6]),
    // Lane 7
    .wd7_valid          (wd_valid[7]),
    .wd7_addr0          (wd_addr0[7]),
    .wd7_addr1          (wd_addr1[7]),
    .wd7_flop_dirty     (wd_flop_dirty[7]),
    .wd7_stall          (wd_stall[7]),
    .sr7_req_valid      (sr_req_valid[7]),
    .sr7_req_segment    (sr_req_segment[7]),
    .sr7_req_ready      (sr_req_ready[7]),
    .sr7_rsp_valid      (sr_rsp_valid[7]),
    .sr7_rsp_data       (sr_rsp_data[7]),
    // Journal
    .jn_valid           (jn_valid),
    .jn_last            (jn_last),
    .jn_data            (jn_data),
    .jn_ready           (jn_ready),
    // Register port
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  snap_scoreboard              board;
  journal_sink                 sink;

  string                       test_name;
  real                         period_ns;
  longint unsigned             rng_state;
  int                          errors;
  bit                          finished;

  // Time base and the bench's own divider
  longint                      cycle;
  longint                      half_count;
  longint                      last_qtr_edge;
  logic                        sync_first;
  logic                        sync_second;
  logic                        divider_load;
  logic                        half_q;
  logic                        qtr_q;
  logic                        qtr_next;
  bit                          half_tick;
  bit                          qtr_tick;
  bit                          half_tick_previous;
  bit                          qtr_tick_previous;

  // Check enables
  bit                          phase_armed;
  bit                          outputs_armed;

  // Reset pins, as the first core edges that sampled each pin low and high
  longint                      core_low_edge;
  longint                      core_high_edge;
  longint                      half_low_edge;
  longint                      half_high_edge;
  longint                      qtr_low_edge;
  longint                      qtr_high_edge;
  int                          half_reset_events;

  // Journal sink
  bit                          jn_fire;
  logic [BEAT_BITS-1:0]        jn_data_seen;
  logic                        jn_last_seen;
  logic                        jn_valid_before;
  logic                        jn_last_before;
  logic                        jn_ready_before;
  logic [BEAT_BITS-1:0]        jn_data_before;
  int                          jn_ready_percent;
  int                          jn_force;
  int                          record_wait;
  longint                      segments_total;
  bit                          measure_armed;
  longint                      measure_first;
  longint                      measure_last;
  longint                      measure_start_cycle;
  longint                      measure_end_cycle;
  realtime                     measure_start_time;
  realtime                     measure_end_time;
  bit                          header_armed;
  longint                      header_first;
  longint                      header_last;
  longint                      header_start_cycle;
  longint                      header_end_cycle;
  longint                      header_start_count;
  longint                      header_end_count;

  // State-read responders
  typedef struct {
    longint               index;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  beat_t                       beat_queue      [LANES][$];
  longint                      last_beat_index [LANES];
  bit                          sr_fire         [LANES];
  logic [SEGMENT_BITS-1:0]     sr_fire_segment [LANES];
  logic                        sr_valid_before [LANES];
  bit                          sr_waiting      [LANES];
  bit                          sr_fired_before [LANES];
  logic [SEGMENT_BITS-1:0]     sr_held_segment [LANES];
  int                          latency_min;
  int                          latency_max;
  int                          gap_percent;
  int                          sr_ready_percent;

  // Write-detect drivers
  typedef struct {
    int write_percent;
    int flop_percent;
    int hot_words;
    int hot_bits;
    int pattern;
  } traffic_t;

  traffic_t                    traffic         [LANES];
  bit                          traffic_on;
  int                          stall_count     [LANES];
  bit                          stall_at_edge   [LANES];
  logic                        stall_before    [LANES];
  bit                          hold_armed      [LANES];
  bit                          hold_active     [LANES];
  bit                          stall_in_round  [LANES];
  bit                          report_pending  [LANES];
  logic [1:0]                  report_valid    [LANES];
  logic [WRITE_ADDR_BITS-1:0]  report_addr0    [LANES];
  logic [WRITE_ADDR_BITS-1:0]  report_addr1    [LANES];
  logic [FLOP_GROUPS-1:0]      report_flop     [LANES];
  longint                      step_count      [LANES];
  longint                      fresh_count     [LANES];
  longint                      run_count       [LANES];
  int                          run_lanes;
  bit                          oneshot_armed   [LANES];
  bit                          oneshot_last    [LANES];
  logic [1:0]                  oneshot_valid   [LANES];
  logic [WRITE_ADDR_BITS-1:0]  oneshot_addr0   [LANES];
  logic [WRITE_ADDR_BITS-1:0]  oneshot_addr1   [LANES];
  logic [FLOP_GROUPS-1:0]      oneshot_flop    [LANES];
  longint                      oneshot_launch  [LANES];
  bit                          stall_window;
  longint                      stall_edges     [LANES];
  longint                      window_edges    [LANES];

  // Register port master
  bit                          aw_fire;
  bit                          w_fire;
  bit                          b_fire;
  bit                          ar_fire;
  bit                          r_fire;
  logic [1:0]                  bresp_seen;
  logic [1:0]                  rresp_seen;
  logic [AXI_DATA_BITS-1:0]    rdata_seen;
  bit                          write_outstanding;
  bit                          read_outstanding;
  logic                        bvalid_before;
  logic                        rvalid_before;
  logic [1:0]                  bresp_before;
  logic [1:0]                  rresp_before;
  logic [AXI_DATA_BITS-1:0]    rdata_before;
  bit                          b_fire_before;
  bit                          r_fire_before;
  logic [4:0]                  axi_outputs_before;
  bit                          aw_blocked;
  bit                          w_blocked;
  bit                          ar_blocked;
  bit                          axi_eager;
  longint                      write_b_cycle;
  longint                      read_r_cycle;

  // Rounds
  bit                          round_running;
  bit                          round_closing;
  bit                          round_disturbed;
  bit                          round_aborted;
  longint                      round_accept;
  longint                      abort_accept;
  bit                          abort_must_take;
  int                          round_serial;
  bit                          round_number_known;
  int                          round_number;
  longint                      rounds_done_expected;
  longint                      stall_register_last;
  int                          cutoff_margin;
  int                          flop_margin;
  bit                          flop_exempt;

  // ==========================================================================
  // Random numbers, messages and the end of a run
  // ==========================================================================

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [FLOP_GROUPS-1:0] random_flops();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d time %0.3f ns: %s", cycle, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("note cycle %0d time %0.3f ns: %s", cycle, $realtime, text);
  endfunction

  function automatic void drain_model_errors();
    while (board.errors.size() > 0) begin
      fail(board.errors.pop_front());
    end
  endfunction

  task automatic end_test();
    repeat (64) @(negedge clk_core);
    drain_model_errors();
    if (sink.in_record) begin
      fail("a started journal record never finished");
    end
    $display("summary: test %s, %0d core cycles, %0d segments and %0d records journaled, %0d writes reported, %0d errors",
             test_name, cycle, segments_total, sink.records, board.write_count, errors);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clock, watchdog and the bench's divider
  // ==========================================================================

  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    longint watchdog_cycles;
    watchdog_cycles = 2_500_000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    #1;
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // A divided clock rises on the core edge where its counter bit goes high.
  // div_sync passes two core registers, so a pulse sampled on edge S loads
  // phase 0 on edge S+2, as in the block's dividers.
  function automatic void divider_edge();
    divider_load = sync_second;
    sync_second = sync_first;
    sync_first = div_sync;
    half_tick_previous = half_tick;
    qtr_tick_previous = qtr_tick;
    if (divider_load) begin
      half_tick = !half_q;
      qtr_tick = !qtr_q;
      half_q = 1'b1;
      qtr_q = 1'b1;
    end else begin
      qtr_next = qtr_q ^ !half_q;
      half_tick = !half_q;
      qtr_tick = qtr_next && !qtr_q;
      half_q = !half_q;
      qtr_q = qtr_next;
    end
    cycle++;
    if (half_tick) begin
      half_count++;
    end
    if (qtr_tick) begin
      last_qtr_edge = cycle;
    end
  endfunction

  function automatic bit inside_reset(longint after, longint low_edge, longint high_edge, int from, int to);
    return low_edge > 0 && after >= low_edge + longint'(from) && after <= high_edge + longint'(to);
  endfunction

  function automatic bit half_reset_near(longint after);
    return inside_reset(after, half_low_edge, half_high_edge, 0, 4) ||
           inside_reset(after, core_low_edge, core_high_edge, 0, 8);
  endfunction

  // ==========================================================================
  // Port sampling and assertions, on every core edge before it acts
  // ==========================================================================

  always @(posedge clk_core) begin
    divider_edge();
    sample_ports();
    check_ports();
  end

  function automatic void sample_ports();
    jn_fire = jn_valid && jn_ready;
    jn_data_seen = jn_data;
    jn_last_seen = jn_last;
    if (half_tick) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sr_fire[lane] = sr_req_valid[lane] && sr_req_ready[lane];
        sr_fire_segment[lane] = sr_req_segment[lane];
      end
      aw_fire = axi_awvalid && axi_awready;
      w_fire = axi_wvalid && axi_wready;
      b_fire = axi_bvalid && axi_bready;
      ar_fire = axi_arvalid && axi_arready;
      r_fire = axi_rvalid && axi_rready;
      bresp_seen = axi_bresp;
      rresp_seen = axi_rresp;
      rdata_seen = axi_rdata;
    end
    if (qtr_tick) begin
      for (int lane = 0; lane < LANES; lane++) begin
        stall_at_edge[lane] = wd_stall[lane];
      end
    end
  endfunction

  function automatic void check_ports();
    longint after;
    after = cycle - 1;

    // No unknown control output once the first reset is over
    if (outputs_armed) begin
      if ($isunknown({jn_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
        fail("unknown value on a journal or register-port control output");
      end
      if (jn_valid && $isunknown({jn_last, jn_data})) begin
        fail("unknown jn_last or jn_data while jn_valid is high");
      end
      if ((axi_bvalid && $isunknown(axi_bresp)) || (axi_rvalid && $isunknown({axi_rresp, axi_rdata}))) begin
        fail("unknown response on the register port");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if ($isunknown({wd_stall[lane], sr_req_valid[lane]})) begin
          fail($sformatf("unknown wd%0d_stall or sr%0d_req_valid", lane, lane));
        end
        if (sr_req_valid[lane] && $isunknown(sr_req_segment[lane])) begin
          fail($sformatf("unknown sr%0d_req_segment with a request", lane));
        end
      end
    end

    if (phase_armed) begin

      // Journal beat held until accepted
      if (jn_valid_before && !jn_ready_before && !inside_reset(after, core_low_edge, core_high_edge, 0, 3)) begin
        if (!jn_valid || jn_data !== jn_data_before || jn_last !== jn_last_before) begin
          fail("jn_valid, jn_last or jn_data changed before the beat was accepted");
        end
      end

      // No transfer offered or accepted while the logic behind a port is in reset
      if (inside_reset(after, core_low_edge, core_high_edge, 5, 1) && jn_valid) begin
        fail("jn_valid high while the core side is in reset");
      end
      if (inside_reset(after, half_low_edge, half_high_edge, 8, 2) &&
          (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail("register port ready or valid high while rst_half_n holds it in reset");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if ((inside_reset(after, core_low_edge, core_high_edge, 8, 2) ||
             inside_reset(after, half_low_edge, half_high_edge, 8, 2 * (SR_MAX_LATENCY + 1))) &&
            sr_req_valid[lane]) begin
          fail($sformatf("sr%0d_req_valid high during a reset of the gather or its quiet time after rst_half_n", lane));
        end
        if (inside_reset(after, qtr_low_edge, qtr_high_edge, 16, 6) && !wd_stall[lane]) begin
          fail($sformatf("wd%0d_stall low while rst_qtr_n holds the stall logic in reset", lane));
        end
        if (inside_reset(after, core_low_edge, core_high_edge, 10, 1) && !wd_stall[lane]) begin
          fail($sformatf("wd%0d_stall low while the lane's core side is in reset", lane));
        end

        // Divided-clock outputs move only on their own clock's edges
        if (sr_req_valid[lane] !== sr_valid_before[lane] && !half_tick_previous) begin
          fail($sformatf("sr%0d_req_valid changed on a core edge that is not a clk_half edge", lane));
        end
        if (wd_stall[lane] !== stall_before[lane] && !qtr_tick_previous) begin
          fail($sformatf("wd%0d_stall changed on a core edge that is not a clk_qtr edge", lane));
        end

        // A request is held until the cluster takes it
        if (half_tick) begin
          if (sr_waiting[lane] && !half_reset_near(after) &&
              (!sr_req_valid[lane] || sr_req_segment[lane] !== sr_held_segment[lane])) begin
            fail($sformatf("sr%0d request for segment %0d withdrawn or changed before it was accepted",
                           lane, sr_held_segment[lane]));
          end

          // After an abort the lanes return what they own and read nothing
          if (sr_req_valid[lane] && !sr_waiting[lane] && abort_accept >= 0 &&
              after > abort_accept + longint'(ABORT_REACH)) begin
            fail($sformatf("sr%0d offers a request for segment %0d %0d core cycles after an abort was taken",
                           lane, sr_req_segment[lane], after - abort_accept));
          end
          sr_waiting[lane] = sr_req_valid[lane] && !sr_req_ready[lane];
          sr_held_segment[lane] = sr_req_segment[lane];

          // A new request at most every second clk_half edge
          if (sr_fired_before[lane] && sr_req_valid[lane]) begin
            fail($sformatf("sr%0d offers a request on the clk_half edge right after a transfer", lane));
          end
          sr_fired_before[lane] = sr_fire[lane];
        end
      end

      // Register-port outputs are clk_half registers
      if (!half_tick_previous &&
          {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== axi_outputs_before) begin
        fail("a register-port ready or valid changed on a core edge that is not a clk_half edge");
      end

      // Register-port responses follow the handshake rules
      if (half_tick && !inside_reset(after, half_low_edge, half_high_edge, 0, 3)) begin
        if (bvalid_before && !b_fire_before && (!axi_bvalid || axi_bresp !== bresp_before)) begin
          fail("axi_bvalid or axi_bresp changed before the response was accepted");
        end
        if (rvalid_before && !r_fire_before && (!axi_rvalid || axi_rresp !== rresp_before || axi_rdata !== rdata_before)) begin
          fail("axi_rvalid, axi_rresp or axi_rdata changed before the response was accepted");
        end
        if (axi_bvalid && !write_outstanding) begin
          fail("axi_bvalid without a write awaiting its response");
        end
        if (axi_rvalid && !read_outstanding) begin
          fail("axi_rvalid without a read awaiting its data");
        end

        // One write and one read in progress at a time
        if ((aw_blocked && axi_awready) || (w_blocked && axi_wready)) begin
          fail("axi_awready or axi_wready high between its transfer and the B transfer");
        end
        if (ar_blocked && axi_arready) begin
          fail("axi_arready high between the AR transfer and the R transfer");
        end
      end
    end

    if (half_tick) begin
      aw_blocked = (aw_blocked || aw_fire) && !b_fire && !inside_reset(after, half_low_edge, half_high_edge, 0, 2);
      w_blocked = (w_blocked || w_fire) && !b_fire && !inside_reset(after, half_low_edge, half_high_edge, 0, 2);
      ar_blocked = (ar_blocked || ar_fire) && !r_fire && !inside_reset(after, half_low_edge, half_high_edge, 0, 2);
      bvalid_before = axi_bvalid;
      rvalid_before = axi_rvalid;
      bresp_before = axi_bresp;
      rresp_before = axi_rresp;
      rdata_before = axi_rdata;
      b_fire_before = b_fire;
      r_fire_before = r_fire;
    end
    axi_outputs_before = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
    jn_valid_before = jn_valid;
    jn_last_before = jn_last;
    jn_data_before = jn_data;
    jn_ready_before = jn_ready;
    for (int lane = 0; lane < LANES; lane++) begin
      sr_valid_before[lane] = sr_req_valid[lane];
      stall_before[lane] = wd_stall[lane];
    end
  endfunction

  // ==========================================================================
  // Functional mode pins
  // ==========================================================================

  // The func constraints cut the setup check into scan_out and through each
  // lane's scan_out pin. The cut is safe only while scan_en is low whenever
  // test_mode is low.
  scan_en_low_in_func: assert property (@(posedge clk_core) !test_mode |-> !scan_en)
    else fail("scan_en high in the functional mode");

  // ==========================================================================
  // Lane pins on divided clocks
  // ==========================================================================

  // The top's constraints time each lane's write-detect pins with a
  // multicycle of 4 and its state-read pins with one of 2, for the lane's
  // clk_qtr and clk_half edges. That holds only while every such pin is
  // still from the end of its port budget to the next divided edge. A report
  // may move for 1.5 ns after its clk_qtr edge, so within two core cycles,
  // and every other pin only in the core cycle after its edge. The ports are
  // sampled on each core edge and judged half a cycle later, once the
  // bench's divider has taken that edge.
  localparam int DIVIDED_WD_BITS       = 2 + 2 * WRITE_ADDR_BITS + FLOP_GROUPS;
  localparam int DIVIDED_RESPONSE_BITS = 2 + BEAT_BITS;
  localparam int DIVIDED_REQUEST_BITS  = 1 + SEGMENT_BITS;

  logic [DIVIDED_WD_BITS-1:0]       divided_wd_now         [LANES];
  logic [DIVIDED_WD_BITS-1:0]       divided_wd_before      [LANES];
  logic                             divided_stall_now      [LANES];
  logic                             divided_stall_before   [LANES];
  logic [DIVIDED_RESPONSE_BITS-1:0] divided_response_now   [LANES];
  logic [DIVIDED_RESPONSE_BITS-1:0] divided_response_before[LANES];
  logic [DIVIDED_REQUEST_BITS-1:0]  divided_request_now    [LANES];
  logic [DIVIDED_REQUEST_BITS-1:0]  divided_request_before [LANES];
  bit                               divided_qtr_older;
  int                               divided_samples;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      divided_wd_before[lane]       = divided_wd_now[lane];
      divided_stall_before[lane]    = divided_stall_now[lane];
      divided_response_before[lane] = divided_response_now[lane];
      divided_request_before[lane]  = divided_request_now[lane];
      divided_wd_now[lane]       = {wd_valid[lane], wd_addr0[lane], wd_addr1[lane], wd_flop_dirty[lane]};
      divided_stall_now[lane]    = wd_stall[lane];
      divided_response_now[lane] = {sr_req_ready[lane], sr_rsp_valid[lane], sr_rsp_data[lane]};
      divided_request_now[lane]  = {sr_req_valid[lane], sr_req_segment[lane]};
    end
    if (divided_samples < 3) begin
      divided_samples++;
    end
  end

  always @(negedge clk_core) begin
    if (phase_armed && divided_samples == 3) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (divided_wd_now[lane] !== divided_wd_before[lane] && !qtr_tick_previous && !divided_qtr_older) begin
          fail($sformatf("wd%0d report moved later than two core cycles after a clk_qtr edge (multicycle 4)", lane));
        end
        if (divided_stall_now[lane] !== divided_stall_before[lane] && !qtr_tick_previous) begin
          fail($sformatf("wd%0d_stall changed on a core edge that is not a clk_qtr edge (multicycle 4)", lane));
        end
        if (divided_response_now[lane] !== divided_response_before[lane] && !half_tick_previous) begin
          fail($sformatf("sr%0d ready or response changed on a core edge that is not a clk_half edge (multicycle 2)", lane));
        end
        if (divided_request_now[lane] !== divided_request_before[lane] && !half_tick_previous) begin
          fail($sformatf("sr%0d request changed on a core edge that is not a clk_half edge (multicycle 2)", lane));
        end
      end
    end
    divided_qtr_older = qtr_tick_previous;
  end

  // ==========================================================================
  // Driving, half a core cycle after each edge
  // ==========================================================================

  always @(negedge clk_core) begin
    if (!finished) begin
      drain_model_errors();
      journal_step();
      if (half_tick) begin
        respond_step();
      end
      cluster_step();
      if (errors >= ERROR_LIMIT) begin
        finished = 1'b1;
        $display("BENCH FAIL: stopped after %0d errors", errors);
        $finish;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Journal receiver
  // --------------------------------------------------------------------------

  function automatic void journal_step();
    longint counted;
    bit     header;
    if (jn_fire && rst_core_n) begin
      counted = sink.segments;
      header = !sink.in_record;
      sink.beat(jn_data_seen, jn_last_seen, cycle);

      // Window between header beats
      if (header_armed && header) begin
        if (header_start_cycle < 0 && segments_total >= header_first) begin
          header_start_cycle = cycle;
          header_start_count = segments_total;
        end else if (header_start_cycle >= 0 && segments_total >= header_last) begin
          header_end_cycle = cycle;
          header_end_count = segments_total;
          header_armed = 1'b0;
        end
      end

      segments_total = segments_total + (sink.segments - counted);
      if (measure_armed && sink.segments != counted) begin
        if (segments_total == measure_first) begin
          measure_start_cycle = cycle;
          measure_start_time = $realtime;
        end
        if (segments_total == measure_last) begin
          measure_end_cycle = cycle;
          measure_end_time = $realtime;
          measure_armed = 1'b0;
        end
      end
    end

    // A started record finishes when jn_ready allows
    if (sink.in_record && jn_ready && !jn_fire) begin
      record_wait++;
      if (record_wait == 256) begin
        fail("a started journal record made no progress for 256 cycles with jn_ready high");
      end
    end else begin
      record_wait = 0;
    end

    if (!rst_core_n) begin
      jn_ready = 1'b0;
    end else if (jn_force >= 0) begin
      jn_ready = jn_force[0];
    end else begin
      jn_ready = chance(jn_ready_percent);
    end
  endfunction

  // --------------------------------------------------------------------------
  // State-read responders: in order, two beats a request, at most
  // SR_MAX_LATENCY clk_half cycles from the accepting edge to the last beat
  // --------------------------------------------------------------------------

  function automatic void schedule_response(int lane, longint accepted, logic [SEGMENT_DATA-1:0] data);
    longint first;
    longint second;
    first = accepted + longint'(random_range(latency_min, latency_max)) - 1;
    if (first < last_beat_index[lane] + 1) begin
      first = last_beat_index[lane] + 1;
    end
    if (first < accepted + 1) begin
      first = accepted + 1;
    end
    second = first + 1;
    if (chance(gap_percent) && first + 2 <= accepted + longint'(SR_MAX_LATENCY)) begin
      second = first + 2;
    end
    if (second > accepted + longint'(SR_MAX_LATENCY)) begin
      fail($sformatf("bench responder of lane %0d scheduled a beat past SR_MAX_LATENCY", lane));
    end
    beat_queue[lane].push_back('{index: first, data: data[BEAT_BITS-1:0]});
    beat_queue[lane].push_back('{index: second, data: data[SEGMENT_DATA-1:BEAT_BITS]});
    last_beat_index[lane] = second;
  endfunction

  function automatic void respond_step();
    longint next;
    next = half_count + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sr_fire[lane]) begin
        if ((beat_queue[lane].size() + 1) / 2 >= REQUESTS_MAX) begin
          fail($sformatf("sr%0d takes a request with %0d already outstanding", lane, (beat_queue[lane].size() + 1) / 2));
        end
        schedule_response(lane, half_count, board.read(lane, int'(sr_fire_segment[lane]), cycle));
      end
      if (beat_queue[lane].size() > 0 && beat_queue[lane][0].index <= next) begin
        if (beat_queue[lane][0].index < next) begin
          fail($sformatf("bench responder of lane %0d missed a beat slot", lane));
        end
        sr_rsp_valid[lane] = 1'b1;
        sr_rsp_data[lane] = beat_queue[lane][0].data;
        void'(beat_queue[lane].pop_front());
      end else begin
        sr_rsp_valid[lane] = 1'b0;
        sr_rsp_data[lane] = {(BEAT_BITS / 32){random32()}};
      end
      sr_req_ready[lane] = (last_beat_index[lane] <= next + longint'(SR_MAX_LATENCY) - 2) && chance(sr_ready_percent);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Write-detect drivers
  // --------------------------------------------------------------------------

  function automatic logic [WRITE_ADDR_BITS-1:0] traffic_address(int lane);
    int word;
    int bit_index;
    if (traffic[lane].hot_words == 0) begin
      return WRITE_ADDR_BITS'(random32());
    end
    if (chance(3)) begin
      word = FLOP_WORD_LOW + random_range(0, 1);
    end else begin
      word = (int'(random32() % 32'(traffic[lane].hot_words)) * (256 / traffic[lane].hot_words) + 3 * lane) % 254;
    end
    bit_index = int'(random32() % 32'(traffic[lane].hot_bits)) * (64 / traffic[lane].hot_bits);
    return {8'(word), 6'(bit_index), 3'(random32())};
  endfunction

  function automatic void generate_report(int lane, output logic [1:0] valid,
                                          output logic [WRITE_ADDR_BITS-1:0] addr0,
                                          output logic [WRITE_ADDR_BITS-1:0] addr1,
                                          output logic [FLOP_GROUPS-1:0] flop);
    int word;
    valid = 2'b00;
    addr0 = WRITE_ADDR_BITS'(random32());
    addr1 = WRITE_ADDR_BITS'(random32());
    flop = '0;
    case (traffic[lane].pattern)

      // Two new words of bank 0 and the flop mask in every step
      PATTERN_BANK: begin
        word = 4 * int'(step_count[lane] % 63);
        valid = 2'b11;
        addr0 = {8'(word), 6'(lane), 3'(random32())};
        addr1 = {8'(word + 2), 6'(lane), 3'(random32())};
        flop[7'(step_count[lane] % 64)] = 1'b1;
        flop[7'(64 + (step_count[lane] + 17) % 64)] = 1'b1;
      end

      // Two segments not written since the sweep began, and one flop group
      PATTERN_FRESH: begin
        valid = 2'b11;
        addr0 = {14'(8 * WORD_BITS + (2 * fresh_count[lane]) % (24 * WORD_BITS)), 3'(random32())};
        addr1 = {14'(8 * WORD_BITS + (2 * fresh_count[lane] + 1) % (24 * WORD_BITS)), 3'(random32())};
        flop[7'(fresh_count[lane] % FLOP_GROUPS)] = 1'b1;
        fresh_count[lane]++;
      end

      // One new word of each bank and a flop group of each half in every step,
      // one bit a word
      PATTERN_SPREAD: begin
        word = 2 * int'(step_count[lane] % 126);
        valid = 2'b11;
        addr0 = {8'(word), 6'(lane), 3'(random32())};
        addr1 = {8'(word + 1), 6'(lane), 3'(random32())};
        flop[random_range(0, 63)] = 1'b1;
        flop[random_range(64, 127)] = 1'b1;
      end

      // Two consecutive segments a step from segment 0 up, in the busy lanes only
      PATTERN_RUN: begin
        if (lane < run_lanes && run_count[lane] < GATHER_STEPS) begin
          valid = 2'b11;
          addr0 = {14'(2 * run_count[lane]), 3'(random32())};
          addr1 = {14'(2 * run_count[lane] + 1), 3'(random32())};
          run_count[lane]++;
        end
      end

      default: begin
        if (chance(traffic[lane].write_percent)) begin
          valid[0] = 1'b1;
          addr0 = traffic_address(lane);
        end
        if (chance(traffic[lane].write_percent)) begin
          valid[1] = 1'b1;
          addr1 = traffic_address(lane);
        end
        if (chance(traffic[lane].flop_percent)) begin
          flop[random_range(0, FLOP_GROUPS - 1)] = 1'b1;
          if (chance(30)) begin
            flop[random_range(0, FLOP_GROUPS - 1)] = 1'b1;
          end
        end
      end
    endcase
    step_count[lane]++;
  endfunction

  function automatic void drive_report(int lane, logic [1:0] valid, logic [WRITE_ADDR_BITS-1:0] addr0,
                                       logic [WRITE_ADDR_BITS-1:0] addr1, logic [FLOP_GROUPS-1:0] flop);
    wd_valid[lane] = valid;
    wd_addr0[lane] = addr0;
    wd_addr1[lane] = addr1;
    wd_flop_dirty[lane] = flop;
  endfunction

  // A cluster sees wd_stall on its clk_qtr edge. It may still present a
  // report on the edge where it first sees the stall, so at most
  // STALL_REPORT_LIMIT reports follow the edge on which wd_stall rose.
  function automatic void launch_report(int lane);
    bit                         allowed;
    logic [1:0]                 valid;
    logic [WRITE_ADDR_BITS-1:0] addr0;
    logic [WRITE_ADDR_BITS-1:0] addr1;
    logic [FLOP_GROUPS-1:0]     flop;

    if (stall_at_edge[lane]) begin
      stall_count[lane]++;
    end else begin
      stall_count[lane] = 0;
    end
    // A closing round holds the cluster once the stall's allowance is used
    if (stall_at_edge[lane] && hold_armed[lane] && stall_count[lane] >= STALL_REPORT_LIMIT) begin
      hold_active[lane] = 1'b1;
    end
    if (stall_at_edge[lane] && round_running) begin
      stall_in_round[lane] = 1'b1;
    end
    if (stall_window) begin
      window_edges[lane]++;
      if (stall_at_edge[lane]) begin
        stall_edges[lane]++;
      end
    end

    allowed = stall_count[lane] <= STALL_REPORT_LIMIT - 1 && !hold_active[lane];
    valid = 2'b00;
    addr0 = WRITE_ADDR_BITS'(random32());
    addr1 = WRITE_ADDR_BITS'(random32());
    flop = '0;
    if (allowed) begin
      if (oneshot_armed[lane] && (!oneshot_last[lane] || stall_count[lane] == STALL_REPORT_LIMIT - 1)) begin
        valid = oneshot_valid[lane];
        addr0 = oneshot_addr0[lane];
        addr1 = oneshot_addr1[lane];
        flop = oneshot_flop[lane];
        oneshot_armed[lane] = 1'b0;
        oneshot_last[lane] = 1'b0;
        oneshot_launch[lane] = cycle;
      end else if (traffic_on) begin
        generate_report(lane, valid, addr0, addr1, flop);
      end
    end
    if (valid != 2'b00 || flop != '0) begin
      board.step_report(lane, valid, addr0, addr1, flop, cycle);
    end

    // Inputs may move for 1.5 ns after the launching edge
    if (allowed) begin
      drive_report(lane, 2'(random32()), WRITE_ADDR_BITS'(random32()), WRITE_ADDR_BITS'(random32()), random_flops());
      report_pending[lane] = 1'b1;
      report_valid[lane] = valid;
      report_addr0[lane] = addr0;
      report_addr1[lane] = addr1;
      report_flop[lane] = flop;
    end else begin
      drive_report(lane, valid, addr0, addr1, flop);
      report_pending[lane] = 1'b0;
    end
  endfunction

  function automatic void cluster_step();
    for (int lane = 0; lane < LANES; lane++) begin
      if (report_pending[lane]) begin
        drive_report(lane, report_valid[lane], report_addr0[lane], report_addr1[lane], report_flop[lane]);
        report_pending[lane] = 1'b0;
      end
      if (qtr_tick) begin
        launch_report(lane);
      end
    end
  endfunction

  // ==========================================================================
  // Register-port master and pins
  // ==========================================================================

  task automatic half_step();
    do begin
      @(negedge clk_core);
    end while (!half_tick);
  endtask

  function automatic bit at_half_slot();
    return clk_core == 1'b0 && half_tick;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic align_to_qtr(int offset);
    do begin
      @(negedge clk_core);
    end while (!qtr_tick);
    wait_cycles(offset);
  endtask

  // AW and W in random order. The master is reset with rst_half_n, so a
  // transaction in progress when the pin falls is dropped.
  task automatic master_write(input logic [AXI_ADDR_BITS-1:0] address, input logic [AXI_DATA_BITS-1:0] data,
                              input logic [3:0] strobe, input int hook, output logic [1:0] response,
                              output bit completed, output longint accepted);
    int  order;
    int  aw_delay;
    int  w_delay;
    bit  aw_done;
    bit  w_done;
    bit  waiting;
    int  guard;
    int  resets;
    order = axi_eager ? 0 : random_range(0, 2);
    aw_delay = (order == 2) ? random_range(1, 2) : 0;
    w_delay = (order == 1) ? random_range(1, 2) : 0;
    completed = 1'b0;
    response = 2'b11;
    accepted = 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    guard = 0;
    if (!at_half_slot()) begin
      half_step();
    end
    while (!rst_half_n) begin
      half_step();
    end
    resets = half_reset_events;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    forever begin
      axi_awvalid = !aw_done && aw_delay == 0;
      axi_wvalid = !w_done && w_delay == 0;
      axi_bready = axi_eager || (aw_done && w_done && chance(75));
      waiting = write_outstanding;
      half_step();
      if (aw_fire) begin
        aw_done = 1'b1;
        accepted = cycle;
      end
      if (w_fire) begin
        w_done = 1'b1;
        accepted = cycle;
      end
      if (waiting && b_fire) begin
        response = bresp_seen;
        completed = 1'b1;
        write_b_cycle = cycle;
        break;
      end
      if (aw_done && w_done && !write_outstanding) begin
        write_outstanding = 1'b1;
        control_hook(hook, accepted);
      end
      if (half_reset_events != resets) begin
        note($sformatf("register write to %03h given up across rst_half_n", address));
        break;
      end
      if (aw_delay > 0) begin
        aw_delay--;
      end
      if (w_delay > 0) begin
        w_delay--;
      end
      guard++;
      if (guard > 3000) begin
        fail($sformatf("register write to %03h not answered", address));
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    write_outstanding = 1'b0;
  endtask

  task automatic master_read(input logic [AXI_ADDR_BITS-1:0] address, output logic [AXI_DATA_BITS-1:0] data,
                             output logic [1:0] response, output bit completed);
    bit ar_done;
    bit waiting;
    int guard;
    int resets;
    completed = 1'b0;
    response = 2'b11;
    data = '0;
    ar_done = 1'b0;
    guard = 0;
    if (!at_half_slot()) begin
      half_step();
    end
    while (!rst_half_n) begin
      half_step();
    end
    resets = half_reset_events;
    axi_araddr = address;
    forever begin
      axi_arvalid = !ar_done;
      axi_rready = axi_eager || (ar_done && chance(75));
      waiting = read_outstanding;
      half_step();
      if (waiting && r_fire) begin
        data = rdata_seen;
        response = rresp_seen;
        completed = 1'b1;
        read_r_cycle = cycle;
        break;
      end
      if (ar_fire) begin
        ar_done = 1'b1;
        read_outstanding = 1'b1;
      end
      if (half_reset_events != resets) begin
        note($sformatf("register read of %03h given up across rst_half_n", address));
        break;
      end
      guard++;
      if (guard > 3000) begin
        fail($sformatf("register read of %03h not answered", address));
        break;
      end
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    read_outstanding = 1'b0;
  endtask

  // Called in the cycle after the control write is taken, before any record
  // of the new round can reach the journal port
  function automatic void control_hook(int hook, longint accepted);
    case (hook)
      HOOK_PRECOPY, HOOK_CLOSING: begin
        round_running = 1'b1;
        round_closing = (hook == HOOK_CLOSING);
        round_disturbed = 1'b0;
        round_aborted = 1'b0;
        round_accept = accepted;
        abort_accept = -1;
        round_serial++;
        board.start_round(accepted, accepted - longint'(cutoff_margin) - 4, accepted - longint'(flop_margin) - 4, flop_exempt);
        board.round_started(round_closing);
        sink.expect_round(round_number_known, (round_number + 1) % (1 << ROUND_BITS));
        for (int lane = 0; lane < LANES; lane++) begin
          stall_in_round[lane] = 1'b0;
          hold_armed[lane] = round_closing;
        end
      end
      HOOK_ABORT: begin
        if (round_running) begin
          if (abort_accept < 0) begin
            abort_accept = accepted;
          end
          board.return_owned();
          round_disturbed = 1'b1;
          round_aborted = 1'b1;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Pins change half a cycle before the edge that samples them
  function automatic void apply_resets(input bit core, input bit half, input bit qtr, input bit level);
    if (core) begin
      rst_core_n = level;
      if (!level) begin
        core_low_edge = cycle + 1;
        core_high_edge = FAR;
        jn_ready = 1'b0;
        sink.cut();
        round_running = 1'b0;
        abort_accept = -1;
        for (int lane = 0; lane < LANES; lane++) begin
          hold_armed[lane] = 1'b0;
          hold_active[lane] = 1'b0;
        end
      end else begin
        core_high_edge = cycle + 1;
        board.core_reset(cycle);
        sink.cut();
        sink.clear_counts();
        sink.expect_round(1'b0, 0);
        round_number_known = 1'b1;
        round_number = 0;
        rounds_done_expected = 0;
        stall_register_last = 0;
      end
    end
    if (half) begin
      rst_half_n = level;
      if (!level) begin
        half_low_edge = cycle + 1;
        half_high_edge = FAR;
        half_reset_events++;
        board.return_owned();
        board.half_reset();
        if (round_running) begin
          round_disturbed = 1'b1;
          round_aborted = round_aborted | round_closing;
        end
      end else begin
        half_high_edge = cycle + 1;
      end
    end
    if (qtr) begin
      rst_qtr_n = level;
      if (!level) begin
        qtr_low_edge = cycle + 1;
        qtr_high_edge = FAR;
      end else begin
        qtr_high_edge = cycle + 1;
      end
    end
  endfunction

  function automatic void set_traffic(int write_percent, int flop_percent, int hot_words, int hot_bits, int pattern);
    for (int lane = 0; lane < LANES; lane++) begin
      traffic[lane] = '{write_percent: write_percent, flop_percent: flop_percent, hot_words: hot_words,
                        hot_bits: hot_bits, pattern: pattern};
    end
  endfunction

  function automatic void set_responders(int low, int high, int gaps, int ready);
    latency_min = low;
    latency_max = high;
    gap_percent = gaps;
    sr_ready_percent = ready;
  endfunction

  function automatic void bench_init();
    clk_test = 1'b0;
    div_sync = 1'b0;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    jn_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    errors = 0;
    finished = 1'b0;
    cycle = 0;
    half_count = 0;
    last_qtr_edge = 0;
    sync_first = 1'b0;
    sync_second = 1'b0;
    divider_load = 1'b0;
    half_q = 1'b0;
    qtr_q = 1'b0;
    half_tick = 1'b0;
    qtr_tick = 1'b0;
    half_tick_previous = 1'b0;
    qtr_tick_previous = 1'b0;
    phase_armed = 1'b0;
    outputs_armed = 1'b0;
    core_low_edge = 1;
    core_high_edge = FAR;
    half_low_edge = 1;
    half_high_edge = FAR;
    qtr_low_edge = 1;
    qtr_high_edge = FAR;
    half_reset_events = 0;

    jn_fire = 1'b0;
    jn_valid_before = 1'b0;
    jn_last_before = 1'b0;
    jn_ready_before = 1'b0;
    jn_data_before = '0;
    jn_ready_percent = 100;
    jn_force = -1;
    record_wait = 0;
    segments_total = 0;
    measure_armed = 1'b0;
    measure_first = 0;
    measure_last = 0;
    measure_start_cycle = 0;
    measure_end_cycle = 0;
    header_armed = 1'b0;
    header_first = 0;
    header_last = 0;
    header_start_cycle = -1;
    header_end_cycle = -1;
    header_start_count = 0;
    header_end_count = 0;

    aw_fire = 1'b0;
    w_fire = 1'b0;
    b_fire = 1'b0;
    ar_fire = 1'b0;
    r_fire = 1'b0;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    bvalid_before = 1'b0;
    rvalid_before = 1'b0;
    b_fire_before = 1'b0;
    r_fire_before = 1'b0;
    axi_outputs_before = '0;
    aw_blocked = 1'b0;
    w_blocked = 1'b0;
    ar_blocked = 1'b0;
    axi_eager = 1'b0;
    write_b_cycle = 0;
    read_r_cycle = 0;

    round_running = 1'b0;
    round_closing = 1'b0;
    round_disturbed = 1'b0;
    round_aborted = 1'b0;
    round_accept = 0;
    abort_accept = -1;
    abort_must_take = 1'b0;
    round_serial = 0;
    round_number_known = 1'b0;
    round_number = 0;
    rounds_done_expected = 0;
    stall_register_last = 0;
    cutoff_margin = 512;
    flop_margin = 512;
    flop_exempt = 1'b0;

    traffic_on = 1'b0;
    run_lanes = 0;
    stall_window = 1'b0;
    set_traffic(30, 20, 32, 8, PATTERN_RANDOM);
    set_responders(2, SR_MAX_LATENCY, 20, 90);
    for (int lane = 0; lane < LANES; lane++) begin
      wd_valid[lane] = 2'b00;
      wd_addr0[lane] = '0;
      wd_addr1[lane] = '0;
      wd_flop_dirty[lane] = '0;
      sr_req_ready[lane] = 1'b0;
      sr_rsp_valid[lane] = 1'b0;
      sr_rsp_data[lane] = '0;
      last_beat_index[lane] = 0;
      sr_fire[lane] = 1'b0;
      sr_valid_before[lane] = 1'b0;
      sr_waiting[lane] = 1'b0;
      sr_fired_before[lane] = 1'b0;
      stall_count[lane] = 0;
      stall_at_edge[lane] = 1'b0;
      stall_before[lane] = 1'b1;
      hold_armed[lane] = 1'b0;
      hold_active[lane] = 1'b0;
      stall_in_round[lane] = 1'b0;
      report_pending[lane] = 1'b0;
      step_count[lane] = 0;
      fresh_count[lane] = 0;
      run_count[lane] = 0;
      oneshot_armed[lane] = 1'b0;
      oneshot_last[lane] = 1'b0;
      oneshot_launch[lane] = 0;
      stall_edges[lane] = 0;
      window_edges[lane] = 0;
    end
  endfunction

  // The sequences hand every register access and pin change to these two
  // processes and wait for it
  typedef struct {
    bit                       write;
    logic [AXI_ADDR_BITS-1:0] address;
    logic [AXI_DATA_BITS-1:0] data;
    logic [3:0]               strobe;
    int                       hook;
  } axi_request_t;

  typedef struct {
    int kind;
    bit core;
    bit half;
    bit qtr;
    bit level;
  } pin_command_t;

  axi_request_t                axi_requests [$];
  int                          axi_issued;
  int                          axi_served;
  logic [AXI_DATA_BITS-1:0]    axi_result_data;
  logic [1:0]                  axi_result_response;
  bit                          axi_result_completed;
  longint                      axi_result_accepted;
  pin_command_t                pin_commands [$];
  int                          pin_issued;
  int                          pin_served;

  initial begin
    axi_request_t request;
    axi_issued = 0;
    axi_served = 0;
    forever begin
      wait (axi_requests.size() > 0);
      request = axi_requests.pop_front();
      if (request.write) begin
        master_write(request.address, request.data, request.strobe, request.hook,
                     axi_result_response, axi_result_completed, axi_result_accepted);
      end else begin
        master_read(request.address, axi_result_data, axi_result_response, axi_result_completed);
      end
      axi_served++;
    end
  end

  initial begin
    pin_command_t command;
    pin_issued = 0;
    pin_served = 0;
    forever begin
      wait (pin_commands.size() > 0);
      command = pin_commands.pop_front();
      case (command.kind)
        PIN_RESETS: begin
          apply_resets(command.core, command.half, command.qtr, command.level);
        end
        PIN_DIV_SYNC: begin
          div_sync = command.level;
        end
        default: begin
          jn_ready = command.level;
        end
      endcase
      pin_served++;
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // The register, round, reset and run procedures are static methods of one
  // class, which is compiled once. A module task would be copied into every
  // caller, and the bench would take many times as long to build.
  class bench;

    // Pins and the register port are driven by module processes. A signal
    // written in a method does not wake the block's logic in Verilator.
    static task axi_transaction(input axi_request_t request);
      int ticket;
      ticket = axi_issued;
      axi_issued++;
      axi_requests.push_back(request);
      wait (axi_served > ticket);
    endtask

    static task axi_write(input logic [AXI_ADDR_BITS-1:0] address, input logic [AXI_DATA_BITS-1:0] data,
                          input logic [3:0] strobe, input int hook, output logic [1:0] response,
                          output bit completed, output longint accepted);
      axi_transaction('{write: 1'b1, address: address, data: data, strobe: strobe, hook: hook});
      response = axi_result_response;
      completed = axi_result_completed;
      accepted = axi_result_accepted;
    endtask

    static task axi_read(input logic [AXI_ADDR_BITS-1:0] address, output logic [AXI_DATA_BITS-1:0] data,
                         output logic [1:0] response, output bit completed);
      axi_transaction('{write: 1'b0, address: address, data: '0, strobe: '0, hook: HOOK_NONE});
      data = axi_result_data;
      response = axi_result_response;
      completed = axi_result_completed;
    endtask

    static task pin_command(input int kind, input bit core, input bit half, input bit qtr, input bit level);
      int ticket;
      ticket = pin_issued;
      pin_issued++;
      pin_commands.push_back('{kind: kind, core: core, half: half, qtr: qtr, level: level});
      wait (pin_served > ticket);
    endtask

    static task set_resets(input bit core, input bit half, input bit qtr, input bit level);
      pin_command(PIN_RESETS, core, half, qtr, level);
    endtask

    // ==========================================================================
    // Register access
    // ==========================================================================

    static task read_register(input logic [AXI_ADDR_BITS-1:0] address, output logic [AXI_DATA_BITS-1:0] value);
      logic [1:0] response;
      bit         completed;
      axi_read(address, value, response, completed);
      if (completed && response !== OKAY) begin
        fail($sformatf("read of register %03h answered %02b", address, response));
      end
      if (completed && address == STATUS) begin
        check_status(value);
      end
    endtask

    // Bits that no state combines
    static function void check_status(logic [AXI_DATA_BITS-1:0] status);
      if (status[31:16] !== '0 || status[7] !== 1'b0) begin
        fail($sformatf("STATUS %08h has reserved bits set", status));
      end
      if (status[ST_CORE_RESET] &&
          (status[ST_INIT_BUSY] || status[ST_ROUND_ACTIVE] || status[ST_CLOSING] || status[ST_STALL] ||
           status[ST_ABORTED] || status[ST_IDLE_LSB +: LANES] !== '1)) begin
        fail($sformatf("STATUS %08h: core-side bits not at their reset values during the core reset", status));
      end
      if ((status[ST_CLOSING] || status[ST_STALL]) && !status[ST_ROUND_ACTIVE]) begin
        fail($sformatf("STATUS %08h: closing or stall without a round", status));
      end
    endfunction

    static task expect_register(input logic [AXI_ADDR_BITS-1:0] address, input logic [AXI_DATA_BITS-1:0] expected,
                                   input string name);
      logic [AXI_DATA_BITS-1:0] value;
      read_register(address, value);
      if (value !== expected) begin
        fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
      end
    endtask

    static task write_control(input logic [AXI_DATA_BITS-1:0] value, input int hook,
                                 input logic [1:0] expected, output longint accepted);
      logic [1:0] response;
      bit         completed;
      axi_write(CONTROL, value, 4'hF, (expected == OKAY) ? hook : HOOK_NONE, response, completed, accepted);
      if (!completed) begin
        fail($sformatf("control write %0h not completed", value));
      end else if (response !== expected) begin
        fail($sformatf("control write %0h answered %02b, expected %02b", value, response, expected));
      end
    endtask

    // ==========================================================================
    // Rounds
    // ==========================================================================

    static task start_round(input bit closing);
      longint accepted;
      write_control(closing ? START_CLOSING : START_PRECOPY, closing ? HOOK_CLOSING : HOOK_PRECOPY, OKAY, accepted);
    endtask

    static task abort_round();
      longint accepted;
      write_control(ABORT, HOOK_ABORT, OKAY, accepted);
    endtask

    static task wait_round_end(input longint limit, input int gap, output logic [AXI_DATA_BITS-1:0] status);
      longint begin_cycle;
      bit     first;
      begin_cycle = cycle;
      first = 1'b1;
      forever begin
        read_register(STATUS, status);
        if (first && !round_aborted && !status[ST_ROUND_ACTIVE] && cycle - round_accept < 40) begin
          fail("STATUS.round_active low just after a round start");
        end
        if (status[ST_ROUND_ACTIVE] && !round_aborted) begin
          if (status[ST_CLOSING] !== round_closing) begin
            fail($sformatf("STATUS.closing is %0b in a %s round", status[ST_CLOSING], round_closing ? "closing" : "pre-copy"));
          end
          if (round_closing && cycle - round_accept > 24 && !status[ST_STALL]) begin
            fail("STATUS.stall_active low during a closing round");
          end
        end
        first = 1'b0;
        if (!status[ST_ROUND_ACTIVE]) begin
          break;
        end
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("round %0d did not end within %0d cycles (%0d segments journaled)", round_serial, limit, segments_total));
          break;
        end
        wait_cycles(gap);
      end
    endtask

    static task finish_round(input logic [AXI_DATA_BITS-1:0] status);
      logic [AXI_DATA_BITS-1:0] value;
      string                    name;
      int                       missing;
      bit                       aborted;
      bit                       half_aborted;
      name = $sformatf("round %0d (%s)", round_serial, round_closing ? "closing" : "pre-copy");
      round_running = 1'b0;
      missing = board.close_round(name, round_disturbed, REPORT_LIMIT);
      if (!round_disturbed) begin
        missing += round_closing ? board.check_closing(name, REPORT_LIMIT) : board.check_round(name, REPORT_LIMIT);
      end
      if (missing > 0) begin
        fail($sformatf("%s: %0d dirty segments missing from the journal", name, missing));
      end

      // Round number
      read_register(ROUND, value);
      if (sink.round_known && value != sink.round_number) begin
        fail($sformatf("%s: ROUND reads %0d, records carried round %0d", name, value, sink.round_number));
      end
      round_number = int'(value);
      round_number_known = 1'b1;

      // Status and counters
      // An abort after the scan pass has no effect, and the round completes.
      // rst_half_n during a closing round always ends it aborted.
      aborted = status[ST_ABORTED];
      half_aborted = board.round_ended();
      if (half_aborted && !aborted) begin
        fail($sformatf("%s: closing round met by rst_half_n, but STATUS.last_round_aborted is low", name));
      end
      if (round_aborted && abort_must_take && !aborted) begin
        fail($sformatf("%s: aborted in its scan pass, but STATUS.last_round_aborted is low", name));
      end
      if (!round_aborted && aborted) begin
        fail($sformatf("%s: not aborted, but STATUS.last_round_aborted is high", name));
      end
      if (status[ST_CLOSING] || status[ST_STALL]) begin
        fail($sformatf("%s: STATUS %08h still shows closing or stall after the round", name, status));
      end
      if (status[ST_IDLE_LSB +: LANES] !== '1) begin
        fail($sformatf("%s: lane idle mask %02h after the round", name, status[ST_IDLE_LSB +: LANES]));
      end
      if (!aborted) begin
        rounds_done_expected++;
      end
      expect_register(ROUNDS_DONE, 32'(rounds_done_expected), "ROUNDS_DONE");
      expect_register(SEGMENT_COUNT, 32'(sink.segments), "SEGMENTS");
      expect_register(RECORD_COUNT, 32'(sink.records), "RECORDS");
      read_register(STALL_CYCLES, value);
      if (longint'(value) < stall_register_last) begin
        fail($sformatf("STALL_CYCLES went down from %0d to %0d", stall_register_last, value));
      end
      if (round_closing && !round_disturbed && longint'(value) == stall_register_last) begin
        fail("STALL_CYCLES did not count the closing round's stall");
      end
      stall_register_last = longint'(value);

      // The closing stall ends with the round
      if (round_closing) begin
        wait_cycles(24);
        for (int lane = 0; lane < LANES; lane++) begin
          if (!round_disturbed && !stall_in_round[lane]) begin
            fail($sformatf("%s: lane %0d was never stalled", name, lane));
          end
          if (wd_stall[lane] && rst_qtr_n) begin
            fail($sformatf("%s: wd%0d_stall still high after the round", name, lane));
          end
          hold_armed[lane] = 1'b0;
          hold_active[lane] = 1'b0;
        end
      end
      note($sformatf("%s ended %s at cycle %0d: %0d segments, %0d records since the core reset",
                     name, aborted ? "by abort" : "complete", cycle, sink.segments, sink.records));
    endtask

    static task run_round(input bit closing, input longint limit);
      logic [AXI_DATA_BITS-1:0] status;
      start_round(closing);
      wait_round_end(limit, closing ? 32 : 200, status);
      finish_round(status);
    endtask

    // A round that may have ended by itself, or none
    static task service_round(input bit start_new);
      logic [AXI_DATA_BITS-1:0] status;
      read_register(STATUS, status);
      if (round_running && !status[ST_ROUND_ACTIVE]) begin
        finish_round(status);
      end
      if (start_new && !round_running && !status[ST_INIT_BUSY] && !status[ST_CORE_RESET] && !status[ST_ROUND_ACTIVE]) begin
        start_round(1'b0);
      end
    endtask

    static task end_running_round(input longint limit);
      logic [AXI_DATA_BITS-1:0] status;
      if (round_running) begin
        wait_round_end(limit, 200, status);
        finish_round(status);
      end
    endtask

    // Wait until every lane has journaled a segment of word `word` or above in
    // the running round
    static task wait_progress(input int word, input longint limit);
      longint begin_cycle;
      bit     done;
      begin_cycle = cycle;
      forever begin
        done = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (board.round_segment[lane] < word * WORD_BITS) begin
            done = 1'b0;
          end
        end
        if (done) begin
          break;
        end
        if (cycle - begin_cycle > limit) begin
          fail($sformatf("round %0d: a lane did not reach word %0d within %0d cycles", round_serial, word, limit));
          break;
        end
        wait_cycles(16);
      end
    endtask

    // Check the part of the round behind every lane's last copy, then abort it
    static task cut_round(input int word, input longint limit);
      logic [AXI_DATA_BITS-1:0] status;
      int                       missing;
      wait_progress(word, limit);
      if (!round_disturbed) begin
        missing = board.check_prefix($sformatf("round %0d (part)", round_serial), REPORT_LIMIT);
        if (missing > 0) begin
          fail($sformatf("round %0d: %0d dirty segments missing below the lanes' last copies", round_serial, missing));
        end
      end
      abort_must_take = 1'b1;
      abort_round();
      wait_round_end(SHORT_ROUND, 16, status);
      finish_round(status);
      abort_must_take = 1'b0;
    endtask

    // ==========================================================================
    // Resets and div_sync
    // ==========================================================================

    // Accesses in the first clk_half cycle after a reset ends
    static task first_access(input bit core, input bit half);
      logic [AXI_DATA_BITS-1:0] status;
      longint                   accepted;
      if (half) begin
        read_register(STATUS, status);
      end
      if (core) begin
        write_control(START_PRECOPY, HOOK_NONE, SLVERR, accepted);
        read_register(STATUS, status);
        if (!status[ST_INIT_BUSY] && !status[ST_CORE_RESET]) begin
          fail($sformatf("STATUS %08h shows neither init_busy nor core_in_reset just after rst_core_n", status));
        end
        if (!status[ST_REJECTED]) begin
          fail("STATUS.last_control_rejected low after a rejected control write");
        end
      end
    endtask

    static task wait_init();
      logic [AXI_DATA_BITS-1:0] status;
      longint                   begin_cycle;
      begin_cycle = cycle;
      forever begin
        read_register(STATUS, status);
        if (!status[ST_INIT_BUSY] && !status[ST_CORE_RESET]) begin
          break;
        end
        if (cycle - begin_cycle > 4000) begin
          fail($sformatf("initialization not finished after %0d cycles (STATUS %08h)", cycle - begin_cycle, status));
          break;
        end
        wait_cycles(16);
      end
      if (status[ST_ROUND_ACTIVE]) begin
        fail("STATUS.round_active high after the core reset");
      end
      expect_register(SEGMENT_COUNT, 0, "SEGMENTS after rst_core_n");
      expect_register(RECORD_COUNT, 0, "RECORDS after rst_core_n");
      expect_register(ROUNDS_DONE, 0, "ROUNDS_DONE after rst_core_n");
      note($sformatf("initialization finished, %0d cycles after the check began", cycle - begin_cycle));
    endtask

    // The pulse is sampled on the next edge S, and S+2 becomes phase 0; shift
    // is that edge's distance from the bench's current clk_qtr phase
    static task pulse_div_sync(input int shift);
      do begin
        @(negedge clk_core);
      end while (int'((cycle + 3 - last_qtr_edge) % 4) != shift);
      pin_command(PIN_DIV_SYNC, 1'b0, 1'b0, 1'b0, 1'b1);
      @(negedge clk_core);
      pin_command(PIN_DIV_SYNC, 1'b0, 1'b0, 1'b0, 1'b0);
    endtask

    static task power_up();
      int order;
      wait_cycles(6);
      pulse_div_sync(random_range(0, 3));
      wait_cycles(8);
      phase_armed = 1'b1;
      pulse_div_sync(0);
      wait_cycles(24);
      order = random_range(0, 5);
      for (int step = 0; step < 3; step++) begin
        int which;
        which = (order + step * (1 + order % 2)) % 3;
        set_resets(which == 0, which == 1, which == 2, 1'b1);
        wait_cycles(random_range(0, 3));
      end
      wait_cycles(8);
      outputs_armed = 1'b1;
      wait_init();
    endtask

    // ==========================================================================
    // Runs
    // ==========================================================================

    // Accesses with address bits 1:0 of 1, 2 and 3 act as at the aligned
    // address. Nothing has run since the initialization walk, so every
    // register holds its reset value and every lane is idle.
    static task address_decode_checks();
      logic [AXI_DATA_BITS-1:0] value;
      logic [AXI_DATA_BITS-1:0] expected;
      logic [1:0]               response;
      bit                       completed;
      longint                   accepted;
      string                    misses;

      axi_eager = 1'b1;
      for (int index = 0; index <= ROUNDS_DONE / 4; index++) begin
        expected = (index == STATUS / 4) ? {16'h0, 8'hFF, 8'h00} : 32'h0;
        misses = "";
        for (int offset = 1; offset < 4; offset++) begin
          logic [AXI_ADDR_BITS-1:0] address;
          address = AXI_ADDR_BITS'(4 * index + offset);
          axi_read(address, value, response, completed);
          if (!completed || response !== OKAY || value !== expected) begin
            misses = {misses, $sformatf(" %03h gave %08h with %02b;", address, value, response)};
          end
        end
        if (misses != "") begin
          fail($sformatf("reads of register %03h off its aligned address, expected %08h with OKAY:%s",
                         4 * index, expected, misses));
        end
      end

      // Two start bits are rejected, an abort with no round is not
      for (int offset = 1; offset < 4; offset++) begin
        logic [AXI_ADDR_BITS-1:0] address;
        address = AXI_ADDR_BITS'(offset);
        axi_write(address, START_PRECOPY | START_CLOSING, 4'hF, HOOK_NONE, response, completed, accepted);
        read_register(STATUS, value);
        if (!completed || response !== SLVERR || !value[ST_REJECTED] || value[ST_ROUND_ACTIVE]) begin
          fail($sformatf("control write of 3 at %03h answered %02b, STATUS %08h; expected SLVERR and last_control_rejected",
                         address, response, value));
        end
        axi_write(address, ABORT, 4'hF, HOOK_NONE, response, completed, accepted);
        read_register(STATUS, value);
        if (!completed || response !== OKAY || value[ST_REJECTED] || value[ST_ROUND_ACTIVE]) begin
          fail($sformatf("abort with no round at %03h answered %02b, STATUS %08h; expected OKAY and last_control_rejected low",
                         address, response, value));
        end
      end
      axi_eager = 1'b0;
    endtask

    static task register_checks();
      logic [AXI_DATA_BITS-1:0] value;
      logic [1:0]               response;
      bit                       completed;
      longint                   accepted;

      expect_register(CONTROL, 0, "CONTROL");
      for (int i = 0; i < 3; i++) begin
        logic [AXI_ADDR_BITS-1:0] address;
        address = (i == 0) ? 12'h01C : (i == 1) ? 12'h100 : 12'hFFC;
        axi_read(address, value, response, completed);
        if (!completed || response !== SLVERR || value !== 0) begin
          fail($sformatf("read of unmapped %03h gave %08h with response %02b", address, value, response));
        end
      end
      for (int i = 0; i < 2; i++) begin
        logic [AXI_ADDR_BITS-1:0] address;
        address = (i == 0) ? STATUS : 12'h020;
        axi_write(address, 32'h1, 4'hF, HOOK_NONE, response, completed, accepted);
        if (!completed || response !== SLVERR) begin
          fail($sformatf("write to %03h answered %02b, expected SLVERR", address, response));
        end
      end

      // A control write without byte 0 changes nothing
      axi_write(CONTROL, START_PRECOPY, 4'b1110, HOOK_NONE, response, completed, accepted);
      if (!completed || response !== OKAY) begin
        fail($sformatf("control write without byte 0 answered %02b", response));
      end
      wait_cycles(48);
      read_register(STATUS, value);
      if (value[ST_ROUND_ACTIVE]) begin
        fail("a control write without byte 0 started a round");
      end

      // Two commands at once are rejected, none at all is accepted
      write_control(START_PRECOPY | ABORT, HOOK_NONE, SLVERR, accepted);
      read_register(STATUS, value);
      if (!value[ST_REJECTED] || value[ST_ROUND_ACTIVE]) begin
        fail($sformatf("STATUS %08h after a control write with two commands", value));
      end
      write_control(32'h0, HOOK_NONE, OKAY, accepted);
      read_register(STATUS, value);
      if (value[ST_REJECTED] || value[ST_ROUND_ACTIVE]) begin
        fail($sformatf("STATUS %08h after a control write with no command", value));
      end
      write_control(START_PRECOPY | START_CLOSING, HOOK_NONE, SLVERR, accepted);
    endtask

    // Random traffic on every interface, with rounds of each kind
    static task test_traffic();
      logic [AXI_DATA_BITS-1:0] status;
      longint                   accepted;
      set_traffic(35, 25, 32, 8, PATTERN_RANDOM);
      set_responders(2, 8, 25, 100);
      jn_ready_percent = 100;
      power_up();
      address_decode_checks();
      traffic_on = 1'b1;
      register_checks();

      start_round(1'b0);
      write_control(START_PRECOPY, HOOK_NONE, SLVERR, accepted);
      read_register(STATUS, status);
      if (!status[ST_REJECTED] || !status[ST_ROUND_ACTIVE]) begin
        fail($sformatf("STATUS %08h after a start during a round", status));
      end
      write_control(START_CLOSING, HOOK_NONE, SLVERR, accepted);
      wait_round_end(FULL_ROUND, 200, status);
      finish_round(status);
      jn_ready_percent = 85;
      set_responders(2, SR_MAX_LATENCY, 25, 85);

      start_round(1'b0);
      read_register(STATUS, status);
      if (status[ST_REJECTED]) begin
        fail("STATUS.last_control_rejected high after an accepted start");
      end
      wait_round_end(SHORT_ROUND, 200, status);
      finish_round(status);
      run_round(1'b1, SHORT_ROUND);
      wait_cycles(500);
      run_round(1'b0, SHORT_ROUND);
      run_round(1'b1, SHORT_ROUND);
    endtask

    // Sustained copy: the first round after rst_core_n copies all 16384
    // segments of every lane. The figure assumes a state-read latency of 8
    // clk_half cycles on all eight lanes, all busy, with jn_ready always high;
    // moderate write traffic gives the activity for power. The window covers
    // 16384 segments after the first 2048.
    static task test_workload();
      real value;
      set_traffic(25, 10, 32, 8, PATTERN_RANDOM);
      set_responders(8, 8, 0, 100);
      jn_ready_percent = 100;
      power_up();
      traffic_on = 1'b1;
      measure_first = 2048;
      measure_last = 2048 + 16384;
      measure_armed = 1'b1;
      start_round(1'b0);
      while (measure_armed && cycle < 200_000) begin
        wait_cycles(64);
      end
      if (measure_armed || measure_end_cycle <= measure_start_cycle) begin
        fail("the workload window was not measured");
      end else begin
        value = real'(measure_end_cycle - measure_start_cycle) * 8.0 / real'(measure_last - measure_first);
        $display("FIGURE workload_start_ns %0.1f", measure_start_time);
        $display("FIGURE workload_end_ns %0.1f", measure_end_time);
        $display("FIGURE journal_cycles_per_8_segments %0.3f", value);
        if (value > 18.0) begin
          fail($sformatf("journal rate %0.3f cycles per 8 segments, the limit is 18", value));
        end
      end
      cut_round(0, SHORT_ROUND);
    endtask

    static task test_closing();
      set_traffic(40, 30, 32, 8, PATTERN_RANDOM);
      set_responders(2, 12, 20, 90);
      jn_ready_percent = 100;
      power_up();
      traffic_on = 1'b1;
      run_round(1'b0, FULL_ROUND);
      jn_ready_percent = 90;
      run_round(1'b0, SHORT_ROUND);
      run_round(1'b1, SHORT_ROUND);
      run_round(1'b1, SHORT_ROUND);
      half_reset_closing();
      late_report_closing();
      gather_rate_rows();
    endtask

    // Write latency, on the last memory-write mask of a step. A first round
    // is cut once every lane has passed word 44, so words 0 to 39 are clean.
    // Each trial then presents one step on every lane into those words and
    // starts a round whose control write is taken at least 10 core cycles after
    // the clk_qtr edge that captures the step. The scan cannot read a word
    // before that handshake, so both memory writes of the step must be copied
    // by that round. The flop mask of the step takes the bank cycles left and
    // is not held to the bound.
    static task test_latency();
      int     expected_segments [LANES][$];
      longint capture;
      set_responders(4, 6, 0, 100);
      jn_ready_percent = 100;
      power_up();
      start_round(1'b0);
      cut_round(44, FULL_ROUND);
      cutoff_margin = 10;
      for (int trial = 0; trial < 12; trial++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int kind;
          int word0;
          int word1;
          kind = (trial + lane) % 4;
          word0 = 2 * random_range(0, 14) + ((kind == 1) ? 1 : 0);
          word1 = (kind == 2) ? word0 + 3 : (kind == 3) ? word0 : word0 + 2 * random_range(1, 5);
          oneshot_valid[lane] = 2'b11;
          oneshot_addr0[lane] = {8'(word0), 6'(random_range(0, 63)), 3'(random32())};
          oneshot_addr1[lane] = {8'(word1), 6'(random_range(0, 63)), 3'(random32())};
          oneshot_flop[lane] = '0;
          if (kind != 1) begin
            oneshot_flop[lane][random_range(0, 63)] = 1'b1;
          end
          if (kind != 0) begin
            oneshot_flop[lane][64 + random_range(0, 63)] = 1'b1;
          end
          expected_segments[lane].delete();
          expected_segments[lane].push_back(write_segment(oneshot_addr0[lane]));
          expected_segments[lane].push_back(write_segment(oneshot_addr1[lane]));
        end
        align_to_qtr(1);
        for (int lane = 0; lane < LANES; lane++) begin
          oneshot_armed[lane] = 1'b1;
        end
        align_to_qtr(0);
        wait_cycles(1);
        capture = oneshot_launch[0] + 4;
        while (!(half_tick && cycle + 2 >= capture + 10)) begin
          @(negedge clk_core);
        end
        start_round(1'b0);
        note($sformatf("latency trial %0d: step captured on edge %0d, round start taken on edge %0d (%0d core cycles later)",
                       trial, capture, round_accept, round_accept - capture));
        if (round_accept - capture < 10) begin
          fail("latency trial started its round too early");
        end
        wait_progress(40, SHORT_ROUND);
        for (int lane = 0; lane < LANES; lane++) begin
          foreach (expected_segments[lane][i]) begin
            int s;
            s = expected_segments[lane][i];
            if (board.journaled[lane][s] != longint'(board.version[lane][s])) begin
              fail($sformatf("latency trial %0d: lane %0d segment %0d of the step was not in the round started %0d cycles after its capture",
                             trial, lane, s, round_accept - capture));
            end
          end
        end
        cut_round(40, SHORT_ROUND);
      end
      cutoff_margin = 512;
    endtask

    // Worst bank pattern: two new words of bank 0 and the flop mask in every
    // step, through the first round, which copies everything, and through a
    // second round, whose words hold one dirty bit each, so that the scanner
    // asks for its bank share as often as it can. The flop masks take the
    // bank cycles left, which this pattern leaves none of, so the second
    // round is not held to copy the flop segments.
    static task test_bank_worst();
      logic [AXI_DATA_BITS-1:0] status;
      real                      percent [2];
      set_traffic(0, 0, 0, 0, PATTERN_BANK);
      set_responders(6, 6, 0, 100);
      jn_ready_percent = 100;
      power_up();
      for (int round = 0; round < 2; round++) begin
        longint stalled;
        longint edges;
        for (int lane = 0; lane < LANES; lane++) begin
          stall_edges[lane] = 0;
          window_edges[lane] = 0;
        end
        flop_exempt = (round == 1);
        start_round(1'b0);
        traffic_on = 1'b1;
        stall_window = 1'b1;
        wait_round_end((round == 0) ? FULL_ROUND : SHORT_ROUND, (round == 0) ? 200 : 16, status);
        stall_window = 1'b0;
        finish_round(status);
        stalled = 0;
        edges = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          stalled += stall_edges[lane];
          edges += window_edges[lane];
        end
        percent[round] = (edges == 0) ? 0.0 : 100.0 * real'(stalled) / real'(edges);
        note($sformatf("round %0d under the bank pattern: wd_stall high on %0d of %0d clk_qtr edges, %0.2f%%",
                       round_serial, stalled, edges, percent[round]));
      end
      traffic_on = 1'b0;
      flop_exempt = 1'b0;
      $display("FIGURE stall_percent %0.2f", (percent[1] > percent[0]) ? percent[1] : percent[0]);
      wait_cycles(2000);
      run_round(1'b0, SHORT_ROUND);
      run_round(1'b1, SHORT_ROUND);
      flop_word_writes();
      late_lane_words();
      spread_round();
      scan_pass_rounds();
    endtask

    // Memory writes beside the flop words, once the bitmap is clean. Every
    // lane writes one bit of a general word and one bit of word 255, which
    // must merge into the fixed flop entry alone. The closing round then
    // copies exactly these two segments.
    static task flop_word_writes();
      wait_cycles(2100);
      for (int lane = 0; lane < LANES; lane++) begin
        oneshot_valid[lane] = 2'b11;
        oneshot_addr0[lane] = {8'(100 + 2 * lane), 6'(5 * lane + 1), 3'(random32())};
        oneshot_addr1[lane] = {8'(FLOP_WORD_LOW + 1), 6'(63 - 3 * lane), 3'(random32())};
        oneshot_flop[lane] = '0;
      end
      align_to_qtr(1);
      for (int lane = 0; lane < LANES; lane++) begin
        oneshot_armed[lane] = 1'b1;
      end
      align_to_qtr(0);
      wait_cycles(64);
      run_round(1'b1, SHORT_ROUND);
    endtask

    // One lane behind the others. Lane 7 gets four dense words at the start
    // of its bitmap and one bit near the end, the other lanes stay clean. Its
    // scanner waits on the dense words and walks the clean gap after the
    // other passes have ended, with the lane idle, and the round must still
    // copy the last bit.
    static task late_lane_words();
      for (int step = 0; step < 32; step++) begin
        oneshot_valid[7] = 2'b11;
        oneshot_addr0[7] = {8'(2 * (step / 8)), 6'(2 * (step % 8)), 3'(random32())};
        oneshot_addr1[7] = {8'(2 * (step / 8)), 6'(2 * (step % 8) + 1), 3'(random32())};
        if (step == 31) begin
          oneshot_addr1[7] = {8'(250), 6'(9), 3'(random32())};
        end
        oneshot_flop[7] = '0;
        oneshot_armed[7] = 1'b1;
        while (oneshot_armed[7]) begin
          @(negedge clk_core);
        end
      end
      wait_cycles(2 * cutoff_margin);
      run_round(1'b0, SHORT_ROUND);
    endtask

    // Two memory writes a step, one to each bank, leave bank cycles and
    // bm_set cycles for the flop words, so the round copies flop groups too.
    static task spread_round();
      set_traffic(0, 0, 0, 0, PATTERN_SPREAD);
      traffic_on = 1'b1;
      wait_cycles(2 * flop_margin);
      run_round(1'b0, SHORT_ROUND);
      traffic_on = 1'b0;
    endtask

    // One row of the depth-2 gather table: `lanes` busy lanes, each with a run
    // of 2 * GATHER_STEPS dirty segments and none elsewhere, every request
    // taken at once and its last beat exactly `latency` clk_half cycles later.
    // The rate is taken between header beats over the middle half of the
    // round's segments.
    static task gather_row(input int latency, input int lanes);
      logic [AXI_DATA_BITS-1:0] status;
      longint                   total;
      real                      value;
      set_responders(latency, latency, 0, 100);
      jn_ready_percent = 100;
      jn_force = -1;
      set_traffic(0, 0, 0, 0, PATTERN_RUN);
      run_lanes = lanes;
      for (int lane = 0; lane < LANES; lane++) begin
        run_count[lane] = 0;
      end
      traffic_on = 1'b1;
      wait_cycles(4 * GATHER_STEPS + 64);
      traffic_on = 1'b0;
      for (int lane = 0; lane < lanes; lane++) begin
        if (run_count[lane] != GATHER_STEPS) begin
          fail($sformatf("lane %0d reported %0d of its %0d steps before the gather round", lane, run_count[lane], GATHER_STEPS));
        end
      end
      wait_cycles(64);

      // Measured round
      total = longint'(lanes) * 2 * GATHER_STEPS;
      header_first = segments_total + total / 4;
      header_last = segments_total + 3 * total / 4;
      header_start_cycle = -1;
      header_end_cycle = -1;
      header_armed = 1'b1;
      start_round(1'b0);
      wait_round_end(FULL_ROUND, 200, status);
      finish_round(status);
      if (header_armed || header_end_count <= header_start_count) begin
        header_armed = 1'b0;
        fail($sformatf("gather rate at L = %0d with %0d busy lanes was not measured", latency, lanes));
      end else begin
        value = real'(header_end_cycle - header_start_cycle) * 8.0 / real'(header_end_count - header_start_count);
        note($sformatf("gather rate at depth 2, L = %0d, %0d busy lanes: %0.3f core cycles per 8 segments over %0d segments",
                       latency, lanes, value, header_end_count - header_start_count));
        if (value > 18.0) begin
          fail($sformatf("gather rate at L = %0d with %0d busy lanes is %0.3f core cycles per 8 segments, the limit is 18",
                         latency, lanes, value));
        end
      end
    endtask

    // The rows of the depth-2 table, on a bitmap that a finished round has
    // left clean
    static task gather_rate_rows();
      traffic_on = 1'b0;
      wait_cycles(2 * cutoff_margin);
      run_round(1'b0, SHORT_ROUND);
      gather_row(6, 4);
      gather_row(10, 6);
      gather_row(15, 8);
      gather_row(4, 4);
    endtask

    // Pre-copy and closing rounds over clean lanes, with STATUS polled back
    // to back, from the B transfer of the start to the R transfer of the
    // first read that shows the round complete
    static task scan_pass_rounds();
      logic [AXI_DATA_BITS-1:0] status;
      longint                   started;
      longint                   elapsed;
      traffic_on = 1'b0;
      jn_ready_percent = 100;
      wait_cycles(2 * cutoff_margin);
      run_round(1'b0, SHORT_ROUND);
      wait_cycles(64);
      axi_eager = 1'b1;
      for (int trial = 0; trial < 4; trial++) begin
        bit    closing;
        string kind;
        closing = trial % 2;
        kind = closing ? "closing" : "pre-copy";
        start_round(closing);
        started = write_b_cycle;
        wait_round_end(SHORT_ROUND, 0, status);
        elapsed = read_r_cycle - started;
        note($sformatf("%s round over clean lanes complete %0d core cycles after the start's B transfer", kind, elapsed));
        if (elapsed > SCAN_ROUND_LIMIT) begin
          fail($sformatf("%s round over clean lanes took %0d core cycles from the start's B transfer, the limit is %0d",
                         kind, elapsed, SCAN_ROUND_LIMIT));
        end
        finish_round(status);
        wait_cycles(64);
      end
      axi_eager = 1'b0;
    endtask

    static task test_reset_core();
      longint                   accepted;
      logic [AXI_DATA_BITS-1:0] status;
      set_traffic(35, 20, 32, 8, PATTERN_RANDOM);
      set_responders(2, 16, 20, 90);
      jn_ready_percent = 95;
      power_up();
      traffic_on = 1'b1;
      start_round(1'b0);
      wait_cycles(6000);
      for (int i = 0; i < 2000 && !sink.in_record; i++) begin
        @(negedge clk_core);
      end
      note("rst_core_n asserted in mid-record");
      set_resets(1'b1, 1'b0, 1'b0, 1'b0);
      wait_cycles(12);
      write_control(START_PRECOPY, HOOK_NONE, SLVERR, accepted);
      read_register(STATUS, status);
      if (!status[ST_CORE_RESET]) begin
        fail($sformatf("STATUS %08h without core_in_reset during rst_core_n", status));
      end
      expect_register(ROUND, 0, "ROUND during rst_core_n");
      expect_register(SEGMENT_COUNT, 0, "SEGMENTS during rst_core_n");
      expect_register(ROUNDS_DONE, 0, "ROUNDS_DONE during rst_core_n");
      wait_cycles(24);
      set_resets(1'b1, 1'b0, 1'b0, 1'b1);
      first_access(1'b1, 1'b0);

      // A minimum-length reset during the initialization walk
      wait_cycles(40);
      set_resets(1'b1, 1'b0, 1'b0, 1'b0);
      wait_cycles(CORE_RESET_MIN);
      set_resets(1'b1, 1'b0, 1'b0, 1'b1);
      first_access(1'b1, 1'b0);
      wait_init();
      start_round(1'b0);
      cut_round(48, FULL_ROUND);
    endtask

    static task test_reset_half();
      logic [AXI_DATA_BITS-1:0] status;
      set_traffic(35, 20, 32, 8, PATTERN_RANDOM);
      set_responders(12, SR_MAX_LATENCY, 30, 100);
      jn_ready_percent = 100;
      power_up();
      traffic_on = 1'b1;
      start_round(1'b0);
      for (int trial = 0; trial < 3; trial++) begin
        int lane_busy;
        wait_cycles(2500 + random_range(0, 500));
        lane_busy = 0;
        for (int i = 0; i < 400 && lane_busy == 0; i++) begin
          @(negedge clk_core);
          for (int lane = 0; lane < LANES; lane++) begin
            if (beat_queue[lane].size() > 0) begin
              lane_busy++;
            end
          end
        end
        note($sformatf("rst_half_n asserted with %0d lanes awaiting state-read beats", lane_busy));
        if (trial == 1) begin
          fork
            begin
              logic [AXI_DATA_BITS-1:0] value;
              read_register(STATUS, value);
            end
            begin
              wait_cycles(1);
              set_resets(1'b0, 1'b1, 1'b0, 1'b0);
            end
          join
        end else if (trial == 2) begin

          // Requests held by the cluster, so each lane has one waiting in its
          // request register and the next one offered when rst_half_n falls
          sr_ready_percent = 0;
          wait_cycles(48);
          set_resets(1'b0, 1'b1, 1'b0, 1'b0);
        end else begin
          wait_cycles(trial);
          set_resets(1'b0, 1'b1, 1'b0, 1'b0);
        end
        wait_cycles(HALF_RESET_MIN + 8 * trial);
        sr_ready_percent = 100;
        set_resets(1'b0, 1'b1, 1'b0, 1'b1);
        first_access(1'b0, 1'b1);
        read_register(STATUS, status);
        if (!status[ST_ROUND_ACTIVE] || status[ST_ABORTED]) begin
          fail($sformatf("STATUS %08h: the round did not go on through rst_half_n", status));
        end
      end

      // The next round copies the returned segments
      set_responders(2, 8, 20, 100);
      cut_round(40, FULL_ROUND);
      start_round(1'b0);
      cut_round(40, FULL_ROUND);
    endtask

    // rst_half_n alone at its minimum length or longer, in the drain, the
    // scan pass and the flush of a closing round. Each such round ends
    // aborted, and the closing round that follows must complete with every
    // write in its snapshot.
    static task half_reset_closing();
      logic [AXI_DATA_BITS-1:0] status;
      string                    phase;
      for (int trial = 0; trial < 3; trial++) begin
        if (trial == 1) begin
          scan_pass_setup();
        end
        if (trial == 2) begin
          flush_setup();
        end
        start_round(1'b1);
        if (trial == 0) begin
          phase = "drain";
          wait_cycles(random_range(0, 4));
        end else if (trial == 1) begin
          phase = "scan pass";
          wait_progress(8, SHORT_ROUND);
        end else begin
          phase = "flush";
          wait_cycles(3000);
          read_register(STATUS, status);
          if (!status[ST_ROUND_ACTIVE] || status[ST_IDLE_LSB +: LANES] !== '1 || !jn_valid) begin
            fail($sformatf("STATUS %08h: the closing round is not held in its flush by jn_ready", status));
          end
        end
        note($sformatf("rst_half_n asserted in the %s of closing round %0d", phase, round_serial));
        set_resets(1'b0, 1'b1, 1'b0, 1'b0);
        wait_cycles(HALF_RESET_MIN + 6 * trial);
        set_resets(1'b0, 1'b1, 1'b0, 1'b1);
        first_access(1'b0, 1'b1);

        // Every read after the reset shows the abort and no stall
        read_register(STATUS, status);
        if (!status[ST_ABORTED] || status[ST_STALL]) begin
          fail($sformatf("STATUS %08h after rst_half_n in the %s of a closing round", status, phase));
        end
        jn_force = -1;
        wait_round_end(SHORT_ROUND, 16, status);
        finish_round(status);
        run_round(1'b1, SHORT_ROUND);
      end
      traffic_on = 1'b1;
    endtask

    // Closing rounds on a clean bitmap whose only writes come on the last
    // edge that the stall allows, into words 0 and 1. The scan reads those
    // words first, so it must not start before the report limit has passed
    // and the masks are in the bitmap. The start takes each phase of clk_qtr.
    // The masks of a step leave the lane one a cycle, the first write's
    // first, so the last four rounds put the second write into word 0, where
    // the scan has the least margin.
    static task late_report_closing();
      int segments [LANES][2];
      traffic_on = 1'b0;
      wait_cycles(64);
      run_round(1'b1, SHORT_ROUND);
      for (int trial = 0; trial < 8; trial++) begin
        int offset;
        int first_word;
        offset = trial % 4;
        first_word = trial / 4;
        wait_cycles(64);
        for (int lane = 0; lane < LANES; lane++) begin
          oneshot_valid[lane] = 2'b11;
          oneshot_addr0[lane] = {8'(first_word), 6'(7 * lane + offset), 3'(random32())};
          oneshot_addr1[lane] = {8'(1 - first_word), 6'(5 * lane + 11 + offset), 3'(random32())};
          oneshot_flop[lane] = '0;
          segments[lane][0] = write_segment(oneshot_addr0[lane]);
          segments[lane][1] = write_segment(oneshot_addr1[lane]);
          oneshot_last[lane] = 1'b1;
          oneshot_armed[lane] = 1'b1;
        end
        align_to_qtr(offset);
        run_round(1'b1, SHORT_ROUND);
        for (int lane = 0; lane < LANES; lane++) begin
          if (oneshot_armed[lane]) begin
            fail($sformatf("lane %0d: the closing round ended before the last report that its stall allows", lane));
          end
          oneshot_armed[lane] = 1'b0;
          oneshot_last[lane] = 1'b0;
          foreach (segments[lane][i]) begin
            if (board.journaled[lane][segments[lane][i]] != longint'(board.version[lane][segments[lane][i]])) begin
              fail($sformatf("lane %0d segment %0d, written on the last edge that the stall allows, is missing from closing round %0d",
                             lane, segments[lane][i], round_serial));
            end
          end
        end
      end
    endtask

    // One written segment in word 8 and one in word 160 of every lane. The
    // closing round before holds the clusters until it ends, so a lane can
    // otherwise be clean past word 8 and the round completes before the wait
    // for the scan pass ends. The later segments fill the record that holds
    // the last word-8 copy while the scan is still running.
    static task scan_pass_setup();
      for (int lane = 0; lane < LANES; lane++) begin
        oneshot_valid[lane] = 2'b11;
        oneshot_addr0[lane] = {8'(8), 6'(7 * lane + 3), 3'(random32())};
        oneshot_addr1[lane] = {8'(160 + lane), 6'(5 * lane), 3'(random32())};
        oneshot_flop[lane] = '0;
        oneshot_last[lane] = 1'b0;
        oneshot_armed[lane] = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        while (oneshot_armed[lane]) begin
          @(negedge clk_core);
        end
      end
    endtask

    // A closing round with one written segment in each lane and jn_ready held
    // low, which keeps the round in its flush once the scan pass has ended
    static task flush_setup();
      traffic_on = 1'b0;
      wait_cycles(64);
      run_round(1'b1, SHORT_ROUND);
      for (int lane = 0; lane < LANES; lane++) begin
        oneshot_valid[lane] = 2'b01;
        oneshot_addr0[lane] = {8'(20 + 8 * lane), 6'(lane), 3'(random32())};
        oneshot_addr1[lane] = '0;
        oneshot_flop[lane] = '0;
      end
      align_to_qtr(1);
      for (int lane = 0; lane < LANES; lane++) begin
        oneshot_armed[lane] = 1'b1;
      end
      align_to_qtr(0);
      wait_cycles(64);
      jn_force = 0;
    endtask

    // rst_qtr_n asserted in each core cycle of the clk_qtr period, with a new
    // write in every step, between rounds and during one
    static task qtr_trials();
      for (int offset = 0; offset < 4; offset++) begin
        wait_cycles(random_range(40, 120));
        align_to_qtr(offset);
        set_resets(1'b0, 1'b0, 1'b1, 1'b0);
        wait_cycles(QTR_RESET_MIN + ((offset % 2 == 1) ? random_range(1, 7) : 0));
        set_resets(1'b0, 1'b0, 1'b1, 1'b1);
        wait_cycles(64);
      end
    endtask

    // A first round is cut once every lane has passed word 40, so that the
    // sweep of new writes over words 8 to 31 lands on clean words. The
    // following round must copy every one of them.
    static task test_reset_qtr();
      set_traffic(30, 20, 32, 8, PATTERN_RANDOM);
      set_responders(2, 10, 20, 100);
      jn_ready_percent = 100;
      power_up();
      start_round(1'b0);
      cut_round(40, FULL_ROUND);
      set_traffic(0, 0, 0, 0, PATTERN_FRESH);
      traffic_on = 1'b1;
      qtr_trials();
      traffic_on = 1'b0;
      wait_cycles(600);
      start_round(1'b0);
      cut_round(40, SHORT_ROUND);

      // The same during a round, copied by that round or the next
      traffic_on = 1'b1;
      start_round(1'b0);
      qtr_trials();
      traffic_on = 1'b0;
      cut_round(40, SHORT_ROUND);
      wait_cycles(600);
      start_round(1'b0);
      cut_round(40, SHORT_ROUND);
    endtask

    // Minimum-length resets alone and together, at each core cycle of the
    // clk_qtr period, from wherever the traffic has left the block
    static task test_reset_min();
      set_traffic(35, 20, 32, 8, PATTERN_RANDOM);
      set_responders(2, SR_MAX_LATENCY, 20, 90);
      jn_ready_percent = 95;
      power_up();
      traffic_on = 1'b1;
      start_round(1'b0);
      for (int offset = 0; offset < 4; offset++) begin
        for (int combination = 0; combination < 5; combination++) begin
          bit core;
          bit half;
          bit qtr;
          core = (combination == 0 || combination == 3);
          half = (combination == 1 || combination == 3 || combination == 4);
          qtr = (combination == 2 || combination == 3 || combination == 4);
          wait_cycles(random_range(60, 600));
          service_round(1'b1);
          align_to_qtr(offset);
          set_resets(core, half, qtr, 1'b0);
          wait_cycles(CORE_RESET_MIN);
          set_resets(core, half, qtr, 1'b1);
          first_access(core, half);
          if (core) begin
            wait_init();
          end
        end
      end
      service_round(1'b0);
      if (round_running) begin
        abort_round();
        end_running_round(SHORT_ROUND);
      end
      jn_ready_percent = 100;
      start_round(1'b0);
      cut_round(48, FULL_ROUND);
    endtask

    static task test_backpressure();
      logic [AXI_DATA_BITS-1:0] status;
      int                       beats_sent;
      int                       reached;
      set_traffic(30, 20, 32, 8, PATTERN_RANDOM);
      set_responders(2, 12, 20, 100);
      jn_ready_percent = 100;
      power_up();
      traffic_on = 1'b1;
      start_round(1'b0);
      wait_cycles(3000);
      jn_force = 0;
      wait_cycles(5000);
      jn_force = -1;
      jn_ready_percent = 30;
      wait_cycles(4000);
      jn_ready_percent = 100;
      wait_cycles(2000);

      // Abort while a record is part-sent and jn_ready is low
      beats_sent = random_range(1, 6);
      for (int i = 0; i < 4000 && !(sink.in_record && sink.beat_index == beats_sent); i++) begin
        @(negedge clk_core);
      end
      jn_force = 0;
      pin_command(PIN_JN_READY, 1'b0, 1'b0, 1'b0, 1'b0);
      wait_cycles(1);
      beats_sent = sink.beat_index;
      note($sformatf("jn_ready held low after beat %0d of a record", beats_sent));
      abort_must_take = 1'b1;
      abort_round();
      wait_cycles(600);
      if (!sink.in_record || sink.beat_index != beats_sent) begin
        fail("the part-sent record moved or ended while jn_ready was low");
      end
      jn_force = 1;
      wait_round_end(SHORT_ROUND, 32, status);
      finish_round(status);
      abort_must_take = 1'b0;
      jn_force = -1;

      // The next round copies what the abort returned
      reached = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (board.round_segment[lane] / WORD_BITS > reached) begin
          reached = board.round_segment[lane] / WORD_BITS;
        end
      end
      start_round(1'b0);
      cut_round(reached + 2, FULL_ROUND);
    endtask

    static task test_abort();
      logic [AXI_DATA_BITS-1:0] status;
      longint                   accepted;
      set_traffic(35, 20, 32, 8, PATTERN_RANDOM);
      set_responders(2, 14, 20, 90);
      jn_ready_percent = 95;
      power_up();
      traffic_on = 1'b1;

      // Straight after the start, early, and in mid-round, all in a scan pass
      // of the first round, so every slot holds an owned segment
      abort_must_take = 1'b1;
      for (int trial = 0; trial < 3; trial++) begin
        start_round(1'b0);
        wait_cycles((trial == 0) ? 0 : (trial == 1) ? 300 : 9000);
        abort_round();
        wait_round_end(SHORT_ROUND, 16, status);
        finish_round(status);
      end

      // Aborts at spread times while the lanes send back to back, so that a
      // return meets a segment start in every phase of clk_qtr
      jn_ready_percent = 100;
      set_responders(2, 4, 0, 100);
      for (int trial = 0; trial < 24; trial++) begin
        start_round(1'b0);
        wait_cycles(400 + 7 * trial);
        abort_round();
        wait_round_end(SHORT_ROUND, 16, status);
        finish_round(status);
      end
      jn_ready_percent = 95;
      set_responders(2, 14, 20, 90);
      abort_must_take = 1'b0;
      write_control(ABORT, HOOK_NONE, OKAY, accepted);
      read_register(STATUS, status);
      if (status[ST_ROUND_ACTIVE]) begin
        fail("an abort with no round active started something");
      end
      jn_ready_percent = 100;
      set_responders(2, 8, 20, 100);
      run_round(1'b0, FULL_ROUND);
      jn_ready_percent = 95;
      set_responders(2, 14, 20, 90);

      // Short rounds aborted near their end, in the scan pass or in the flush
      for (int trial = 0; trial < 4; trial++) begin
        start_round(1'b0);
        wait_cycles(random_range(100, 700));
        abort_round();
        wait_round_end(SHORT_ROUND, 16, status);
        finish_round(status);
      end

      // Abort a closing round once every lane is stalled: the stall ends at once
      start_round(1'b1);
      for (int i = 0; i < 2000; i++) begin
        bit all;
        @(negedge clk_core);
        all = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          all &= wd_stall[lane];
        end
        if (all) begin
          break;
        end
      end
      abort_round();
      wait_cycles(40);
      for (int lane = 0; lane < LANES; lane++) begin
        if (wd_stall[lane]) begin
          fail($sformatf("wd%0d_stall still high 40 cycles after the abort of a closing round", lane));
        end
      end
      wait_round_end(SHORT_ROUND, 16, status);
      finish_round(status);
      for (int lane = 0; lane < LANES; lane++) begin
        hold_armed[lane] = 1'b0;
        hold_active[lane] = 1'b0;
      end
      run_round(1'b0, SHORT_ROUND);
      run_round(1'b1, SHORT_ROUND);
    endtask

    // div_sync pulses in and out of phase while all resets are asserted, and
    // in phase during traffic
    static task test_div_sync();
      set_traffic(30, 20, 32, 8, PATTERN_RANDOM);
      set_responders(2, 12, 20, 100);
      jn_ready_percent = 100;
      wait_cycles(6);
      pulse_div_sync(random_range(0, 3));
      wait_cycles(8);
      phase_armed = 1'b1;
      for (int i = 0; i < 6; i++) begin
        pulse_div_sync((i % 2 == 0) ? 0 : i / 2 + 1);
        wait_cycles(random_range(6, 20));
      end
      set_resets(1'b1, 1'b1, 1'b1, 1'b1);
      wait_cycles(8);
      outputs_armed = 1'b1;
      wait_init();
      traffic_on = 1'b1;
      start_round(1'b0);
      for (int i = 0; i < 4; i++) begin
        wait_cycles(random_range(500, 2000));
        pulse_div_sync(0);
      end
      wait_cycles(2000);

      // Everything into reset again, and a new phase
      traffic_on = 1'b0;
      wait_cycles(16);
      align_to_qtr(random_range(0, 3));
      set_resets(1'b1, 1'b1, 1'b1, 1'b0);
      wait_cycles(24);
      pulse_div_sync(1);
      wait_cycles(12);
      pulse_div_sync(3);
      wait_cycles(12);
      pulse_div_sync(2);
      wait_cycles(24);
      set_resets(1'b1, 1'b1, 1'b1, 1'b1);
      first_access(1'b1, 1'b1);
      wait_init();
      traffic_on = 1'b1;
      start_round(1'b0);
      wait_cycles(3000);
      pulse_div_sync(0);
      cut_round(24, FULL_ROUND);
    endtask

  endclass

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    int seed;
    bench_init();
    board = new();
    sink = new(board);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    if (crc32c_string("123456789") !== CRC32C_CHECK) begin
      fail($sformatf("model CRC-32C check value %08h", crc32c_string("123456789")));
    end
    $display("test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "traffic":      bench::test_traffic();
      "workload":     bench::test_workload();
      "closing":      bench::test_closing();
      "latency":      bench::test_latency();
      "bank_worst":   bench::test_bank_worst();
      "reset_core":   bench::test_reset_core();
      "reset_half":   bench::test_reset_half();
      "reset_qtr":    bench::test_reset_qtr();
      "reset_min":    bench::test_reset_min();
      "backpressure": bench::test_backpressure();
      "abort":        bench::test_abort();
      "div_sync":     bench::test_div_sync();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    end_test();
  end

endmodule
