// ============================================================================
// segment_sender.sv  Two-beat segment transfer to the top
// ============================================================================

module segment_sender
  import snap_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       reset_n,

  // Slot at the send pointer
  input  logic                       send_start,
  input  logic [SEGMENT_BITS-1:0]    send_segment,
  input  logic [1:0][BEAT_BITS-1:0]  send_data,
  input  logic [CRC_BITS-1:0]        send_crc,
  output logic                       sending,

  // Segment port
  output logic                       sg_valid,
  input  logic                       sg_ready,
  output logic                       sg_last,
  output logic [BEAT_BITS-1:0]       sg_data,
  output logic [SEGMENT_BITS-1:0]    sg_segment,
  output logic [CRC_BITS-1:0]        sg_crc
);

  logic                 first_beat_taken;
  logic                 last_beat_taken;
  logic [BEAT_BITS-1:0] second_beat_q;

  // The gather control starts a segment only while sg_valid is low
  assign first_beat_taken = sg_valid & ~sg_last & sg_ready;
  assign last_beat_taken  = sg_valid & sg_last & sg_ready;
  assign sending          = sg_valid;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      sg_valid <= 1'b0;
      sg_last  <= 1'b0;
    end else begin
      if (send_start) begin
        sg_valid <= 1'b1;
      end else if (last_beat_taken) begin
        sg_valid <= 1'b0;
      end
      if (first_beat_taken) begin
        sg_last <= 1'b1;
      end else if (last_beat_taken) begin
        sg_last <= 1'b0;
      end
    end
  end

  // Both beats leave the read buffer on the start edge, so the slot takes
  // new beats while this segment waits for its grant. Beat 0 comes from the
  // read buffer while idle, beat 1 from its own register while beat 0 is
  // offered.
  always_ff @(posedge clk_core) begin
    if (send_start || first_beat_taken) begin
      sg_data <= sg_valid ? second_beat_q : send_data[0];
    end
    if (send_start) begin
      second_beat_q <= send_data[1];
      sg_segment    <= send_segment;
      sg_crc        <= send_crc;
    end
  end

endmodule
