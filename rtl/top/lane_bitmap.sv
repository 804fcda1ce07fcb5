// ============================================================================
// lane_bitmap.sv  One lane's dirty bitmap, merge and scanner
// ============================================================================

module lane_bitmap
  import snap_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       reset_n,

  // Set masks from the lane
  input  logic                       set_valid,
  output logic                       set_ready,
  input  logic [WORD_INDEX_BITS-1:0] set_index,
  input  logic [WORD_BITS-1:0]       set_mask,

  // Scanned words to the lane
  output logic                       scan_valid,
  input  logic                       scan_ready,
  output logic [WORD_INDEX_BITS-1:0] scan_index,
  output logic [WORD_BITS-1:0]       scan_word,

  // Round control and status
  input  logic                       scan_start,
  input  logic                       scan_stop,
  output logic                       scan_done,
  output logic                       init_busy,
  output logic                       idle
);

  logic                              request_valid;
  logic                              request_scan;
  logic [WORD_INDEX_BITS-1:0]        request_index;
  logic [WORD_BITS-1:0]              request_mask;
  logic                              request_due;
  logic                              request_granted;
  logic                              request_passed;

  logic                              capture_valid;
  logic [WORD_INDEX_BITS-1:0]        capture_index;
  logic [WORD_BITS-1:0]              capture_word;

  logic                              merge_busy;
  logic                              write_back;

  logic [1:0]                        bank_enable;
  logic [1:0]                        bank_write;
  logic [1:0][WORD_INDEX_BITS-2:0]   bank_address;
  logic [1:0][WORD_BITS-1:0]         bank_write_data;
  logic [1:0][WORD_BITS-1:0]         bank_read_data;

  // ==========================================================================
  // Bank control
  // ==========================================================================

  bitmap_merge u_merge (
    .clk_core        (clk_core),
    .reset_n         (reset_n),
    .set_valid       (set_valid),
    .set_ready       (set_ready),
    .set_index       (set_index),
    .set_mask        (set_mask),
    .request_valid   (request_valid),
    .request_scan    (request_scan),
    .request_index   (request_index),
    .request_mask    (request_mask),
    .request_due     (request_due),
    .request_granted (request_granted),
    .request_passed  (request_passed),
    .capture_valid   (capture_valid),
    .capture_index   (capture_index),
    .capture_word    (capture_word),
    .init_busy       (init_busy),
    .merge_busy      (merge_busy),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  sram_128x64 u_bank0 (
    .clk        (clk_core),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  sram_128x64 u_bank1 (
    .clk        (clk_core),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // ==========================================================================
  // Scanner
  // ==========================================================================

  bitmap_scanner u_scanner (
    .clk_core        (clk_core),
    .reset_n         (reset_n),
    .scan_start      (scan_start),
    .scan_stop       (scan_stop),
    .scan_done       (scan_done),
    .request_valid   (request_valid),
    .request_scan    (request_scan),
    .request_index   (request_index),
    .request_mask    (request_mask),
    .request_due     (request_due),
    .request_granted (request_granted),
    .request_passed  (request_passed),
    .capture_valid   (capture_valid),
    .capture_index   (capture_index),
    .capture_word    (capture_word),
    .scan_valid      (scan_valid),
    .scan_ready      (scan_ready),
    .scan_index      (scan_index),
    .scan_word       (scan_word),
    .write_back      (write_back)
  );

  assign idle = !merge_busy && !write_back;

endmodule
