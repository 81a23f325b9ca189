// =============================================================================
// top_regs.sv : Top register block and slice window access
// =============================================================================

module top_regs
  import tse_pkg::*;
#(
  parameter int NUM_CHANNELS = 8,
  parameter int CHANNEL_BITS = $clog2(NUM_CHANNELS)
) (
  input  logic                                  clk_core,
  input  logic                                  rst_n,

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------
  input  logic                                  cfg_req,
  input  logic                                  cfg_write,
  input  logic [15:2]                           cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic                                  cfg_ack,
  output logic [31:0]                           cfg_rdata,
  output logic                                  cfg_err,
  output logic                                  irq_pending,

  // ---------------------------------------------------------------------------
  // Slice register bus
  // ---------------------------------------------------------------------------
  output logic [NUM_INSTANCES-1:0]              slice_cfg_sel,
  output logic                                  slice_cfg_wr,
  output logic                                  slice_cfg_rd,
  output logic [7:0]                            slice_cfg_addr,
  output logic [31:0]                           slice_cfg_wdata,
  input  logic [NUM_INSTANCES-1:0][31:0]        slice_cfg_rdata,
  input  logic [NUM_INSTANCES-1:0]              slice_cfg_rvalid,

  // ---------------------------------------------------------------------------
  // Line configuration and deskew status
  // ---------------------------------------------------------------------------
  output logic [NUM_INSTANCES-1:0]              slice_enable,
  input  logic [NUM_INSTANCES-1:0]              dsk_in_frame,
  input  logic [NUM_INSTANCES-1:0]              dsk_mf_lock,
  input  logic                                  reading,

  // ---------------------------------------------------------------------------
  // Owner map
  // ---------------------------------------------------------------------------
  output logic                                  pmap_write,
  output logic [2:0]                            map_instance,
  output logic [4:0]                            map_slot,
  output logic [MAP_ENTRY_BITS-1:0]             pmap_wdata,
  output logic                                  map_commit,
  output logic                                  map_force,
  input  logic [MAP_ENTRY_BITS-1:0]             pmap_rdata,
  input  logic [MAP_ENTRY_BITS-1:0]             amap_rdata,
  input  logic [NUM_CHANNELS-1:0]               outstanding,
  input  logic [NUM_CHANNELS-1:0]               write_locked,
  input  logic [NUM_CHANNELS-1:0]               switch_due,
  output logic [NUM_CHANNELS-1:0]               force_mask,
  output logic [NUM_CHANNELS-1:0]               withdraw,
  input  logic [NUM_CHANNELS-1:0]               last_mask,
  input  logic                                  pending_ready,
  input  logic                                  map_error,
  input  logic                                  switch_pending,
  input  logic                                  switch_error,
  input  logic                                  lanes_passed,
  input  logic                                  map_version,

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  output logic                                  cm_init_write,
  output logic [CHANNEL_BITS-1:0]               cm_init_channel,
  output logic [10:0]                           cm_init_wdata,
  input  logic [NUM_CHANNELS-1:0][9:0]          ch_cm,
  input  logic [NUM_CHANNELS-1:0]               ch_cm_valid,
  input  logic [NUM_CHANNELS-1:0][10:0]         ch_cm_init,
  input  logic [NUM_CHANNELS-1:0][3:0]          ch_resize_state,

  // ---------------------------------------------------------------------------
  // Events and monitors
  // ---------------------------------------------------------------------------
  input  logic                                  ring_overrun_event,
  input  logic                                  realign_event,
  input  logic                                  map_error_event,
  input  logic                                  resize_error_event,
  input  logic                                  switch_done_event,
  input  logic                                  switch_error_event,
  input  logic                                  resize_done_event,
  input  logic                                  crc_error_event,
  input  logic                                  latency_error_event,
  input  logic [3:0]                            xbar_word_event,
  input  logic [7:0]                            read_latency_max,
  output logic                                  read_latency_clear,
  input  logic [7:0]                            delivery_latency_max,
  output logic                                  delivery_latency_clear,
  input  logic [7:0]                            ring_lag_max,
  output logic                                  ring_lag_clear
);

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam logic [31:0] ID_VALUE        = 32'h5453_4501;
  localparam int          FIXED_COUNT     = 17;
  localparam int          REG_ID          = 0;
  localparam int          REG_LINE_CONFIG = 1;
  localparam int          REG_DESKEW      = 2;
  localparam int          REG_ALARM       = 3;
  localparam int          REG_IRQ_ENABLE  = 4;
  localparam int          REG_MAP_CONTROL = 5;
  localparam int          REG_MAP_STATUS  = 6;
  localparam int          REG_OVERRUNS    = 7;
  localparam int          REG_REALIGNS    = 8;
  localparam int          REG_READ_LAT    = 9;
  localparam int          REG_DELIVERY    = 10;
  localparam int          REG_RING_LAG    = 11;
  localparam int          REG_XBAR_WORDS  = 12;
  localparam int          REG_CYCLES      = 13;
  localparam int          REG_OUTSTANDING = 14;
  localparam int          REG_LAST_MASK   = 15;
  localparam int          REG_FORCE_MASK  = 16;
  localparam int          ALARM_BITS      = 9;

  localparam logic [3:0]  LINE_DEFAULT    = 4'd8;
  localparam logic [7:0]  SL_ALARM_WORD   = 8'h01;
  localparam logic [7:0]  SL_LAST_STATUS  = 8'h05;
  localparam logic [2:0]  SL_PMAP_GROUP   = 3'b001;
  localparam logic [2:0]  SL_AMAP_GROUP   = 3'b010;
  localparam logic [2:0]  SL_MSI_GROUP    = 3'b011;

  // ===========================================================================
  // Stage 0: decode
  // ===========================================================================
  logic [13:0]            word;
  logic [7:0]             slice_offset;
  logic                   slot_in_range;
  logic                   channel_in_range;
  logic                   fixed_region;
  logic                   cm_init_region;
  logic                   ch_status_region;
  logic                   pmap_region;
  logic                   amap_region;
  logic                   slice_region;
  logic                   slice_status_offset;
  logic                   slice_table_offset;
  logic                   slice_pmap_offset;
  logic                   slice_readable;
  logic                   decode_error;
  logic [FIXED_COUNT-1:0] fixed_decode;
  logic                   to_slice_read;
  logic                   to_slice_write;

  assign word         = cfg_addr;
  assign slice_offset = word[7:0];

  assign slot_in_range    = (word[4:0] < 5'(NUM_SLOTS));
  assign channel_in_range = (word[5:0] < 6'(NUM_CHANNELS));

  assign fixed_region     = (word[13:5] == 9'd0) && (word[4:0] < 5'(FIXED_COUNT));
  assign cm_init_region   = (word[13:6] == 8'd1) && channel_in_range;
  assign ch_status_region = (word[13:6] == 8'd2) && channel_in_range;
  assign pmap_region      = (word[13:8] == 6'd1) && slot_in_range;
  assign amap_region      = (word[13:8] == 6'd2) && slot_in_range;
  assign slice_region     = (word[13:11] == 3'b010);

  assign slice_status_offset = (slice_offset <= SL_LAST_STATUS);
  assign slice_pmap_offset   = (slice_offset[7:5] == SL_PMAP_GROUP) && slot_in_range;
  assign slice_table_offset  = ((slice_offset[7:5] == SL_AMAP_GROUP) || (slice_offset[7:5] == SL_MSI_GROUP)) && slot_in_range;
  assign slice_readable      = slice_status_offset || slice_pmap_offset || slice_table_offset;

  always_comb begin
    for (int r = 0; r < FIXED_COUNT; r++) begin
      fixed_decode[r] = fixed_region && (word[4:0] == 5'(r));
    end
  end

  // Out of the map, a partial slice window and a write to SL_PMAP through
  // the window are refused here. A PMAP write is judged in stage 3.
  always_comb begin
    decode_error = !(fixed_region || cm_init_region || ch_status_region || pmap_region || amap_region || (slice_region && slice_readable));
    if (cfg_write && slice_region && slice_pmap_offset) begin
      decode_error = 1'b1;
    end
  end

  assign to_slice_read  = cfg_req && !cfg_write && slice_region && slice_readable;
  assign to_slice_write = cfg_req && cfg_write && slice_region && (slice_offset == SL_ALARM_WORD);

  // ===========================================================================
  // Stage 1: access registers
  // ===========================================================================
  logic                   access;
  logic                   access_2;
  logic                   access_3;
  logic                   pmap_locked;
  logic                   pmap_accept;
  logic                   access_write;
  logic                   access_error;
  logic [FIXED_COUNT-1:0] fixed_hit;
  logic                   cm_init_hit;
  logic                   ch_status_hit;
  logic                   map_read_hit;
  logic                   pmap_write_hit;
  logic                   amap_hit;
  logic                   slice_read_hit;
  logic [7:0]             access_index;
  logic [31:0]            access_wdata;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= cfg_req;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      access_write   <= 1'b0;
      access_error   <= 1'b0;
      fixed_hit      <= '0;
      cm_init_hit    <= 1'b0;
      ch_status_hit  <= 1'b0;
      map_read_hit   <= 1'b0;
      pmap_write_hit <= 1'b0;
      amap_hit       <= 1'b0;
      slice_read_hit <= 1'b0;
    end else if (cfg_req) begin
      access_write   <= cfg_write;
      access_error   <= decode_error;
      fixed_hit      <= fixed_decode;
      cm_init_hit    <= cm_init_region;
      ch_status_hit  <= ch_status_region;
      map_read_hit   <= !cfg_write && (pmap_region || amap_region);
      pmap_write_hit <= cfg_write && pmap_region;
      amap_hit       <= amap_region;
      slice_read_hit <= to_slice_read;
    end
  end

  // Index and data only travel with the strobes, so they need no reset.
  always_ff @(posedge clk_core) begin
    if (cfg_req) begin
      access_index <= word[7:0];
      access_wdata <= cfg_wdata;
    end
  end

  // ===========================================================================
  // Slice register bus
  // ===========================================================================
  // Every bus output leaves from a register and the returning data is
  // registered once on arrival, because the slices sit far across the die.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slice_cfg_sel <= '0;
      slice_cfg_wr  <= 1'b0;
      slice_cfg_rd  <= 1'b0;
    end else begin
      slice_cfg_sel <= '0;
      slice_cfg_wr  <= to_slice_write || pmap_accept;
      slice_cfg_rd  <= to_slice_read;
      if (to_slice_read || to_slice_write) begin
        slice_cfg_sel[word[10:8]] <= 1'b1;
      end
      if (pmap_accept) begin
        slice_cfg_sel[access_index[7:5]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pmap_accept) begin
      slice_cfg_addr <= {SL_PMAP_GROUP, access_index[4:0]};
    end else if (cfg_req) begin
      slice_cfg_addr <= slice_offset;
    end
  end

  assign slice_cfg_wdata = access_wdata;

  // ===========================================================================
  // Owner map
  // ===========================================================================
  assign map_instance = access_index[7:5];
  assign map_slot     = access_index[4:0];
  assign pmap_wdata   = {access_wdata[15], access_wdata[10:8], access_wdata[4:0]};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pmap_write <= 1'b0;
      map_commit <= 1'b0;
      map_force  <= 1'b0;
    end else begin
      pmap_write <= pmap_accept;
      map_commit <= cfg_req && cfg_write && fixed_decode[REG_MAP_CONTROL] && cfg_wdata[0];
      map_force  <= cfg_req && cfg_write && fixed_decode[REG_MAP_CONTROL] && cfg_wdata[1];
    end
  end

  // A PMAP write reads the entry's two owners on the register port. It is
  // refused when one of them or the written owner has a switch outstanding
  // that can't be withdrawn, and otherwise withdraws the switches due of the
  // channels it touches.
  function automatic logic [NUM_CHANNELS-1:0] owner_of(input logic [MAP_ENTRY_BITS-1:0] entry);
    logic [NUM_CHANNELS-1:0] owner;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      owner[c] = entry[MAP_ENTRY_BITS-1] && (entry[MAP_CHANNEL_BITS-1:0] == 5'(c));
    end
    return owner;
  endfunction

  logic [NUM_CHANNELS-1:0] touched;

  assign touched     = owner_of(amap_rdata) | owner_of(pmap_rdata) | owner_of(pmap_wdata);
  assign pmap_locked = |(touched & write_locked);
  assign pmap_accept = access_3 && pmap_write_hit && !pmap_locked;

  always_ff @(posedge clk_core) begin
    if (pmap_accept) begin
      withdraw <= touched & switch_due;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      force_mask <= '1;
    end else if (access && access_write && fixed_hit[REG_FORCE_MASK]) begin
      force_mask <= access_wdata[NUM_CHANNELS-1:0];
    end
  end

  // ===========================================================================
  // Line configuration
  // ===========================================================================
  logic       line_config_write;
  logic [3:0] line_count;

  assign line_config_write = access && access_write && fixed_hit[REG_LINE_CONFIG];

  // Values above 8 are stored as 8. Every stored value then names a distinct
  // set of enabled slices.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      line_count <= LINE_DEFAULT;
    end else if (line_config_write) begin
      line_count <= (access_wdata[3:0] > LINE_DEFAULT) ? LINE_DEFAULT : access_wdata[3:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slice_enable <= '1;
    end else begin
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        slice_enable[i] <= (4'(i) < line_count);
      end
    end
  end

  // ===========================================================================
  // Alarms and interrupt
  // ===========================================================================
  logic [ALARM_BITS-1:0] alarm;
  logic [ALARM_BITS-1:0] alarm_events;
  logic [ALARM_BITS-1:0] alarm_clear;
  logic [ALARM_BITS-1:0] irq_enable;

  assign alarm_events = {switch_error_event, latency_error_event, crc_error_event, resize_done_event, switch_done_event, resize_error_event, map_error_event, realign_event, ring_overrun_event};

  assign alarm_clear = (access && access_write && fixed_hit[REG_ALARM]) ? access_wdata[ALARM_BITS-1:0] : '0;

  // An event in the cycle of the clearing write wins.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      alarm <= '0;
    end else begin
      alarm <= (alarm & ~alarm_clear) | alarm_events;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (access && access_write && fixed_hit[REG_IRQ_ENABLE]) begin
      irq_enable <= access_wdata[ALARM_BITS-1:0];
    end
  end

  assign irq_pending = |(alarm & irq_enable);

  // ===========================================================================
  // Counters
  // ===========================================================================
  logic        overruns_read;
  logic        realigns_read;
  logic [31:0] ring_overruns;
  logic [31:0] realign_count;
  logic [31:0] xbar_words;
  logic [31:0] cycles;

  assign overruns_read = access && !access_write && fixed_hit[REG_OVERRUNS];
  assign realigns_read = access && !access_write && fixed_hit[REG_REALIGNS];

  // A read returns the count before the edge that clears it, and an event in
  // the same cycle leaves the counter at 1.
  event_counter #(
    .STEP_BITS (1)
  ) u_overruns (
    .clk   (clk_core),
    .rst_n (rst_n),
    .step  (ring_overrun_event),
    .clear (overruns_read),
    .value (ring_overruns)
  );

  event_counter #(
    .STEP_BITS (1)
  ) u_realigns (
    .clk   (clk_core),
    .rst_n (rst_n),
    .step  (realign_event),
    .clear (realigns_read),
    .value (realign_count)
  );

  event_counter #(
    .STEP_BITS (4)
  ) u_xbar_words (
    .clk   (clk_core),
    .rst_n (rst_n),
    .step  (xbar_word_event),
    .clear (1'b0),
    .value (xbar_words)
  );

  event_counter #(
    .STEP_BITS (1)
  ) u_cycles (
    .clk   (clk_core),
    .rst_n (rst_n),
    .step  (1'b1),
    .clear (1'b0),
    .value (cycles)
  );

  // The read path samples its monitors with the clear, in the same cycle as
  // the value is taken below.
  assign read_latency_clear     = access && !access_write && fixed_hit[REG_READ_LAT];
  assign delivery_latency_clear = access && !access_write && fixed_hit[REG_DELIVERY];
  assign ring_lag_clear         = access && !access_write && fixed_hit[REG_RING_LAG];

  // ===========================================================================
  // Channel registers
  // ===========================================================================
  // The read path holds the initial Cm, and CH_CM_INIT reads it back from
  // there.
  logic [CHANNEL_BITS-1:0] channel;

  assign channel = access_index[CHANNEL_BITS-1:0];

  assign cm_init_write   = access && access_write && cm_init_hit;
  assign cm_init_channel = channel;
  assign cm_init_wdata   = {access_wdata[31], access_wdata[9:0]};

  // ===========================================================================
  // Read data
  // ===========================================================================
  logic [FIXED_COUNT-1:0][31:0] fixed_value;
  logic [31:0]                  fixed_rdata;
  logic [31:0]                  channel_rdata;
  logic [31:0]                  top_rdata;
  logic [31:0]                  slice_rdata;
  logic [MAP_ENTRY_BITS-1:0]    map_entry;
  logic [31:0]                  map_rdata;
  logic                         slice_missing;
  logic [31:0]                  read_data;
  logic                         read_error;

  always_comb begin
    fixed_value                  = '0;
    fixed_value[REG_ID]          = ID_VALUE;
    fixed_value[REG_LINE_CONFIG] = {28'd0, line_count};
    fixed_value[REG_DESKEW]      = {8'd0, dsk_mf_lock, dsk_in_frame, 7'd0, reading};
    fixed_value[REG_ALARM]       = 32'(alarm);
    fixed_value[REG_IRQ_ENABLE]  = 32'(irq_enable);
    fixed_value[REG_MAP_STATUS]  = {26'd0, switch_error, map_version, lanes_passed, switch_pending, map_error, pending_ready};
    fixed_value[REG_OVERRUNS]    = ring_overruns;
    fixed_value[REG_REALIGNS]    = realign_count;
    fixed_value[REG_READ_LAT]    = {24'd0, read_latency_max};
    fixed_value[REG_DELIVERY]    = {24'd0, delivery_latency_max};
    fixed_value[REG_RING_LAG]    = {24'd0, ring_lag_max};
    fixed_value[REG_XBAR_WORDS]  = xbar_words;
    fixed_value[REG_CYCLES]      = cycles;
    fixed_value[REG_OUTSTANDING] = 32'(outstanding);
    fixed_value[REG_LAST_MASK]   = 32'(last_mask);
    fixed_value[REG_FORCE_MASK]  = 32'(force_mask);
  end

  always_comb begin
    fixed_rdata = '0;
    for (int r = 0; r < FIXED_COUNT; r++) begin
      if (fixed_hit[r]) begin
        fixed_rdata = fixed_rdata | fixed_value[r];
      end
    end
  end

  // Channel registers are read in two steps, eight channels in stage 1 and
  // the group in stage 2, because a select across 32 channels and the Cm
  // table behind it missed the clock.
  localparam int GROUPS = (NUM_CHANNELS + 7) / 8;

  logic [GROUPS-1:0][31:0] group_rdata;

  always_ff @(posedge clk_core) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_rdata[g] <= '0;
      for (int k = 0; k < 8; k++) begin
        if ((g * 8 + k < NUM_CHANNELS) && (access_index[2:0] == 3'(k))) begin
          if (cm_init_hit) begin
            group_rdata[g] <= {ch_cm_init[g * 8 + k][10], 21'd0, ch_cm_init[g * 8 + k][9:0]};
          end
          if (ch_status_hit) begin
            group_rdata[g] <= {12'd0, ch_resize_state[g * 8 + k], ch_cm_valid[g * 8 + k], 5'd0, ch_cm[g * 8 + k]};
          end
        end
      end
    end
  end

  always_comb begin
    channel_rdata = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (32'(access_index[5:3]) == 32'(g)) begin
        channel_rdata = group_rdata[g];
      end
    end
  end

  assign top_rdata = (access_write || access_error) ? 32'd0 : fixed_rdata;

  always_comb begin
    slice_rdata = '0;
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      if (slice_cfg_rvalid[i]) begin
        slice_rdata = slice_rdata | slice_cfg_rdata[i];
      end
    end
  end

  assign slice_missing = slice_read_hit && !(|slice_cfg_rvalid);

  assign map_entry = amap_hit ? amap_rdata : pmap_rdata;
  assign map_rdata = {16'd0, map_entry[8], 4'd0, map_entry[7:5], 3'd0, map_entry[4:0]};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      access_2 <= 1'b0;
      access_3 <= 1'b0;
      cfg_ack  <= 1'b0;
    end else begin
      access_2 <= access;
      access_3 <= access_2;
      cfg_ack  <= access_3;
    end
  end

  // Top registers are taken in stage 1 and channel registers in stage 2.
  // Slice data returns in stage 3, two cycles after the registered strobe,
  // and the map read port has had two cycles to settle by then.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_data  <= '0;
      read_error <= 1'b0;
    end else if (access) begin
      read_data  <= top_rdata;
      read_error <= access_error;
    end else if (access_2) begin
      if ((cm_init_hit || ch_status_hit) && !access_write && !access_error) begin
        read_data <= channel_rdata;
      end
    end else if (access_3) begin
      if (slice_read_hit) begin
        read_data <= slice_rdata;
      end
      if (map_read_hit) begin
        read_data <= map_rdata;
      end
      if (slice_missing || (pmap_write_hit && pmap_locked)) begin
        read_error <= 1'b1;
      end
    end
  end

  assign cfg_rdata = read_data;
  assign cfg_err   = read_error;

  // ===========================================================================
  // Assertions
  // ===========================================================================
  // The checks start at the first reset, because a netlist simulation
  // starts every flop at random and the synchronized reset can read
  // high before the reset input has reached it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  request_while_idle : assert property (
    @(posedge clk_core) disable iff (!rst_n || !checks_armed)
    cfg_req |-> !(access || access_2 || access_3)
  );

  slice_answers_in_time : assert property (
    @(posedge clk_core) disable iff (!rst_n || !checks_armed)
    $past(slice_cfg_rd, CFG_READ_LATENCY) |-> ((slice_cfg_rvalid & $past(slice_cfg_sel, CFG_READ_LATENCY)) != '0)
  );

  slice_strobe_one_cycle : assert property (
    @(posedge clk_core) disable iff (!rst_n || !checks_armed)
    (slice_cfg_wr || slice_cfg_rd) |=> !(slice_cfg_wr || slice_cfg_rd)
  );

endmodule
