// =============================================================================
// lane_list_builder.sv : one lane's slot list for the next active map
// =============================================================================

module lane_list_builder
  import tse_pkg::*;
#(
  parameter int LANE         = 0,
  parameter int NUM_CHANNELS = 8,
  parameter int CHANNEL_BITS = $clog2(NUM_CHANNELS),
  parameter int CONTEXTS     = NUM_CHANNELS / 4,
  parameter int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  parameter int LIST_BITS    = 1 + CONTEXT_BITS + 3 + 5
) (
  input  logic clk_core,
  input  logic rst_n,

  input  logic [NUM_INSTANCES-1:0][NUM_SLOTS-1:0][MAP_ENTRY_BITS-1:0] next_map,
  input  logic                                                        build_start,
  input  logic                                                        build_bank,
  output logic                                                        build_done,

  output logic [1:0][NUM_SLOTS-1:0][LIST_BITS-1:0]   lane_list,
  output logic [1:0][4:0]                            list_length,
  output logic [1:0][CONTEXTS-1:0][CHANNEL_BITS-1:0] context_channel,
  output logic [1:0][NUM_SLOTS-1:0]                  slot_mask
);

  // ---------------------------------------------------------------------------
  // Entries of this lane
  // ---------------------------------------------------------------------------
  // The map holds still from the request to the switch, so the entries are
  // loaded once and then taken in client order, the lowest slot first and
  // the lowest instance within it.
  logic [NUM_SLOTS-1:0][NUM_INSTANCES-1:0] remaining;
  logic [NUM_SLOTS-1:0][NUM_INSTANCES-1:0] member;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        member[s][i] = next_map[i][s][MAP_ENTRY_BITS-1] &&
                       (next_map[i][s][MAP_CHANNEL_BITS +: MAP_LANE_BITS] == 3'(LANE));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pick in client order
  // ---------------------------------------------------------------------------
  logic [NUM_SLOTS-1:0]     slot_busy;
  logic [NUM_SLOTS-1:0]     slot_pick;
  logic [NUM_INSTANCES-1:0] slot_members;
  logic [NUM_INSTANCES-1:0] instance_pick;
  logic [4:0]               pick_slot;
  logic [2:0]               pick_instance;
  logic                     pick_any;

  always_comb begin
    slot_pick    = '0;
    slot_members = '0;
    pick_slot    = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      slot_busy[s] = |remaining[s];
      if (slot_busy[s]) begin
        slot_pick = NUM_SLOTS'(1) << s;
        pick_slot = 5'(s);
      end
    end
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_members = slot_members | ({NUM_INSTANCES{slot_pick[s]}} & remaining[s]);
    end
    instance_pick = '0;
    pick_instance = '0;
    for (int i = NUM_INSTANCES - 1; i >= 0; i--) begin
      if (slot_members[i]) begin
        instance_pick = NUM_INSTANCES'(1) << i;
        pick_instance = 3'(i);
      end
    end
  end

  assign pick_any = |slot_busy;

  // An entry is picked every second cycle, so that each one has been
  // appended before the next looks up the lane's contexts.
  logic       picking;
  logic       phase;
  logic       bank;
  logic       take_valid;
  logic [4:0] take_slot;
  logic [2:0] take_instance;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      picking    <= 1'b0;
      phase      <= 1'b0;
      take_valid <= 1'b0;
      bank       <= 1'b0;
    end else if (build_start) begin
      picking    <= 1'b1;
      phase      <= 1'b0;
      take_valid <= 1'b0;
      bank       <= build_bank;
      remaining  <= member;
    end else begin
      take_valid <= picking && !phase && pick_any;
      if (picking) begin
        phase <= !phase;
        if (!phase) begin
          picking <= pick_any;
          for (int s = 0; s < NUM_SLOTS; s++) begin
            remaining[s] <= remaining[s] & ~({NUM_INSTANCES{slot_pick[s]}} & instance_pick);
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    take_slot     <= pick_slot;
    take_instance <= pick_instance;
  end

  // ---------------------------------------------------------------------------
  // Channel of the entry taken
  // ---------------------------------------------------------------------------
  // The slot is selected within every instance and then the instance, both
  // by AND-OR over decoded indices.
  logic [NUM_INSTANCES-1:0][MAP_CHANNEL_BITS-1:0] slot_channels;
  logic [MAP_CHANNEL_BITS-1:0]                    take_channel;

  always_comb begin
    slot_channels = '0;
    take_channel  = '0;
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (take_slot == 5'(s)) begin
          slot_channels[i] = slot_channels[i] | next_map[i][s][MAP_CHANNEL_BITS-1:0];
        end
      end
    end
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      if (take_instance == 3'(i)) begin
        take_channel = take_channel | slot_channels[i];
      end
    end
  end

  logic                    fetch_valid;
  logic [4:0]              fetch_slot;
  logic [2:0]              fetch_instance;
  logic [CHANNEL_BITS-1:0] fetch_channel;

  always_ff @(posedge clk_core) begin
    if (!rst_n || build_start) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= take_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_slot     <= take_slot;
    fetch_instance <= take_instance;
    fetch_channel  <= take_channel[CHANNEL_BITS-1:0];
  end

  // ---------------------------------------------------------------------------
  // Context of the entry
  // ---------------------------------------------------------------------------
  // The commit check bounds the list and the contexts, so an entry past
  // either is dropped and raises the assertion below.
  logic [1:0][CONTEXT_BITS:0] context_count;
  logic [4:0]                 length;
  logic [CONTEXT_BITS:0]      count;
  logic [CONTEXTS-1:0]        context_hit;
  logic                       found;
  logic [CONTEXT_BITS-1:0]    context_index;
  logic                       full;

  assign length = list_length[bank];
  assign count  = context_count[bank];

  always_comb begin
    context_index = count[CONTEXT_BITS-1:0];
    found         = 1'b0;
    for (int x = CONTEXTS - 1; x >= 0; x--) begin
      context_hit[x] = ((CONTEXT_BITS + 1)'(x) < count) && (context_channel[bank][x] == fetch_channel);
      if (context_hit[x]) begin
        context_index = CONTEXT_BITS'(x);
        found         = 1'b1;
      end
    end
  end

  assign full = (length == 5'(NUM_SLOTS)) || (!found && (count == (CONTEXT_BITS + 1)'(CONTEXTS)));

  logic                    plan_valid;
  logic                    plan_found;
  logic [CONTEXT_BITS-1:0] plan_index;
  logic [CONTEXT_BITS:0]   plan_count;
  logic [4:0]              plan_length;
  logic [4:0]              plan_slot;
  logic [2:0]              plan_instance;
  logic [CHANNEL_BITS-1:0] plan_channel;

  always_ff @(posedge clk_core) begin
    if (!rst_n || build_start) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= fetch_valid && !full;
    end
  end

  always_ff @(posedge clk_core) begin
    plan_found    <= found;
    plan_index    <= context_index;
    plan_count    <= count;
    plan_length   <= length;
    plan_slot     <= fetch_slot;
    plan_instance <= fetch_instance;
    plan_channel  <= fetch_channel;
  end

  // ---------------------------------------------------------------------------
  // Append to the list
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      list_length     <= '0;
      context_count   <= '0;
      context_channel <= '0;
      slot_mask       <= '0;
    end else if (build_start) begin
      list_length[build_bank]   <= '0;
      context_count[build_bank] <= '0;
      slot_mask[build_bank]     <= '0;
    end else if (plan_valid) begin
      list_length[bank]           <= plan_length + 5'd1;
      slot_mask[bank][plan_slot]  <= 1'b1;
      if (!plan_found) begin
        context_count[bank]               <= plan_count + 1'b1;
        context_channel[bank][plan_index] <= plan_channel;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (plan_valid) begin
      lane_list[bank][plan_length] <= {!plan_found, plan_index, plan_instance, plan_slot};
    end
  end

  // ---------------------------------------------------------------------------
  // Done
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n || build_start) begin
      build_done <= !rst_n;
    end else begin
      build_done <= !picking && !take_valid && !fetch_valid && !plan_valid;
    end
  end

  // The checks start at the first reset, because a netlist simulation
  // starts every flop at random and the synchronized reset can read
  // high before the reset input has reached it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  list_within_bounds : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
    !(fetch_valid && full));

endmodule
