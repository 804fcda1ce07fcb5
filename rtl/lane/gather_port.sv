// ============================================================================
// gather_port.sv  State-read requests and response beat tracking
// ============================================================================

module gather_port
  import snap_pkg::*;
#(
  parameter  int READ_BUFFER_DEPTH = 2,
  localparam int READ_SLOT_BITS    = (READ_BUFFER_DEPTH > 1) ? $clog2(READ_BUFFER_DEPTH) : 1
) (
  input  logic                            clk_half,
  input  logic                            reset_n,
  input  logic                            core_reset_n,

  // Offers from the gather control (clk_core registers)
  input  logic                            offer_valid,
  input  logic [SEGMENT_BITS-1:0]         offer_segment,
  input  logic [READ_SLOT_BITS-1:0]       alloc_slot,
  output logic                            request_taken,
  output logic                            port_quiet,

  // State-read port
  output logic                            sr_req_valid,
  output logic [SEGMENT_BITS-1:0]         sr_req_segment,
  input  logic                            sr_req_ready,
  input  logic                            sr_rsp_valid,

  // Read buffer writes and CRC input
  output logic                            port_reset_n,
  output logic                            beat_write,
  output logic [READ_SLOT_BITS-1:0]       beat_slot,
  output logic                            beat_index,
  output logic                            written_valid,
  output logic [READ_SLOT_BITS-1:0]       written_slot,
  output logic                            written_last,
  output logic [2*READ_BUFFER_DEPTH-1:0]  written_select,

  // Segments whose CRC reaches the read buffer on the next edge
  output logic                            fill_done,
  output logic [READ_SLOT_BITS-1:0]       fill_slot
);

  localparam int DEPTH            = READ_BUFFER_DEPTH;
  localparam int QUIET_CYCLES     = SR_MAX_LATENCY + 2;
  localparam int QUIET_BITS       = $clog2(QUIET_CYCLES + 1);
  localparam int OUTSTANDING_BITS = $clog2(DEPTH + 1);

  function automatic logic [READ_SLOT_BITS-1:0] next_slot(input logic [READ_SLOT_BITS-1:0] slot);
    if (slot == READ_SLOT_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Either reset clears the port side of the gather, CRC and read buffer
  logic core_reset_q;

  always_ff @(posedge clk_half) begin
    core_reset_q <= ~core_reset_n;
  end

  assign port_reset_n = reset_n & ~core_reset_q;

  // Responses have no ready and no tag, so after a reset no request is sent
  // until every beat of a request issued before it has arrived and been
  // dropped.
  logic [QUIET_BITS-1:0] quiet_count_q;

  always_ff @(posedge clk_half) begin
    if (!port_reset_n) begin
      quiet_count_q <= QUIET_BITS'(QUIET_CYCLES);
    end else if (quiet_count_q != '0) begin
      quiet_count_q <= quiet_count_q - 1'b1;
    end
  end

  // The quiet flag is registered, so the scanned-word ready rises no earlier
  // than one clk_half cycle after the quiet time, whatever the phase of the
  // pin's release against clk_half
  always_ff @(posedge clk_half) begin
    if (!port_reset_n) begin
      port_quiet <= 1'b1;
    end else begin
      port_quiet <= |quiet_count_q;
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  // An offer is taken at most every second edge, which gives the gather
  // control one clk_half cycle to see the take before it offers again. A new
  // request is loaded only while none is offered, so requests leave the port
  // at most every second edge even after one has waited for sr_req_ready.
  logic load_request;

  assign load_request = (quiet_count_q == '0) & ~request_taken & ~sr_req_valid;

  always_ff @(posedge clk_half) begin
    if (!port_reset_n) begin
      sr_req_valid  <= 1'b0;
      request_taken <= 1'b0;
    end else if (load_request) begin
      sr_req_valid  <= offer_valid;
      request_taken <= offer_valid;
    end else begin
      sr_req_valid  <= sr_req_valid & ~sr_req_ready;
      request_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (load_request) begin
      sr_req_segment <= offer_segment;
    end
  end

  // ==========================================================================
  // Response beats
  // ==========================================================================

  // Beats with no request outstanding are dropped
  logic [OUTSTANDING_BITS-1:0] outstanding_q;
  logic                        beat_q;
  logic [READ_SLOT_BITS-1:0]   fill_slot_q;
  logic                        request_sent;
  logic                        segment_done;

  assign beat_write   = port_reset_n & sr_rsp_valid & (outstanding_q != '0);
  assign beat_slot    = fill_slot_q;
  assign beat_index   = beat_q;
  assign request_sent = sr_req_valid & sr_req_ready;
  assign segment_done = beat_write & beat_q;

  // The fill slot follows the allocation pointer while in reset, since every
  // slot allocated before the reset gets no data.
  always_ff @(posedge clk_half) begin
    if (!port_reset_n) begin
      outstanding_q <= '0;
      beat_q        <= 1'b0;
      fill_slot_q   <= alloc_slot;
      written_valid <= 1'b0;
      fill_done     <= 1'b0;
    end else begin
      outstanding_q <= outstanding_q + OUTSTANDING_BITS'(request_sent) - OUTSTANDING_BITS'(segment_done);
      if (beat_write) begin
        beat_q <= ~beat_q;
      end
      if (segment_done) begin
        fill_slot_q <= next_slot(fill_slot_q);
      end
      written_valid <= beat_write;
      fill_done     <= segment_done;
    end
  end

  // One-hot copy of the written beat for the CRC read port, which selects
  // 256 bits with each line
  always_ff @(posedge clk_half) begin
    if (beat_write) begin
      written_slot <= fill_slot_q;
      written_last <= beat_q;
      for (int b = 0; b < 2 * DEPTH; b++) begin
        written_select[b] <= (fill_slot_q == READ_SLOT_BITS'(b / 2)) && (beat_q == ((b % 2) == 1));
      end
    end
  end

  assign fill_slot = written_slot;

endmodule
