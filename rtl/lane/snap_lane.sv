// ============================================================================
// snap_lane.sv  Lane partition: capture, coalesce, gather, CRC, send
// ============================================================================

module snap_lane
  import snap_pkg::*;
#(
  parameter int READ_BUFFER_DEPTH = 2
) (
  // Clocks, resets and test
  input  logic                         clk_core,
  input  logic                         clk_test,
  input  logic                         div_sync,
  input  logic                         rst_core_n,
  input  logic                         rst_half_n,
  input  logic                         rst_qtr_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out,

  // Write-detect port (clk_qtr)
  input  logic [1:0]                   wd_valid,
  input  logic [WRITE_ADDR_BITS-1:0]   wd_addr0,
  input  logic [WRITE_ADDR_BITS-1:0]   wd_addr1,
  input  logic [FLOP_GROUPS-1:0]       wd_flop_dirty,
  output logic                         wd_stall,

  // State-read port (clk_half)
  output logic                         sr_req_valid,
  output logic [SEGMENT_BITS-1:0]      sr_req_segment,
  input  logic                         sr_req_ready,
  input  logic                         sr_rsp_valid,
  input  logic [BEAT_BITS-1:0]         sr_rsp_data,

  // Set masks to the bitmap
  output logic                         bm_set_valid,
  input  logic                         bm_set_ready,
  output logic [WORD_INDEX_BITS-1:0]   bm_set_index,
  output logic [WORD_BITS-1:0]         bm_set_mask,

  // Scanned words from the bitmap
  input  logic                         bm_scan_valid,
  output logic                         bm_scan_ready,
  input  logic [WORD_INDEX_BITS-1:0]   bm_scan_index,
  input  logic [WORD_BITS-1:0]         bm_scan_word,

  // Segments to the collection tree
  output logic                         sg_valid,
  input  logic                         sg_ready,
  output logic                         sg_last,
  output logic [BEAT_BITS-1:0]         sg_data,
  output logic [SEGMENT_BITS-1:0]      sg_segment,
  output logic [CRC_BITS-1:0]          sg_crc,

  // Round control and status
  input  logic                         ctl_round_active,
  input  logic                         ctl_stall_request,
  input  logic                         ctl_abort,
  output logic                         st_drained,
  output logic                         st_idle,
  output logic [OWNED_COUNT_BITS-1:0]  st_owned_count
);

  localparam int READ_SLOT_BITS = (READ_BUFFER_DEPTH > 1) ? $clog2(READ_BUFFER_DEPTH) : 1;

  // ==========================================================================
  // Lane clocking
  // ==========================================================================

  logic divider_load_q;
  logic half_q;
  logic quarter_q;
  logic half_edge_next;
  logic quarter_edge_next;
  logic half_root;
  logic quarter_root;
  logic core_clock;
  logic half_clock;
  logic quarter_clock;

  // Second div_sync stage. It is clocked from the core tree, where the port
  // budget counts from, and not from the raw pin as the divider is. Like the
  // divider it has no reset and stays out of the scan chains.
  always_ff @(posedge core_clock) begin
    divider_load_q <= div_sync;
  end

  clock_divider #(
    .QUARTER (1'b1)
  ) u_divider (
    .clk_core          (clk_core),
    .load              (divider_load_q),
    .half_q            (half_q),
    .quarter_q         (quarter_q),
    .half_edge_next    (half_edge_next),
    .quarter_edge_next (quarter_edge_next)
  );

  clock_buffer u_half_buffer (
    .clk_in  (half_q),
    .clk_out (half_root)
  );

  clock_buffer u_quarter_buffer (
    .clk_in  (quarter_q),
    .clk_out (quarter_root)
  );

  clock_mux u_core_mux (
    .clk_func  (clk_core),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_half_mux (
    .clk_func  (half_root),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (half_clock)
  );

  clock_mux u_quarter_mux (
    .clk_func  (quarter_root),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .clk_out   (quarter_clock)
  );

  // Reset synchronizers
  logic core_reset_n;
  logic half_reset_n;
  logic quarter_reset_n;

  reset_synchronizer u_core_reset_sync (
    .clk           (core_clock),
    .reset_n_async (rst_core_n),
    .test_mode     (test_mode),
    .reset_n_sync  (core_reset_n)
  );

  reset_synchronizer u_half_reset_sync (
    .clk           (half_clock),
    .reset_n_async (rst_half_n),
    .test_mode     (test_mode),
    .reset_n_sync  (half_reset_n)
  );

  reset_synchronizer u_quarter_reset_sync (
    .clk           (quarter_clock),
    .reset_n_async (rst_qtr_n),
    .test_mode     (test_mode),
    .reset_n_sync  (quarter_reset_n)
  );

  // Core-cycle phase within the clk_qtr period. phase_q[k] is high in the
  // k-th core cycle after a clk_qtr edge, and clk_half edges end cycles 1
  // and 3. Registers feeding a divided clock change only on the other edges,
  // which keeps zero-delay simulation free of races at coinciding edges.
  logic [3:0] phase_q;
  logic       post_half_phase;

  always_ff @(posedge core_clock) begin
    phase_q[0] <= quarter_edge_next;
    phase_q[1] <= phase_q[0];
    phase_q[2] <= half_edge_next & ~quarter_edge_next;
    phase_q[3] <= phase_q[2];
  end

  assign post_half_phase = phase_q[0] | phase_q[2];

  // ==========================================================================
  // Round control inputs
  // ==========================================================================

  logic round_active_q;
  logic stall_request_q;
  logic abort_q;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      round_active_q  <= 1'b0;
      stall_request_q <= 1'b0;
      abort_q         <= 1'b0;
    end else begin
      round_active_q  <= ctl_round_active;
      stall_request_q <= ctl_stall_request;
      abort_q         <= ctl_abort;
    end
  end

  // ==========================================================================
  // Write-detect capture and stall
  // ==========================================================================

  logic [1:0]              report_valid;
  logic [SEGMENT_BITS-1:0] report_segment0;
  logic [SEGMENT_BITS-1:0] report_segment1;
  logic [FLOP_GROUPS-1:0]  report_flop_dirty;
  logic                    stall_needed;
  logic                    stall_settled;

  write_detect_capture u_capture (
    .clk_qtr           (quarter_clock),
    .reset_n           (quarter_reset_n),
    .wd_valid          (wd_valid),
    .wd_segment0       (wd_addr0[WRITE_ADDR_BITS-1 -: SEGMENT_BITS]),
    .wd_segment1       (wd_addr1[WRITE_ADDR_BITS-1 -: SEGMENT_BITS]),
    .wd_flop_dirty     (wd_flop_dirty),
    .wd_stall          (wd_stall),
    .stall_needed      (stall_needed),
    .report_valid      (report_valid),
    .report_segment0   (report_segment0),
    .report_segment1   (report_segment1),
    .report_flop_dirty (report_flop_dirty),
    .stall_settled     (stall_settled)
  );

  // ==========================================================================
  // Set coalescer
  // ==========================================================================

  logic                       return_valid;
  logic [WORD_INDEX_BITS-1:0] return_index;
  logic [WORD_BITS-1:0]       return_mask;
  logic                       return_accept;

  set_coalescer u_coalescer (
    .clk_core          (core_clock),
    .reset_n           (core_reset_n),
    .phase             (phase_q),
    .report_valid      (report_valid),
    .report_segment0   (report_segment0),
    .report_segment1   (report_segment1),
    .report_flop_dirty (report_flop_dirty),
    .stall_request     (stall_request_q),
    .stall_settled     (stall_settled),
    .stall_needed      (stall_needed),
    .return_valid      (return_valid),
    .return_index      (return_index),
    .return_mask       (return_mask),
    .return_accept     (return_accept),
    .bm_set_valid      (bm_set_valid),
    .bm_set_ready      (bm_set_ready),
    .bm_set_index      (bm_set_index),
    .bm_set_mask       (bm_set_mask),
    .st_drained        (st_drained)
  );

  // ==========================================================================
  // Gather
  // ==========================================================================

  logic                         offer_valid;
  logic [SEGMENT_BITS-1:0]      offer_segment;
  logic [READ_SLOT_BITS-1:0]    alloc_slot;
  logic                         request_taken;
  logic                         port_quiet;
  logic                         fill_done;
  logic [READ_SLOT_BITS-1:0]    fill_slot;
  logic [READ_BUFFER_DEPTH-1:0] send_select;
  logic                         send_start;
  logic [SEGMENT_BITS-1:0]      send_segment;
  logic                         sending;

  gather_control #(
    .READ_BUFFER_DEPTH (READ_BUFFER_DEPTH)
  ) u_gather_control (
    .clk_core        (core_clock),
    .reset_n         (core_reset_n),
    .update_phase    (post_half_phase),
    .half_reset_n    (half_reset_n),
    .round_active    (round_active_q),
    .abort           (abort_q),
    .bm_scan_valid   (bm_scan_valid),
    .bm_scan_ready   (bm_scan_ready),
    .bm_scan_index   (bm_scan_index),
    .bm_scan_word    (bm_scan_word),
    .request_taken   (request_taken),
    .request_waiting (sr_req_valid),
    .port_quiet      (port_quiet),
    .fill_done       (fill_done),
    .fill_slot       (fill_slot),
    .offer_valid     (offer_valid),
    .offer_segment   (offer_segment),
    .alloc_slot      (alloc_slot),
    .send_select     (send_select),
    .send_start      (send_start),
    .send_segment    (send_segment),
    .sending         (sending),
    .return_valid    (return_valid),
    .return_index    (return_index),
    .return_mask     (return_mask),
    .return_accept   (return_accept),
    .st_idle         (st_idle),
    .st_owned_count  (st_owned_count)
  );

  logic                           port_reset_n;
  logic                           beat_write;
  logic [READ_SLOT_BITS-1:0]      beat_slot;
  logic                           beat_index;
  logic                           written_valid;
  logic [READ_SLOT_BITS-1:0]      written_slot;
  logic                           written_last;
  logic [2*READ_BUFFER_DEPTH-1:0] written_select;

  gather_port #(
    .READ_BUFFER_DEPTH (READ_BUFFER_DEPTH)
  ) u_gather_port (
    .clk_half       (half_clock),
    .reset_n        (half_reset_n),
    .core_reset_n   (core_reset_n),
    .offer_valid    (offer_valid),
    .offer_segment  (offer_segment),
    .alloc_slot     (alloc_slot),
    .request_taken  (request_taken),
    .port_quiet     (port_quiet),
    .sr_req_valid   (sr_req_valid),
    .sr_req_segment (sr_req_segment),
    .sr_req_ready   (sr_req_ready),
    .sr_rsp_valid   (sr_rsp_valid),
    .port_reset_n   (port_reset_n),
    .beat_write     (beat_write),
    .beat_slot      (beat_slot),
    .beat_index     (beat_index),
    .written_valid  (written_valid),
    .written_slot   (written_slot),
    .written_last   (written_last),
    .written_select (written_select),
    .fill_done      (fill_done),
    .fill_slot      (fill_slot)
  );

  // ==========================================================================
  // CRC-32C and read buffer
  // ==========================================================================

  logic [BEAT_BITS-1:0]      check_data;
  logic                      crc_write;
  logic [READ_SLOT_BITS-1:0] crc_slot;
  logic [CRC_BITS-1:0]       crc_value;

  crc32c_engine #(
    .READ_BUFFER_DEPTH (READ_BUFFER_DEPTH)
  ) u_crc (
    .clk_half      (half_clock),
    .written_valid (written_valid),
    .written_slot  (written_slot),
    .written_last  (written_last),
    .check_data    (check_data),
    .crc_write     (crc_write),
    .crc_slot      (crc_slot),
    .crc_value     (crc_value)
  );

  logic [1:0][BEAT_BITS-1:0] send_data;
  logic [CRC_BITS-1:0]       send_crc;

  read_buffer #(
    .READ_BUFFER_DEPTH (READ_BUFFER_DEPTH)
  ) u_read_buffer (
    .clk_half     (half_clock),
    .beat_write   (beat_write),
    .beat_slot    (beat_slot),
    .beat_index   (beat_index),
    .beat_data    (sr_rsp_data),
    .crc_write    (crc_write),
    .crc_slot     (crc_slot),
    .crc_value    (crc_value),
    .check_select (written_select),
    .check_data   (check_data),
    .send_select  (send_select),
    .send_data    (send_data),
    .send_crc     (send_crc)
  );

  // ==========================================================================
  // Segment sender
  // ==========================================================================

  segment_sender u_sender (
    .clk_core     (core_clock),
    .reset_n      (core_reset_n),
    .send_start   (send_start),
    .send_segment (send_segment),
    .send_data    (send_data),
    .send_crc     (send_crc),
    .sending      (sending),
    .sg_valid     (sg_valid),
    .sg_ready     (sg_ready),
    .sg_last      (sg_last),
    .sg_data      (sg_data),
    .sg_segment   (sg_segment),
    .sg_crc       (sg_crc)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched by the flow after synthesis, which replaces this
  // tie and connects scan_en and scan_in.
  assign scan_out = '0;

  // The word offset inside a 64-byte segment selects no bitmap bit
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, wd_addr0[WRITE_ADDR_BITS-SEGMENT_BITS-1:0],
                           wd_addr1[WRITE_ADDR_BITS-SEGMENT_BITS-1:0]};

endmodule
