// ============================================================================
// clock_buffer.sv  Clock buffer cell for divided-clock roots
// ============================================================================

module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  // The generated clocks are declared on this cell's output pin, so the cell
  // is instantiated by name and must survive synthesis. It is SLVT like the
  // trees' buffers, since it lies on the divided clocks' insertion path.
  BUFx6f_ASAP7_75t_SL u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
