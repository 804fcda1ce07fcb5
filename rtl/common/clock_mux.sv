// ============================================================================
// clock_mux.sv  Test clock multiplexer
// ============================================================================

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // test_mode is static in both modes, so an AND-OR mux is glitch free here.
  // The cell is SLVT like the clock buffers: it lies on every clock path of
  // the level, so its delay counts into the block's insertion.
  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (test_mode),
    .A2 (clk_test),
    .B1 (test_mode_n),
    .B2 (clk_func),
    .Y  (clk_out)
  );

endmodule
