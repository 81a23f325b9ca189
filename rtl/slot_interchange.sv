// =============================================================================
// slot_interchange.sv : spine registers and lane crossbar
// =============================================================================

module slot_interchange
  import tse_pkg::*;
#(
  parameter int ENTRY_BITS = 4
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic flush,

  // ---------------------------------------------------------------------------
  // Requests and slice read ports
  // ---------------------------------------------------------------------------
  input  logic [NUM_INSTANCES-1:0]                 rd_req,
  input  logic [NUM_INSTANCES-1:0][2:0]            rd_lane,
  input  logic [NUM_INSTANCES-1:0][ENTRY_BITS-1:0] rd_entry,
  input  logic [NUM_INSTANCES-1:0][WORD_BITS-1:0]  rd_data,
  input  logic [NUM_INSTANCES-1:0]                 rd_valid,

  // ---------------------------------------------------------------------------
  // Lane resequencing buffers
  // ---------------------------------------------------------------------------
  output logic [NUM_LANES-1:0]                 write_valid,
  output logic [NUM_LANES-1:0][ENTRY_BITS-1:0] write_entry,
  output logic [NUM_LANES-1:0][WORD_BITS-1:0]  write_data,

  // ---------------------------------------------------------------------------
  // Measurement
  // ---------------------------------------------------------------------------
  output logic [NUM_INSTANCES-1:0]      latency_valid,
  output logic [NUM_INSTANCES-1:0][3:0] latency_cycles,
  output logic                          latency_error,
  output logic [3:0]                    word_count
);

  // Tags wait beside the request for up to TAG_STAGES cycles. Stage k holds
  // the tag of the request that was in the request register k cycles ago.
  localparam int TAG_STAGES = 6;

  typedef struct packed {
    logic                  valid;
    logic                  drop;
    logic [2:0]            lane;
    logic [ENTRY_BITS-1:0] entry;
  } tag_t;

  tag_t [NUM_INSTANCES-1:0][TAG_STAGES:1]   tag;
  logic [NUM_INSTANCES-1:0]                 spine_valid;
  logic [NUM_INSTANCES-1:0][2:0]            spine_lane;
  logic [NUM_INSTANCES-1:0][ENTRY_BITS-1:0] spine_entry;
  logic [NUM_INSTANCES-1:0][WORD_BITS-1:0]  spine_data;

  // ---------------------------------------------------------------------------
  // Tag pipeline and round trip measurement
  // ---------------------------------------------------------------------------
  // A returning word takes the oldest waiting tag of its slice, so the
  // round trip is measured rather than assumed. Words of requests made
  // before a flush are still matched and then dropped.
  logic [NUM_INSTANCES-1:0][TAG_STAGES:1] match;
  logic [NUM_INSTANCES-1:0]               found;
  logic [NUM_INSTANCES-1:0]               lost;
  tag_t [NUM_INSTANCES-1:0]               matched;
  logic [NUM_INSTANCES-1:0][3:0]          measured;

  always_comb begin
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      match[i]    = '0;
      found[i]    = 1'b0;
      matched[i]  = '0;
      measured[i] = '0;
      for (int k = TAG_STAGES; k >= 1; k--) begin
        if (tag[i][k].valid && !found[i]) begin
          found[i]    = 1'b1;
          match[i][k] = rd_valid[i];
          matched[i]  = tag[i][k];
          measured[i] = 4'(k + 2);
        end
      end
      // A request made before a flush may meet a slice that the flush
      // disabled, so its missing word is expected and is not an error.
      lost[i] = tag[i][TAG_STAGES].valid && !tag[i][TAG_STAGES].drop && !flush && !match[i][TAG_STAGES];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        tag[i][1].valid <= rd_req[i];
        tag[i][1].drop  <= flush;
        tag[i][1].lane  <= rd_lane[i];
        tag[i][1].entry <= rd_entry[i];
        for (int k = 2; k <= TAG_STAGES; k++) begin
          tag[i][k]       <= tag[i][k-1];
          tag[i][k].valid <= tag[i][k-1].valid && !match[i][k-1];
          tag[i][k].drop  <= tag[i][k-1].drop || flush;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Spine registers
  // ---------------------------------------------------------------------------
  logic measure_error;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spine_valid    <= '0;
      latency_valid  <= '0;
      latency_cycles <= '0;
      measure_error  <= 1'b0;
    end else begin
      measure_error <= 1'b0;
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        spine_valid[i]    <= rd_valid[i] && found[i] && !matched[i].drop && !flush;
        latency_valid[i]  <= rd_valid[i] && found[i];
        latency_cycles[i] <= measured[i];
        if ((rd_valid[i] && !found[i]) || lost[i]) begin
          measure_error <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      spine_data[i]  <= rd_data[i];
      spine_lane[i]  <= matched[i].lane;
      spine_entry[i] <= matched[i].entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  logic [NUM_LANES-1:0][NUM_INSTANCES-1:0] select;
  logic [NUM_LANES-1:0]                    collision;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      write_valid[l] = 1'b0;
      write_entry[l] = '0;
      write_data[l]  = '0;
      collision[l]   = 1'b0;
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        select[l][i] = spine_valid[i] && (spine_lane[i] == 3'(l)) && !flush;
        collision[l] = collision[l] | (write_valid[l] & select[l][i]);
        write_valid[l] = write_valid[l] | select[l][i];
        write_entry[l] = write_entry[l] | (select[l][i] ? spine_entry[i] : '0);
        write_data[l]  = write_data[l] | (select[l][i] ? spine_data[i] : '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  logic [NUM_INSTANCES-1:0] latency_wrong;

  always_comb begin
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      latency_wrong[i] = latency_valid[i] && (latency_cycles[i] != 4'(READ_LATENCY));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      latency_error <= 1'b0;
      word_count    <= '0;
    end else begin
      latency_error <= measure_error || (|latency_wrong) || (|collision);
      word_count    <= 4'(spine_valid[0]) + 4'(spine_valid[1]) + 4'(spine_valid[2]) + 4'(spine_valid[3]) +
                       4'(spine_valid[4]) + 4'(spine_valid[5]) + 4'(spine_valid[6]) + 4'(spine_valid[7]);
    end
  end

endmodule
