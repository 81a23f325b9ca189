// =============================================================================
// read_monitor.sv : read, delivery and ring lag maxima
// =============================================================================

module read_monitor
  import tse_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,

  input  logic [NUM_INSTANCES-1:0]      latency_valid,
  input  logic [NUM_INSTANCES-1:0][3:0] latency_cycles,
  input  logic [NUM_LANES-1:0]          delivery_valid,
  input  logic [NUM_LANES-1:0][7:0]     delivery_cycles,
  input  logic [NUM_INSTANCES-1:0]      lag_valid,
  input  logic [NUM_INSTANCES-1:0][4:0] lag_rounds,

  input  logic       read_latency_clear,
  input  logic       delivery_latency_clear,
  input  logic       ring_lag_clear,
  output logic [7:0] read_latency_max,
  output logic [7:0] delivery_latency_max,
  output logic [7:0] ring_lag_max
);

  // ---------------------------------------------------------------------------
  // Largest sample of the cycle
  // ---------------------------------------------------------------------------
  // Eight samples are reduced to two in one cycle and the maximum is updated
  // in the next, so a sample reaches its register two cycles after it was
  // taken.
  logic [2:0][3:0][7:0] sample;
  logic [2:0][3:0]      sample_valid;
  logic [2:0][1:0][7:0] pair;
  logic [2:0][1:0]      pair_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0] a;
      logic [7:0] b;
      a = 8'(latency_valid[2*k] ? latency_cycles[2*k] : 4'd0);
      b = 8'(latency_valid[2*k+1] ? latency_cycles[2*k+1] : 4'd0);
      sample[0][k]       = (a > b) ? a : b;
      sample_valid[0][k] = latency_valid[2*k] || latency_valid[2*k+1];
      a = delivery_valid[2*k] ? delivery_cycles[2*k] : 8'd0;
      b = delivery_valid[2*k+1] ? delivery_cycles[2*k+1] : 8'd0;
      sample[1][k]       = (a > b) ? a : b;
      sample_valid[1][k] = delivery_valid[2*k] || delivery_valid[2*k+1];
      a = 8'(lag_valid[2*k] ? lag_rounds[2*k] : 5'd0);
      b = 8'(lag_valid[2*k+1] ? lag_rounds[2*k+1] : 5'd0);
      sample[2][k]       = (a > b) ? a : b;
      sample_valid[2][k] = lag_valid[2*k] || lag_valid[2*k+1];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int m = 0; m < 3; m++) begin
      for (int h = 0; h < 2; h++) begin
        pair[m][h] <= (sample[m][2*h] > sample[m][2*h+1]) ? sample[m][2*h] : sample[m][2*h+1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        for (int h = 0; h < 2; h++) begin
          pair_valid[m][h] <= sample_valid[m][2*h] || sample_valid[m][2*h+1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Running maxima
  // ---------------------------------------------------------------------------
  // A clear in the cycle of a sample restarts the maximum from the sample.
  logic [2:0][7:0] largest;
  logic [2:0]      present;
  logic [2:0]      clear;
  logic [2:0][7:0] maximum;

  assign clear = {ring_lag_clear, delivery_latency_clear, read_latency_clear};

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      largest[m] = (pair[m][0] > pair[m][1]) ? pair[m][0] : pair[m][1];
      present[m] = |pair_valid[m];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      maximum <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        if (clear[m]) begin
          maximum[m] <= present[m] ? largest[m] : 8'd0;
        end else if (present[m] && (largest[m] > maximum[m])) begin
          maximum[m] <= largest[m];
        end
      end
    end
  end

  assign read_latency_max     = maximum[0];
  assign delivery_latency_max = maximum[1];
  assign ring_lag_max         = maximum[2];

endmodule
