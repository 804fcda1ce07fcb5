// ============================================================================
// set_coalescer.sv  Step reports to merged bitmap set masks
// ============================================================================

module set_coalescer
  import snap_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        reset_n,
  input  logic [3:0]                  phase,

  // Capture register (clk_qtr)
  input  logic [1:0]                  report_valid,
  input  logic [SEGMENT_BITS-1:0]     report_segment0,
  input  logic [SEGMENT_BITS-1:0]     report_segment1,
  input  logic [FLOP_GROUPS-1:0]      report_flop_dirty,

  // Stall
  input  logic                        stall_request,
  input  logic                        stall_settled,
  output logic                        stall_needed,

  // Returned segments from the gather
  input  logic                        return_valid,
  input  logic [WORD_INDEX_BITS-1:0]  return_index,
  input  logic [WORD_BITS-1:0]        return_mask,
  output logic                        return_accept,

  // Set masks to the bitmap
  output logic                        bm_set_valid,
  input  logic                        bm_set_ready,
  output logic [WORD_INDEX_BITS-1:0]  bm_set_index,
  output logic [WORD_BITS-1:0]        bm_set_mask,

  output logic                        st_drained
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Two of the pending entries are fixed to the flop words, so a step needs
  // at most two new entries, one per memory write.
  localparam int GENERAL_ENTRIES = PENDING_ENTRIES - 2;
  localparam int STEP_ENTRIES    = 2;
  localparam int COUNT_BITS      = $clog2(GENERAL_ENTRIES + STEP_ENTRIES + 1);

  // A decision that raises wd_stall is taken with the step in the step
  // register already reserved. The report on the edge that raises the stall
  // and STALL_REPORT_LIMIT more can follow, and one further step may have
  // been reserved since the previous decision, hence LIMIT + 2 steps.
  localparam int STALL_RESERVE   = STEP_ENTRIES * (STALL_REPORT_LIMIT + 2);
  localparam int STALL_LEVEL     = GENERAL_ENTRIES - STALL_RESERVE;

  // A returned segment is taken only while the reserve and one more step
  // stay free after it, so returns never eat into the stall margin.
  localparam int RETURN_LEVEL    = GENERAL_ENTRIES - STALL_RESERVE - STEP_ENTRIES - 1;

  localparam int FLOP_WORD_LOW   = FLOP_BASE_SEGMENT / WORD_BITS;
  localparam int FLOP_WORD_HIGH  = FLOP_WORD_LOW + 1;
  localparam int BIT_BITS        = $clog2(WORD_BITS);

  // ==========================================================================
  // Step register
  // ==========================================================================

  logic [1:0]                 step_valid_q;
  logic [SEGMENT_BITS-1:0]    step_segment0_q;
  logic [SEGMENT_BITS-1:0]    step_segment1_q;
  logic [FLOP_GROUPS-1:0]     step_flop_q;
  logic                       step_live_q;

  logic [WORD_INDEX_BITS-1:0] step_word0;
  logic [WORD_INDEX_BITS-1:0] step_word1;
  logic [WORD_BITS-1:0]       step_bit0;
  logic [WORD_BITS-1:0]       step_bit1;
  logic                       step_pair;
  logic [1:0]                 step_flop_write;

  assign step_word0 = step_segment0_q[BIT_BITS +: WORD_INDEX_BITS];
  assign step_word1 = step_segment1_q[BIT_BITS +: WORD_INDEX_BITS];
  assign step_bit0  = WORD_BITS'(1) << step_segment0_q[BIT_BITS-1:0];
  assign step_bit1  = WORD_BITS'(1) << step_segment1_q[BIT_BITS-1:0];

  // Same-word writes of a step
  // Two writes to one word leave as one candidate in cycle 1, and a write to
  // a flop word joins the step's flop report, so no mask of a step leaves
  // before the step's other bits for its word. The compares sit after the
  // step register to keep the transfer from the capture register a plain
  // register-to-register path.
  assign step_pair          = step_valid_q[0] & step_valid_q[1] & (step_word0 == step_word1);
  assign step_flop_write[0] = step_valid_q[0] & (step_word0[WORD_INDEX_BITS-1:1] == (WORD_INDEX_BITS-1)'(FLOP_WORD_LOW >> 1));
  assign step_flop_write[1] = step_valid_q[1] & (step_word1[WORD_INDEX_BITS-1:1] == (WORD_INDEX_BITS-1)'(FLOP_WORD_LOW >> 1));

  // Loaded on the core edge after each clk_qtr edge
  always_ff @(posedge clk_core) begin
    if (phase[0]) begin
      step_valid_q    <= report_valid;
      step_segment0_q <= report_segment0;
      step_segment1_q <= report_segment1;
      step_flop_q     <= report_flop_dirty;
    end else if (phase[1] && (step_pair || step_flop_write[1])) begin
      // Second write taken in cycle 1
      step_valid_q[1] <= 1'b0;
    end
  end

  // A step register loaded during reset holds no report
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      step_live_q <= 1'b0;
    end else if (phase[0]) begin
      step_live_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Pending state
  // ==========================================================================

  logic [GENERAL_ENTRIES-1:0]                      entry_valid_q;
  logic [GENERAL_ENTRIES-1:0][WORD_INDEX_BITS-1:0] entry_index_q;
  logic [GENERAL_ENTRIES-1:0][WORD_BITS-1:0]       entry_mask_q;
  logic [GENERAL_ENTRIES-1:0]                      head_q;
  logic [GENERAL_ENTRIES-1:0]                      tail_q;
  logic [1:0]                                      flop_valid_q;
  logic [1:0]                                      flop_memory_q;
  logic [1:0][WORD_BITS-1:0]                       flop_mask_q;
  logic                                            prefer_high_q;
  logic [COUNT_BITS-1:0]                           reserved_q;

  // ==========================================================================
  // Candidate select and compare
  // ==========================================================================

  logic                       take_write0;
  logic                       take_write1;
  logic                       take_return;
  logic                       candidate_valid;
  logic [WORD_INDEX_BITS-1:0] candidate_index;
  logic [WORD_BITS-1:0]       candidate_mask;
  logic [GENERAL_ENTRIES-1:0] candidate_match;

  logic                       candidate_valid_q;
  logic [WORD_INDEX_BITS-1:0] candidate_index_q;
  logic [WORD_BITS-1:0]       candidate_mask_q;
  logic [1:0]                 candidate_flop_q;
  logic                       candidate_general_q;
  logic [GENERAL_ENTRIES-1:0] candidate_match_q;
  logic                       candidate_forward_q;

  // Memory writes in cycles 1 and 2, returns in cycles 3 and 0
  assign take_write0   = phase[1] & step_live_q & step_valid_q[0];
  assign take_write1   = phase[2] & step_live_q & step_valid_q[1];
  assign take_return   = (phase[3] | phase[0]) & return_valid & (reserved_q <= COUNT_BITS'(RETURN_LEVEL));
  assign return_accept = take_return;

  assign candidate_valid = (take_write0 & ~step_flop_write[0]) | take_write1 | take_return;

  assign candidate_index = ({WORD_INDEX_BITS{take_write0}} & step_word0)
                         | ({WORD_INDEX_BITS{take_write1}} & step_word1)
                         | ({WORD_INDEX_BITS{take_return}} & return_index);
  assign candidate_mask  = ({WORD_BITS{take_write0}} & step_bit0)
                         | ({WORD_BITS{take_write1 | (take_write0 & step_pair)}} & step_bit1)
                         | ({WORD_BITS{take_return}} & return_mask);

  always_comb begin
    for (int e = 0; e < GENERAL_ENTRIES; e++) begin
      candidate_match[e] = entry_valid_q[e] & (entry_index_q[e] == candidate_index);
    end
  end

  logic candidate_flop_low;
  logic candidate_flop_high;

  assign candidate_flop_low  = (candidate_index == WORD_INDEX_BITS'(FLOP_WORD_LOW));
  assign candidate_flop_high = (candidate_index == WORD_INDEX_BITS'(FLOP_WORD_HIGH));

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      candidate_valid_q   <= 1'b0;
      candidate_general_q <= 1'b0;
    end else begin
      candidate_valid_q   <= candidate_valid;
      candidate_general_q <= candidate_valid & ~candidate_flop_low & ~candidate_flop_high;
    end
  end

  // The forward flag covers a candidate whose index equals the one being
  // inserted in the same cycle, which the compare cannot see yet.
  always_ff @(posedge clk_core) begin
    candidate_index_q   <= candidate_index;
    candidate_mask_q    <= candidate_mask;
    candidate_flop_q[0] <= candidate_flop_low;
    candidate_flop_q[1] <= candidate_flop_high;
    candidate_match_q   <= candidate_match;
    candidate_forward_q <= candidate_valid_q & (candidate_index == candidate_index_q);
  end

  // ==========================================================================
  // Insert
  // ==========================================================================

  logic                       last_valid_q;
  logic [GENERAL_ENTRIES-1:0] last_target_q;
  logic [GENERAL_ENTRIES-1:0] merge_vector;
  logic                       merge_any;
  logic                       fifo_empty;
  logic                       bypass_ready;
  logic                       bypass_taken;
  logic                       allocate;
  logic                       dequeue_head;

  // An entry still valid since the compare has kept its index. With no
  // valid entry there is nothing to merge into, so the bypass needs no
  // compare result.
  always_comb begin
    if (candidate_forward_q & last_valid_q) begin
      merge_vector = {GENERAL_ENTRIES{candidate_general_q}} & last_target_q & entry_valid_q;
    end else begin
      merge_vector = {GENERAL_ENTRIES{candidate_general_q}} & candidate_match_q & entry_valid_q;
    end
  end

  assign merge_any    = |merge_vector;
  assign fifo_empty   = ~|entry_valid_q;
  assign bypass_ready = candidate_general_q & fifo_empty;
  assign allocate     = candidate_general_q & ~merge_any & ~bypass_taken;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      last_valid_q <= 1'b0;
    end else begin
      last_valid_q <= candidate_general_q & ~bypass_taken;
    end
  end

  always_ff @(posedge clk_core) begin
    if (allocate) begin
      last_target_q <= tail_q;
    end else begin
      last_target_q <= merge_vector;
    end
  end

  // General entries, in arrival order
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      entry_valid_q <= '0;
      head_q        <= GENERAL_ENTRIES'(1);
      tail_q        <= GENERAL_ENTRIES'(1);
    end else begin
      for (int e = 0; e < GENERAL_ENTRIES; e++) begin
        if (allocate && tail_q[e]) begin
          entry_valid_q[e] <= 1'b1;
        end else if (dequeue_head && head_q[e]) begin
          entry_valid_q[e] <= 1'b0;
        end
      end
      if (allocate) begin
        tail_q <= {tail_q[GENERAL_ENTRIES-2:0], tail_q[GENERAL_ENTRIES-1]};
      end
      if (dequeue_head) begin
        head_q <= {head_q[GENERAL_ENTRIES-2:0], head_q[GENERAL_ENTRIES-1]};
      end
    end
  end

  // The free tail entry takes every candidate, allocated or not
  always_ff @(posedge clk_core) begin
    for (int e = 0; e < GENERAL_ENTRIES; e++) begin
      if (candidate_general_q && tail_q[e] && !entry_valid_q[e]) begin
        entry_index_q[e] <= candidate_index_q;
        entry_mask_q[e]  <= candidate_mask_q;
      end else if (merge_vector[e]) begin
        entry_mask_q[e]  <= entry_mask_q[e] | candidate_mask_q;
      end
    end
  end

  // Flop words
  // A flop entry sent in the same cycle as a merge restarts with the new
  // bits alone, so nothing is lost between the send and the merge.
  logic [1:0]                flop_sent;
  logic [1:0]                flop_keep;
  logic [1:0]                flop_merge;
  logic                      step_merge;
  logic [1:0][WORD_BITS-1:0] flop_report;
  logic [1:0]                flop_report_any;
  logic [1:0]                flop_write0;
  logic [1:0]                flop_write1;
  logic [1:0]                flop_report_memory;

  assign step_merge = phase[1] & step_live_q;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      flop_write0[k]        = step_merge & step_flop_write[0] & (step_word0[0] == k[0]);
      flop_write1[k]        = step_merge & step_flop_write[1] & (step_word1[0] == k[0]);
      flop_report_memory[k] = flop_write0[k] | flop_write1[k];
      flop_report[k]        = ({WORD_BITS{step_merge}}     & step_flop_q[k*WORD_BITS +: WORD_BITS])
                            | ({WORD_BITS{flop_write0[k]}} & step_bit0)
                            | ({WORD_BITS{flop_write1[k]}} & step_bit1);
      flop_report_any[k]    = (step_merge & (|step_flop_q[k*WORD_BITS +: WORD_BITS])) | flop_report_memory[k];
      flop_keep[k]          = flop_valid_q[k] & ~flop_sent[k];
      flop_merge[k]         = candidate_valid_q & candidate_flop_q[k];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      flop_valid_q  <= '0;
      flop_memory_q <= '0;
    end else begin
      flop_valid_q  <= flop_keep | flop_merge | flop_report_any;
      flop_memory_q <= (flop_keep & flop_memory_q) | flop_merge | flop_report_memory;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 2; k++) begin
      flop_mask_q[k] <= ({WORD_BITS{flop_keep[k]}} & flop_mask_q[k])
                      | ({WORD_BITS{flop_merge[k]}} & candidate_mask_q)
                      | flop_report[k];
    end
  end

  // ==========================================================================
  // Output select
  // ==========================================================================

  logic                       output_free;
  logic                       head_valid;
  logic                       head_merge;
  logic                       select_head;
  logic [1:0]                 flop_pending;
  logic                       select_high;
  logic [1:0]                 select_flop;
  logic [WORD_INDEX_BITS-1:0] head_index;
  logic [WORD_BITS-1:0]       head_mask;

  assign output_free  = ~bm_set_valid | bm_set_ready;
  assign head_valid   = |(entry_valid_q & head_q);
  assign select_head  = head_valid;

  // A candidate that merges into the head as it leaves goes out with it
  assign head_merge   = |(merge_vector & head_q);

  // Memory writes and returns first, then the flop words in turn
  assign flop_pending = (|(flop_valid_q & flop_memory_q)) ? (flop_valid_q & flop_memory_q) : flop_valid_q;
  assign select_high  = prefer_high_q ? flop_pending[1] : ~flop_pending[0];

  assign select_flop[0] = ~select_head & ~bypass_ready & flop_pending[0] & ~select_high;
  assign select_flop[1] = ~select_head & ~bypass_ready & flop_pending[1] & select_high;

  assign dequeue_head = output_free & select_head;
  assign bypass_taken = output_free & bypass_ready;
  assign flop_sent    = {2{output_free}} & select_flop;

  always_comb begin
    head_index = '0;
    head_mask  = '0;
    for (int e = 0; e < GENERAL_ENTRIES; e++) begin
      head_index = head_index | ({WORD_INDEX_BITS{head_q[e]}} & entry_index_q[e]);
      head_mask  = head_mask  | ({WORD_BITS{head_q[e]}} & entry_mask_q[e]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      bm_set_valid  <= 1'b0;
      prefer_high_q <= 1'b0;
    end else begin
      if (output_free) begin
        bm_set_valid <= select_head | bypass_ready | (|flop_pending);
      end
      if (flop_sent[0]) begin
        prefer_high_q <= 1'b1;
      end else if (flop_sent[1]) begin
        prefer_high_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (output_free) begin
      bm_set_index <= ({WORD_INDEX_BITS{select_head}}    & head_index)
                    | ({WORD_INDEX_BITS{bypass_ready}}   & candidate_index_q)
                    | ({WORD_INDEX_BITS{select_flop[0]}} & WORD_INDEX_BITS'(FLOP_WORD_LOW))
                    | ({WORD_INDEX_BITS{select_flop[1]}} & WORD_INDEX_BITS'(FLOP_WORD_HIGH));
      bm_set_mask  <= ({WORD_BITS{select_head}}    & head_mask)
                    | ({WORD_BITS{head_merge}}     & candidate_mask_q)
                    | ({WORD_BITS{bypass_ready}}   & candidate_mask_q)
                    | ({WORD_BITS{select_flop[0]}} & flop_mask_q[0])
                    | ({WORD_BITS{select_flop[1]}} & flop_mask_q[1]);
    end
  end

  // ==========================================================================
  // Reservation, stall and drain
  // ==========================================================================

  // Entries are reserved when a step or a return is taken, one for each
  // general candidate, and released when a candidate merges, bypasses or
  // leaves the buffer.
  logic [COUNT_BITS-1:0] reserve_count;
  logic [COUNT_BITS-1:0] release_count;
  logic [COUNT_BITS-1:0] step_count;
  logic [1:0]            step_general;
  logic                  candidate_release;
  logic                  settled_q;

  assign step_general[0]   = step_valid_q[0] & ~step_flop_write[0];
  assign step_general[1]   = step_valid_q[1] & ~step_flop_write[1] & ~step_pair;
  assign step_count        = COUNT_BITS'(step_general[0]) + COUNT_BITS'(step_general[1]);
  assign reserve_count     = step_merge ? step_count : COUNT_BITS'(take_return);
  assign candidate_release = candidate_valid_q & ~allocate;
  assign release_count     = COUNT_BITS'(candidate_release) + COUNT_BITS'(dequeue_head);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + reserve_count - release_count;
    end
  end

  // Decided in cycle 2 and held over the clk_qtr edge that samples it.
  // Held high through core reset, so the cluster waits for the coalescer.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      stall_needed <= 1'b1;
    end else if (phase[2]) begin
      stall_needed <= stall_request | (reserved_q > COUNT_BITS'(STALL_LEVEL));
    end
  end

  always_ff @(posedge clk_core) begin
    settled_q <= stall_settled;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      st_drained <= 1'b0;
    end else begin
      st_drained <= settled_q & (reserved_q == '0) & ~|flop_valid_q & ~bm_set_valid;
    end
  end

endmodule
