// ============================================================================
// gather_control.sv  Owned segments, read offers and read-buffer slots
// ============================================================================

module gather_control
  import snap_pkg::*;
#(
  parameter  int READ_BUFFER_DEPTH = 2,
  localparam int READ_SLOT_BITS    = (READ_BUFFER_DEPTH > 1) ? $clog2(READ_BUFFER_DEPTH) : 1
) (
  input  logic                          clk_core,
  input  logic                          reset_n,
  input  logic                          update_phase,
  input  logic                          half_reset_n,
  input  logic                          round_active,
  input  logic                          abort,

  // Scanned words
  input  logic                          bm_scan_valid,
  output logic                          bm_scan_ready,
  input  logic [WORD_INDEX_BITS-1:0]    bm_scan_index,
  input  logic [WORD_BITS-1:0]          bm_scan_word,

  // State-read side (clk_half registers in, clk_core registers out)
  input  logic                          request_taken,
  input  logic                          request_waiting,
  input  logic                          port_quiet,
  input  logic                          fill_done,
  input  logic [READ_SLOT_BITS-1:0]     fill_slot,
  output logic                          offer_valid,
  output logic [SEGMENT_BITS-1:0]       offer_segment,
  output logic [READ_SLOT_BITS-1:0]     alloc_slot,

  // Segment sender
  output logic [READ_BUFFER_DEPTH-1:0]  send_select,
  output logic                          send_start,
  output logic [SEGMENT_BITS-1:0]       send_segment,
  input  logic                          sending,

  // Returned segments to the coalescer
  output logic                          return_valid,
  output logic [WORD_INDEX_BITS-1:0]    return_index,
  output logic [WORD_BITS-1:0]          return_mask,
  input  logic                          return_accept,

  // Status
  output logic                          st_idle,
  output logic [OWNED_COUNT_BITS-1:0]   st_owned_count
);

  localparam int DEPTH     = READ_BUFFER_DEPTH;
  localparam int BIT_BITS  = $clog2(WORD_BITS);
  localparam int GROUPS    = WORD_BITS / 16;

  function automatic logic [READ_SLOT_BITS-1:0] next_slot(input logic [READ_SLOT_BITS-1:0] slot);
    if (slot == READ_SLOT_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // ==========================================================================
  // Crossing registers
  // ==========================================================================

  // The offer and the allocation change only on the core edge after a
  // clk_half edge, never on a clk_half edge itself. The same edges take the
  // clk_half events, which act on the next such edge. A take is then seen
  // before the request register can take again, and fill_done, which comes
  // one clk_half cycle ahead of the CRC, finds the CRC in the read buffer.
  logic                      taken_q;
  logic                      waiting_q;
  logic                      filled_q;
  logic [READ_SLOT_BITS-1:0] filled_slot_q;
  logic                      half_reset_q;

  always_ff @(posedge clk_core) begin
    if (update_phase) begin
      taken_q       <= request_taken;
      waiting_q     <= request_waiting;
      filled_q      <= fill_done;
      filled_slot_q <= fill_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    half_reset_q <= ~half_reset_n;
  end

  // ==========================================================================
  // Return sequence
  // ==========================================================================

  // A return runs over two update edges. The first withdraws the offer, which
  // the request register may still take on that same clk_half edge. The
  // second sees whether it did, then marks the word and every slot.
  logic abort_pending_q;
  logic abort_seen;
  logic return_wait_q;
  logic return_dead_q;
  logic offer_open_q;
  logic return_start;
  logic return_mark;
  logic dead_mark;

  assign abort_seen   = abort | abort_pending_q;
  assign return_start = update_phase & (abort_seen | half_reset_q) & ~return_wait_q;
  assign return_mark  = update_phase & return_wait_q;
  assign dead_mark    = return_mark & (return_dead_q | half_reset_q);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      abort_pending_q <= 1'b0;
      return_wait_q   <= 1'b0;
      return_dead_q   <= 1'b0;
      offer_open_q    <= 1'b0;
    end else begin
      abort_pending_q <= abort_seen & ~update_phase;
      if (return_start) begin
        return_wait_q <= 1'b1;
        return_dead_q <= half_reset_q;
        offer_open_q  <= offer_valid & ~taken_q;
      end else if (return_mark) begin
        return_wait_q <= 1'b0;
        return_dead_q <= 1'b0;
        offer_open_q  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Current word
  // ==========================================================================

  logic [WORD_BITS-1:0]       word_rest_q;
  logic [WORD_INDEX_BITS-1:0] word_index_q;
  logic                       word_return_q;
  logic [WORD_INDEX_BITS-1:0] offer_index_q;
  logic [BIT_BITS-1:0]        offer_bit_q;
  logic                       offer_in_word_q;
  logic                       offer_return_q;
  logic                       scan_take;
  logic                       rest_any;
  logic [WORD_BITS-1:0]       lower_any;
  logic [WORD_BITS-1:0]       lowest;
  logic [BIT_BITS-1:0]        lowest_bit;
  logic [BIT_BITS-1:0]        lowest_bit_q;
  logic                       rest_any_q;
  logic                       offer_fold;
  logic                       offer_apart;
  logic [WORD_BITS-1:0]       offer_mask;
  logic                       word_return_accept;
  logic                       offer_return_accept;

  assign scan_take = bm_scan_valid & bm_scan_ready;
  assign rest_any  = |word_rest_q;

  // Lowest set bit, through a log-depth prefix OR
  always_comb begin
    lower_any = word_rest_q << 1;
    for (int level = 0; level < BIT_BITS; level++) begin
      lower_any = lower_any | (lower_any << (1 << level));
    end
    lowest = word_rest_q & ~lower_any;
    for (int b = 0; b < BIT_BITS; b++) begin
      lowest_bit[b] = 1'b0;
      for (int i = 0; i < WORD_BITS; i++) begin
        if (((i >> b) & 1) == 1) begin
          lowest_bit[b] = lowest_bit[b] | lowest[i];
        end
      end
    end
  end

  // Between update edges the word changes only when a returned word is
  // taken, which clears it, so the search registered in the cycle before an
  // update edge is exact.
  always_ff @(posedge clk_core) begin
    lowest_bit_q <= lowest_bit;
    rest_any_q   <= rest_any & ~word_return_accept;
  end

  // An open offer that was not taken goes back into its word, or returns on
  // its own once the next word has been taken behind it
  assign offer_fold  = offer_open_q & ~taken_q & offer_in_word_q;
  assign offer_apart = offer_open_q & ~taken_q & ~offer_in_word_q;
  assign offer_mask  = {WORD_BITS{offer_fold}} & (WORD_BITS'(1) << offer_bit_q);

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [READ_SLOT_BITS-1:0]          send_slot;
  logic [DEPTH-1:0]                   slot_busy_q;
  logic [DEPTH-1:0]                   slot_returned_q;
  logic [DEPTH-1:0]                   slot_filled_q;
  logic [DEPTH-1:0]                   slot_return_q;
  logic [DEPTH-1:0][SEGMENT_BITS-1:0] slot_segment_q;

  logic [DEPTH-1:0]          slot_allocate;
  logic [DEPTH-1:0]          slot_busy_after;
  logic [DEPTH-1:0]          slot_mark;
  logic [DEPTH-1:0]          slot_dead;
  logic [DEPTH-1:0]          slot_fill;
  logic [DEPTH-1:0]          slot_free;
  logic [DEPTH-1:0]          slot_accept;
  logic [DEPTH-1:0]          return_pick;
  logic                      discard;
  logic                      allocate;
  logic [READ_SLOT_BITS-1:0] alloc_next;
  logic                      offer_slot_free;
  logic                      send_filled;

  assign allocate   = update_phase & taken_q;
  assign alloc_next = allocate ? next_slot(alloc_slot) : alloc_slot;

  // A returned slot is freed once its set mask has gone to the coalescer and
  // its read data has arrived. After rst_half_n no data arrives, so the slot
  // counts as filled at once.
  assign discard = ~update_phase & slot_busy_q[send_slot] & slot_returned_q[send_slot]
                 & slot_filled_q[send_slot] & ~slot_return_q[send_slot];

  assign word_return_accept  = return_accept & word_return_q;
  assign offer_return_accept = return_accept & ~word_return_q & offer_return_q;

  // Lowest slot waiting to return, after the word and the offer
  always_comb begin
    return_pick = '0;
    for (int s = DEPTH - 1; s >= 0; s--) begin
      if (slot_return_q[s]) begin
        return_pick = '0;
        return_pick[s] = 1'b1;
      end
    end
    if (word_return_q || offer_return_q) begin
      return_pick = '0;
    end
  end

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      slot_allocate[s]   = allocate & (alloc_slot == READ_SLOT_BITS'(s));
      slot_busy_after[s] = slot_busy_q[s] | slot_allocate[s];
      slot_mark[s]       = return_mark & slot_busy_after[s] & (slot_allocate[s] | ~slot_returned_q[s]);
      slot_dead[s]       = dead_mark & slot_busy_after[s];
      slot_fill[s]       = update_phase & filled_q & (filled_slot_q == READ_SLOT_BITS'(s));
      slot_free[s]       = (send_start | discard) & (send_slot == READ_SLOT_BITS'(s));
      slot_accept[s]     = return_accept & return_pick[s];
    end
  end

  // The sender takes the slot at the send pointer whole, CRC included, once
  // it is idle, which frees the slot on that edge. A return marks the slots
  // instead, so no segment leaves on the marking edge.
  assign send_filled = slot_filled_q[send_slot] | slot_fill[send_slot];
  assign send_start  = ~sending & ~return_mark & slot_busy_q[send_slot] & ~slot_returned_q[send_slot]
                     & send_filled;

  // A slot that the sender takes on this edge gets no beat before the next
  // request's acceptance, so the offer may name it at once
  assign offer_slot_free = ~slot_busy_after[alloc_next] | (send_start & (send_slot == alloc_next));

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      slot_busy_q     <= '0;
      slot_returned_q <= '0;
      slot_filled_q   <= '0;
      slot_return_q   <= '0;
      alloc_slot      <= '0;
      send_slot       <= '0;
      send_select     <= DEPTH'(1);
    end else begin
      for (int s = 0; s < DEPTH; s++) begin
        if (slot_free[s]) begin
          slot_busy_q[s] <= 1'b0;
        end else if (slot_allocate[s]) begin
          slot_busy_q[s] <= 1'b1;
        end
        if (slot_allocate[s]) begin
          slot_returned_q[s] <= slot_mark[s];
          slot_filled_q[s]   <= slot_dead[s];
        end else begin
          if (slot_mark[s]) begin
            slot_returned_q[s] <= 1'b1;
          end
          if (slot_fill[s] || slot_dead[s]) begin
            slot_filled_q[s] <= 1'b1;
          end
        end
        if (slot_mark[s]) begin
          slot_return_q[s] <= 1'b1;
        end else if (slot_accept[s]) begin
          slot_return_q[s] <= 1'b0;
        end
      end
      alloc_slot <= alloc_next;
      if (send_start || discard) begin
        send_slot   <= next_slot(send_slot);
        send_select <= DEPTH'({send_select, send_select[DEPTH-1]});
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (slot_allocate[s]) begin
        slot_segment_q[s] <= offer_segment;
      end
    end
  end

  assign send_segment = slot_segment_q[send_slot];

  // ==========================================================================
  // Word and offer update
  // ==========================================================================

  // The request register takes at most every second clk_half edge, so an
  // offer made after a take is never sampled before the take is seen here.
  logic offer_refill;

  assign offer_refill = update_phase & (taken_q | ~offer_valid) & ~return_wait_q & ~return_start
                      & ~word_return_q & ~offer_return_q & rest_any_q & offer_slot_free;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      word_rest_q   <= '0;
      word_return_q <= 1'b0;
    end else if (word_return_accept) begin
      word_rest_q   <= '0;
      word_return_q <= 1'b0;
    end else if (scan_take) begin
      word_rest_q   <= bm_scan_word;
    end else if (return_mark) begin
      word_rest_q   <= word_rest_q | offer_mask;
      word_return_q <= rest_any | offer_fold;
    end else if (offer_refill) begin
      word_rest_q   <= word_rest_q & ~(WORD_BITS'(1) << lowest_bit_q);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      offer_valid    <= 1'b0;
      offer_return_q <= 1'b0;
    end else begin
      if (return_start) begin
        offer_valid <= 1'b0;
      end else if (update_phase && (taken_q || !offer_valid)) begin
        offer_valid <= offer_refill;
      end
      if (return_mark && offer_apart) begin
        offer_return_q <= 1'b1;
      end else if (offer_return_accept) begin
        offer_return_q <= 1'b0;
      end
    end
  end

  // The next word may be taken while the last bit of this one is still
  // offered, so the offer keeps its own word index
  always_ff @(posedge clk_core) begin
    if (scan_take) begin
      word_index_q    <= bm_scan_index;
      offer_in_word_q <= 1'b0;
    end
    if (offer_refill) begin
      offer_index_q   <= word_index_q;
      offer_bit_q     <= lowest_bit_q;
      offer_in_word_q <= 1'b1;
    end
  end

  assign offer_segment = {offer_index_q, offer_bit_q};

  // Ready only in the cycle before an update edge, when the word is empty,
  // and never in the state-read quiet time after a reset. The word's last
  // bit may still be offered, but only while no earlier request waits at
  // the port, so that at most one bit is left unrequested.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      bm_scan_ready <= 1'b0;
    end else begin
      bm_scan_ready <= ~update_phase & round_active & ~half_reset_q & ~abort_seen & ~return_wait_q
                     & ~port_quiet & ~word_return_q & ~rest_any & (~offer_valid | ~waiting_q);
    end
  end

  // ==========================================================================
  // Returns
  // ==========================================================================

  logic [SEGMENT_BITS-1:0] return_segment;

  always_comb begin
    return_segment = {SEGMENT_BITS{offer_return_q}} & offer_segment;
    for (int s = 0; s < DEPTH; s++) begin
      return_segment = return_segment | ({SEGMENT_BITS{return_pick[s]}} & slot_segment_q[s]);
    end
  end

  assign return_valid = word_return_q | offer_return_q | (|slot_return_q);
  assign return_index = word_return_q ? word_index_q : return_segment[SEGMENT_BITS-1 -: WORD_INDEX_BITS];
  assign return_mask  = word_return_q ? word_rest_q  : (WORD_BITS'(1) << return_segment[BIT_BITS-1:0]);

  // ==========================================================================
  // Status
  // ==========================================================================

  // The owned count trails the state by two cycles. st_idle falls on the
  // edge that takes a scanned word, so the top never sees a stale idle.
  localparam int SLOT_COUNT_BITS = $clog2(2 * DEPTH + 2);

  logic [GROUPS-1:0][4:0]      group_count;
  logic [GROUPS-1:0][4:0]      group_count_q;
  logic [DEPTH-1:0]            slot_owned;
  logic [SLOT_COUNT_BITS-1:0]  slot_count;
  logic [SLOT_COUNT_BITS-1:0]  slot_count_q;
  logic [OWNED_COUNT_BITS-1:0] owned_count;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int i = 0; i < 16; i++) begin
        group_count[g] = group_count[g] + 5'(word_rest_q[16*g+i]);
      end
    end
    slot_owned = slot_busy_q & ~slot_returned_q;
    slot_count = SLOT_COUNT_BITS'(offer_valid | offer_open_q | offer_return_q) + SLOT_COUNT_BITS'(sending);
    for (int s = 0; s < DEPTH; s++) begin
      slot_count = slot_count + SLOT_COUNT_BITS'(slot_owned[s]) + SLOT_COUNT_BITS'(slot_return_q[s]);
    end
  end

  always_ff @(posedge clk_core) begin
    group_count_q <= group_count;
    slot_count_q  <= slot_count;
  end

  always_comb begin
    owned_count = OWNED_COUNT_BITS'(slot_count_q);
    for (int g = 0; g < GROUPS; g++) begin
      owned_count = owned_count + OWNED_COUNT_BITS'(group_count_q[g]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      st_idle        <= 1'b1;
      st_owned_count <= '0;
    end else begin
      st_idle        <= ~scan_take & ~rest_any & ~offer_valid & ~offer_open_q & ~offer_return_q
                      & ~word_return_q & ~|slot_busy_q & ~|slot_return_q & ~sending;
      st_owned_count <= owned_count;
    end
  end

endmodule
