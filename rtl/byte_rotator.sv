// =============================================================================
// byte_rotator.sv : Two-stage byte rotator for frame alignment
// =============================================================================

module byte_rotator (
  input  logic         clk,

  // Window of the previous and current valid words, whose last byte no
  // offset reaches
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] window,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   coarse_shift,
  input  logic         load_coarse,

  // Byte shift within the coarse result
  input  logic [1:0]   fine_shift,
  input  logic         load_fine,

  output logic [127:0] aligned
);

  // ---------------------------------------------------------------------------
  // Stage 1: shift by 0, 4, 8 or 12 bytes
  // ---------------------------------------------------------------------------
  // Keep 19 bytes, the aligned word plus the 3 bytes that stage 2 can reach.
  logic [151:0] coarse_now;
  logic [151:0] coarse;

  always_comb begin
    case (coarse_shift)
      2'd0:    coarse_now = window[255:104];
      2'd1:    coarse_now = window[223:72];
      2'd2:    coarse_now = window[191:40];
      default: coarse_now = window[159:8];
    endcase
  end

  always_ff @(posedge clk) begin
    if (load_coarse) begin
      coarse <= coarse_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: shift by 0 to 3 bytes
  // ---------------------------------------------------------------------------
  logic [127:0] fine_now;

  always_comb begin
    case (fine_shift)
      2'd0:    fine_now = coarse[151:24];
      2'd1:    fine_now = coarse[143:16];
      2'd2:    fine_now = coarse[135:8];
      default: fine_now = coarse[127:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (load_fine) begin
      aligned <= fine_now;
    end
  end

endmodule
