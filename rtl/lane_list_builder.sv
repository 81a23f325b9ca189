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

  input  logic                           build_start,
  input  logic                           build_bank,
  output logic                           build_done,
  input  logic                           walk_valid,
  input  logic                           walk_last,
  input  logic [4:0]                     walk_slot,
  input  logic [1:0]                     walk_pair,
  input  logic [1:0][MAP_ENTRY_BITS-1:0] walk_entry,

  output logic [1:0][NUM_SLOTS-1:0][LIST_BITS-1:0]   lane_list,
  output logic [1:0][4:0]                            list_length,
  output logic [1:0][CONTEXTS-1:0][CHANNEL_BITS-1:0] context_channel,
  output logic [1:0][NUM_SLOTS-1:0]                  slot_mask
);

  // ---------------------------------------------------------------------------
  // Walk input
  // ---------------------------------------------------------------------------
  // The walk crosses the spine in a cycle of its own and is registered here
  // before any decode.
  logic                           input_valid;
  logic                           input_last;
  logic [4:0]                     input_slot;
  logic [1:0]                     input_pair;
  logic [1:0][MAP_ENTRY_BITS-1:0] input_entry;

  always_ff @(posedge clk_core) begin
    if (!rst_n || build_start) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    input_last  <= walk_last;
    input_slot  <= walk_slot;
    input_pair  <= walk_pair;
    input_entry <= walk_entry;
  end

  // ---------------------------------------------------------------------------
  // Entries of this lane
  // ---------------------------------------------------------------------------
  // The walk comes in client order, so the lane's entries are queued as
  // they come, up to two a cycle. The commit check bounds a lane to
  // NUM_SLOTS entries, so the queue is written once from its start in each
  // build and never wraps. An entry past it is dropped and raises the
  // assertion below.
  logic [1:0]   input_member;
  logic [4:0]   write_count;
  logic [4:0]   read_count;
  logic         walk_open;
  logic         queue_empty;
  logic         queue_overflow;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      input_member[k] = input_valid && input_entry[k][MAP_ENTRY_BITS-1] &&
                        (input_entry[k][MAP_CHANNEL_BITS +: MAP_LANE_BITS] == 3'(LANE));
    end
  end

  assign queue_empty    = (read_count == write_count);
  assign queue_overflow = (6'(write_count) + 6'(input_member[0]) + 6'(input_member[1])) > 6'(NUM_SLOTS);

  logic [NUM_SLOTS-1:0][4:0]              queue_slot;
  logic [NUM_SLOTS-1:0][2:0]              queue_instance;
  logic [NUM_SLOTS-1:0][CHANNEL_BITS-1:0] queue_channel;

  always_ff @(posedge clk_core) begin
    for (int q = 0; q < NUM_SLOTS; q++) begin
      if (input_member[0] && (write_count == 5'(q))) begin
        queue_slot[q]     <= input_slot;
        queue_instance[q] <= {input_pair, 1'b0};
        queue_channel[q]  <= input_entry[0][CHANNEL_BITS-1:0];
      end else if (input_member[1] && ((write_count + 5'(input_member[0])) == 5'(q))) begin
        queue_slot[q]     <= input_slot;
        queue_instance[q] <= {input_pair, 1'b1};
        queue_channel[q]  <= input_entry[1][CHANNEL_BITS-1:0];
      end
    end
  end

  // Entries are taken every second cycle, so that each one has been
  // appended before the next looks up the lane's contexts.
  logic                    fetch_valid;
  logic [4:0]              fetch_slot;
  logic [2:0]              fetch_instance;
  logic [CHANNEL_BITS-1:0] fetch_channel;
  logic                    fetch_next;

  assign fetch_next = !fetch_valid && !queue_empty;

  logic bank;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank <= 1'b0;
    end else if (build_start) begin
      bank <= build_bank;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || build_start) begin
      walk_open   <= rst_n;
      write_count <= '0;
      read_count  <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (input_valid && input_last) begin
        walk_open <= 1'b0;
      end
      if (queue_overflow) begin
        write_count <= 5'(NUM_SLOTS);
      end else begin
        write_count <= write_count + 5'(input_member[0]) + 5'(input_member[1]);
      end
      if (fetch_next) begin
        read_count <= read_count + 5'd1;
      end
      fetch_valid <= fetch_next;
    end
  end

  logic [4:0]              fetch_slot_next;
  logic [2:0]              fetch_instance_next;
  logic [CHANNEL_BITS-1:0] fetch_channel_next;

  always_comb begin
    fetch_slot_next     = '0;
    fetch_instance_next = '0;
    fetch_channel_next  = '0;
    for (int q = 0; q < NUM_SLOTS; q++) begin
      if (read_count == 5'(q)) begin
        fetch_slot_next     = fetch_slot_next | queue_slot[q];
        fetch_instance_next = fetch_instance_next | queue_instance[q];
        fetch_channel_next  = fetch_channel_next | queue_channel[q];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_slot     <= fetch_slot_next;
    fetch_instance <= fetch_instance_next;
    fetch_channel  <= fetch_channel_next;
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
      build_done <= !walk_open && !input_valid && queue_empty && !fetch_valid && !plan_valid;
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

  queue_within_bounds : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
    !queue_overflow);

endmodule
