// =============================================================================
// lane_list_builder.sv : lane lists and Cm sources from the pending map
// =============================================================================

module lane_list_builder
  import tse_pkg::*;
#(
  parameter int NUM_CHANNELS = 8,
  parameter int CHANNEL_BITS = $clog2(NUM_CHANNELS),
  parameter int CONTEXTS     = NUM_CHANNELS / 4,
  parameter int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  parameter int LIST_BITS    = 1 + CONTEXT_BITS + 3 + 5
) (
  input  logic clk_core,
  input  logic rst_n,

  output logic [2:0]                                                  scan_instance,
  output logic [4:0]                                                  scan_slot,
  input  logic [MAP_ENTRY_BITS-1:0]                                   scan_entry,
  input  logic                                                        build_start,
  input  logic                                                        build_bank,
  output logic                                                        build_done,
  output logic                                                        build_ok,

  output logic [1:0][NUM_LANES-1:0][NUM_SLOTS-1:0][LIST_BITS-1:0]   lane_list,
  output logic [1:0][NUM_LANES-1:0][4:0]                            list_length,
  output logic [1:0][NUM_LANES-1:0][CONTEXTS-1:0][CHANNEL_BITS-1:0] context_channel,
  output logic [1:0][NUM_LANES-1:0][NUM_SLOTS-1:0]                  slot_mask,
  output logic [1:0][NUM_CHANNELS-1:0][8:0]                         cm_source
);

  localparam int SCAN_STEPS = NUM_SLOTS * NUM_INSTANCES;

  logic [1:0][NUM_LANES-1:0][CONTEXT_BITS:0] context_count;

  // ---------------------------------------------------------------------------
  // Scan in client order
  // ---------------------------------------------------------------------------
  logic                      scanning;
  logic                      bank;
  logic [7:0]                scan_step;
  logic                      read_valid;
  logic                      read_last;
  logic [7:0]                read_step;
  logic                      fetch_valid;
  logic                      fetch_last;
  logic [MAP_ENTRY_BITS-1:0] fetch_entry;
  logic [4:0]                fetch_slot;
  logic [2:0]                fetch_instance;
  logic                      failed;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      scanning    <= 1'b0;
      bank        <= 1'b0;
      scan_step   <= '0;
      read_valid  <= 1'b0;
      read_last   <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_last  <= 1'b0;
    end else if (build_start) begin
      scanning    <= 1'b1;
      bank        <= build_bank;
      scan_step   <= '0;
      read_valid  <= 1'b0;
      read_last   <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_last  <= 1'b0;
    end else begin
      read_valid  <= scanning;
      read_last   <= scanning && (scan_step == 8'(SCAN_STEPS - 1));
      fetch_valid <= read_valid;
      fetch_last  <= read_last;
      if (scanning) begin
        scan_step <= scan_step + 8'd1;
        if (scan_step == 8'(SCAN_STEPS - 1)) begin
          scanning <= 1'b0;
        end
      end
    end
  end

  assign scan_instance = scan_step[2:0];
  assign scan_slot     = scan_step[7:3];

  // The map answers in the cycle after the index, so the step is carried
  // one cycle along with the read.
  always_ff @(posedge clk_core) begin
    read_step      <= scan_step;
    fetch_entry    <= scan_entry;
    fetch_slot     <= read_step[7:3];
    fetch_instance <= read_step[2:0];
  end

  // ---------------------------------------------------------------------------
  // Append to the lane's list
  // ---------------------------------------------------------------------------
  logic                    entry_valid;
  logic [2:0]              lane;
  logic [4:0]              channel;
  logic [4:0]              length;
  logic [CONTEXT_BITS:0]   count;
  logic [CONTEXTS-1:0]     context_hit;
  logic                    found;
  logic [CONTEXT_BITS-1:0] context_index;
  logic                    channel_error;
  logic                    slot_error;
  logic                    context_error;
  logic                    append;

  assign entry_valid = fetch_valid && fetch_entry[MAP_ENTRY_BITS-1];
  assign lane        = fetch_entry[MAP_CHANNEL_BITS +: MAP_LANE_BITS];
  assign channel     = fetch_entry[MAP_CHANNEL_BITS-1:0];
  assign length      = list_length[bank][lane];
  assign count       = context_count[bank][lane];

  always_comb begin
    context_index = count[CONTEXT_BITS-1:0];
    found         = 1'b0;
    for (int x = CONTEXTS - 1; x >= 0; x--) begin
      context_hit[x] = ((CONTEXT_BITS + 1)'(x) < count) &&
                       (context_channel[bank][lane][x] == CHANNEL_BITS'(channel));
      if (context_hit[x]) begin
        context_index = CONTEXT_BITS'(x);
        found         = 1'b1;
      end
    end
  end

  assign channel_error = {27'd0, channel} >= NUM_CHANNELS;
  assign slot_error    = length == 5'(NUM_SLOTS);
  assign context_error = !found && (count == (CONTEXT_BITS + 1)'(CONTEXTS));
  assign append        = entry_valid && !channel_error && !slot_error && !context_error;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      list_length     <= '0;
      context_count   <= '0;
      context_channel <= '0;
      slot_mask       <= '0;
      cm_source       <= '0;
      failed          <= 1'b0;
      build_done      <= 1'b0;
      build_ok        <= 1'b0;
    end else if (build_start) begin
      list_length[build_bank]   <= '0;
      context_count[build_bank] <= '0;
      slot_mask[build_bank]     <= '0;
      cm_source[build_bank]     <= '0;
      failed                    <= 1'b0;
      build_done                <= 1'b0;
    end else begin
      build_done <= fetch_last;
      build_ok   <= !failed && !(entry_valid && !append);
      if (entry_valid && !append) begin
        failed <= 1'b1;
      end
      if (append) begin
        list_length[bank][lane]            <= length + 5'd1;
        slot_mask[bank][lane][fetch_slot]  <= 1'b1;
        cm_source[bank][channel[CHANNEL_BITS-1:0]] <= {1'b1, fetch_instance, fetch_slot};
        if (!found) begin
          context_count[bank][lane]                  <= count + 1'b1;
          context_channel[bank][lane][context_index] <= channel[CHANNEL_BITS-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (append) begin
      lane_list[bank][lane][length] <= {!found, context_index, fetch_instance, fetch_slot};
    end
  end

endmodule
