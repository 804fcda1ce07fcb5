// ============================================================================
// snap_lane_tb.sv  Self-checking testbench of one snap_lane partition
// ============================================================================

module snap_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import snap_pkg::*;
  import snap_model_pkg::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  // Largest accepted read-buffer depth, which bounds the requests
  // outstanding on the state-read port
  localparam int     REQUESTS_MAX    = 4;

  // Depth of the lane under test. A bench built with LANE_READ_DEPTH sets
  // the lane's depth to it; otherwise the lane keeps its default of 2.
`ifdef LANE_READ_DEPTH
  localparam int     READ_DEPTH      = `LANE_READ_DEPTH;
`define LANE_PARAMETERS #(.READ_BUFFER_DEPTH(READ_DEPTH))
`else
  localparam int     READ_DEPTH      = 2;
`define LANE_PARAMETERS
`endif

  // Minimum reset lengths, in clk_core cycles
  localparam int     CORE_RESET_MIN  = 16;
  localparam int     HALF_RESET_MIN  = 2 * 8;
  localparam int     QTR_RESET_MIN   = 4 * 4;

  localparam int     SETTLE_EDGES    = STALL_REPORT_LIMIT + 1;
  localparam int     WORDS           = SEGMENTS / WORD_BITS;

  // Status outputs are registers two stages behind the state that they
  // report, so the bench holds them to the state three core edges back
  localparam int     STATUS_LAG      = 3;

  // A request may still be offered on the two clk_half edges that follow
  // the abort, before the lane has seen it
  localparam int     ABORT_MARGIN    = 4;

  // Release 2 clk_half cycles after the pin at the earliest, then the quiet
  // time of SR_MAX_LATENCY + 2 clk_half cycles, in core cycles
  localparam int     HALF_QUIET      = 2 * (2 + SR_MAX_LATENCY + 2);

  // After rst_core_n the gather leaves reset 2 core cycles after the pin at
  // the earliest, then keeps the same quiet time
  localparam int     CORE_QUIET      = 2 + 2 * (SR_MAX_LATENCY + 2);

  localparam longint FAR             = 64'h0FFF_FFFF_FFFF_FFFF;
  localparam int     ERROR_LIMIT     = 20;
  localparam int     ROUND_LIMIT     = 40_000;

  // Gather rate: full words a latency, segments before the window, and a
  // window of whole words
  localparam int     RATE_WORDS      = 4;
  localparam int     RATE_SKIP       = WORD_BITS;
  localparam int     RATE_WINDOW     = 2 * WORD_BITS;
  localparam int     RATE_FIRST_WORD = 8;

  // Same-word set masks: steps of each kind
  localparam int     SAME_WORD_STEPS = 16;

  // Returns held back on bm_set: aborts, and the longest wait for the
  // returns to be taken while bm_set is held
  localparam int     HELD_RETURNS    = 16;
  localparam int     HELD_WAIT       = 400;

  // ==========================================================================
  // Ports of the lane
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

  logic [1:0]                  wd_valid;
  logic [WRITE_ADDR_BITS-1:0]  wd_addr0;
  logic [WRITE_ADDR_BITS-1:0]  wd_addr1;
  logic [FLOP_GROUPS-1:0]      wd_flop_dirty;
  logic                        wd_stall;

  logic                        sr_req_valid;
  logic [SEGMENT_BITS-1:0]     sr_req_segment;
  logic                        sr_req_ready;
  logic                        sr_rsp_valid;
  logic [BEAT_BITS-1:0]        sr_rsp_data;

  logic                        bm_set_valid;
  logic                        bm_set_ready;
  logic [WORD_INDEX_BITS-1:0]  bm_set_index;
  logic [WORD_BITS-1:0]        bm_set_mask;

  logic                        bm_scan_valid;
  logic                        bm_scan_ready;
  logic [WORD_INDEX_BITS-1:0]  bm_scan_index;
  logic [WORD_BITS-1:0]        bm_scan_word;

  logic                        sg_valid;
  logic                        sg_ready;
  logic                        sg_last;
  logic [BEAT_BITS-1:0]        sg_data;
  logic [SEGMENT_BITS-1:0]     sg_segment;
  logic [CRC_BITS-1:0]         sg_crc;

  logic                        ctl_round_active;
  logic                        ctl_stall_request;
  logic                        ctl_abort;
  logic                        st_drained;
  logic                        st_idle;
  logic [OWNED_COUNT_BITS-1:0] st_owned_count;

  snap_lane `LANE_PARAMETERS dut (
    .clk_core          (clk_core),
    .clk_test          (clk_test),
    .div_sync          (div_sync),
    .rst_core_n        (rst_core_n),
    .rst_half_n        (rst_half_n),
    .rst_qtr_n         (rst_qtr_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .wd_valid          (wd_valid),
    .wd_addr0          (wd_addr0),
    .wd_addr1          (wd_addr1),
    .wd_flop_dirty     (wd_flop_dirty),
    .wd_stall          (wd_stall),
    .sr_req_valid      (sr_req_valid),
    .sr_req_segment    (sr_req_segment),
    .sr_req_ready      (sr_req_ready),
    .sr_rsp_valid      (sr_rsp_valid),
    .sr_rsp_data       (sr_rsp_data),
    .bm_set_valid      (bm_set_valid),
    .bm_set_ready      (bm_set_ready),
    .bm_set_index      (bm_set_index),
    .bm_set_mask       (bm_set_mask),
    .bm_scan_valid     (bm_scan_valid),
    .bm_scan_ready     (bm_scan_ready),
    .bm_scan_index     (bm_scan_index),
    .bm_scan_word      (bm_scan_word),
    .sg_valid          (sg_valid),
    .sg_ready          (sg_ready),
    .sg_last           (sg_last),
    .sg_data           (sg_data),
    .sg_segment        (sg_segment),
    .sg_crc            (sg_crc),
    .ctl_round_active  (ctl_round_active),
    .ctl_stall_request (ctl_stall_request),
    .ctl_abort         (ctl_abort),
    .st_drained        (st_drained),
    .st_idle           (st_idle),
    .st_owned_count    (st_owned_count)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string                       test_name;
  real                         period_ns;
  longint unsigned             rng_state;
  int                          errors;
  bit                          finished;

  // Time base and the bench's divider
  longint                      cycle;
  longint                      half_count;
  logic                        sync_q;
  logic                        half_q;
  logic                        qtr_q;
  bit                          half_tick;
  bit                          qtr_tick;
  bit                          half_tick_previous;
  bit                          qtr_tick_previous;
  bit                          armed;

  // Reset pins, as the first core edges that sampled each pin low and high
  longint                      core_low_edge;
  longint                      core_high_edge;
  longint                      half_low_edge;
  longint                      half_high_edge;
  longint                      qtr_low_edge;
  longint                      qtr_high_edge;

  // Cluster memory, bitmap and the copies seen on sg
  int unsigned                 version       [SEGMENTS];
  int unsigned                 journaled     [SEGMENTS];
  int unsigned                 served        [SEGMENTS];
  bit                          served_open   [SEGMENTS];
  bit                          requested     [SEGMENTS];
  bit                          owned         [SEGMENTS];
  bit                          return_due    [SEGMENTS];
  bit                          written       [SEGMENTS];
  bit                          returned_write[SEGMENTS];
  longint                      write_pending [SEGMENTS];
  logic [WORD_BITS-1:0]        bitmap        [WORDS];
  int                          owned_total;
  int                          pending_total;
  longint                      writes_total;
  longint                      segments_total;
  longint                      returns_total;

  // Words taken by the gather with their bits not yet requested, oldest
  // first. The last request of a word may still wait for sr_req_ready when
  // the next word is taken.
  typedef struct {
    logic [WORD_INDEX_BITS-1:0] index;
    logic [WORD_BITS-1:0]       unissued;
  } word_t;

  word_t                       words_open [$];
  int                          request_order [$];

  // Last-beat edges of the requests taken, in clk_half edges
  longint                      beat_last_due [$];

  // Stall samples at the cluster's clk_qtr edges
  int                          stall_run;
  longint                      qtr_edge_last;
  int                          stall_run_last;
  int                          stall_run_before;
  logic                        stall_previous;

  // Write-detect driver
  int                          write_percent;
  int                          flop_percent;
  int                          word_low;
  int                          word_high;
  bit                          burst;
  bit                          traffic_on;
  bit                          report_early;
  int                          early_word;

  // One report of the bench's choosing on the next clk_qtr edge
  bit                          report_once;
  logic [1:0]                  once_valid;
  logic [WRITE_ADDR_BITS-1:0]  once_addr0;
  logic [WRITE_ADDR_BITS-1:0]  once_addr1;

  // State-read responder
  typedef struct {
    longint               index;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  beat_t                       beat_queue [$];
  longint                      last_beat_index;
  int                          latency_min;
  int                          latency_max;
  int                          gap_percent;
  int                          sr_ready_percent;
  bit                          sr_fire;
  logic [SEGMENT_BITS-1:0]     sr_fire_segment;
  bit                          sr_fired_before;
  logic                        sr_valid_before;
  bit                          sr_waiting;
  logic [SEGMENT_BITS-1:0]     sr_held_segment;

  // Top side: set masks, scanner and segment grants
  int                          set_ready_percent;
  bit                          set_hold;
  logic                        set_valid_before;
  logic                        set_ready_before;
  logic [WORD_INDEX_BITS-1:0]  set_index_before;
  logic [WORD_BITS-1:0]        set_mask_before;
  int                          set_quiet;
  bit                          set_log_on;
  logic [WORD_INDEX_BITS-1:0]  set_log_index [$];
  logic [WORD_BITS-1:0]        set_log_mask  [$];

  bit                          scan_active;
  bit                          scan_done;
  int                          scan_next;
  int                          scan_gap;
  int                          scan_gap_max;
  bit                          scan_offered;
  logic [WORD_INDEX_BITS-1:0]  scan_offer_index;
  logic [WORD_BITS-1:0]        scan_offer_word;
  longint                      scan_fire_edge;

  int                          grant_percent;
  int                          grant_left;
  int                          grant_beat;
  logic                        sg_valid_before;
  logic                        sg_ready_before;
  logic                        sg_last_before;
  logic [SEGMENT_BITS-1:0]     sg_segment_before;
  logic [CRC_BITS-1:0]         sg_crc_before;
  logic [BEAT_BITS-1:0]        sg_data_before;
  logic [BEAT_BITS-1:0]        sg_first_beat;
  logic [SEGMENT_BITS-1:0]     sg_first_segment;
  logic [CRC_BITS-1:0]         sg_first_crc;

  // Core edges at which beat 1 of each segment transferred
  bit                          rate_log_on;
  longint                      rate_log [$];

  // Rounds, aborts and returns
  bit                          round_running;
  bit                          returning;
  longint                      abort_edge;
  longint                      return_window;
  int                          idle_run;
  int                          owned_stable;
  longint                      owned_events;
  longint                      owned_previous;
  int                          drained_run;
  bit                          quiet_ready_check;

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

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d time %0.3f ns: %s", cycle, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("note cycle %0d time %0.3f ns: %s", cycle, $realtime, text);
  endfunction

  task automatic end_test();
    repeat (32) @(negedge clk_core);
    $display("summary: test %s, %0d core cycles, %0d writes, %0d segments journaled, %0d returned, %0d errors",
             test_name, cycle, writes_total, segments_total, returns_total, errors);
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
    watchdog_cycles = 400_000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    #1;
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // The lane registers div_sync once, so a pulse sampled on edge S loads
  // phase 0 on edge S+1, and both divided clocks rise there.
  function automatic void divider_edge();
    logic load;
    logic qtr_next;
    load = sync_q;
    sync_q = div_sync;
    half_tick_previous = half_tick;
    qtr_tick_previous = qtr_tick;
    if (load) begin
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
  endfunction

  function automatic bit inside_reset(longint after, longint low_edge, longint high_edge, int from, int to);
    return low_edge > 0 && after >= low_edge + longint'(from) && after <= high_edge + longint'(to);
  endfunction

  function automatic int segment_of(logic [WORD_INDEX_BITS-1:0] index, int bit_index);
    return int'(index) * WORD_BITS + bit_index;
  endfunction

  function automatic int lowest_bit(logic [WORD_BITS-1:0] word);
    for (int b = 0; b < WORD_BITS; b++) begin
      if (word[b]) begin
        return b;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Port sampling and checks, on every core edge before it acts
  // ==========================================================================

  always @(posedge clk_core) begin
    divider_edge();
    if (!finished) begin
      check_outputs();
      take_set_mask();
      take_scanned_word();
      take_segment_beat();
      if (half_tick) begin
        take_request();
      end
      if (qtr_tick) begin
        take_report();
      end
      check_status();
      remember_outputs();
    end
  end

  // --------------------------------------------------------------------------
  // Reset, stability and clock-edge rules
  // --------------------------------------------------------------------------

  function automatic void check_outputs();
    longint after;
    after = cycle - 1;
    if (!armed) begin
      return;
    end

    if (!inside_reset(after, core_low_edge, core_high_edge, 0, 4)) begin
      if ($isunknown({wd_stall, sr_req_valid, bm_set_valid, bm_scan_ready, sg_valid, st_drained, st_idle, st_owned_count})) begin
        fail("unknown value on a control or status output");
      end
    end

    // Nothing offered or accepted while the logic behind a port is in reset
    if (inside_reset(after, core_low_edge, core_high_edge, 5, 1)) begin
      if (bm_set_valid || bm_scan_ready || sg_valid) begin
        fail("bm_set_valid, bm_scan_ready or sg_valid high while the lane's core side is in reset");
      end
      if (st_drained || !st_idle || st_owned_count != 0) begin
        fail("st_drained, st_idle or st_owned_count not at its reset value during the core reset");
      end
    end
    if (half_tick && sr_req_valid &&
        (inside_reset(after, half_low_edge, half_high_edge, 8, HALF_QUIET) ||
         inside_reset(after, core_low_edge, core_high_edge, 8, CORE_QUIET))) begin
      fail("sr_req_valid high while the gather is in reset or in its quiet time");
    end
    if (quiet_ready_check && bm_scan_ready &&
        (inside_reset(after, half_low_edge, half_high_edge, 8, HALF_QUIET) ||
         inside_reset(after, core_low_edge, core_high_edge, 8, CORE_QUIET))) begin
      fail($sformatf("bm_scan_ready high while the gather is in reset or in its quiet time (last pin release at edge %0d)",
                     (half_high_edge < FAR && half_high_edge > core_high_edge) ? half_high_edge : core_high_edge));
    end
    if (qtr_tick && !wd_stall &&
        (inside_reset(after, qtr_low_edge, qtr_high_edge, 16, 6) ||
         inside_reset(after, core_low_edge, core_high_edge, 12, 1))) begin
      fail("wd_stall low while the stall logic or the lane's core side is in reset");
    end

    // Divided-clock outputs move only on their own clock's edges
    if (sr_req_valid !== sr_valid_before && !half_tick_previous) begin
      fail("sr_req_valid changed on a core edge that is not a clk_half edge");
    end
    if (wd_stall !== stall_previous && !qtr_tick_previous) begin
      fail("wd_stall changed on a core edge that is not a clk_qtr edge");
    end

    // Set masks held until taken, never empty
    if (bm_set_valid && bm_set_mask == '0) begin
      fail($sformatf("bm_set offers an empty mask for word %0d", bm_set_index));
    end
    if (set_valid_before && !set_ready_before && !inside_reset(after, core_low_edge, core_high_edge, 0, 2) &&
        (!bm_set_valid || bm_set_index !== set_index_before || bm_set_mask !== set_mask_before)) begin
      fail("bm_set_valid, bm_set_index or bm_set_mask changed before the mask was taken");
    end

    // Segment beats held until taken, beat 0 first
    if (sg_valid_before && !sg_ready_before && !inside_reset(after, core_low_edge, core_high_edge, 0, 2) &&
        (!sg_valid || sg_last !== sg_last_before || sg_segment !== sg_segment_before ||
         sg_crc !== sg_crc_before || sg_data !== sg_data_before)) begin
      fail("sg_valid or the segment beat changed before the beat was taken");
    end
    if (sg_valid && !sg_valid_before && sg_last) begin
      fail("sg_valid rose with beat 1");
    end

    // Requests held until the cluster takes them, at most every second edge
    if (half_tick) begin
      if (sr_waiting && !inside_reset(after, half_low_edge, half_high_edge, 0, 4) &&
          !inside_reset(after, core_low_edge, core_high_edge, 0, 8) &&
          (!sr_req_valid || sr_req_segment !== sr_held_segment)) begin
        fail($sformatf("request for segment %0d withdrawn or changed before it was accepted", sr_held_segment));
      end
      request_gap: assert (!(sr_fired_before && sr_req_valid))
        else fail("a request offered on the clk_half edge right after a transfer");
    end

    // The lane stops issuing requests after an abort
    if (sr_req_valid && !sr_valid_before && returning && abort_edge > 0 &&
        after > abort_edge + ABORT_MARGIN && scan_fire_edge < abort_edge) begin
      fail($sformatf("a request for segment %0d issued %0d cycles after the abort", sr_req_segment, after - abort_edge));
    end
  endfunction

  function automatic void remember_outputs();
    set_valid_before = bm_set_valid;
    set_ready_before = bm_set_ready;
    set_index_before = bm_set_index;
    set_mask_before = bm_set_mask;
    sg_valid_before = sg_valid;
    sg_ready_before = sg_ready;
    sg_last_before = sg_last;
    sg_segment_before = sg_segment;
    sg_crc_before = sg_crc;
    sg_data_before = sg_data;
    sr_valid_before = sr_req_valid;
    stall_previous = wd_stall;
    if (half_tick) begin
      sr_waiting = sr_req_valid && !sr_req_ready;
      sr_held_segment = sr_req_segment;
      sr_fired_before = sr_fire;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Set masks into the bench's bitmap
  // --------------------------------------------------------------------------

  function automatic void take_set_mask();
    set_quiet = bm_set_valid ? 0 : set_quiet + 1;
    if (!(bm_set_valid && bm_set_ready && armed)) begin
      return;
    end
    bitmap[bm_set_index] = bitmap[bm_set_index] | bm_set_mask;
    if (set_log_on) begin
      set_log_index.push_back(bm_set_index);
      set_log_mask.push_back(bm_set_mask);
    end
    for (int b = 0; b < WORD_BITS; b++) begin
      int s;
      if (bm_set_mask[b]) begin
        s = segment_of(bm_set_index, b);
        if (returning && return_due[s]) begin
          return_due[s] = 1'b0;
          owned[s] = 1'b0;
          owned_total--;
          owned_events++;
          foreach (words_open[i]) begin
            if (words_open[i].index == bm_set_index) begin
              words_open[i].unissued[b] = 1'b0;
            end
          end
          requested[s] = 1'b0;
          returned_write[s] = write_pending[s] >= 0;
          returns_total++;
        end
        if (write_pending[s] >= 0) begin
          write_pending[s] = -1;
          pending_total--;
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Scanned words taken by the lane
  // --------------------------------------------------------------------------

  function automatic void take_scanned_word();
    if (!(bm_scan_valid && bm_scan_ready && armed)) begin
      return;
    end
    if (!round_running) begin
      fail("bm_scan transfer outside a round");
    end
    while (words_open.size() > 0 && words_open[0].unissued == '0) begin
      void'(words_open.pop_front());
    end
    if (!returning &&
        (words_open.size() > 1 || (words_open.size() == 1 && $countones(words_open[0].unissued) > 1))) begin
      fail($sformatf("word %0d taken while bits %016h of word %0d were not yet issued",
                     bm_scan_index, words_open[0].unissued, words_open[0].index));
    end
    for (int b = 0; b < WORD_BITS; b++) begin
      int s;
      if (bm_scan_word[b]) begin
        s = segment_of(bm_scan_index, b);
        if (owned[s]) begin
          fail($sformatf("segment %0d scanned while the lane still owns it", s));
        end else begin
          owned[s] = 1'b1;
          owned_total++;
          return_due[s] = returning && cycle - 1 <= return_window;
        end
      end
    end
    words_open.push_back('{index: bm_scan_index, unissued: bm_scan_word});
    owned_events++;
    scan_offered = 1'b0;
    scan_fire_edge = cycle - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Segment beats against the state reads
  // --------------------------------------------------------------------------

  function automatic void take_segment_beat();
    logic [SEGMENT_DATA-1:0] data;
    logic [SEGMENT_DATA-1:0] expected;
    int                      s;
    if (!sg_ready || !armed) begin
      grant_beat = 0;
      return;
    end
    grant_beat++;
    if (grant_beat == 1) begin
      if (!sg_valid || sg_last) begin
        if (!inside_reset(cycle - 1, core_low_edge, core_high_edge, 0, 4)) begin
          fail("no beat 0 on the first cycle of a grant");
        end
        grant_beat = 3;
        return;
      end
      sg_first_beat = sg_data;
      sg_first_segment = sg_segment;
      sg_first_crc = sg_crc;
      return;
    end
    if (grant_beat != 2) begin
      return;
    end
    if (!sg_valid || !sg_last) begin
      if (!inside_reset(cycle - 1, core_low_edge, core_high_edge, 0, 4)) begin
        fail("beat 1 did not follow beat 0 on the next edge");
      end
      return;
    end
    if (sg_segment !== sg_first_segment || sg_crc !== sg_first_crc) begin
      fail("sg_segment or sg_crc differs between the two beats");
    end
    if (inside_reset(cycle - 1, core_low_edge, core_high_edge, 0, 4)) begin
      return;
    end
    s = int'(sg_segment);
    data = {sg_data, sg_first_beat};
    segments_total++;
    if (rate_log_on) begin
      rate_log.push_back(cycle);
    end
    if (crc32c_segment(data) !== sg_crc) begin
      fail($sformatf("segment %0d: sg_crc %08h, CRC-32C of the data %08h", s, sg_crc, crc32c_segment(data)));
    end
    if (!served_open[s]) begin
      fail($sformatf("segment %0d sent without a state read since its last copy", s));
      return;
    end
    expected = segment_content(0, s, served[s]);
    if (data !== expected) begin
      fail($sformatf("segment %0d: data differs from its state read (first words %08h %08h, expected %08h %08h)",
                     s, data[31:0], data[63:32], expected[31:0], expected[63:32]));
    end

    // Segments leave in request order, except those returned on the way
    while (request_order.size() > 0 && request_order[0] != s) begin
      if (!returning && !returned_write[request_order[0]]) begin
        fail($sformatf("segment %0d sent ahead of segment %0d, requested before it", s, request_order[0]));
      end
      void'(request_order.pop_front());
    end
    if (request_order.size() > 0) begin
      void'(request_order.pop_front());
    end

    owned_events++;
    return_due[s] = 1'b0;
    if (owned[s]) begin
      owned[s] = 1'b0;
      owned_total--;
    end else if (!returned_write[s]) begin
      fail($sformatf("segment %0d sent after it was returned to the bitmap", s));
    end
    returned_write[s] = 1'b0;
    served_open[s] = 1'b0;
    requested[s] = 1'b0;
    journaled[s] = served[s];
  endfunction

  // --------------------------------------------------------------------------
  // State-read requests, at clk_half edges
  // --------------------------------------------------------------------------

  function automatic void take_request();
    int s;
    int expected;
    sr_fire = sr_req_valid && sr_req_ready && armed;
    sr_fire_segment = sr_req_segment;
    if (!sr_fire) begin
      return;
    end
    s = int'(sr_req_segment);

    // Outstanding requests, each from its accepting edge through the edge of
    // its last beat
    while (beat_last_due.size() > 0 && beat_last_due[0] < half_count) begin
      void'(beat_last_due.pop_front());
    end
    if (!inside_reset(cycle - 1, core_low_edge, core_high_edge, 0, 8)) begin
      request_depth: assert (beat_last_due.size() < READ_DEPTH)
        else fail($sformatf("request for segment %0d taken with %0d outstanding, READ_BUFFER_DEPTH is %0d",
                            s, beat_last_due.size(), READ_DEPTH));
    end

    // A request taken on the edges before rst_core_n reaches the gather gets
    // no data. The window opens at after = core_low_edge - 1, because the
    // first edge that samples the pin low can still take a request, and the
    // bench has already cleared what the lane owned.
    if (inside_reset(cycle - 1, core_low_edge, core_high_edge, -1, 8)) begin
      return;
    end

    // A request offered before a return stays offered until the cluster
    // takes it, and its segment may already be back in the bitmap. Its
    // data must then be dropped.
    if (returning && !owned[s] && sr_waiting && sr_held_segment == sr_req_segment) begin
      if ((beat_queue.size() + 1) / 2 >= REQUESTS_MAX) begin
        fail($sformatf("request taken with %0d already outstanding", (beat_queue.size() + 1) / 2));
      end
      served[s] = version[s];
      return;
    end
    if (!owned[s] || requested[s]) begin
      fail($sformatf("request for segment %0d, which the lane does not own or has already requested", s));
    end
    while (words_open.size() > 0 && words_open[0].unissued == '0) begin
      void'(words_open.pop_front());
    end
    expected = -1;
    if (words_open.size() > 0) begin
      expected = segment_of(words_open[0].index, lowest_bit(words_open[0].unissued));
      words_open[0].unissued[lowest_bit(words_open[0].unissued)] = 1'b0;
    end
    if (s != expected) begin
      fail($sformatf("request for segment %0d, expected the lowest unrequested bit of the oldest open word (segment %0d)",
                     s, expected));
    end
    if ((beat_queue.size() + 1) / 2 >= REQUESTS_MAX) begin
      fail($sformatf("request taken with %0d already outstanding", (beat_queue.size() + 1) / 2));
    end
    requested[s] = 1'b1;
    served[s] = version[s];
    served_open[s] = 1'b1;
    request_order.push_back(s);
  endfunction

  // --------------------------------------------------------------------------
  // Step reports, at clk_qtr edges
  // --------------------------------------------------------------------------

  function automatic void record_write(int s);
    version[s]++;
    written[s] = 1'b1;
    writes_total++;
    if (write_pending[s] < 0) begin
      write_pending[s] = cycle;
      pending_total++;
    end
  endfunction

  function automatic void take_report();
    if (wd_stall) begin
      stall_run++;
    end else begin
      stall_run = 0;
    end
    stall_run_before = stall_run_last;
    stall_run_last = stall_run;
    qtr_edge_last = cycle;
    if (!armed) begin
      return;
    end
    if ((wd_valid != 2'b00 || wd_flop_dirty != '0) && stall_run > STALL_REPORT_LIMIT) begin
      fail("bench cluster reported past its stall allowance");
    end
    if (wd_valid[0]) begin
      record_write(int'(wd_addr0[WRITE_ADDR_BITS-1:3]));
    end
    if (wd_valid[1]) begin
      record_write(int'(wd_addr1[WRITE_ADDR_BITS-1:3]));
    end
    for (int g = 0; g < FLOP_GROUPS; g++) begin
      if (wd_flop_dirty[g]) begin
        record_write(FLOP_BASE_SEGMENT + g);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Drained, idle and owned count
  // --------------------------------------------------------------------------

  function automatic void check_status();
    longint after;
    int     settled_run;
    after = cycle - 1;
    if (!armed || inside_reset(after, core_low_edge, core_high_edge, 0, 6)) begin
      idle_run = 0;
      drained_run = 0;
      return;
    end

    // st_drained only once wd_stall has been high on STALL_REPORT_LIMIT + 1
    // edges, and never with a report still to reach bm_set
    if (st_drained) begin
      settled_run = (qtr_edge_last <= cycle - STATUS_LAG) ? stall_run_last : stall_run_before;
      if (settled_run < SETTLE_EDGES) begin
        fail($sformatf("st_drained high after %0d clk_qtr edges of wd_stall, %0d needed", settled_run, SETTLE_EDGES));
      end
      if (bm_set_valid) begin
        fail("st_drained high with a set mask offered on bm_set");
      end
      if (pending_total > 0) begin
        for (int s = 0; s < SEGMENTS; s++) begin
          if (write_pending[s] >= 0 && write_pending[s] <= after - STATUS_LAG) begin
            fail($sformatf("st_drained high while the write to segment %0d captured at edge %0d has not reached bm_set",
                           s, write_pending[s]));
            break;
          end
        end
      end
      drained_run++;
    end else begin
      drained_run = 0;
    end

    // st_idle and st_owned_count against the segments the lane owns
    if (owned_events == owned_previous) begin
      owned_stable++;
    end else begin
      owned_stable = 0;
    end
    owned_previous = owned_events;
    if (st_idle) begin
      idle_run++;
    end else begin
      idle_run = 0;
    end
    if (!returning) begin
      if (st_idle && owned_total != 0 && owned_stable >= STATUS_LAG) begin
        fail($sformatf("st_idle high while the lane owns %0d segments", owned_total));
      end
      if (!st_idle && owned_total == 0 && owned_stable >= 2 * STATUS_LAG) begin
        fail("st_idle low while the lane owns no segment");
      end
      if (owned_stable >= STATUS_LAG + 1 && int'(st_owned_count) != owned_total) begin
        fail($sformatf("st_owned_count is %0d, the lane owns %0d segments", st_owned_count, owned_total));
      end
    end else if (idle_run >= 8 && st_owned_count != 0) begin
      fail($sformatf("st_owned_count is %0d with st_idle high", st_owned_count));
    end

    // A return ends once the lane is idle and bm_set has been quiet
    if (returning && idle_run >= 8 && set_quiet >= 8 && rst_half_n && after > half_high_edge + 8 &&
        after > abort_edge + 8) begin
      finish_return();
    end
  endfunction

  // Every segment owned when a return starts must come back on bm_set or
  // leave on sg. A word taken on the edges before the lane sees the abort or
  // the reset is returned as well.
  function automatic void start_return(longint window);
    returning = 1'b1;
    return_window = window;
    for (int s = 0; s < SEGMENTS; s++) begin
      return_due[s] = owned[s];
    end
  endfunction

  function automatic void finish_return();
    int left;
    int kept [$];
    left = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (return_due[s]) begin
        if (left < 4) begin
          fail($sformatf("segment %0d owned before the return was neither sent nor returned", s));
        end
        left++;
        return_due[s] = 1'b0;
        owned[s] = 1'b0;
        owned_total--;
      end
      if (served_open[s] && !owned[s]) begin
        served_open[s] = 1'b0;
        requested[s] = 1'b0;
      end
    end
    foreach (request_order[i]) begin
      if (owned[request_order[i]]) begin
        kept.push_back(request_order[i]);
      end
    end
    request_order = kept;
    owned_events++;
    returning = 1'b0;
    note($sformatf("return finished, %0d segments returned so far", returns_total));
  endfunction

  // ==========================================================================
  // Functional mode pins
  // ==========================================================================

  // The func constraints cut the setup check into scan_out. The cut is safe
  // only while scan_en is low whenever test_mode is low.
  scan_en_low_in_func: assert property (@(posedge clk_core) !test_mode |-> !scan_en)
    else fail("scan_en high in the functional mode");

  // ==========================================================================
  // Driving, half a core cycle after each edge
  // ==========================================================================

  always @(negedge clk_core) begin
    if (!finished) begin
      if (half_tick) begin
        respond_step();
      end
      if (qtr_tick) begin
        cluster_step();
      end
      top_step();
      if (errors >= ERROR_LIMIT) begin
        finished = 1'b1;
        $display("BENCH FAIL: stopped after %0d errors", errors);
        $finish;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State-read responder: in order, two beats a request, the last no later
  // than SR_MAX_LATENCY clk_half cycles after the accepting edge
  // --------------------------------------------------------------------------

  function automatic void respond_step();
    longint                  next;
    longint                  first;
    longint                  second;
    logic [SEGMENT_DATA-1:0] data;
    next = half_count + 1;
    if (sr_fire) begin
      data = segment_content(0, int'(sr_fire_segment), served[sr_fire_segment]);
      first = half_count + longint'(random_range(latency_min, latency_max)) - 1;
      if (first < last_beat_index + 1) begin
        first = last_beat_index + 1;
      end
      if (first < half_count + 1) begin
        first = half_count + 1;
      end
      second = first + 1;
      if (chance(gap_percent) && first + 2 <= half_count + longint'(SR_MAX_LATENCY)) begin
        second = first + 2;
      end
      if (second > half_count + longint'(SR_MAX_LATENCY)) begin
        fail("bench responder scheduled a beat past SR_MAX_LATENCY");
      end
      beat_queue.push_back('{index: first, data: data[BEAT_BITS-1:0]});
      beat_queue.push_back('{index: second, data: data[SEGMENT_DATA-1:BEAT_BITS]});
      beat_last_due.push_back(second);
      last_beat_index = second;
    end
    if (beat_queue.size() > 0 && beat_queue[0].index <= next) begin
      sr_rsp_valid = 1'b1;
      sr_rsp_data = beat_queue[0].data;
      void'(beat_queue.pop_front());
    end else begin
      sr_rsp_valid = 1'b0;
      sr_rsp_data = {(BEAT_BITS / 32){random32()}};
    end
    sr_req_ready = (last_beat_index <= next + longint'(SR_MAX_LATENCY) - 2) && chance(sr_ready_percent);
  endfunction

  // --------------------------------------------------------------------------
  // Cluster: a report on every clk_qtr edge, and none past the allowance
  // once wd_stall has risen
  // --------------------------------------------------------------------------

  function automatic logic [WRITE_ADDR_BITS-1:0] write_address(int word);
    return {8'(word), 6'(random32()), 3'(random32())};
  endfunction

  function automatic void cluster_step();
    logic [1:0]                 valid;
    logic [WRITE_ADDR_BITS-1:0] addr0;
    logic [WRITE_ADDR_BITS-1:0] addr1;
    logic [FLOP_GROUPS-1:0]     flop;
    valid = 2'b00;
    addr0 = WRITE_ADDR_BITS'(random32());
    addr1 = WRITE_ADDR_BITS'(random32());
    flop = '0;
    if (report_once) begin
      valid = once_valid;
      addr0 = once_addr0;
      addr1 = once_addr1;
      report_once = 1'b0;
    end else if (traffic_on && stall_run <= STALL_REPORT_LIMIT - 1) begin
      if (report_early && stall_run > 0) begin

        // Writes into the first words on the edges allowed after the stall,
        // which a scan that starts too early has already passed
        valid = 2'b11;
        addr0 = write_address(early_word);
        addr1 = write_address(early_word + 1);
        flop[random_range(0, FLOP_GROUPS - 1)] = 1'b1;
      end else if (burst) begin
        valid = 2'b11;
        addr0 = write_address(random_range(word_low, word_high));
        addr1 = write_address(random_range(word_low, word_high));
      end else begin
        if (chance(write_percent)) begin
          valid[0] = 1'b1;
          addr0 = write_address(random_range(word_low, word_high));
        end
        if (chance(write_percent)) begin
          valid[1] = 1'b1;
          addr1 = write_address(chance(5) ? FLOP_WORD_LOW + random_range(0, 1) : random_range(word_low, word_high));
        end
        if (chance(flop_percent)) begin
          flop[random_range(0, FLOP_GROUPS - 1)] = 1'b1;
          flop[random_range(0, FLOP_GROUPS - 1)] = 1'b1;
        end
      end
    end
    wd_valid = valid;
    wd_addr0 = addr0;
    wd_addr1 = addr1;
    wd_flop_dirty = flop;
  endfunction

  // --------------------------------------------------------------------------
  // Top side: set-mask ready, scanner and segment grants
  // --------------------------------------------------------------------------

  function automatic void top_step();
    bm_set_ready = rst_core_n && !set_hold && chance(set_ready_percent);

    // Scanner: one pass over the words, reading and clearing each non-zero
    // word and offering it until the lane takes it
    if (scan_active && !scan_offered) begin
      if (scan_gap > 0) begin
        scan_gap--;
      end else begin
        for (int visit = 0; visit < 8 && scan_next < WORDS && !scan_offered; visit++) begin
          if (bitmap[scan_next] != '0) begin
            scan_offered = 1'b1;
            scan_offer_index = WORD_INDEX_BITS'(scan_next);
            scan_offer_word = bitmap[scan_next];
            bitmap[scan_next] = '0;
            scan_gap = random_range(0, scan_gap_max);
          end
          scan_next++;
        end
        if (scan_next >= WORDS && !scan_offered) begin
          scan_done = 1'b1;
        end
      end
    end
    bm_scan_valid = scan_offered;
    bm_scan_index = scan_offered ? scan_offer_index : WORD_INDEX_BITS'(random32());
    bm_scan_word = scan_offered ? scan_offer_word : {random32(), random32()};

    // Grants of exactly two cycles, only for a valid seen outside a grant
    if (grant_left > 0) begin
      sg_ready = 1'b1;
      grant_left--;
    end else if (sg_valid_before && !sg_ready_before && rst_core_n && chance(grant_percent)) begin
      sg_ready = 1'b1;
      grant_left = 1;
    end else begin
      sg_ready = 1'b0;
    end
  endfunction

  // After an abort the top may withdraw an offered word, which goes back into
  // the bitmap
  function automatic void scanner_stop();
    scan_active = 1'b0;
    if (scan_offered) begin
      bitmap[scan_offer_index] = bitmap[scan_offer_index] | scan_offer_word;
      scan_offered = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic align_to_qtr(int offset);
    do begin
      @(negedge clk_core);
    end while (!qtr_tick);
    wait_cycles(offset);
  endtask

  // The walk of the top sets every bit after a core reset. The bench sets the
  // bits whose last copy is not current, which is what the checks can see.
  function automatic void core_reset_model();
    for (int s = 0; s < SEGMENTS; s++) begin
      if (owned[s] || write_pending[s] >= 0 || (written[s] && journaled[s] != version[s])) begin
        bitmap[s / WORD_BITS][s % WORD_BITS] = 1'b1;
      end
      owned[s] = 1'b0;
      return_due[s] = 1'b0;
      served_open[s] = 1'b0;
      requested[s] = 1'b0;
      returned_write[s] = 1'b0;
      write_pending[s] = -1;
    end
    owned_total = 0;
    owned_events++;
    pending_total = 0;
    words_open.delete();
    request_order.delete();
    returning = 1'b0;
    scanner_stop();
    grant_left = 0;
  endfunction

  // Pins change half a cycle before the edge that samples them
  task automatic set_resets(input bit core, input bit half, input bit qtr, input bit level);
    if (core) begin
      rst_core_n = level;
      if (!level) begin
        core_low_edge = cycle + 1;
        core_high_edge = FAR;
        round_running = 1'b0;
        ctl_round_active = 1'b0;
        ctl_stall_request = 1'b0;
        core_reset_model();
      end else begin
        core_high_edge = cycle + 1;
        core_reset_model();
      end
    end
    if (half) begin
      rst_half_n = level;
      if (!level) begin
        half_low_edge = cycle + 1;
        half_high_edge = FAR;
        abort_edge = 0;
        start_return(half_low_edge + 10);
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
  endtask

  task automatic pulse_div_sync();
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  task automatic power_up();
    wait_cycles(random_range(4, 9));
    pulse_div_sync();
    wait_cycles(4);
    armed = 1'b1;
    wait_cycles(24);
    set_resets(1'b1, 1'b0, 1'b0, 1'b1);
    wait_cycles(random_range(0, 3));
    set_resets(1'b0, 1'b1, 1'b0, 1'b1);
    wait_cycles(random_range(0, 3));
    set_resets(1'b0, 1'b0, 1'b1, 1'b1);
    wait_cycles(48);
  endtask

  task automatic wait_until_idle(input string what);
    longint begin_cycle;
    begin_cycle = cycle;
    while (!(idle_run >= 8 && owned_total == 0 && !returning && beat_queue.size() == 0)) begin
      if (cycle - begin_cycle > ROUND_LIMIT) begin
        fail($sformatf("%s: the lane did not become idle within %0d cycles (%0d segments owned)",
                       what, ROUND_LIMIT, owned_total));
        break;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_return();
    longint begin_cycle;
    begin_cycle = cycle;
    while (returning) begin
      if (cycle - begin_cycle > ROUND_LIMIT) begin
        fail($sformatf("the return did not end within %0d cycles", ROUND_LIMIT));
        break;
      end
      @(negedge clk_core);
    end
  endtask

  // Every segment written since the last copy is journaled with its last
  // contents, and the bitmap is clean
  task automatic check_closing(input string name);
    int missing;
    missing = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (written[s] && journaled[s] != version[s]) begin
        if (missing < 4) begin
          fail($sformatf("%s: segment %0d has version %0d but its last copy is version %0d",
                         name, s, version[s], journaled[s]));
        end
        missing++;
      end
    end
    for (int w = 0; w < WORDS; w++) begin
      if (bitmap[w] != '0) begin
        fail($sformatf("%s: word %0d of the bitmap is %016h after the round", name, w, bitmap[w]));
        break;
      end
    end
    note($sformatf("%s complete: %0d segments journaled in all, %0d stale", name, segments_total, missing));
  endtask

  // A closing round waits for four drained cycles with bm_set quiet, as the
  // round controller does, then scans
  task automatic run_round(input bit closing, input string name);
    longint begin_cycle;
    ctl_round_active = 1'b1;
    ctl_stall_request = closing;
    round_running = 1'b1;
    begin_cycle = cycle;
    if (closing) begin
      while (!(drained_run >= 4 && set_quiet >= 4)) begin
        if (cycle - begin_cycle > ROUND_LIMIT) begin
          fail($sformatf("%s: st_drained did not rise within %0d cycles", name, ROUND_LIMIT));
          break;
        end
        @(negedge clk_core);
      end
    end
    scan_next = 0;
    scan_done = 1'b0;
    scan_active = 1'b1;
    while (!scan_done) begin
      if (cycle - begin_cycle > ROUND_LIMIT) begin
        fail($sformatf("%s: the scan pass did not end within %0d cycles", name, ROUND_LIMIT));
        break;
      end
      @(negedge clk_core);
    end
    scan_active = 1'b0;
    wait_until_idle(name);
    ctl_round_active = 1'b0;
    ctl_stall_request = 1'b0;
    round_running = 1'b0;
    if (closing) begin
      check_closing(name);
    end
  endtask

  // The abort pulse drops ctl_round_active and ctl_stall_request with it. An
  // offered word is withdrawn with the pulse, or one cycle later, so that the
  // lane may take it on the abort's own edge.
  task automatic abort_round(input bit withdraw_late);
    ctl_abort = 1'b1;
    ctl_round_active = 1'b0;
    ctl_stall_request = 1'b0;
    if (withdraw_late) begin
      scan_active = 1'b0;
    end else begin
      scanner_stop();
    end
    abort_edge = cycle + 1;
    start_return(abort_edge + 2);
    @(negedge clk_core);
    ctl_abort = 1'b0;
    scanner_stop();
    round_running = 1'b0;
  endtask

  // Starts a round and returns once the lane has taken a word and issued
  // part of it
  task automatic start_and_fill(input int requests);
    int count;
    ctl_round_active = 1'b1;
    round_running = 1'b1;
    scan_next = 0;
    scan_done = 1'b0;
    scan_active = 1'b1;
    count = 0;
    for (int i = 0; i < 4000 && count < requests; i++) begin
      @(negedge clk_core);
      if (sr_fire && half_tick) begin
        count++;
      end
    end
  endtask

  task automatic dirty_words(input int first, input int count, input int bits);
    for (int w = first; w < first + count; w++) begin
      for (int k = 0; k < bits; k++) begin
        int b;
        b = random_range(0, WORD_BITS - 1);
        if (!bitmap[w][b]) begin
          bitmap[w][b] = 1'b1;
          written[segment_of(WORD_INDEX_BITS'(w), b)] = 1'b1;
          version[segment_of(WORD_INDEX_BITS'(w), b)]++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Closing rounds started in each core cycle of the clk_qtr period, with the
  // cluster writing into the first words on the edges allowed after the
  // stall. The scan must not start before those writes are on bm_set.
  task automatic test_drain();
    write_percent = 40;
    flop_percent = 20;
    word_low = 0;
    word_high = 40;
    set_ready_percent = 70;
    power_up();
    traffic_on = 1'b1;
    run_round(1'b0, "pre-copy 1");
    for (int trial = 0; trial < 8; trial++) begin
      wait_cycles(random_range(40, 120));
      report_early = 1'b1;
      early_word = trial % 3;
      set_ready_percent = (trial < 4) ? 100 : 60;
      align_to_qtr(trial % 4);
      run_round(1'b1, $sformatf("closing %0d", trial));
      report_early = 1'b0;
    end

    // A full pending buffer stalls the cluster without a closing round
    set_ready_percent = 100;
    word_low = 0;
    word_high = 200;
    for (int trial = 0; trial < 3; trial++) begin
      set_hold = 1'b1;
      burst = 1'b1;
      wait_cycles(200);
      if (!wd_stall) begin
        fail("wd_stall low with bm_set held back and two new words in every step");
      end
      if (st_drained) begin
        fail("st_drained high with masks waiting for bm_set");
      end
      burst = 1'b0;
      set_hold = 1'b0;
      wait_cycles(120);
      traffic_on = 1'b0;
      wait_cycles(40);
      if (wd_stall) begin
        fail("wd_stall still high with the pending buffer empty and no closing round");
      end
      traffic_on = 1'b1;
    end
    word_high = 40;
    run_round(1'b1, "closing after the buffer stalls");
  endtask

  // Rounds with random latencies, request readiness and grant delays
  task automatic test_gather();
    write_percent = 10;
    flop_percent = 10;
    word_low = 0;
    word_high = 253;
    set_ready_percent = 80;
    power_up();
    dirty_words(0, 40, 12);
    traffic_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      latency_min = (round % 2 == 0) ? 2 : 6;
      latency_max = (round < 3) ? 8 : SR_MAX_LATENCY;
      sr_ready_percent = (round == 4) ? 30 : 90;
      grant_percent = (round == 5) ? 10 : 60;
      dirty_words(random_range(0, 200), 6, 40);
      run_round(round == 5, $sformatf("round %0d", round));
    end
  endtask

  // Aborts in each core cycle of the clk_qtr period while the lane holds a
  // long word and full slots, and in the cycle of a scanned word's transfer
  task automatic test_abort();
    write_percent = 10;
    flop_percent = 10;
    word_low = 0;
    word_high = 253;
    set_ready_percent = 90;
    latency_min = 4;
    latency_max = SR_MAX_LATENCY;
    power_up();
    traffic_on = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      dirty_words(random_range(0, 240), 3, 56);
      grant_percent = (trial % 2 == 0) ? 20 : 80;
      sr_ready_percent = (trial % 3 == 0) ? 40 : 100;
      start_and_fill(2 + trial % 3);
      align_to_qtr(trial % 4);
      wait_cycles(trial / 4);
      abort_round(trial % 2 == 1);
      wait_return();
      wait_cycles(random_range(10, 60));
    end

    // An abort on the edge where a scanned word is offered
    for (int trial = 0; trial < 4; trial++) begin
      dirty_words(random_range(0, 240), 2, 8);
      ctl_round_active = 1'b1;
      round_running = 1'b1;
      scan_next = 0;
      scan_done = 1'b0;
      scan_active = 1'b1;
      while (!scan_offered) begin
        @(negedge clk_core);
      end
      wait_cycles(trial);
      abort_round(1'b1);
      wait_return();
    end
    grant_percent = 60;
    sr_ready_percent = 90;
    run_round(1'b1, "closing after the aborts");
  endtask

  // rst_half_n alone in mid-gather: the owned segments return, stale beats
  // are dropped, and the lane keeps quiet before it reads again
  task automatic test_reset_half();
    write_percent = 8;
    flop_percent = 10;
    word_low = 0;
    word_high = 253;
    set_ready_percent = 90;
    latency_min = 8;
    latency_max = SR_MAX_LATENCY;
    grant_percent = 40;
    power_up();
    traffic_on = 1'b1;
    for (int trial = 0; trial < 8; trial++) begin
      dirty_words(random_range(0, 240), 4, 40);
      start_and_fill(2 + trial % 2);
      align_to_qtr(trial % 4);
      set_resets(1'b0, 1'b1, 1'b0, 1'b0);
      wait_cycles(HALF_RESET_MIN + 4 * (trial % 3));
      set_resets(1'b0, 1'b1, 1'b0, 1'b1);

      // The round goes on after the reset
      while (!scan_done) begin
        @(negedge clk_core);
      end
      scan_active = 1'b0;
      wait_return();
      wait_until_idle($sformatf("half reset %0d", trial));
      ctl_round_active = 1'b0;
      round_running = 1'b0;
      wait_cycles(random_range(10, 40));
    end
    run_round(1'b1, "closing after the half resets");
  endtask

  // rst_core_n and rst_qtr_n alone, and all three together, in mid-round
  task automatic test_reset_other();
    write_percent = 8;
    flop_percent = 10;
    word_low = 0;
    word_high = 253;
    set_ready_percent = 85;
    latency_min = 2;
    latency_max = 12;
    grant_percent = 60;
    power_up();
    traffic_on = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      dirty_words(random_range(0, 240), 4, 30);
      start_and_fill(2);
      align_to_qtr(trial);
      set_resets(1'b0, 1'b0, 1'b1, 1'b0);
      wait_cycles(QTR_RESET_MIN + trial);
      set_resets(1'b0, 1'b0, 1'b1, 1'b1);
      while (!scan_done) begin
        @(negedge clk_core);
      end
      scan_active = 1'b0;
      wait_until_idle($sformatf("qtr reset %0d", trial));
      ctl_round_active = 1'b0;
      round_running = 1'b0;
    end
    for (int trial = 0; trial < 4; trial++) begin
      bit all;
      all = (trial >= 2);
      dirty_words(random_range(0, 240), 4, 30);
      start_and_fill(2);
      align_to_qtr(trial);
      set_resets(1'b1, all, all, 1'b0);
      wait_cycles(CORE_RESET_MIN + 2 * trial);
      set_resets(1'b1, all, all, 1'b1);
      wait_cycles(64);
      run_round(1'b0, $sformatf("pre-copy after core reset %0d", trial));
    end
    run_round(1'b1, "closing after the resets");
  endtask

  // bm_scan_ready and sr_req_valid stay low while the gather is in reset and
  // through the state-read quiet time that follows, with a scanned word
  // offered all the time. The word must be taken after the quiet time.
  task automatic test_quiet_time();
    write_percent = 8;
    flop_percent = 10;
    word_low = 0;
    word_high = 253;
    set_ready_percent = 90;
    latency_min = 2;
    latency_max = 8;
    grant_percent = 80;
    power_up();
    quiet_ready_check = 1'b1;
    traffic_on = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      bit core;
      core = (trial >= 4);
      dirty_words(random_range(0, 120), 8, 4);
      start_and_fill(1);
      align_to_qtr(trial % 4);
      set_resets(core, !core, 1'b0, 1'b0);
      wait_cycles(core ? CORE_RESET_MIN : HALF_RESET_MIN);
      set_resets(core, !core, 1'b0, 1'b1);
      if (core) begin
        wait_cycles(8);
        ctl_round_active = 1'b1;
        round_running = 1'b1;
        scan_next = 0;
        scan_done = 1'b0;
        scan_active = 1'b1;
      end
      while (!scan_done) begin
        @(negedge clk_core);
      end
      scan_active = 1'b0;
      wait_return();
      wait_until_idle($sformatf("quiet time %0d", trial));
      ctl_round_active = 1'b0;
      round_running = 1'b0;
    end
    run_round(1'b1, "closing after the quiet times");
  endtask

  // Full words offered back to back, every request accepted at once and
  // answered with its last beat exactly L clk_half cycles later, and each
  // segment granted on the cycle after its valid is first seen
  task automatic measure_rate(input int latency);
    longint window_core;
    real    window_half;
    real    measured;
    real    required;
    real    bound;
    latency_min = latency;
    latency_max = latency;
    for (int w = RATE_FIRST_WORD; w < RATE_FIRST_WORD + RATE_WORDS; w++) begin
      bitmap[w] = '1;
      for (int b = 0; b < WORD_BITS; b++) begin
        written[segment_of(WORD_INDEX_BITS'(w), b)] = 1'b1;
        version[segment_of(WORD_INDEX_BITS'(w), b)]++;
      end
    end
    rate_log.delete();
    rate_log_on = 1'b1;
    run_round(1'b0, $sformatf("rate at L = %0d", latency));
    rate_log_on = 1'b0;
    if (rate_log.size() < RATE_SKIP + RATE_WINDOW + 1) begin
      fail($sformatf("gather rate at L = %0d: %0d segments sent, %0d needed for the window",
                     latency, rate_log.size(), RATE_SKIP + RATE_WINDOW + 1));
      return;
    end

    // Either window end may sit half a clk_half cycle off, so allow one cycle over RATE_WINDOW / rate
    window_core = rate_log[RATE_SKIP + RATE_WINDOW] - rate_log[RATE_SKIP];
    window_half = real'(window_core) / 2.0;
    measured = real'(RATE_WINDOW) / window_half;
    required = real'(READ_DEPTH) / real'(latency + 3);
    if (required > 0.5) begin
      required = 0.5;
    end
    bound = real'(RATE_WINDOW) / (real'(RATE_WINDOW) / required + 1.0);
    $display("gather rate: depth %0d, L = %0d: %0d segments in %0.1f clk_half cycles, %0.3f a cycle, specified %0.3f, bound %0.3f",
             READ_DEPTH, latency, RATE_WINDOW, window_half, measured, required, bound);
    if (measured < bound) begin
      fail($sformatf("gather rate at depth %0d and L = %0d is %0.3f segments per clk_half cycle, below %0.3f (specified %0.3f)",
                     READ_DEPTH, latency, measured, bound, required));
    end
  endtask

  task automatic test_gather_rate();
    int latencies [5];
    latencies = '{2, 4, 6, 10, 16};
    set_ready_percent = 100;
    sr_ready_percent = 100;
    gap_percent = 0;
    grant_percent = 100;
    scan_gap_max = 0;
    power_up();
    foreach (latencies[i]) begin
      measure_rate(latencies[i]);
      wait_cycles(16);
    end
  endtask

  // An idle lane with an empty pending buffer gets one step with two memory
  // writes into one word, then empty steps. Both writes must leave as one
  // mask, whether they name two segments or one.
  task automatic test_same_word();
    int misses [2];
    misses = '{0, 0};
    set_ready_percent = 100;
    power_up();
    wait_cycles(64);
    for (int trial = 0; trial < 2 * SAME_WORD_STEPS; trial++) begin
      int                   word;
      int                   first_bit;
      int                   second_bit;
      bit                   one_segment;
      logic [WORD_BITS-1:0] expected;
      one_segment = trial % 2 == 1;
      word = (trial < 2) ? 86 : random_range(0, 253);
      first_bit = (trial < 2) ? 29 : random_range(0, WORD_BITS - 2);
      second_bit = one_segment ? first_bit : (trial < 2) ? 30 : random_range(first_bit + 1, WORD_BITS - 1);
      expected = '0;
      expected[first_bit] = 1'b1;
      expected[second_bit] = 1'b1;
      if (wd_stall || !st_idle || bm_set_valid) begin
        fail($sformatf("same word %0d: the lane is not idle before the step", trial));
      end

      // Swapped addresses in every other pair of steps, and another word
      // offset inside the segment when both writes name one segment
      once_valid = 2'b11;
      once_addr0 = {8'(word), 6'(first_bit), 3'(0)};
      once_addr1 = {8'(word), 6'(second_bit), one_segment ? 3'(trial % 8) : 3'(0)};
      if (trial % 4 >= 2) begin
        {once_addr0, once_addr1} = {once_addr1, once_addr0};
      end
      set_log_index.delete();
      set_log_mask.delete();
      set_log_on = 1'b1;
      report_once = 1'b1;
      wait_cycles(48 + trial % 4);
      set_log_on = 1'b0;

      if (set_log_index.size() != 1 || set_log_index[0] != WORD_INDEX_BITS'(word) || set_log_mask[0] != expected) begin
        misses[one_segment]++;
        note($sformatf("same word, step %0d: %0d bm_set transfers (first for word %0d, mask %016h), expected one for word %0d with mask %016h",
                       trial, set_log_index.size(), (set_log_index.size() > 0) ? int'(set_log_index[0]) : -1,
                       (set_log_mask.size() > 0) ? set_log_mask[0] : '0, word, expected));
      end
    end
    if (misses[0] > 0) begin
      fail($sformatf("two segments of one word: %0d of %0d steps did not give one mask with both bits", misses[0], SAME_WORD_STEPS));
    end
    if (misses[1] > 0) begin
      fail($sformatf("two writes to one segment: %0d of %0d steps did not give one mask with one bit", misses[1], SAME_WORD_STEPS));
    end
  endtask

  // Returns of one word taken while bm_set is held back. The set
  // coalescer merges equal indices in its pending buffer (architecture,
  // lane units), and nothing leaves that buffer while bm_set_ready is low,
  // so every returned segment of the word joins one entry: once bm_set is
  // released the word leaves as one mask with all its bits. A mask for
  // another word, written first, holds the lane's output register, so that
  // the first return cannot leave ahead of the others. No segment is
  // granted before the abort, so the word's segments are still owned then;
  // after it the segment offered on sg is granted and journaled, as a
  // valid once offered stays until it is taken, and the rest return. The
  // bench's return checks see that each owned segment comes back or is
  // journaled; this run counts the masks.
  task automatic test_return_merge();
    int misses;
    misses = 0;
    write_percent = 0;
    flop_percent = 0;
    set_ready_percent = 100;
    latency_min = 2;
    latency_max = SR_MAX_LATENCY;
    sr_ready_percent = 100;
    power_up();
    for (int trial = 0; trial < HELD_RETURNS; trial++) begin
      int                   word;
      int                   other;
      int                   count;
      int                   waited;
      word = random_range(1, 240);
      other = (word + random_range(1, 12)) % 254;
      grant_percent = 0;
      dirty_words(word, 1, 24 + trial);
      start_and_fill(READ_DEPTH);
      wait_cycles((trial % 2 == 0) ? 2 : 2 * SR_MAX_LATENCY + 4);

      // The other word's mask waits in the output register
      set_log_index.delete();
      set_log_mask.delete();
      set_log_on = 1'b1;
      set_hold = 1'b1;
      once_valid = 2'b01;
      once_addr0 = {8'(other), 6'(random_range(0, WORD_BITS - 1)), 3'(0)};
      once_addr1 = '0;
      report_once = 1'b1;
      waited = 0;
      while (!bm_set_valid && waited < 64) begin
        @(negedge clk_core);
        waited++;
      end
      if (!bm_set_valid) begin
        fail($sformatf("held return %0d: the write to word %0d did not reach bm_set", trial, other));
      end

      align_to_qtr(trial % 4);
      abort_round((trial / 4) % 2 == 1);
      grant_percent = 100;

      // The returns are taken while bm_set is held
      waited = 0;
      while (idle_run < 8 && waited < HELD_WAIT) begin
        @(negedge clk_core);
        waited++;
      end
      if (idle_run < 8) begin
        fail($sformatf("held return %0d: the lane still owned %0d segments of word %0d after %0d cycles with bm_set held",
                       trial, st_owned_count, word, HELD_WAIT));
      end
      set_hold = 1'b0;
      wait_return();
      wait_cycles(16);
      set_log_on = 1'b0;

      count = 0;
      foreach (set_log_index[i]) begin
        if (set_log_index[i] == WORD_INDEX_BITS'(word)) begin
          count++;
        end
      end
      if (count != 1 || set_log_index.size() != 2) begin
        misses++;
        note($sformatf("held return %0d: %0d bm_set transfers, %0d of them for word %0d; expected one for word %0d and one for word %0d",
                       trial, set_log_index.size(), count, word, word, other));
      end

      // The returned segments and the write are copied before the next trial
      grant_percent = 60;
      run_round(1'b1, $sformatf("closing after held return %0d", trial));
    end
    if (misses > 0) begin
      fail($sformatf("returns held on bm_set: %0d misses in %0d aborts", misses, HELD_RETURNS));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  function automatic void bench_init();
    clk_test = 1'b0;
    div_sync = 1'b0;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wd_valid = 2'b00;
    wd_addr0 = '0;
    wd_addr1 = '0;
    wd_flop_dirty = '0;
    sr_req_ready = 1'b0;
    sr_rsp_valid = 1'b0;
    sr_rsp_data = '0;
    bm_set_ready = 1'b0;
    bm_scan_valid = 1'b0;
    bm_scan_index = '0;
    bm_scan_word = '0;
    sg_ready = 1'b0;
    ctl_round_active = 1'b0;
    ctl_stall_request = 1'b0;
    ctl_abort = 1'b0;

    errors = 0;
    finished = 1'b0;
    cycle = 0;
    half_count = 0;
    sync_q = 1'b0;
    half_q = 1'b0;
    qtr_q = 1'b0;
    half_tick = 1'b0;
    qtr_tick = 1'b0;
    half_tick_previous = 1'b0;
    qtr_tick_previous = 1'b0;
    armed = 1'b0;
    core_low_edge = 1;
    core_high_edge = FAR;
    half_low_edge = 1;
    half_high_edge = FAR;
    qtr_low_edge = 1;
    qtr_high_edge = FAR;

    for (int s = 0; s < SEGMENTS; s++) begin
      version[s] = 0;
      journaled[s] = 0;
      served[s] = 0;
      served_open[s] = 1'b0;
      requested[s] = 1'b0;
      owned[s] = 1'b0;
      return_due[s] = 1'b0;
      written[s] = 1'b0;
      returned_write[s] = 1'b0;
      write_pending[s] = -1;
    end
    for (int w = 0; w < WORDS; w++) begin
      bitmap[w] = '0;
    end
    owned_total = 0;
    pending_total = 0;
    writes_total = 0;
    segments_total = 0;
    returns_total = 0;
    words_open.delete();

    stall_run = 0;
    qtr_edge_last = 0;
    stall_run_last = 0;
    stall_run_before = 0;
    stall_previous = 1'b1;

    write_percent = 30;
    flop_percent = 20;
    word_low = 0;
    word_high = 253;
    burst = 1'b0;
    traffic_on = 1'b0;
    report_early = 1'b0;
    early_word = 0;
    report_once = 1'b0;
    once_valid = 2'b00;
    once_addr0 = '0;
    once_addr1 = '0;

    last_beat_index = 0;
    beat_last_due.delete();
    latency_min = 2;
    latency_max = 8;
    gap_percent = 20;
    sr_ready_percent = 90;
    sr_fire = 1'b0;
    sr_fired_before = 1'b0;
    sr_valid_before = 1'b0;
    sr_waiting = 1'b0;

    set_ready_percent = 80;
    set_hold = 1'b0;
    set_valid_before = 1'b0;
    set_ready_before = 1'b0;
    set_quiet = 0;
    set_log_on = 1'b0;
    set_log_index.delete();
    set_log_mask.delete();
    scan_active = 1'b0;
    scan_done = 1'b0;
    scan_next = 0;
    scan_gap = 0;
    scan_gap_max = 3;
    scan_offered = 1'b0;
    scan_fire_edge = 0;
    grant_percent = 60;
    grant_left = 0;
    grant_beat = 0;
    sg_valid_before = 1'b0;
    sg_ready_before = 1'b0;
    rate_log_on = 1'b0;
    rate_log.delete();

    round_running = 1'b0;
    returning = 1'b0;
    abort_edge = 0;
    return_window = 0;
    idle_run = 0;
    owned_stable = 0;
    owned_events = 0;
    owned_previous = 0;
    drained_run = 0;
    quiet_ready_check = 1'b0;
  endfunction

  initial begin
    int seed;
    bench_init();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'hC2B2_AE3D_27D4_EB4F ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "gather";
    end
    $display("test %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "drain":       test_drain();
      "gather":      test_gather();
      "abort":       test_abort();
      "reset_half":  test_reset_half();
      "reset_other": test_reset_other();
      "quiet_time":  test_quiet_time();
      "gather_rate": test_gather_rate();
      "same_word":   test_same_word();
      "return_merge": test_return_merge();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    end_test();
  end

endmodule
