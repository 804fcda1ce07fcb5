// ============================================================================
// crc32c_engine.sv  CRC-32C over 256-bit segment beats
// ============================================================================

module crc32c_engine
  import snap_pkg::*;
#(
  parameter  int READ_BUFFER_DEPTH = 2,
  localparam int READ_SLOT_BITS    = (READ_BUFFER_DEPTH > 1) ? $clog2(READ_BUFFER_DEPTH) : 1
) (
  input  logic                       clk_half,

  // Beat written into the read buffer on the previous edge
  input  logic                       written_valid,
  input  logic [READ_SLOT_BITS-1:0]  written_slot,
  input  logic                       written_last,
  input  logic [BEAT_BITS-1:0]       check_data,

  // Result into the read buffer
  output logic                       crc_write,
  output logic [READ_SLOT_BITS-1:0]  crc_slot,
  output logic [CRC_BITS-1:0]        crc_value
);

  // Castagnoli polynomial, reflected; byte 0 first, each byte LSB first
  localparam logic [CRC_BITS-1:0] POLYNOMIAL = 32'h82F6_3B78;
  localparam logic [CRC_BITS-1:0] INITIAL    = 32'hFFFF_FFFF;

  function automatic logic [CRC_BITS-1:0] crc_advance(input logic [CRC_BITS-1:0] state,
                                                      input  logic [BEAT_BITS-1:0]       data);
    logic [CRC_BITS-1:0] next;
    next = state;
    for (int i = 0; i < BEAT_BITS; i++) begin
      next = (next >> 1) ^ ({CRC_BITS{next[0] ^ data[i]}} & POLYNOMIAL);
    end
    return next;
  endfunction

  // The CRC is linear, so a beat splits into a data term and a state term.
  // Each term bit is the parity of the inputs selected by one matrix row,
  // which synthesis builds as a balanced XOR tree.
  // Row j of a matrix occupies bits [j*width +: width]
  function automatic logic [CRC_BITS*BEAT_BITS-1:0] data_matrix();
    logic [CRC_BITS*BEAT_BITS-1:0] matrix;
    logic [CRC_BITS-1:0]           column;
    for (int i = 0; i < BEAT_BITS; i++) begin
      column = crc_advance('0, BEAT_BITS'(1) << i);
      for (int j = 0; j < CRC_BITS; j++) begin
        matrix[j*BEAT_BITS+i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [CRC_BITS*CRC_BITS-1:0] state_matrix();
    logic [CRC_BITS*CRC_BITS-1:0] matrix;
    logic [CRC_BITS-1:0]          column;
    for (int i = 0; i < CRC_BITS; i++) begin
      column = crc_advance(CRC_BITS'(1) << i, '0);
      for (int j = 0; j < CRC_BITS; j++) begin
        matrix[j*CRC_BITS+i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam logic [CRC_BITS*BEAT_BITS-1:0] DATA_MATRIX      = data_matrix();
  localparam logic [CRC_BITS*CRC_BITS-1:0]  STATE_MATRIX     = state_matrix();
  localparam logic [CRC_BITS-1:0]           INITIAL_ADVANCED = crc_advance(INITIAL, '0);

  logic [CRC_BITS-1:0] data_term;
  logic [CRC_BITS-1:0] state_term;
  logic [CRC_BITS-1:0] state_q;

  always_comb begin
    for (int j = 0; j < CRC_BITS; j++) begin
      data_term[j]  = ^(check_data & DATA_MATRIX[j*BEAT_BITS +: BEAT_BITS]);
      state_term[j] = ^(state_q & STATE_MATRIX[j*CRC_BITS +: CRC_BITS]);
    end
  end

  // ==========================================================================
  // Beat 0: state
  // ==========================================================================

  always_ff @(posedge clk_half) begin
    if (written_valid && !written_last) begin
      state_q <= INITIAL_ADVANCED ^ data_term;
    end
  end

  // ==========================================================================
  // Beat 1: result
  // ==========================================================================

  // The result is written on the edge after the last beat
  assign crc_write = written_valid & written_last;
  assign crc_slot  = written_slot;
  assign crc_value = ~(state_term ^ data_term);

endmodule
