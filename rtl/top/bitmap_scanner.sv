// ============================================================================
// bitmap_scanner.sv  Read-and-clear pass over one lane's bitmap
// ============================================================================

module bitmap_scanner
  import snap_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       reset_n,

  // Round control
  input  logic                       scan_start,
  input  logic                       scan_stop,
  output logic                       scan_done,

  // Request to the banks
  output logic                       request_valid,
  output logic                       request_scan,
  output logic [WORD_INDEX_BITS-1:0] request_index,
  output logic [WORD_BITS-1:0]       request_mask,
  output logic                       request_due,
  input  logic                       request_granted,
  input  logic                       request_passed,

  // Read-and-clear result
  input  logic                       capture_valid,
  input  logic [WORD_INDEX_BITS-1:0] capture_index,
  input  logic [WORD_BITS-1:0]       capture_word,

  // Scanned words to the lane
  output logic                       scan_valid,
  input  logic                       scan_ready,
  output logic [WORD_INDEX_BITS-1:0] scan_index,
  output logic [WORD_BITS-1:0]       scan_word,
  output logic                       write_back
);

  // Masks granted ahead of a waiting scanner request before the scanner
  // goes first. Three merges take six bank cycles, so a read-and-clear
  // starts within eight cycles of its request.
  localparam int SCAN_SHARE = 3;

  // Words that the scanner may hold or have in flight: the output register,
  // two staging entries, and up to two read-and-clears in the banks
  localparam int STAGE_DEPTH = 2;
  localparam int WORD_CREDIT = STAGE_DEPTH + 1;

  logic                       pass_active_q;
  logic                       stopping_q;
  logic [WORD_INDEX_BITS:0]   next_word_q;
  logic                       out_valid_q;
  logic                       write_back_q;
  logic [WORD_INDEX_BITS-1:0] out_index_q;
  logic [WORD_BITS-1:0]       out_word_q;
  logic                       done_q;
  logic [1:0]                 passed_q;

  logic [STAGE_DEPTH-1:0][WORD_INDEX_BITS-1:0] stage_index_q;
  logic [STAGE_DEPTH-1:0][WORD_BITS-1:0]       stage_word_q;
  logic                                        stage_head_q;
  logic                                        stage_tail_q;
  logic [1:0]                                  stage_count_q;
  logic                                        reading_q;
  logic                                        clearing_q;

  logic                       delivered;
  logic                       stop_now;
  logic                       start_now;
  logic                       capture_nonzero;
  logic                       out_free;
  logic                       out_load;
  logic                       out_valid_next;
  logic                       write_back_next;
  logic                       stopping_next;
  logic [WORD_INDEX_BITS:0]   next_word_next;
  logic [1:0]                 stage_count_next;
  logic                       in_flight_next;
  logic                       pass_end;
  logic                       pass_visited;
  logic [2:0]                 words_held;
  logic                       word_room;

  assign pass_visited = next_word_q[WORD_INDEX_BITS];

  // ==========================================================================
  // Request
  // ==========================================================================

  // Every word held or in flight keeps a place until it is known to be zero
  // or has left, so a capture always finds a free staging entry. The count
  // is taken from registers alone: the read-and-clear in its clear cycle
  // still counts, because its data arrives too late in the cycle to decide.
  assign words_held = 3'(out_valid_q | write_back_q) + 3'(stage_count_q)
                      + 3'(reading_q) + 3'(clearing_q);
  assign word_room  = words_held < 3'(WORD_CREDIT);

  // A word that the lane has not taken when the pass stops is merged back
  // into its bank, so that none of its bits is lost.
  always_comb begin
    request_valid = 1'b0;
    request_scan  = 1'b1;
    request_index = WORD_INDEX_BITS'(next_word_q);
    request_mask  = '0;
    if (write_back_q) begin
      request_valid = 1'b1;
      request_scan  = 1'b0;
      request_index = out_index_q;
      request_mask  = out_word_q;
    end else if (pass_active_q && !stopping_q && !pass_visited && word_room) begin
      request_valid = 1'b1;
    end
  end

  assign request_due = (passed_q == 2'(SCAN_SHARE));

  // ==========================================================================
  // Pass state
  // ==========================================================================

  assign delivered       = out_valid_q && scan_ready;
  assign stop_now        = scan_stop && pass_active_q;
  assign start_now       = scan_start && !pass_active_q;
  assign capture_nonzero = capture_valid && (|capture_word);

  // The output register takes the oldest staged word once it is empty or
  // its word leaves; while stopping, that word is written back instead.
  assign out_free = (!out_valid_q && !write_back_q) || delivered;
  assign out_load = out_free && (stage_count_q != 2'd0);

  // Delivery, then stop, then grant, then load, in the order in which they
  // act on the output register within one edge
  always_comb begin
    out_valid_next  = out_valid_q && !delivered && !stop_now;
    write_back_next = write_back_q || (stop_now && out_valid_q && !delivered);
    stopping_next   = stopping_q || stop_now;
    next_word_next  = next_word_q;

    if (request_granted && request_scan) begin
      next_word_next = next_word_q + 1'b1;
    end
    if (request_granted && !request_scan) begin
      write_back_next = 1'b0;
    end

    if (out_load) begin
      if (stopping_next) begin
        write_back_next = 1'b1;
      end else begin
        out_valid_next = 1'b1;
      end
    end
  end

  assign stage_count_next = stage_count_q - 2'(out_load) + 2'(capture_nonzero);

  // The pass ends when nothing of it is left after this edge
  assign in_flight_next = (request_granted && request_scan) || reading_q;
  assign pass_end       = pass_active_q && !in_flight_next && !out_valid_next && !write_back_next
                          && (stage_count_next == 2'd0)
                          && (stopping_next || next_word_next[WORD_INDEX_BITS]);

  // Read-and-clears in their read and clear cycles
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      reading_q  <= 1'b0;
      clearing_q <= 1'b0;
    end else begin
      reading_q  <= request_granted && request_scan;
      clearing_q <= reading_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      pass_active_q <= 1'b0;
      stopping_q    <= 1'b0;
      next_word_q   <= '0;
      out_valid_q   <= 1'b0;
      write_back_q  <= 1'b0;
      done_q        <= 1'b1;
    end else begin
      out_valid_q  <= out_valid_next;
      write_back_q <= write_back_next;
      if (start_now) begin
        pass_active_q <= 1'b1;
        stopping_q    <= 1'b0;
        next_word_q   <= '0;
        done_q        <= 1'b0;
      end else if (pass_end) begin
        pass_active_q <= 1'b0;
        stopping_q    <= 1'b0;
        done_q        <= 1'b1;
      end else begin
        stopping_q  <= stopping_next;
        next_word_q <= next_word_next;
      end
    end
  end

  // Scanner share
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      passed_q <= '0;
    end else if (request_granted || !request_valid) begin
      passed_q <= '0;
    end else if (request_passed) begin
      passed_q <= passed_q + 1'b1;
    end
  end

  // ==========================================================================
  // Staging and output word
  // ==========================================================================

  // Each capture is written into the tail entry, and the tail moves on only
  // for a non-zero word, so the wide enables do not wait for the bank data.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      stage_head_q  <= 1'b0;
      stage_tail_q  <= 1'b0;
      stage_count_q <= '0;
    end else begin
      stage_count_q <= stage_count_next;
      if (out_load) begin
        stage_head_q <= !stage_head_q;
      end
      if (capture_nonzero) begin
        stage_tail_q <= !stage_tail_q;
      end
    end
  end

  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_stage
    always_ff @(posedge clk_core) begin
      if (capture_valid && (stage_tail_q == 1'(entry))) begin
        stage_index_q[entry] <= capture_index;
        stage_word_q[entry]  <= capture_word;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (out_load) begin
      out_index_q <= stage_index_q[stage_head_q];
      out_word_q  <= stage_word_q[stage_head_q];
    end
  end

  assign scan_valid = out_valid_q;
  assign scan_index = out_index_q;
  assign scan_word  = out_word_q;
  assign write_back = write_back_q;
  assign scan_done  = done_q;

endmodule
