// ============================================================================
// bitmap_merge.sv  Bitmap bank control: walk, merge, forwarding, priority
// ============================================================================

module bitmap_merge
  import snap_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              reset_n,

  // Set masks
  input  logic                              set_valid,
  output logic                              set_ready,
  input  logic [WORD_INDEX_BITS-1:0]        set_index,
  input  logic [WORD_BITS-1:0]              set_mask,

  // Scanner request: a read-and-clear, or the write-back of a stopped word
  input  logic                              request_valid,
  input  logic                              request_scan,
  input  logic [WORD_INDEX_BITS-1:0]        request_index,
  input  logic [WORD_BITS-1:0]              request_mask,
  input  logic                              request_due,
  output logic                              request_granted,
  output logic                              request_passed,

  // Read-and-clear result, valid at the end of the clear cycle
  output logic                              capture_valid,
  output logic [WORD_INDEX_BITS-1:0]        capture_index,
  output logic [WORD_BITS-1:0]              capture_word,

  // Status
  output logic                              init_busy,
  output logic                              merge_busy,

  // Bank SRAM ports, bank 0 holds the even words
  output logic [1:0]                        bank_enable,
  output logic [1:0]                        bank_write,
  output logic [1:0][WORD_INDEX_BITS-2:0]   bank_address,
  output logic [1:0][WORD_BITS-1:0]         bank_write_data,
  input  logic [1:0][WORD_BITS-1:0]         bank_read_data
);

  localparam int ROW_BITS = WORD_INDEX_BITS - 1;

  // ==========================================================================
  // Initialization walk
  // ==========================================================================

  // The bank contents are unknown after reset, so both banks write ones
  // into one row a cycle and the first round copies every segment.
  logic                walk_active_q;
  logic [ROW_BITS-1:0] walk_row_q;
  logic                walk_next;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      walk_active_q <= 1'b1;
      walk_row_q    <= '0;
    end else if (walk_active_q) begin
      walk_row_q <= walk_row_q + 1'b1;
      if (&walk_row_q) begin
        walk_active_q <= 1'b0;
      end
    end
  end

  assign walk_next = walk_active_q && !(&walk_row_q);

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic                     set_ready_q;
  logic [1:0]               hold_next;
  logic [1:0]               hold_valid;
  logic [1:0]               granted;
  logic [1:0]               passed;
  logic [1:0]               reading_merge;
  logic [1:0]               writing_scan;
  logic [1:0]               writing_merge;
  logic [1:0][ROW_BITS-1:0] clear_row;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    logic                 hold_valid_q;
    logic [ROW_BITS-1:0]  hold_row_q;
    logic [WORD_BITS-1:0] hold_mask_q;

    logic                 read_valid_q;
    logic                 read_scan_q;
    logic [ROW_BITS-1:0]  read_row_q;
    logic [WORD_BITS-1:0] read_mask_q;

    logic                 write_valid_q;
    logic                 write_scan_q;
    logic [ROW_BITS-1:0]  write_row_q;
    logic [WORD_BITS-1:0] write_mask_q;

    logic                 arrive;
    logic                 candidate_valid;
    logic [ROW_BITS-1:0]  candidate_row;
    logic [WORD_BITS-1:0] candidate_mask;
    logic                 arrive_flop;
    logic                 request_here;
    logic                 forward;
    logic                 grant_request;
    logic                 grant_mask;

    logic [WORD_BITS-1:0] read_data;
    logic                 port_enable;
    logic                 port_write;
    logic [ROW_BITS-1:0]  port_address;
    logic [WORD_BITS-1:0] port_write_data;

    // Candidate mask
    // A held mask and a new arrival never meet, because set_ready is low
    // while either bank holds a mask.
    assign arrive          = set_valid && set_ready_q && (set_index[0] == 1'(bank));
    assign candidate_valid = hold_valid_q || arrive;
    assign candidate_row   = hold_valid_q ? hold_row_q : set_index[WORD_INDEX_BITS-1:1];
    assign candidate_mask  = hold_valid_q ? hold_mask_q : set_mask;
    assign arrive_flop     = &set_index[WORD_INDEX_BITS-1:1];
    assign request_here    = request_valid && (request_index[0] == 1'(bank));

    // Arbitration
    // A read is always followed by its write, so the bank takes a new
    // operation only in a cycle without a read. A mask for the row being
    // read is ORed into the following write instead. The scanner goes
    // ahead of an arriving flop-word mask only, and ahead of every mask once
    // its share is due. A held flop-word mask must not wait behind the
    // scanner, which can claim every free cycle of a bank during a pass,
    // because a held mask keeps set_ready low for both banks.
    assign forward       = !walk_active_q && read_valid_q && candidate_valid && (candidate_row == read_row_q);
    assign grant_request = !walk_active_q && !read_valid_q && request_here
                           && (request_due || (!hold_valid_q && (!arrive || arrive_flop)));
    assign grant_mask    = !walk_active_q && !read_valid_q && !grant_request && candidate_valid;

    assign hold_next[bank]     = candidate_valid && !forward && !grant_mask;
    assign hold_valid[bank]    = hold_valid_q;
    assign granted[bank]       = grant_request;
    assign passed[bank]        = grant_mask && request_here;
    assign reading_merge[bank] = read_valid_q && !read_scan_q;
    assign writing_scan[bank]  = write_valid_q && write_scan_q;
    assign writing_merge[bank] = write_valid_q && !write_scan_q;
    assign clear_row[bank]     = write_row_q;

    // Pipeline
    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        hold_valid_q  <= 1'b0;
        read_valid_q  <= 1'b0;
        write_valid_q <= 1'b0;
      end else begin
        hold_valid_q  <= hold_next[bank];
        read_valid_q  <= grant_request || grant_mask;
        write_valid_q <= read_valid_q;
      end
    end

    always_ff @(posedge clk_core) begin
      hold_row_q   <= candidate_row;
      hold_mask_q  <= candidate_mask;
      write_scan_q <= read_scan_q;
      write_row_q  <= read_row_q;
      if (forward) begin
        write_mask_q <= read_mask_q | candidate_mask;
      end else begin
        write_mask_q <= read_mask_q;
      end
    end

    always_ff @(posedge clk_core) begin
      if (grant_request) begin
        read_scan_q <= request_scan;
        read_row_q  <= request_index[WORD_INDEX_BITS-1:1];
        read_mask_q <= request_mask;
      end else begin
        read_scan_q <= 1'b0;
        read_row_q  <= candidate_row;
        read_mask_q <= candidate_mask;
      end
    end

    // Bank port
    assign read_data = bank_read_data[bank];

    // A merge writes the read data ORed with its mask. A read-and-clear
    // writes its mask, which is zero unless a mask for the word arrived
    // between the read and the clear.
    always_comb begin
      port_enable     = walk_active_q || read_valid_q || write_valid_q;
      port_write      = walk_active_q || write_valid_q;
      port_address    = read_row_q;
      port_write_data = write_mask_q;
      if (walk_active_q) begin
        port_address    = walk_row_q;
        port_write_data = '1;
      end else if (write_valid_q) begin
        port_address = write_row_q;
        if (!write_scan_q) begin
          port_write_data = read_data | write_mask_q;
        end
      end
    end

    assign bank_enable[bank]     = port_enable;
    assign bank_write[bank]      = port_write;
    assign bank_address[bank]    = port_address;
    assign bank_write_data[bank] = port_write_data;

  end

  // ==========================================================================
  // Set port
  // ==========================================================================

  // Ready in the next cycle only if neither input register will hold a
  // mask then, so a mask is always taken whichever bank it addresses.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      set_ready_q <= 1'b0;
    end else begin
      set_ready_q <= !walk_next && !hold_next[0] && !hold_next[1];
    end
  end

  assign set_ready = set_ready_q;

  // ==========================================================================
  // Scanner interface and status
  // ==========================================================================

  // The scanner is granted at most once a cycle, so at most one bank
  // captures on an edge, although both banks can hold a read-and-clear
  assign request_granted = |granted;
  assign request_passed  = |passed;

  assign capture_valid   = |writing_scan;
  assign capture_index   = writing_scan[1] ? {clear_row[1], 1'b1} : {clear_row[0], 1'b0};
  assign capture_word    = writing_scan[1] ? bank_read_data[1] : bank_read_data[0];

  assign init_busy       = walk_active_q;
  assign merge_busy      = |hold_valid || |reading_merge || |writing_merge;

endmodule
