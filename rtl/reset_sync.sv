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
  assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
