// =============================================================================
// multiframe_lock.sv : Lock on an incrementing multiframe counter byte
// =============================================================================

module multiframe_lock #(
  parameter int COUNT_BITS    = 8,
  parameter int COUNT_MODULUS = 256,
  parameter int LOSS_MISSES   = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  sample_valid,
  input  logic [COUNT_BITS-1:0] sample,
  output logic                  locked,
  output logic [COUNT_BITS-1:0] expected
);

  localparam logic [COUNT_BITS-1:0] LAST_COUNT = COUNT_BITS'(COUNT_MODULUS - 1);

  logic            seen;
  logic [2:0]      misses;
  logic            in_range;
  logic            agrees;

  // A counter byte that uses every code is always in range
  if (COUNT_MODULUS < (1 << COUNT_BITS)) begin : g_range
    assign in_range = (sample <= LAST_COUNT);
  end else begin : g_full_range
    assign in_range = 1'b1;
  end
  assign agrees   = seen && in_range && (sample == expected);

  function automatic logic [COUNT_BITS-1:0] next_count(input logic [COUNT_BITS-1:0] count);
    next_count = (count == LAST_COUNT) ? '0 : count + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seen     <= 1'b0;
      locked   <= 1'b0;
      misses   <= '0;
      expected <= '0;
    end else if (sample_valid) begin
      seen <= 1'b1;
      if (!locked) begin
        // Hunting: two frames in sequence give lock
        locked   <= agrees;
        expected <= next_count(sample);
      end else if (agrees) begin
        misses   <= '0;
        expected <= next_count(expected);
      end else if (misses == 3'(LOSS_MISSES - 1)) begin
        locked   <= 1'b0;
        misses   <= '0;
        expected <= next_count(sample);
      end else begin
        misses   <= misses + 3'd1;
        expected <= next_count(expected);
      end
    end
  end

endmodule
