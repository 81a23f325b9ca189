// =============================================================================
// event_counter.sv : 32-bit counter with a registered carry
// =============================================================================

module event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STEP_BITS-1:0] step,
  input  logic                 clear,
  output logic [31:0]          value
);

  logic [15:0] low;
  logic [15:0] high;
  logic [15:0] high_next;
  logic        carry;
  logic [15:0] high_now;
  logic [16:0] low_sum;

  // ---------------------------------------------------------------------------
  // Split adder
  // ---------------------------------------------------------------------------
  // The upper half takes the carry of the lower half one cycle late, and its
  // incremented value is kept ready. No path runs through all 32 bits, and the
  // value read is always the true count.
  assign low_sum  = {1'b0, low} + 17'(step);
  assign high_now = carry ? high_next : high;
  assign value    = {high_now, low};

  // A clear meeting a step leaves the step counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low       <= '0;
      high      <= '0;
      high_next <= 16'd1;
      carry     <= 1'b0;
    end else if (clear) begin
      low       <= 16'(step);
      high      <= '0;
      high_next <= 16'd1;
      carry     <= 1'b0;
    end else begin
      low       <= low_sum[15:0];
      high      <= high_now;
      high_next <= high_now + 16'd1;
      carry     <= low_sum[16];
    end
  end

endmodule
