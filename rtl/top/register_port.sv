// ============================================================================
// register_port.sv  AXI4-Lite slave for control, status and counters
// ============================================================================

module register_port
  import snap_pkg::*;
(
  input  logic                         clk_half,
  input  logic                         reset_n,

  // AXI4-Lite
  input  logic                         axi_awvalid,
  output logic                         axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]     axi_awaddr,
  input  logic                         axi_wvalid,
  output logic                         axi_wready,
  input  logic [AXI_DATA_BITS-1:0]     axi_wdata,
  input  logic [3:0]                   axi_wstrb,
  output logic                         axi_bvalid,
  input  logic                         axi_bready,
  output logic [1:0]                   axi_bresp,
  input  logic                         axi_arvalid,
  output logic                         axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]     axi_araddr,
  output logic                         axi_rvalid,
  input  logic                         axi_rready,
  output logic [AXI_DATA_BITS-1:0]     axi_rdata,
  output logic [1:0]                   axi_rresp,

  // Core side, clk_core registers
  input  logic                         core_in_reset,
  input  logic                         core_ready,
  input  logic                         round_active,
  input  logic [AXI_DATA_BITS-1:0]     read_value,
  output logic [2:0]                   command,
  output logic [2:0]                   read_select
);

  localparam int REGISTER_COUNT = 7;
  localparam int STATUS_INDEX   = 1;
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Core status samples
  logic core_in_reset_q;
  logic core_ready_q;
  logic round_active_q;

  // Write channel
  logic       awready_q;
  logic       wready_q;
  logic       bvalid_q;
  logic [1:0] bresp_q;
  logic       aw_held_q;
  logic       w_held_q;
  logic       write_control_q;
  logic [2:0] write_bits_q;
  logic       write_strobe_q;
  logic       aw_transfer;
  logic       w_transfer;
  logic       aw_held_next;
  logic       w_held_next;
  logic       bvalid_next;
  logic       execute;
  logic [2:0] request_bits;
  logic       several;
  logic       start;
  logic       reject;
  logic [2:0] command_q;
  logic       rejected_q;

  // Read channel
  logic                     arready_q;
  logic                     read_wait_q;
  logic                     rvalid_q;
  logic [AXI_DATA_BITS-1:0] rdata_q;
  logic [1:0]               rresp_q;
  logic [2:0]               read_select_q;
  logic                     read_mapped_q;
  logic                     read_status_q;
  logic                     ar_transfer;
  logic                     rvalid_next;
  logic [AXI_DATA_BITS-1:0] status_word;
  logic [AXI_DATA_BITS-1:0] read_word;

  // ==========================================================================
  // Core status samples
  // ==========================================================================

  // Timed transfers from clk_core registers, the clocks are synchronous
  always_ff @(posedge clk_half) begin
    core_in_reset_q <= core_in_reset;
    core_ready_q    <= core_ready;
    round_active_q  <= round_active;
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  assign aw_transfer = axi_awvalid & awready_q;
  assign w_transfer  = axi_wvalid & wready_q;
  assign execute     = aw_held_q & w_held_q & ~bvalid_q;

  assign aw_held_next = (aw_held_q & ~execute) | aw_transfer;
  assign w_held_next  = (w_held_q & ~execute) | w_transfer;
  assign bvalid_next  = execute | (bvalid_q & ~axi_bready);

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      bvalid_q  <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q  <= ~w_held_next & ~bvalid_next;
      aw_held_q <= aw_held_next;
      w_held_q  <= w_held_next;
      bvalid_q  <= bvalid_next;
    end
  end

  always_ff @(posedge clk_half) begin
    if (aw_transfer) begin
      write_control_q <= axi_awaddr[AXI_ADDR_BITS-1:2] == '0;
    end
    if (w_transfer) begin
      write_bits_q   <= axi_wdata[2:0];
      write_strobe_q <= axi_wstrb[0];
    end
  end

  // Control decode
  // The status samples are at most two clk_half cycles old, and the next
  // write cannot execute sooner than three cycles after a command, so a
  // start always sees the round state of the previous command.
  assign request_bits = write_bits_q & {3{write_strobe_q}};
  assign several      = (request_bits[0] & request_bits[1])
                      | (request_bits[0] & request_bits[2])
                      | (request_bits[1] & request_bits[2]);
  assign start        = request_bits[0] | request_bits[1];
  assign reject       = ~write_control_q
                      | core_in_reset_q
                      | ~core_ready_q
                      | several
                      | (start & round_active_q);

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      command_q  <= 3'b000;
      rejected_q <= 1'b0;
      bresp_q    <= OKAY;
    end else begin
      command_q <= (execute & ~reject) ? request_bits : 3'b000;
      if (execute) begin
        bresp_q <= reject ? SLVERR : OKAY;
      end
      if (execute & write_control_q) begin
        rejected_q <= reject;
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  // The core side registers the selected value one core cycle after the
  // select settles, so the data is taken one clk_half cycle after AR.
  assign ar_transfer = axi_arvalid & arready_q;
  assign rvalid_next = read_wait_q | (rvalid_q & ~axi_rready);

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      arready_q   <= 1'b0;
      read_wait_q <= 1'b0;
      rvalid_q    <= 1'b0;
    end else begin
      arready_q   <= ~ar_transfer & ~rvalid_next;
      read_wait_q <= ar_transfer;
      rvalid_q    <= rvalid_next;
    end
  end

  always_ff @(posedge clk_half) begin
    if (ar_transfer) begin
      read_select_q <= axi_araddr[4:2];
      read_mapped_q <= int'(axi_araddr[AXI_ADDR_BITS-1:2]) < REGISTER_COUNT;
      read_status_q <= int'(axi_araddr[AXI_ADDR_BITS-1:2]) == STATUS_INDEX;
    end
  end

  // Status bits owned by this side
  assign status_word = {read_value[AXI_DATA_BITS-1:7],
                        rejected_q,
                        read_value[5:4],
                        core_in_reset_q,
                        read_value[2] & ~core_in_reset_q,
                        read_value[1:0]};
  assign read_word   = read_status_q ? status_word : read_value;

  always_ff @(posedge clk_half) begin
    if (read_wait_q) begin
      rdata_q <= read_mapped_q ? read_word : '0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!reset_n) begin
      rresp_q <= OKAY;
    end else if (read_wait_q) begin
      rresp_q <= read_mapped_q ? OKAY : SLVERR;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign axi_awready = awready_q;
  assign axi_wready  = wready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_bresp   = bresp_q;
  assign axi_arready = arready_q;
  assign axi_rvalid  = rvalid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_q;
  assign command     = command_q;
  assign read_select = read_select_q;

endmodule
