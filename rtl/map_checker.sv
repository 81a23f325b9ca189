// =============================================================================
// map_checker.sv : commit check of the pending owner map
// =============================================================================

module map_checker
  import tse_pkg::*;
#(
  parameter int NUM_CHANNELS = 8,
  parameter int CHANNEL_BITS = $clog2(NUM_CHANNELS),
  parameter int CONTEXTS     = NUM_CHANNELS / 4,
  parameter int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1
) (
  input  logic clk_core,
  input  logic rst_n,

  output logic [2:0]                scan_instance,
  output logic [4:0]                scan_slot,
  input  logic [MAP_ENTRY_BITS-1:0] scan_active,
  input  logic [MAP_ENTRY_BITS-1:0] scan_pending,

  input  logic                      check_start,
  output logic                      check_done,
  output logic                      check_ok,
  output logic [NUM_CHANNELS-1:0]   check_changed
);

  localparam int SCAN_STEPS = NUM_SLOTS * NUM_INSTANCES;
  localparam int LANE_SLOTS = NUM_SLOTS;

  // ---------------------------------------------------------------------------
  // Two passes in client order
  // ---------------------------------------------------------------------------
  // Pass 0 counts the active entries of each lane and pass 1 the pending
  // ones. An entry is taken every second cycle, because its lane's counts
  // are looked up in one cycle and written in the next.
  logic                      scanning;
  logic                      pass;
  logic                      phase;
  logic [7:0]                scan_step;
  logic                      read_valid;
  logic                      read_pass;
  logic                      read_last;
  logic                      fetch_valid;
  logic                      fetch_pass;
  logic                      fetch_last;
  logic [MAP_ENTRY_BITS-1:0] fetch_active;
  logic [MAP_ENTRY_BITS-1:0] fetch_pending;
  logic                      last_step;

  assign last_step = scan_step == 8'(SCAN_STEPS - 1);

  always_ff @(posedge clk_core) begin
    if (!rst_n || check_start) begin
      scanning    <= check_start;
      pass        <= 1'b0;
      phase       <= 1'b0;
      scan_step   <= '0;
      read_valid  <= 1'b0;
      read_last   <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_last  <= 1'b0;
    end else begin
      read_valid  <= scanning && !phase;
      read_last   <= scanning && !phase && pass && last_step;
      fetch_valid <= read_valid;
      fetch_last  <= read_last;
      if (scanning) begin
        phase <= !phase;
        if (phase) begin
          scan_step <= last_step ? '0 : scan_step + 8'd1;
          if (last_step) begin
            pass     <= 1'b1;
            scanning <= !pass;
          end
        end
      end
    end
  end

  assign scan_instance = scan_step[2:0];
  assign scan_slot     = scan_step[7:3];

  // The map answers in the cycle after the index.
  always_ff @(posedge clk_core) begin
    read_pass     <= pass;
    fetch_pass    <= read_pass;
    fetch_active  <= scan_active;
    fetch_pending <= scan_pending;
  end

  // ---------------------------------------------------------------------------
  // Entry of this step
  // ---------------------------------------------------------------------------
  logic [MAP_ENTRY_BITS-1:0] entry;
  logic                      entry_valid;
  logic [2:0]                entry_lane;
  logic [4:0]                entry_channel;
  logic                      channel_error;

  assign entry         = fetch_pass ? fetch_pending : fetch_active;
  assign entry_valid   = fetch_valid && entry[MAP_ENTRY_BITS-1];
  assign entry_lane    = entry[MAP_CHANNEL_BITS +: MAP_LANE_BITS];
  assign entry_channel = entry[MAP_CHANNEL_BITS-1:0];
  assign channel_error = {27'd0, entry_channel} >= NUM_CHANNELS;

  // ---------------------------------------------------------------------------
  // Channels of each lane, with old and new counts
  // ---------------------------------------------------------------------------
  // The lane's load is the sum of the larger count of each channel. It grows
  // by one with every active entry, and with a pending entry only when the
  // channel's new count passes its old one.
  logic [NUM_LANES-1:0][CONTEXT_BITS:0]                   used;
  logic [NUM_LANES-1:0][CONTEXTS-1:0][CHANNEL_BITS-1:0]   known_channel;
  logic [NUM_LANES-1:0][CONTEXTS-1:0][4:0]                old_count;
  logic [NUM_LANES-1:0][CONTEXTS-1:0][4:0]                new_count;
  logic [NUM_LANES-1:0][4:0]                              load;
  logic [NUM_LANES-1:0]                                   lane_error;
  logic                                                   failed;

  // Lookup
  logic [NUM_LANES-1:0]                    plan_take;
  logic [NUM_LANES-1:0]                    plan_fault;
  logic [NUM_LANES-1:0]                    plan_found;
  logic [NUM_LANES-1:0]                    plan_grows;
  logic [NUM_LANES-1:0][CONTEXT_BITS-1:0]  plan_index;
  logic [NUM_LANES-1:0][4:0]               plan_old;
  logic [NUM_LANES-1:0][4:0]               plan_new;
  logic                                    plan_pass;
  logic [CHANNEL_BITS-1:0]                 plan_channel;

  always_ff @(posedge clk_core) begin
    if (!rst_n || check_start) begin
      plan_take <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        logic [CONTEXTS-1:0]     hit;
        logic                    found;
        logic [CONTEXT_BITS-1:0] index;
        logic [4:0]              old_value;
        logic [4:0]              new_value;
        logic                    grows;
        found     = 1'b0;
        index     = used[l][CONTEXT_BITS-1:0];
        old_value = '0;
        new_value = '0;
        for (int x = CONTEXTS - 1; x >= 0; x--) begin
          hit[x] = ((CONTEXT_BITS + 1)'(x) < used[l]) &&
                   (known_channel[l][x] == entry_channel[CHANNEL_BITS-1:0]);
          if (hit[x]) begin
            found = 1'b1;
            index = CONTEXT_BITS'(x);
          end
        end
        for (int x = 0; x < CONTEXTS; x++) begin
          old_value = old_value | ({5{hit[x]}} & old_count[l][x]);
          new_value = new_value | ({5{hit[x]}} & new_count[l][x]);
        end
        grows = !fetch_pass || (new_value >= old_value);
        plan_take[l]  <= entry_valid && !channel_error && (entry_lane == 3'(l)) && !lane_error[l];
        plan_fault[l] <= (!found && (used[l] == (CONTEXT_BITS + 1)'(CONTEXTS))) ||
                         (grows && (load[l] == 5'(LANE_SLOTS)));
        plan_found[l] <= found;
        plan_grows[l] <= grows;
        plan_index[l] <= index;
        plan_old[l]   <= old_value;
        plan_new[l]   <= new_value;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    plan_pass    <= fetch_pass;
    plan_channel <= entry_channel[CHANNEL_BITS-1:0];
  end

  // Update
  always_ff @(posedge clk_core) begin
    if (!rst_n || check_start) begin
      used       <= '0;
      load       <= '0;
      lane_error <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        if (plan_take[l]) begin
          if (plan_fault[l]) begin
            lane_error[l] <= 1'b1;
          end else begin
            if (!plan_found[l]) begin
              used[l]                         <= used[l] + 1'b1;
              known_channel[l][plan_index[l]] <= plan_channel;
              old_count[l][plan_index[l]]     <= plan_pass ? 5'd0 : 5'd1;
              new_count[l][plan_index[l]]     <= plan_pass ? 5'd1 : 5'd0;
            end else if (plan_pass) begin
              new_count[l][plan_index[l]] <= plan_new[l] + 5'd1;
            end else begin
              old_count[l][plan_index[l]] <= plan_old[l] + 5'd1;
            end
            if (plan_grows[l]) begin
              load[l] <= load[l] + 5'd1;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Changed and resized channels
  // ---------------------------------------------------------------------------
  // No exchange can both add and remove slots of one channel, so a map that
  // asks for it is refused.
  logic                    active_valid;
  logic                    pending_valid;
  logic                    differs;
  logic [NUM_CHANNELS-1:0] added;
  logic [NUM_CHANNELS-1:0] removed;

  assign active_valid  = fetch_active[MAP_ENTRY_BITS-1];
  assign pending_valid = fetch_pending[MAP_ENTRY_BITS-1];
  assign differs       = (active_valid != pending_valid) ||
                         (active_valid && (fetch_active[MAP_ENTRY_BITS-2:0] != fetch_pending[MAP_ENTRY_BITS-2:0]));

  always_ff @(posedge clk_core) begin
    if (!rst_n || check_start) begin
      check_changed <= '0;
      added         <= '0;
      removed       <= '0;
    end else if (fetch_valid && !fetch_pass && differs) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        logic active_owner;
        logic pending_owner;
        active_owner  = active_valid && (fetch_active[MAP_CHANNEL_BITS-1:0] == 5'(c));
        pending_owner = pending_valid && (fetch_pending[MAP_CHANNEL_BITS-1:0] == 5'(c));
        if (active_owner || pending_owner) begin
          check_changed[c] <= 1'b1;
        end
        if (pending_owner && !active_owner) begin
          added[c] <= 1'b1;
        end
        if (active_owner && !pending_owner) begin
          removed[c] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  // The verdict waits two cycles for the last entry's lane state.
  logic plan_last;
  logic finish;

  always_ff @(posedge clk_core) begin
    if (!rst_n || check_start) begin
      failed <= 1'b0;
    end else if (entry_valid && fetch_pass && channel_error) begin
      failed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || check_start) begin
      plan_last  <= 1'b0;
      finish     <= 1'b0;
      check_done <= 1'b0;
      check_ok   <= 1'b0;
    end else begin
      plan_last  <= fetch_last;
      finish     <= plan_last;
      check_done <= finish;
      check_ok   <= finish && !failed && !(|lane_error) && !(|(added & removed));
    end
  end

endmodule
