// =============================================================================
// read_scheduler.sv : two-pass oldest-first read matching
// =============================================================================

module read_scheduler
  import tse_pkg::*;
#(
  parameter int ENTRIES    = 8,
  parameter int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic flush,

  input  logic [NUM_LANES-1:0][ENTRIES-1:0]                    candidate,
  input  logic [NUM_LANES-1:0][ENTRIES-1:0][9:0]               candidate_key,
  input  logic [NUM_LANES-1:0][ENTRIES-1:0][NUM_INSTANCES-1:0] entry_instance,
  input  logic [NUM_LANES-1:0][ENTRIES-1:0][ROB_ADDR_BITS-1:0] entry_address,
  input  logic [NUM_LANES-1:0][ENTRIES-1:0]                    requested,
  input  logic [NUM_LANES-1:0][ENTRIES-1:0]                    head_upper,

  output logic [NUM_LANES-1:0][ENTRIES-1:0]    grant_mark,
  output logic [NUM_LANES-1:0]                 issue_valid,
  output logic [NUM_LANES-1:0][ENTRY_BITS-1:0] issue_entry,

  output logic [NUM_INSTANCES-1:0]                    rd_req,
  output logic [NUM_INSTANCES-1:0][ROB_ADDR_BITS-1:0] rd_addr,
  output logic [NUM_INSTANCES-1:0][2:0]               rd_lane,
  output logic [NUM_INSTANCES-1:0][ENTRY_BITS-1:0]    rd_entry,
  output logic [NUM_INSTANCES-1:0]                    lag_valid,
  output logic [NUM_INSTANCES-1:0][4:0]               lag_rounds
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  // Round-robin pick: entries from the head onward come before entries
  // below the head, which is window order without a rotator.
  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] pick;
    pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (vector[e]) begin
        pick = ENTRIES'(1) << e;
      end
    end
    return pick;
  endfunction

  function automatic logic [ENTRIES-1:0] first_in_window(input logic [ENTRIES-1:0] eligible,
                                                         input logic [ENTRIES-1:0] upper);
    logic [ENTRIES-1:0] late;
    late = eligible & upper;
    return (|late) ? lowest(late) : lowest(eligible);
  endfunction

  // The slice grants the oldest proposal; equal keys can't name the same
  // slice, but the lower lane is taken first for completeness.
  function automatic logic older(input logic [9:0] key_a, input int lane_a,
                                 input logic [9:0] key_b, input int lane_b);
    return (key_a > key_b) || ((key_a == key_b) && (lane_a < lane_b));
  endfunction

  // ---------------------------------------------------------------------------
  // Pass 1
  // ---------------------------------------------------------------------------
  // Every allocated entry of a lane is in its window, so the look-ahead
  // equals the buffer depth. A window of four can't carry full load,
  // because four entries cover at most four words per 5-cycle round trip.
  //
  // Pass 1 and pass 2 of one batch run in consecutive cycles and issue
  // together. A lane that lost pass 1 proposes the same oldest word to the
  // next batch's pass 1 while its pass 2 word is on another slice, so the
  // overlapping batches never pick one word twice.
  logic [NUM_LANES-1:0][ENTRIES-1:0]       pick_1;
  logic [NUM_LANES-1:0]                    propose_1;
  logic [NUM_LANES-1:0][9:0]               key_1;
  logic [NUM_LANES-1:0][NUM_INSTANCES-1:0] slice_1;
  logic [NUM_LANES-1:0][ROB_ADDR_BITS-1:0] address_1;
  logic [NUM_INSTANCES-1:0][NUM_LANES-1:0] grant_1;
  logic [NUM_LANES-1:0]                    lane_won_1;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      pick_1[l]    = first_in_window(candidate[l] & ~requested[l], head_upper[l]);
      propose_1[l] = |pick_1[l];
      key_1[l]     = '0;
      slice_1[l]   = '0;
      address_1[l] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        key_1[l]     = key_1[l] | ({10{pick_1[l][e]}} & candidate_key[l][e]);
        slice_1[l]   = slice_1[l] | ({NUM_INSTANCES{pick_1[l][e]}} & entry_instance[l][e]);
        address_1[l] = address_1[l] | ({ROB_ADDR_BITS{pick_1[l][e]}} & entry_address[l][e]);
      end
    end
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        grant_1[i][l] = propose_1[l] && slice_1[l][i];
        for (int k = 0; k < NUM_LANES; k++) begin
          if ((k != l) && propose_1[k] && slice_1[k][i] && older(key_1[k], k, key_1[l], l)) begin
            grant_1[i][l] = 1'b0;
          end
        end
      end
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_won_1[l] = 1'b0;
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        lane_won_1[l] = lane_won_1[l] | grant_1[i][l];
      end
      grant_mark[l] = (lane_won_1[l] && !flush) ? pick_1[l] : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass 1 results held for pass 2
  // ---------------------------------------------------------------------------
  logic [NUM_LANES-1:0][ENTRIES-1:0]           snapshot;
  logic [NUM_LANES-1:0]                        won_1;
  logic [NUM_LANES-1:0][ENTRY_BITS-1:0]        won_entry_1;
  logic [NUM_INSTANCES-1:0]                    busy_1;
  logic [NUM_INSTANCES-1:0][ROB_ADDR_BITS-1:0] busy_address_1;
  logic [NUM_INSTANCES-1:0][2:0]               busy_lane_1;
  logic [NUM_INSTANCES-1:0][ENTRY_BITS-1:0]    busy_entry_1;
  logic [NUM_INSTANCES-1:0][4:0]               busy_lag_1;

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      snapshot <= '0;
      won_1    <= '0;
      busy_1   <= '0;
    end else begin
      snapshot <= candidate & ~requested;
      won_1    <= lane_won_1;
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        busy_1[i] <= |grant_1[i];
      end
    end
  end

  // A slice grants at most one lane, so the grant vectors select by AND-OR.
  logic [NUM_LANES-1:0][ENTRY_BITS-1:0]        entry_1;
  logic [NUM_INSTANCES-1:0][ROB_ADDR_BITS-1:0] grant_address_1;
  logic [NUM_INSTANCES-1:0][2:0]               grant_lane_1;
  logic [NUM_INSTANCES-1:0][ENTRY_BITS-1:0]    grant_entry_1;
  logic [NUM_INSTANCES-1:0][4:0]               grant_lag_1;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      entry_1[l] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_1[l] = entry_1[l] | ({ENTRY_BITS{pick_1[l][e]}} & ENTRY_BITS'(e));
      end
    end
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      grant_address_1[i] = '0;
      grant_lane_1[i]    = '0;
      grant_entry_1[i]   = '0;
      grant_lag_1[i]     = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        grant_address_1[i] = grant_address_1[i] | ({ROB_ADDR_BITS{grant_1[i][l]}} & address_1[l]);
        grant_lane_1[i]    = grant_lane_1[i] | ({3{grant_1[i][l]}} & 3'(l));
        grant_entry_1[i]   = grant_entry_1[i] | ({ENTRY_BITS{grant_1[i][l]}} & entry_1[l]);
        grant_lag_1[i]     = grant_lag_1[i] | ({5{grant_1[i][l]}} & key_1[l][9:5]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    won_entry_1    <= entry_1;
    busy_address_1 <= grant_address_1;
    busy_lane_1    <= grant_lane_1;
    busy_entry_1   <= grant_entry_1;
    busy_lag_1     <= grant_lag_1;
  end

  // ---------------------------------------------------------------------------
  // Pass 2
  // ---------------------------------------------------------------------------
  // Keys are taken from the current candidate registers. They move by the
  // same amount for every entry when the frontier advances, so the order of
  // the snapshot's words is unchanged.
  logic [NUM_LANES-1:0][ENTRIES-1:0]       eligible_2;
  logic [NUM_LANES-1:0][ENTRIES-1:0]       pick_2;
  logic [NUM_LANES-1:0]                    propose_2;
  logic [NUM_LANES-1:0][9:0]               key_2;
  logic [NUM_LANES-1:0][NUM_INSTANCES-1:0] slice_2;
  logic [NUM_LANES-1:0][ROB_ADDR_BITS-1:0] address_2;
  logic [NUM_LANES-1:0][ENTRY_BITS-1:0]    entry_2;
  logic [NUM_INSTANCES-1:0][NUM_LANES-1:0] grant_2;
  logic [NUM_LANES-1:0]                    lane_won_2;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        eligible_2[l][e] = snapshot[l][e] && !requested[l][e] && !won_1[l] &&
                           !(|(entry_instance[l][e] & busy_1));
      end
      pick_2[l]    = first_in_window(eligible_2[l], head_upper[l]);
      propose_2[l] = |pick_2[l];
      key_2[l]     = '0;
      slice_2[l]   = '0;
      address_2[l] = '0;
      entry_2[l]   = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        key_2[l]     = key_2[l] | ({10{pick_2[l][e]}} & candidate_key[l][e]);
        slice_2[l]   = slice_2[l] | ({NUM_INSTANCES{pick_2[l][e]}} & entry_instance[l][e]);
        address_2[l] = address_2[l] | ({ROB_ADDR_BITS{pick_2[l][e]}} & entry_address[l][e]);
        entry_2[l]   = entry_2[l] | ({ENTRY_BITS{pick_2[l][e]}} & ENTRY_BITS'(e));
      end
    end
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        grant_2[i][l] = propose_2[l] && slice_2[l][i];
        for (int k = 0; k < NUM_LANES; k++) begin
          if ((k != l) && propose_2[k] && slice_2[k][i] && older(key_2[k], k, key_2[l], l)) begin
            grant_2[i][l] = 1'b0;
          end
        end
      end
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_won_2[l] = 1'b0;
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        lane_won_2[l] = lane_won_2[l] | grant_2[i][l];
      end
      issue_valid[l] = (won_1[l] || lane_won_2[l]) && !flush;
      issue_entry[l] = won_1[l] ? won_entry_1[l] : entry_2[l];
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      rd_req    <= '0;
      lag_valid <= '0;
    end else begin
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        rd_req[i]    <= busy_1[i] || (|grant_2[i]);
        lag_valid[i] <= busy_1[i] || (|grant_2[i]);
      end
    end
  end

  logic [NUM_INSTANCES-1:0][ROB_ADDR_BITS-1:0] grant_address_2;
  logic [NUM_INSTANCES-1:0][2:0]               grant_lane_2;
  logic [NUM_INSTANCES-1:0][ENTRY_BITS-1:0]    grant_entry_2;
  logic [NUM_INSTANCES-1:0][4:0]               grant_lag_2;

  always_comb begin
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      grant_address_2[i] = '0;
      grant_lane_2[i]    = '0;
      grant_entry_2[i]   = '0;
      grant_lag_2[i]     = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        grant_address_2[i] = grant_address_2[i] | ({ROB_ADDR_BITS{grant_2[i][l]}} & address_2[l]);
        grant_lane_2[i]    = grant_lane_2[i] | ({3{grant_2[i][l]}} & 3'(l));
        grant_entry_2[i]   = grant_entry_2[i] | ({ENTRY_BITS{grant_2[i][l]}} & entry_2[l]);
        grant_lag_2[i]     = grant_lag_2[i] | ({5{grant_2[i][l]}} & key_2[l][9:5]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      rd_addr[i]    <= busy_1[i] ? busy_address_1[i] : grant_address_2[i];
      rd_lane[i]    <= busy_1[i] ? busy_lane_1[i] : grant_lane_2[i];
      rd_entry[i]   <= busy_1[i] ? busy_entry_1[i] : grant_entry_2[i];
      lag_rounds[i] <= busy_1[i] ? busy_lag_1[i] : grant_lag_2[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The checks start at the first reset, because a netlist simulation
  // starts every flop at random and the synchronized reset can read
  // high before the reset input has reached it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_check
    one_grant_per_lane : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
      !(won_1[l] && lane_won_2[l]));
  end

  for (genvar i = 0; i < NUM_INSTANCES; i++) begin : g_slice_check
    one_request_per_slice : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
      !(busy_1[i] && (|grant_2[i])));
  end

endmodule
