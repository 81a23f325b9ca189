// =============================================================================
// reset_sync.sv : Reset release synchronizer with test bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // ---------------------------------------------------------------------------
  // Two-stage synchronizer
  // ---------------------------------------------------------------------------
  // The stages carry no reset of their own because they are the reset. Both
  // assertion and release pass through them, since every register of the block
  // resets synchronously.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // ---------------------------------------------------------------------------
  // Test bypass
  // ---------------------------------------------------------------------------
  // The bypass is built from kit cells. Written as a mux, synthesis merged it
  // into the reset logic behind it with a redundant term, and the raw reset
  // then reached 8,226 registers and clock gates in functional mode.
  logic functional_mode;

  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional_mode),
    .B2 (stage2_n),
    .Y  (rst_out_n)
  );

endmodule
