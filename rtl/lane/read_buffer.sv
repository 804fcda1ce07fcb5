// ============================================================================
// read_buffer.sv  Segment slots: data beats and CRC
// ============================================================================

module read_buffer
  import snap_pkg::*;
#(
  parameter  int READ_BUFFER_DEPTH = 2,
  localparam int READ_SLOT_BITS    = (READ_BUFFER_DEPTH > 1) ? $clog2(READ_BUFFER_DEPTH) : 1
) (
  input  logic                            clk_half,

  // Response beats
  input  logic                            beat_write,
  input  logic [READ_SLOT_BITS-1:0]       beat_slot,
  input  logic                            beat_index,
  input  logic [BEAT_BITS-1:0]            beat_data,

  // CRC results
  input  logic                            crc_write,
  input  logic [READ_SLOT_BITS-1:0]       crc_slot,
  input  logic [CRC_BITS-1:0]             crc_value,

  // CRC read port (clk_half)
  input  logic [2*READ_BUFFER_DEPTH-1:0]  check_select,
  output logic [BEAT_BITS-1:0]            check_data,

  // Sender read port (clk_core)
  input  logic [READ_BUFFER_DEPTH-1:0]    send_select,
  output logic [1:0][BEAT_BITS-1:0]       send_data,
  output logic [CRC_BITS-1:0]             send_crc
);

  localparam int DEPTH = READ_BUFFER_DEPTH;
  localparam int BEATS = 2 * DEPTH;

  logic [BEATS-1:0][BEAT_BITS-1:0] beat_q;
  logic [DEPTH-1:0][CRC_BITS-1:0]  crc_q;

  // Storage, no reset: a slot is read only after it has been filled
  always_ff @(posedge clk_half) begin
    for (int b = 0; b < BEATS; b++) begin
      if (beat_write && (beat_slot == READ_SLOT_BITS'(b / 2)) && (beat_index == ((b % 2) == 1))) begin
        beat_q[b] <= beat_data;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (crc_write && (crc_slot == READ_SLOT_BITS'(s))) begin
        crc_q[s] <= crc_value;
      end
    end
  end

  // Read ports
  // The sender port is a clk_half to clk_core transfer, so it stays a single
  // AND-OR level in front of the sender's registers. It reads both beats of
  // the slot at once, because the slot is free for new beats once the sender
  // has taken it.
  always_comb begin
    check_data = '0;
    send_data  = '0;
    for (int b = 0; b < BEATS; b++) begin
      check_data       = check_data       | ({BEAT_BITS{check_select[b]}} & beat_q[b]);
      send_data[b % 2] = send_data[b % 2] | ({BEAT_BITS{send_select[b / 2]}} & beat_q[b]);
    end
    send_crc = '0;
    for (int s = 0; s < DEPTH; s++) begin
      send_crc = send_crc | ({CRC_BITS{send_select[s]}} & crc_q[s]);
    end
  end

endmodule
