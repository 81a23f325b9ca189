// =============================================================================
// tse_top_tb.sv : self-checking testbench of tse_top
// =============================================================================

`timescale 1ns/1ps

module tse_top_tb;

  import tse_pkg::*;
  import tse_tb_pkg::*;
  import tse_line_pkg::*;
  import tse_lane_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  real  period_ns;
  logic clk_core   = 1'b0;
  logic clk_cfg    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  bit   cfg_phase  = 1'b0;

  // clk_cfg is made in the same process as clk_core, so both edges fall in
  // one time step and no flop sees a delta-delayed clock.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #(period_ns);
    forever begin
      clk_core = 1'b1;
      clk_cfg  = !cfg_phase;
      cfg_phase = !cfg_phase;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic [127:0]            line_data    [NUM_INSTANCES];
  logic                    line_valid   [NUM_INSTANCES];
  logic [127:0]            lane_data    [NUM_LANES];
  logic                    lane_valid   [NUM_LANES];
  logic [CHANNEL_BITS-1:0] lane_channel [NUM_LANES];
  logic                    lane_first   [NUM_LANES];
  logic                    lane_map     [NUM_LANES];

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        cfg_irq;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic [7:0]  scan_out;

  initial begin
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      line_data[i]  = '0;
      line_valid[i] = 1'b0;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  tse_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .line0_data    (line_data[0]),
    .line0_valid   (line_valid[0]),
    .line1_data    (line_data[1]),
    .line1_valid   (line_valid[1]),
    .line2_data    (line_data[2]),
    .line2_valid   (line_valid[2]),
    .line3_data    (line_data[3]),
    .line3_valid   (line_valid[3]),
    .line4_data    (line_data[4]),
    .line4_valid   (line_valid[4]),
    .line5_data    (line_data[5]),
    .line5_valid   (line_valid[5]),
    .line6_data    (line_data[6]),
    .line6_valid   (line_valid[6]),
    .line7_data    (line_data[7]),
    .line7_valid   (line_valid[7]),
    .lane0_data    (lane_data[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_channel (lane_channel[0]),
    .lane0_first   (lane_first[0]),
    .lane0_map     (lane_map[0]),
    .lane1_data    (lane_data[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_channel (lane_channel[1]),
    .lane1_first   (lane_first[1]),
    .lane1_map     (lane_map[1]),
    .lane2_data    (lane_data[2]),
    .lane2_valid   (lane_valid[2]),
    .lane2_channel (lane_channel[2]),
    .lane2_first   (lane_first[2]),
    .lane2_map     (lane_map[2]),
    .lane3_data    (lane_data[3]),
    .lane3_valid   (lane_valid[3]),
    .lane3_channel (lane_channel[3]),
    .lane3_first   (lane_first[3]),
    .lane3_map     (lane_map[3]),
    .lane4_data    (lane_data[4]),
    .lane4_valid   (lane_valid[4]),
    .lane4_channel (lane_channel[4]),
    .lane4_first   (lane_first[4]),
    .lane4_map     (lane_map[4]),
    .lane5_data    (lane_data[5]),
    .lane5_valid   (lane_valid[5]),
    .lane5_channel (lane_channel[5]),
    .lane5_first   (lane_first[5]),
    .lane5_map     (lane_map[5]),
    .lane6_data    (lane_data[6]),
    .lane6_valid   (lane_valid[6]),
    .lane6_channel (lane_channel[6]),
    .lane6_first   (lane_first[6]),
    .lane6_map     (lane_map[6]),
    .lane7_data    (lane_data[7]),
    .lane7_valid   (lane_valid[7]),
    .lane7_channel (lane_channel[7]),
    .lane7_first   (lane_first[7]),
    .lane7_map     (lane_map[7]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .cfg_irq       (cfg_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tse_axi_master axi (
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .awprot    (s_axi_awprot),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .arprot    (s_axi_arprot),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================
  localparam int START_MF        = 63;
  localparam int START_FRAME     = 15;
  localparam int WATCHDOG_CYCLES = 400_000;
  localparam int LAG_MARGIN      = 32;
  localparam int RING_LAG_LIMIT  = 8;
  localparam int WORD_BYTES      = WORD_BITS / 8;
  localparam int RING_SQUELCH_CYCLES = 64;

  tb_plan       plan;
  tb_random     random;
  tb_line       line  [NUM_INSTANCES];
  tb_lane_check lanes [NUM_LANES];
  tb_fabric     fabric;
  tb_map        active_map;
  bit           commit_switch_reported = 0;
  int           trace_lane = -1;
  longint       trace_from = 0;
  int           burst_delay = 300;
  int           restart_delay = 40;
  int           resize_burst = 1300;
  int           ring_stop = RING_DEPTH;
  longint       msi_jump = 0;
  longint       msi_restart = 0;

  string  test;
  longint cycle = 0;
  bit     checking = 0;
  int     core_reset_cycles = 0;
  int     cfg_reset_cycles = 0;
  int     core_release_edges = 0;
  int     cfg_release_edges = 0;
  int     line_offset [NUM_INSTANCES] = '{0, 5, 11, 3, 14, 7, 9, 1};
  longint line_skew   [NUM_INSTANCES] = '{0, 37, 12, 90, 61, 25, 140, 73};
  longint jc3_cycle [longint];
  int     read_latency_peak = 0;
  int     boundary_mf = -1;
  longint boundary_lag [NUM_LANES];
  bit     boundary_seen [NUM_LANES];
  int     delivery_latency_peak = 0;
  int     ring_lag_peak = 0;

  // ===========================================================================
  // Line drive and lane check, every clk_core cycle
  // ===========================================================================
  always begin
    bit           valid;
    logic [127:0] data;

    tick();
    cycle = cycle + 1;
    if (plan != null)
      plan.cycle = cycle;

    if (checking)
      for (int l = 0; l < NUM_LANES; l++) begin
        if (l == trace_lane && lane_valid[l] && cycle >= trace_from)
          $display("TRACE cycle %0d lane %0d: %s channel %0d", cycle, l, describe(lane_data[l]),
                   lane_channel[l]);
        lanes[l].check(lane_valid[l], lane_data[l], lane_channel[l], lane_first[l], lane_map[l]);
        fabric.take(l, lane_valid[l], lane_data[l], lane_channel[l], lane_first[l], lane_map[l]);
      end

    for (int i = 0; i < NUM_INSTANCES; i++) begin
      valid = 1'b0;
      data  = '0;
      if (line[i] != null) begin
        if (i == NUM_INSTANCES - 1 && line[i].running && line[i].delay == 0
            && line[i].position % FRAME_WORDS == 2 * ROW_WORDS)
          jc3_cycle[line[i].frame()] = cycle;
        line[i].step(valid, data);
      end
      line_valid[i] = valid;
      line_data[i]  = data;
    end
  end

  // ===========================================================================
  // Lag at a multiframe boundary
  // ===========================================================================
  // Rounds between the slowest line and each lane when the lane delivers its
  // first word of boundary_mf. The line leads the ring write by the deskew
  // fill, so this is above the ring lag by less than one round.
  always begin
    tick();
    if (boundary_mf >= 0)
      for (int l = 0; l < NUM_LANES; l++)
        if (!boundary_seen[l] && lanes[l].started && lanes[l].mf >= boundary_mf) begin
          boundary_seen[l] = 1;
          boundary_lag[l]  = lowest_position() - lanes[l].position();
        end
  end

  // ===========================================================================
  // Reset monitors
  // ===========================================================================
  // Lanes must be low from the fifth clk_core edge after rst_core_n falls.
  always begin
    tick();
    if (!rst_core_n)
      core_reset_cycles = core_reset_cycles + 1;
    else
      core_reset_cycles = 0;
    if (checking && !rst_core_n && core_reset_cycles >= 5)
      for (int l = 0; l < NUM_LANES; l++)
        if (lane_valid[l])
          plan.fail($sformatf("lane %0d valid %0d cycles into rst_core_n", l, core_reset_cycles));
  end

  // No AXI transfer may be accepted while either domain is in reset. Two
  // clk_cfg edges are allowed for the reset synchronizers.
  always begin
    cfg_tick();
    if (!rst_cfg_n)
      cfg_reset_cycles = cfg_reset_cycles + 1;
    else
      cfg_reset_cycles = 0;
    if (checking && ((!rst_cfg_n && cfg_reset_cycles >= 3)
                     || (!rst_core_n && core_reset_cycles >= 5))
        && (s_axi_awready || s_axi_wready || s_axi_arready))
      plan.fail($sformatf("AXI ready high in reset (aw %0b w %0b ar %0b)",
                          s_axi_awready, s_axi_wready, s_axi_arready));

    // The synchronizer output rises at the second edge after a release, so
    // no register of that domain leaves reset before the third.
    if (checking && (core_release_edges inside {[1:2]} || cfg_release_edges inside {[1:2]})
        && (s_axi_awready || s_axi_wready || s_axi_arready))
      plan.fail($sformatf("AXI ready high %0d clk_core and %0d clk_cfg edges after a reset release",
                          core_release_edges, cfg_release_edges));
  end

  // Edges since each release are counted at the edge itself, where the bench
  // never moves a reset, to keep the count free of process order.
  always @(posedge clk_core)
    core_release_edges = rst_core_n ? core_release_edges + 1 : 0;

  always @(posedge clk_cfg)
    cfg_release_edges = rst_cfg_n ? cfg_release_edges + 1 : 0;

  // ===========================================================================
  // Small helpers
  // ===========================================================================
  // Every bench action is taken a quarter period after a clock edge, where
  // every simulator shows the registers' new values.
  task automatic tick();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic cfg_tick();
    @(posedge clk_cfg);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      plan.fail($sformatf("%s: read %08h, expected %08h", what, seen, expected));
  endfunction

  task automatic read_expect(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    axi.read(addr, value);
    expect_equal(what, value, expected);
  endtask

  task automatic read_expect_masked(logic [15:0] addr, logic [31:0] mask,
                                    logic [31:0] expected, string what);
    logic [31:0] value;
    axi.read(addr, value);
    if ((value & mask) !== (expected & mask))
      plan.fail($sformatf("%s: read %08h, expected %08h under mask %08h", what, value,
                          expected, mask));
  endtask

  task automatic wait_frame(int inst, longint frame, int timeout);
    int waited = 0;
    while (line[inst].frame() < frame) begin
      tick();
      waited++;
      if (waited > timeout) begin
        plan.fail($sformatf("instance %0d did not reach frame %0d", inst, frame));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Maps
  // ===========================================================================
  // Channel c takes sizes[c] slots placed at random, splits[c][0] of them
  // on lane first_lane[c], the next splits[c][1] on the lane after, and so
  // on.
  function automatic tb_map placed_map(int sizes [CHANNELS], int splits [CHANNELS][3],
                                       int first_lane [CHANNELS]);
    tb_map map;
    int    pair_inst [$];
    int    pair_slot [$];
    int    j;
    int    swap;
    int    next;
    int    part;
    int    used;
    map = new();
    for (int s = 0; s < NUM_SLOTS; s++)
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        pair_inst.push_back(i);
        pair_slot.push_back(s);
      end
    for (int k = pair_inst.size() - 1; k > 0; k--) begin
      j = random.below(k + 1);
      swap = pair_inst[k];
      pair_inst[k] = pair_inst[j];
      pair_inst[j] = swap;
      swap = pair_slot[k];
      pair_slot[k] = pair_slot[j];
      pair_slot[j] = swap;
    end
    next = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      // The Cm report of a channel must not sit in the first frames of a
      // multiframe, because the change is decided after alignment is seen.
      for (int k = next; k < pair_inst.size(); k++)
        if (pair_slot[k] >= 4) begin
          swap = pair_inst[k];
          pair_inst[k] = pair_inst[next];
          pair_inst[next] = swap;
          swap = pair_slot[k];
          pair_slot[k] = pair_slot[next];
          pair_slot[next] = swap;
          break;
        end
      part = 0;
      used = 0;
      for (int n = 0; n < sizes[c]; n++) begin
        if (used == splits[c][part]) begin
          part++;
          used = 0;
        end
        map.assign_slot(pair_inst[next], pair_slot[next], first_lane[c] + part, c);
        used++;
        next++;
      end
    end
    map.build();
    return map;
  endfunction

  // Full load: 160 slots in 32 channels of unequal sizes, 20 slots on every
  // lane. Lanes 2 and 5 carry eight channels each, and channels 0, 14 and 26
  // span two, three and two lanes.
  function automatic tb_map workload_map();
    int sizes  [CHANNELS]    = '{27, 4, 3, 6, 2, 3, 1, 4, 2, 3, 2, 3, 5, 6, 32, 2,
                                 4, 1, 3, 2, 2, 3, 2, 5, 3, 4, 9, 4, 3, 2, 2, 6};
    int splits [CHANNELS][3];
    int first_lane [CHANNELS] = '{0, 1, 1, 1, 2, 2, 2, 2, 2, 2, 2, 2, 3, 3, 3, 5,
                                  5, 5, 5, 5, 5, 5, 6, 6, 6, 6, 6, 7, 7, 7, 7, 7};
    foreach (splits[c])
      splits[c] = '{NUM_SLOTS, 0, 0};
    splits[0]  = '{20, 7, 0};
    splits[14] = '{9, 20, 3};
    splits[26] = '{6, 3, 0};
    return placed_map(sizes, splits, first_lane);
  endfunction

  // Channel c holds slots 4 + 2c and 5 + 2c of every instance and four of
  // slots 0 to 3, so its Cm slot is 5 + 2c of instance 7 and slice 7
  // carries a Cm report in every odd frame from 5 to 19.
  function automatic tb_map carrier_map();
    tb_map map;
    map = new();
    for (int s = 0; s < NUM_SLOTS; s++)
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        if (s >= 4)
          map.assign_slot(i, s, (s - 4) / 2, (s - 4) / 2);
        else
          map.assign_slot(i, s, (s * NUM_INSTANCES + i) / 4, (s * NUM_INSTANCES + i) / 4);
      end
    map.build();
    return map;
  endfunction

  // A 30-slot channel on lanes 0 and 1, a 45-slot channel on lanes 2 to 4,
  // and unequal channels sharing lanes 1, 4 and 6.
  function automatic tb_map bonding_map();
    int sizes  [CHANNELS];
    int splits [CHANNELS][3];
    int first_lane [CHANNELS];
    int used_sizes [8] = '{30, 7, 45, 12, 20, 5, 14, 19};
    int used_lanes [8] = '{0, 1, 2, 4, 5, 6, 6, 7};
    for (int c = 0; c < CHANNELS; c++) begin
      sizes[c]      = (c < 8) ? used_sizes[c] : 0;
      splits[c]     = '{NUM_SLOTS, 0, 0};
      first_lane[c] = (c < 8) ? used_lanes[c] : 0;
    end
    splits[0] = '{20, 10, 0};
    splits[2] = '{20, 20, 5};
    return placed_map(sizes, splits, first_lane);
  endfunction

  // Instances 0 to 3 only, so that the map holds for ODUC4 and ODUC8.
  function automatic tb_map half_line_map();
    tb_map map;
    int    sizes   [8] = '{14, 6, 10, 10, 12, 8, 19, 1};
    int    lane_of [8] = '{0, 0, 1, 2, 3, 3, 4, 5};
    int    next;
    map = new();
    next = 0;
    for (int c = 0; c < 8; c++)
      for (int n = 0; n < sizes[c]; n++) begin
        map.assign_slot(next % 4, NUM_SLOTS - 1 - next / 4, lane_of[c], c);
        next++;
      end
    map.build();
    return map;
  endfunction

  // ===========================================================================
  // Configuration
  // ===========================================================================
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    wait_cycles(16);
    cfg_tick();
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    wait_cycles(8);
    checking = 1;
  endtask

  task automatic program_cm_init();
    for (int c = 0; c < CHANNELS; c++)
      axi.write(REG_CH_CM_INIT + 16'(4 * c), 32'h8000_0000 | 32'(plan.cm_base[c]));
  endtask

  // Writes every entry, because the pending copy after a switch is not
  // relied on.
  task automatic program_map(tb_map map);
    for (int i = 0; i < NUM_INSTANCES; i++)
      for (int s = 0; s < NUM_SLOTS; s++)
        axi.write(pmap_reg(i, s), map.entry(i, s));
  endtask

  // Writes only the entries that differ from the pending copy, which must
  // hold previous.
  task automatic program_map_changes(tb_map map, tb_map previous);
    for (int i = 0; i < NUM_INSTANCES; i++)
      for (int s = 0; s < NUM_SLOTS; s++)
        if (map.entry(i, s) != previous.entry(i, s))
          axi.write(pmap_reg(i, s), map.entry(i, s));
  endtask

  task automatic commit_map(bit expect_error);
    logic [31:0] status;
    int          polls;
    axi.write(REG_MAP_CONTROL, 32'h1);
    polls = 0;
    do begin
      wait_cycles(8);
      axi.read(REG_MAP_STATUS, status);
      polls++;
    end while (!status[MAP_PENDING_READY] && !status[MAP_ERROR] && polls < 60);
    plan.note($sformatf("commit decided after %0d polls of MAP_STATUS", polls));
    if (status[MAP_ERROR] != expect_error)
      plan.fail($sformatf("MAP_STATUS %08h after commit, error expected %0b", status, expect_error));
    if (!expect_error && !status[MAP_PENDING_READY]) begin
      plan.fail($sformatf("MAP_STATUS %08h after commit: pending_ready low", status));
      axi.read(pmap_reg(1, 5), status);
      plan.note($sformatf("PMAP[37] reads %08h", status));
      axi.read(slice_reg(1, SL_PMAP + 16'd20), status);
      plan.note($sformatf("SL_PMAP[5] of slice 1 reads %08h", status));
      axi.read(REG_ALARM, status);
      plan.note($sformatf("ALARM reads %08h", status));
    end
  endtask

  // A forced switch while common reading is stopped acts at once.
  task automatic force_map(tb_map map);
    logic [31:0] status;
    int          polls;
    axi.write(REG_MAP_CONTROL, 32'h2);
    polls = 0;
    do begin
      wait_cycles(8);
      axi.read(REG_MAP_STATUS, status);
      polls++;
    end while (status[MAP_SWITCH_PENDING] && polls < 50);
    if (status[MAP_SWITCH_PENDING])
      plan.fail($sformatf("forced switch still pending, MAP_STATUS %08h", status));
    for (int k = 0; k < 8; k++)
      read_expect(amap_reg((3 * k) % NUM_INSTANCES, (7 * k + 2) % NUM_SLOTS),
                  map.entry((3 * k) % NUM_INSTANCES, (7 * k + 2) % NUM_SLOTS),
                  $sformatf("AMAP[%0d] after forced switch", 32 * ((3 * k) % NUM_INSTANCES)
                            + (7 * k + 2) % NUM_SLOTS));
  endtask

  // A commit only arms the pending map. If the active map has already
  // changed, the fault is reported once and the force is left out, so that
  // the rest of the run still checks traffic.
  task automatic configure(tb_map map);
    logic [31:0] value;
    int          probe_inst;
    int          probe_slot;
    program_cm_init();
    program_map(map);
    commit_map(0);
    probe_inst = 0;
    probe_slot = 0;
    for (int k = 0; k < NUM_INSTANCES * NUM_SLOTS; k++)
      if (map.entry(k % NUM_INSTANCES, k / NUM_INSTANCES) != active_map.entry(k % NUM_INSTANCES,
                                                                              k / NUM_INSTANCES)) begin
        probe_inst = k % NUM_INSTANCES;
        probe_slot = k / NUM_INSTANCES;
        break;
      end
    axi.read(amap_reg(probe_inst, probe_slot), value);
    if (value == map.entry(probe_inst, probe_slot)
        && value != active_map.entry(probe_inst, probe_slot)) begin
      if (!commit_switch_reported)
        plan.fail($sformatf("MAP_CONTROL.commit alone switched the map (AMAP[%0d] = %08h)",
                            32 * probe_inst + probe_slot, value));
      commit_switch_reported = 1;
    end else begin
      force_map(map);
    end
    active_map = map;
  endtask

  task automatic start_lines(int mf, longint skew [NUM_INSTANCES]);
    for (int i = 0; i < NUM_INSTANCES; i++)
      line[i].start(longint'(mf) * MF_FRAMES + START_FRAME, skew[i]);
  endtask

  // Waits until every lane that carries slots delivers in the current epoch.
  task automatic wait_delivery(int timeout);
    int  waited = 0;
    bit  ready;
    do begin
      tick();
      waited++;
      ready = plan.epoch_mf >= 0;
      for (int l = 0; l < NUM_LANES; l++)
        if (lanes[l].carries_slots(plan.epoch_mf >= 0 ? plan.epoch_mf : 0)
            && (!lanes[l].started || lanes[l].mf < plan.epoch_mf))
          ready = 0;
    end while (!ready && waited < timeout);
    if (!ready)
      plan.fail($sformatf("lanes did not start delivering within %0d cycles", timeout));
  endtask

  task automatic wait_lanes_at(longint position, int timeout);
    int waited = 0;
    bit ready;
    do begin
      tick();
      waited++;
      ready = 1;
      for (int l = 0; l < NUM_LANES; l++)
        if (lanes[l].carries_slots(int'(position / MF_ROUNDS)) && lanes[l].position() < position)
          ready = 0;
    end while (!ready && waited < timeout);
    if (!ready)
      plan.fail($sformatf("lanes did not reach multiframe %0d round %0d within %0d cycles",
                          position / MF_ROUNDS, position % MF_ROUNDS, timeout));
  endtask

  // A restart of alignment is allowed from here until close_restart.
  function automatic void open_restart();
    plan.restart_allowed = 1;
    plan.epoch_mf = -1;
    plan.epoch++;
    foreach (plan.lane_restarted[l])
      plan.lane_restarted[l] = 0;
  endfunction

  function automatic void close_restart();
    plan.restart_allowed = 0;
  endfunction

  // The streams start before the block is configured, because locking takes
  // longer than configuring. A force that met common reading would wait for
  // a boundary, which force_map reports.
  task automatic bring_up(tb_map map);
    plan.set_map(map, 0);
    plan.start_cm(START_MF);
    start_lines(START_MF, line_skew);
    configure(map);
    axi.write(REG_IRQ_ENABLE, 32'h0);
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
  endtask

  // Restarts the streams at frame 17 of a later multiframe, after the block
  // was reset or disabled.
  task automatic restart_lines(longint skew [NUM_INSTANCES]);
    int mf;
    mf = line[0].mf() + 2;
    open_restart();
    plan.start_cm(mf);
    start_lines(mf, skew);
  endtask

  // ===========================================================================
  // Throughput and end of run
  // ===========================================================================
  // The interchange minimum shared over eight full lanes
  localparam real LANE_RATE_MIN = 6540.0 / 8.0;

  function automatic void watch_boundary(int mf);
    foreach (boundary_seen[l])
      boundary_seen[l] = 0;
    boundary_mf = mf;
  endfunction

  function automatic void report_boundary_lag(int lag);
    longint largest;
    largest = 0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (!boundary_seen[l])
        plan.fail($sformatf("lane %0d did not reach multiframe %0d", l, boundary_mf));
      else if (boundary_lag[l] > largest)
        largest = boundary_lag[l];
    end
    plan.note($sformatf("across the boundary into multiframe %0d: RING_LAG_MAX %0d, lanes up to %0d rounds behind the slowest line",
                        boundary_mf, lag, largest));
    boundary_mf = -1;
  endfunction

  task automatic read_counters(output longint words, output longint cycles);
    logic [31:0] value;
    axi.read(REG_XBAR_WORDS, value);
    words = longint'(value);
    axi.read(REG_CYCLES, value);
    cycles = longint'(value);
  endtask

  function automatic longint lowest_position();
    longint lowest = -1;
    for (int i = 0; i < NUM_INSTANCES; i++)
      if (plan.slice_enabled[i] && line[i].running
          && (lowest < 0 || line[i].rounds() < lowest))
        lowest = line[i].rounds();
    return lowest;
  endfunction

  // Every lane must have kept up with the line: a lane that stopped early
  // has lost its last words.
  function automatic void check_progress(string when);
    longint reference;
    reference = lowest_position();
    for (int l = 0; l < NUM_LANES; l++) begin
      if (!lanes[l].carries_slots(int'(reference / MF_ROUNDS)))
        continue;
      if (!lanes[l].started)
        plan.fail($sformatf("%s: lane %0d delivered nothing", when, l));
      else if (lanes[l].position() < reference - LAG_MARGIN)
        plan.fail($sformatf("%s: lane %0d at multiframe %0d round %0d, line at %0d round %0d",
                            when, l, lanes[l].mf, lanes[l].round,
                            reference / MF_ROUNDS, reference % MF_ROUNDS));
    end
  endfunction

  // The latency and lag registers clear on read, so every read of them goes
  // through here and the run keeps the largest value of each.
  task automatic sample_figures(output int lag);
    logic [31:0] value;
    axi.read(REG_READ_LATENCY, value);
    if (value != 0 && value != READ_LATENCY)
      plan.fail($sformatf("READ_LATENCY_MAX %0d, the read round trip is fixed at %0d",
                          value, READ_LATENCY));
    if (int'(value) > read_latency_peak)
      read_latency_peak = int'(value);
    axi.read(REG_DELIVERY_LATENCY, value);
    if (int'(value) > delivery_latency_peak)
      delivery_latency_peak = int'(value);
    axi.read(REG_RING_LAG, value);
    lag = int'(value);
    if (lag > ring_lag_peak)
      ring_lag_peak = lag;
  endtask

  task automatic sample_figures_quiet();
    int lag;
    sample_figures(lag);
  endtask

  task automatic finish_run();
    logic [31:0] value;

    check_progress("end of run");

    axi.read(REG_ALARM, value);
    if (value[ALARM_RING_OVERRUN])
      plan.fail("ALARM.ring_overrun set");
    if (value[ALARM_LATENCY_ERROR])
      plan.fail("ALARM.latency_error set");
    if (value[ALARM_RESIZE_ERROR] && test != "resize" && test != "resize_errors")
      plan.fail("ALARM.resize_error set in a run without resize overhead");
    axi.read(REG_RING_OVERRUNS, value);
    if (value != 0)
      plan.fail($sformatf("RING_OVERRUNS is %0d", value));

    sample_figures_quiet();
    $display("FIGURE read_latency_cycles %0d", read_latency_peak);
    if (read_latency_peak != READ_LATENCY)
      plan.fail($sformatf("largest READ_LATENCY_MAX of the run %0d, the read round trip is %0d",
                          read_latency_peak, READ_LATENCY));
    $display("FIGURE reorder_peak_lag_rounds %0d", ring_lag_peak);
    if (ring_lag_peak > RING_LAG_LIMIT)
      plan.fail($sformatf("RING_LAG_MAX reached %0d rounds", ring_lag_peak));
    $display("FIGURE delivery_latency_cycles %0d", delivery_latency_peak);

    for (int l = 0; l < NUM_LANES; l++)
      plan.note($sformatf("lane %0d delivered %0d words", l, lanes[l].words));
    fabric.finish();

    plan.errors += axi.errors;
    if (plan.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", plan.errors, test);
    end
    $finish;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    longint words_begin;
    longint cycles_begin;
    longint words_end;
    longint cycles_end;
    real    rate;
    int     m0;
    int     lag;
    tb_map  map;
    logic [31:0] value;
    longint places_begin [NUM_LANES];
    longint lane_cycle_begin;
    real    lane_rate;
    real    lowest_rate;

    plan.cm_mode = 1;
    fabric.enabled = 1;

    // The MFAS starts at 243, so it wraps from 255 to 0 in frame 8 of m0
    // with every multiframe lock held
    plan.mfas_shift_from = 0;
    plan.mfas_shift      = 248;
    map = workload_map();
    for (int l = 0; l < NUM_LANES; l++)
      if (map.lane_inst[l].size() != NUM_SLOTS)
        plan.fail($sformatf("workload map puts %0d slots on lane %0d", map.lane_inst[l].size(), l));
    if (map.lanes_of(0) != 2 || map.limit_fault() != "")
      plan.fail($sformatf("workload map is not as intended: %s", map.limit_fault()));
    bring_up(map);
    m0 = plan.aligned_mf;

    wait_frame(0, longint'(m0) * MF_FRAMES + 1, 4 * FRAME_WORDS);
    read_counters(words_begin, cycles_begin);
    for (int l = 0; l < NUM_LANES; l++)
      places_begin[l] = lanes[l].places();
    lane_cycle_begin = cycle;
    wait_frame(0, longint'(m0) * MF_FRAMES + 19, 20 * FRAME_WORDS * 2);
    read_counters(words_end, cycles_end);
    rate = 1000.0 * real'((words_end - words_begin) & 64'hFFFF_FFFF)
           / real'((cycles_end - cycles_begin) & 64'hFFFF_FFFF);
    $display("FIGURE interchange_words_per_kcycle %0.1f", rate);
    if (rate < 6540.0)
      plan.fail($sformatf("interchange carries %0.1f words per 1,000 cycles", rate));

    // Every lane holds 20 slots, so each must keep pace with the line. The
    // count is of slot places passed, stuff included, at the lane output.
    lowest_rate = 1.0e6;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_rate = 1000.0 * real'(lanes[l].places() - places_begin[l])
                  / real'(cycle - lane_cycle_begin);
      if (lane_rate < lowest_rate)
        lowest_rate = lane_rate;
      if (lane_rate < LANE_RATE_MIN)
        plan.fail($sformatf("lane %0d carries %0.1f words per 1,000 cycles", l, lane_rate));
    end
    plan.note($sformatf("slowest lane carries %0.1f words per 1,000 cycles", lowest_rate));

    // Bursts at the framer bound on every line across the next boundary
    sample_figures_quiet();
    watch_boundary(m0 + 1);
    wait_cycles(900);
    for (int i = 0; i < NUM_INSTANCES; i++)
      line[i].excess = BURST_BOUND;
    wait_cycles(600);
    for (int i = 0; i < NUM_INSTANCES; i++)
      line[i].excess = 0;
    wait_lanes_at(longint'(m0 + 1) * MF_ROUNDS + 10, 4 * FRAME_WORDS * 2);
    sample_figures(lag);
    report_boundary_lag(lag);

    wait_lanes_at(longint'(m0 + 1) * MF_ROUNDS + 40, 4 * FRAME_WORDS * 2);
    for (int c = 0; c < CHANNELS; c++) begin
      if (plan.cm(c, m0 + 1) == plan.cm(c, m0))
        plan.fail($sformatf("channel %0d: no Cm change at multiframe %0d", c, m0 + 1));
      axi.read(REG_CH_STATUS + 16'(4 * c), value);
      if (value[9:0] != 10'(plan.cm(c, m0 + 1)) || !value[15])
        plan.fail($sformatf("CH_STATUS[%0d] %08h, Cm in use should be %0d", c, value,
                            plan.cm(c, m0 + 1)));
    end
    for (int i = 0; i < NUM_INSTANCES; i++)
      read_expect_masked(slice_reg(i, SL_ALARM), 32'h3, 32'h0,
                         $sformatf("SL_ALARM of slice %0d after the MFAS wrap", i));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // skew_sweep
  // ---------------------------------------------------------------------------
  task automatic run_skew_sweep();
    int     points [2] = '{250, 262};
    longint skew [NUM_INSTANCES];
    int     errors_before;
    int     passed_range;
    bit     all_passed;
    logic [31:0] value;

    passed_range = 0;
    all_passed   = 1;
    plan.set_map(workload_map(), 0);
    plan.start_cm(START_MF);

    foreach (points[p]) begin
      errors_before = plan.errors;
      for (int i = 0; i < NUM_INSTANCES; i++)
        skew[i] = longint'($rtoi(real'(points[p]) * real'(i) / real'(NUM_INSTANCES - 1)
                                  / period_ns + 0.5));
      plan.note($sformatf("skew point %0d ns: latest instance delayed %0d cycles",
                          points[p], skew[NUM_INSTANCES - 1]));
      if (p == 0) begin
        open_restart();
        start_lines(START_MF, skew);
        configure(plan.map_at(0));
      end else begin
        axi.write(REG_LINE_CONFIG, 32'd0);
        for (int i = 0; i < NUM_INSTANCES; i++)
          line[i].stop();
        wait_cycles(64);
        restart_lines(skew);
        axi.write(REG_LINE_CONFIG, 32'd8);
      end
      wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
      close_restart();
      axi.read(REG_REALIGN_COUNT, value);
      for (int i = 0; i < NUM_INSTANCES; i++)
        axi.write(slice_reg(i, SL_ALARM), 32'h1F);
      axi.read(REG_ALARM, value);
      plan.note($sformatf("skew %0d ns: ALARM %08h after alignment", points[p], value));
      axi.write(REG_ALARM, 32'hFF);

      // Worst burst in the skew window: the earliest instance runs 16 words
      // ahead of the mean while the latest falls 16 words behind.
      wait_cycles(300);
      line[0].excess = BURST_BOUND;
      line[NUM_INSTANCES - 1].excess = -BURST_BOUND;
      wait_cycles(500);
      line[0].excess = 0;
      line[NUM_INSTANCES - 1].excess = 0;
      wait_cycles(600);

      axi.read(REG_REALIGN_COUNT, value);
      if (value != 0)
        plan.fail($sformatf("skew %0d ns: %0d realignments after lock", points[p], value));
      axi.read(REG_ALARM, value);
      if (value[ALARM_RING_OVERRUN] || value[ALARM_LATENCY_ERROR])
        plan.fail($sformatf("skew %0d ns: ALARM %08h", points[p], value));
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        axi.read(slice_reg(i, SL_ALARM), value);
        if (value[2])
          plan.fail($sformatf("skew %0d ns: deskew overrun in slice %0d", points[p], i));
      end
      axi.read(slice_reg(0, SL_DSK_PEAK), value);
      plan.note($sformatf("skew %0d ns: slice 0 deskew peak %0d words", points[p], value));
      sample_figures_quiet();
      check_progress($sformatf("skew %0d ns", points[p]));

      if (plan.errors == errors_before && all_passed)
        passed_range = points[p];
      else
        all_passed = 0;
    end
    $display("FIGURE deskew_range_ns %0d", passed_range);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // reset_core
  // ---------------------------------------------------------------------------
  task automatic pulse_core_reset(int length);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    wait_cycles(length);
    cfg_tick();
    rst_core_n = 1'b1;
  endtask

  // rst_core_n alone with the bridge idle after an odd number of accesses,
  // the last a write. The write must not act again after the release.
  task automatic core_reset_after_odd();
    logic [31:0] value;
    if (axi.accesses % 2 == 1)
      axi.read(REG_ID, value);
    axi.write(REG_IRQ_ENABLE, 32'h0000_0055);
    wait_cycles(20);
    pulse_core_reset(30);
    wait_cycles(200);
    read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_core_n with the last write idle");
  endtask

  // A pending map with one channel more than a lane may carry, written into
  // an empty pending copy. Every channel field is in range at 32 channels,
  // so this is the shortest map that a commit refuses.
  task automatic program_crowded_lane();
    for (int k = 0; k <= LANE_CHANNELS; k++)
      axi.write(pmap_reg(k % NUM_INSTANCES, 10 + k / NUM_INSTANCES),
                32'h0000_8300 | 32'(k));
  endtask

  // rst_core_n asserted 0 to 13 clk_core cycles after the handshake of a
  // write to IRQ_ENABLE that enables a set ALARM.map_error. The answer must
  // be SLVERR, or OKAY from a write that acted, which cfg_irq shows.
  // Nothing may act after the release.
  task automatic core_reset_sweep();
    logic [31:0] value;
    logic [1:0]  resp;
    bit          aborted;
    bit          address_next;
    bit          data_next;
    bit          write_done;
    bit          reset_done;
    bit          irq_seen;
    string       pattern;
    pattern = "";
    for (int delay = 0; delay < 14; delay++) begin
      program_crowded_lane();
      commit_map(1);
      write_done = 0;
      reset_done = 0;
      irq_seen   = 0;
      fork
        begin
          axi.write_strobed(REG_IRQ_ENABLE, 32'h1 << ALARM_MAP_ERROR, 4'hF, resp, aborted);
          write_done = 1;
        end
        begin
          // The write drives its valids at once, so the first look is now
          address_next = 0;
          data_next    = 0;
          forever begin
            #(period_ns / 8.0);
            address_next |= s_axi_awvalid && s_axi_awready;
            data_next    |= s_axi_wvalid && s_axi_wready;
            if (address_next && data_next)
              break;
            cfg_tick();
          end
          @(posedge clk_cfg);
          repeat (delay)
            @(posedge clk_core);
          pulse_core_reset(20);
          reset_done = 1;
        end
        begin
          while (!write_done || !reset_done) begin
            cfg_tick();
            irq_seen |= cfg_irq;
          end
        end
      join
      pattern = {pattern, $sformatf(" %0d:%s%s", delay, resp == RESP_OKAY ? "OKAY" : "SLVERR",
                                    irq_seen ? "+irq" : "")};
      if (aborted)
        plan.fail($sformatf("write with rst_core_n %0d cycles after its handshake never answered", delay));
      else if (resp == RESP_OKAY && !irq_seen)
        plan.fail($sformatf("write with rst_core_n %0d cycles after its handshake answered OKAY without acting",
                            delay));
      else if (resp != RESP_OKAY && resp != RESP_SLVERR)
        plan.fail($sformatf("write with rst_core_n %0d cycles after its handshake answered %0d", delay, resp));
      wait_cycles(100);
      read_expect(REG_IRQ_ENABLE, 32'h0, $sformatf("IRQ_ENABLE after rst_core_n %0d cycles into a write",
                                                   delay));
      read_expect(REG_ALARM, 32'h0, $sformatf("ALARM after rst_core_n %0d cycles into a write", delay));
    end
    plan.note($sformatf("rst_core_n n cycles after a write handshake, n:response:%s", pattern));
  endtask

  task automatic reset_core_sequence(output tb_map map);
    logic [31:0] value;
    logic [1:0]  resp;
    bit          aborted;

    core_reset_after_odd();
    core_reset_sweep();
    map = workload_map();
    bring_up(map);
    wait_cycles(800);
    sample_figures_quiet();

    // Core reset with a slice read in flight
    fork
      begin
        axi.read_checked(slice_reg(3, SL_STATUS), value, resp, aborted);
        if (aborted)
          plan.fail("read in flight at rst_core_n was never answered");
        else
          plan.note($sformatf("read in flight at rst_core_n answered %0d", resp));
      end
      begin
        wait_cycles(3);
        #(period_ns * 0.3);
        rst_core_n = 1'b0;
      end
    join
    wait_cycles(60);

    // The first access after release
    cfg_tick();
    rst_core_n = 1'b1;
    axi.write_strobed(REG_CH_CM_INIT, 32'h8000_0123, 4'hF, resp, aborted);
    if (aborted || resp != RESP_OKAY)
      plan.fail($sformatf("first write after rst_core_n release: response %0d aborted %0b",
                          resp, aborted));
    for (int i = 0; i < NUM_INSTANCES; i++)
      line[i].stop();
    read_expect(REG_CH_CM_INIT, 32'h8000_0123, "CH_CM_INIT[0] after the first write");

    // Every clk_core register is back at its reset value
    read_expect(REG_LINE_CONFIG, 32'd8, "LINE_CONFIG after rst_core_n");
    read_expect(REG_CH_CM_INIT + 16'd4, 32'h0, "CH_CM_INIT[1] after rst_core_n");
    read_expect(REG_RING_OVERRUNS, 32'h0, "RING_OVERRUNS after rst_core_n");

    // The workload map owns every slot, so each entry read here was set
    // before the reset
    for (int i = 0; i < NUM_INSTANCES; i++)
      for (int s = 0; s < NUM_SLOTS; s++) begin
        read_expect(pmap_reg(i, s), 32'h0, $sformatf("PMAP[%0d] after rst_core_n", 32 * i + s));
        read_expect(amap_reg(i, s), 32'h0, $sformatf("AMAP[%0d] after rst_core_n", 32 * i + s));
        read_expect(slice_reg(i, SL_PMAP + 16'(4 * s)), 32'h0,
                    $sformatf("SL_PMAP[%0d] of slice %0d after rst_core_n", s, i));
        read_expect(slice_reg(i, SL_AMAP + 16'(4 * s)), 32'h0,
                    $sformatf("SL_AMAP[%0d] of slice %0d after rst_core_n", s, i));
      end
    active_map = new();
    active_map.build();

    restart_lines(line_skew);
    configure(map);
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    wait_cycles(800);
  endtask

  task automatic run_reset_core();
    tb_map map;
    reset_core_sequence(map);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // reset_cfg
  // ---------------------------------------------------------------------------
  task automatic check_configuration(tb_map map, string when);
    for (int c = 0; c < CHANNELS; c++)
      read_expect(REG_CH_CM_INIT + 16'(4 * c), 32'h8000_0000 | 32'(plan.cm_base[c]),
                  $sformatf("CH_CM_INIT[%0d] %s", c, when));
    for (int k = 0; k < 24; k++)
      read_expect(amap_reg(k % NUM_INSTANCES, (5 * k + 1) % NUM_SLOTS),
                  map.entry(k % NUM_INSTANCES, (5 * k + 1) % NUM_SLOTS),
                  $sformatf("AMAP %s", when));
    read_expect(REG_LINE_CONFIG, 32'd8, $sformatf("LINE_CONFIG %s", when));
  endtask

  // rst_cfg_n alone with the bridge idle after an odd number of accesses.
  // The last read clears SL_CRC_ERRORS of a slice and the last write clears
  // ALARM.crc_error, and Cm reports with a broken CRC then set both again,
  // so an access repeated or invented at the release shows in either.
  task automatic cfg_reset_after_odd(tb_map map);
    logic [31:0] value;
    longint      window;
    int          slice;
    window = line[0].frame() + 3;
    slice  = -1;
    while (slice < 0) begin
      for (int i = 0; i < NUM_INSTANCES; i++)
        if (slice < 0 && map.is_carrier(i, int'(window % MF_FRAMES)))
          slice = i;
      if (slice < 0)
        window++;
    end
    plan.crc_mode       = 2;
    plan.crc_from_frame = window;
    plan.crc_to_frame   = window + 1;

    if (axi.accesses % 2 == 1)
      axi.read(REG_ID, value);
    axi.read(slice_reg(slice, SL_CRC_ERRORS), value);
    axi.write(REG_ALARM, 32'h1 << ALARM_CRC_ERROR);
    wait_frame(0, window + 3, 24 * FRAME_WORDS * 2);
    if (plan.bad_reports[slice] == 0)
      plan.fail($sformatf("no broken Cm report sent to slice %0d", slice));

    pulse_cfg_reset(40);
    wait_cycles(200);
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_CRC_ERROR, 32'h1 << ALARM_CRC_ERROR,
                       "ALARM.crc_error after rst_cfg_n with the last write idle");
    read_expect(slice_reg(slice, SL_CRC_ERRORS), 32'(plan.bad_reports[slice]),
                $sformatf("SL_CRC_ERRORS of slice %0d after rst_cfg_n with the last read idle", slice));
    axi.write(REG_ALARM, 32'h1 << ALARM_CRC_ERROR);
  endtask

  task automatic pulse_cfg_reset(int length);
    #(period_ns * 0.3);
    rst_cfg_n = 1'b0;
    wait_cycles(length);
    cfg_tick();
    rst_cfg_n = 1'b1;
  endtask

  task automatic reset_cfg_sequence(tb_map map);
    logic [31:0] value;
    logic [1:0]  resp;
    bit          aborted;

    cfg_reset_after_odd(map);
    axi.write(REG_IRQ_ENABLE, 32'h0000_0011);
    axi.read(REG_REALIGN_COUNT, value);
    wait_cycles(500);

    // Configuration reset during a write
    fork
      begin
        axi.write_strobed(REG_IRQ_ENABLE, 32'h0000_005A, 4'hF, resp, aborted);
        plan.note($sformatf("write at rst_cfg_n: aborted %0b response %0d", aborted, resp));
      end
      begin
        wait_cycles(1);
        #(period_ns * 0.3);
        rst_cfg_n = 1'b0;
      end
    join
    wait_cycles(40);
    cfg_tick();
    rst_cfg_n = 1'b1;
    axi.read_checked(REG_LINE_CONFIG, value, resp, aborted);
    if (aborted || resp != RESP_OKAY || value != 32'd8)
      plan.fail($sformatf("first read after rst_cfg_n release: %08h response %0d aborted %0b",
                          value, resp, aborted));
    axi.read(REG_IRQ_ENABLE, value);
    if (value != 32'h11 && value != 32'h5A)
      plan.fail($sformatf("IRQ_ENABLE %08h after a write cut by rst_cfg_n", value));
    check_configuration(map, "after rst_cfg_n in a write");
    wait_cycles(400);

    // Configuration reset during a slice read
    fork
      begin
        axi.read_checked(slice_reg(5, SL_STATUS), value, resp, aborted);
        plan.note($sformatf("read at rst_cfg_n: aborted %0b response %0d", aborted, resp));
      end
      begin
        wait_cycles(4);
        #(period_ns * 0.3);
        rst_cfg_n = 1'b0;
      end
    join
    wait_cycles(40);
    cfg_tick();
    rst_cfg_n = 1'b1;
    axi.write_strobed(REG_IRQ_ENABLE, 32'h0000_0003, 4'hF, resp, aborted);
    if (aborted || resp != RESP_OKAY)
      plan.fail($sformatf("first write after rst_cfg_n release: response %0d aborted %0b",
                          resp, aborted));
    read_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE after the first write");
    check_configuration(map, "after rst_cfg_n in a read");

    // Traffic never stopped
    read_expect(REG_REALIGN_COUNT, 32'h0, "REALIGN_COUNT across rst_cfg_n");
    wait_cycles(600);
  endtask

  task automatic run_reset_cfg();
    tb_map map;
    map = workload_map();
    bring_up(map);
    reset_cfg_sequence(map);
    finish_run();
  endtask

  // Each reset alone in one run: the core reset cases, then the
  // configuration reset cases on the traffic that follows
  task automatic run_resets();
    tb_map map;
    logic [31:0] value;
    reset_core_sequence(map);
    axi.read(REG_REALIGN_COUNT, value);
    reset_cfg_sequence(map);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // instance_stop
  // ---------------------------------------------------------------------------
  task automatic stop_instance(int inst, int length_ns);
    logic [31:0] value;
    plan.note($sformatf("instance %0d stopped for %0d ns", inst, length_ns));
    axi.write(REG_ALARM, 32'hFF);
    axi.read(REG_REALIGN_COUNT, value);
    open_restart();
    line[inst].outage = 1;
    wait_cycles($rtoi(real'(length_ns) / period_ns));
    line[inst].outage = 0;
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    axi.read(REG_REALIGN_COUNT, value);
    if (value == 0)
      plan.fail("REALIGN_COUNT did not count the restart");
    axi.read(REG_ALARM, value);
    if (!value[ALARM_REALIGN])
      plan.fail($sformatf("ALARM.realign not set after the stop, ALARM %08h", value));
    axi.write(REG_ALARM, 32'h1 << ALARM_REALIGN);
    wait_cycles(600);
    check_progress($sformatf("after a %0d ns stop", length_ns));
  endtask

  task automatic run_instance_stop();
    bring_up(workload_map());
    wait_cycles(500);
    stop_instance(3, 1000);
    stop_instance(5, 10000);
    wait_cycles(burst_delay);
    ring_overwrite_probe();
    wait_cycles(300);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // line_mode
  // ---------------------------------------------------------------------------
  task automatic change_line_mode(int instances);
    logic [31:0] value;
    plan.note($sformatf("LINE_CONFIG set to %0d", instances));
    open_restart();
    axi.write(REG_LINE_CONFIG, 32'(instances));
    for (int i = 0; i < NUM_INSTANCES; i++)
      plan.slice_enabled[i] = i < instances;
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    axi.read(REG_DESKEW_STATUS, value);
    if (!value[0] || value[15:8] != 8'((1 << instances) - 1))
      plan.fail($sformatf("DESKEW_STATUS %08h with %0d instances", value, instances));
    read_expect_masked(slice_reg(NUM_INSTANCES - 1, SL_STATUS), 32'h8,
                       (instances == NUM_INSTANCES) ? 32'h8 : 32'h0, "SL_STATUS.enabled of slice 7");
    wait_cycles(600);
    check_progress($sformatf("with %0d instances", instances));
  endtask

  // A forced switch at ODUC4, with lanes 6 and 7 idle and slices 4 to 7
  // disabled, must be passed. It moves channel 7 from lane 5 to lane 6.
  task automatic switch_at_half_line(tb_map map);
    tb_map moved;
    int    mf;
    moved = map.copy();
    for (int i = 0; i < NUM_INSTANCES; i++)
      for (int s = 0; s < NUM_SLOTS; s++)
        if (map.valid[i][s] && map.channel[i][s] == 7)
          moved.assign_slot(i, s, 6, 7);
    moved.build();
    program_map_changes(moved, map);
    commit_map(0);
    read_expect(REG_MAP_OUTSTANDING, 32'h80, "MAP_OUTSTANDING after a commit that moves channel 7");
    wait_early_in_multiframe();
    mf = line[0].mf();
    plan.set_map(moved, mf + 1);
    axi.write(REG_MAP_CONTROL, 32'h2);
    wait_at(mf + 1, 2);
    read_expect(REG_MAP_LAST_MASK, 32'h80, "MAP_LAST_MASK after the switch at ODUC4");
    for (int i = 0; i < NUM_INSTANCES; i++)
      for (int s = 0; s < NUM_SLOTS; s++)
        if (moved.entry(i, s) != map.entry(i, s))
          expect_amap(moved, i, s, "after the switch at ODUC4");
    wait_passed();
    read_expect(REG_MAP_OUTSTANDING, 32'h0, "MAP_OUTSTANDING after the switch at ODUC4");
    wait_lanes_at(longint'(mf + 1) * MF_ROUNDS + 40, 4 * FRAME_WORDS * 2);
  endtask

  task automatic run_line_mode();
    tb_map map;
    map = half_line_map();
    bring_up(map);
    wait_cycles(500);
    change_line_mode(4);
    switch_at_half_line(map);
    change_line_mode(8);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // bonding
  // ---------------------------------------------------------------------------
  task automatic run_bonding();
    tb_map map;
    fabric.enabled = 1;
    map = bonding_map();
    if (map.lanes_of(0) != 2 || map.lanes_of(2) != 3 || map.limit_fault() != "")
      plan.fail($sformatf("bonding map is not as intended: %s", map.limit_fault()));
    bring_up(map);
    wait_cycles(2500);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // crc_errors
  // ---------------------------------------------------------------------------
  task automatic run_crc_errors();
    logic [31:0] value;
    int          m0;
    int          expected;
    tb_map       map;

    fabric.enabled = 1;
    plan.cm_mode  = 1;
    plan.crc_mode = 1;
    plan.crc_channel[1] = 1;
    plan.crc_channel[4] = 1;
    plan.crc_channel[6] = 1;

    // Channel 1 reports on instance 1 and channel 4 on instance 0, so the
    // broken reports reach slices 0, 1 and 7
    map = carrier_map();
    for (int i = 2; i < NUM_INSTANCES; i++)
      map.free_slot(i, 7);
    for (int i = 1; i < NUM_INSTANCES; i++)
      map.free_slot(i, 13);
    map.build();
    expect_carrier(map, 1, 1, 7);
    expect_carrier(map, 4, 0, 13);
    bring_up(map);
    m0 = plan.aligned_mf;
    axi.write(REG_IRQ_ENABLE, 32'h1 << ALARM_CRC_ERROR);

    wait_lanes_at(longint'(m0 + 1) * MF_ROUNDS + 120, 25 * FRAME_WORDS * 2);
    for (int c = 0; c < CHANNELS; c++) begin
      if (map.size[c] == 0)
        continue;
      axi.read(REG_CH_STATUS + 16'(4 * c), value);
      expected = plan.crc_channel[c] ? plan.cm_base[c] : plan.cm_next[c];
      if (plan.cm(c, m0 + 1) != expected)
        plan.fail($sformatf("channel %0d: the plan's Cm is %0d, not %0d", c, plan.cm(c, m0 + 1),
                            expected));
      if (value[9:0] != 10'(expected) || !value[15])
        plan.fail($sformatf("CH_STATUS[%0d] %08h, Cm in use should be %0d", c, value, expected));
    end

    // Counters and alarms
    for (int i = 0; i < NUM_INSTANCES; i++)
      read_expect(slice_reg(i, SL_CRC_ERRORS), 32'(plan.bad_reports[i]),
                  $sformatf("SL_CRC_ERRORS of slice %0d", i));
    read_expect(slice_reg(NUM_INSTANCES - 1, SL_CRC_ERRORS), 32'h0, "SL_CRC_ERRORS after its read");
    read_expect_masked(slice_reg(NUM_INSTANCES - 1, SL_ALARM), 32'h8, 32'h8,
                       "SL_ALARM.crc_error of slice 7");
    read_expect_masked(slice_reg(3, SL_ALARM), 32'h8, 32'h0, "SL_ALARM.crc_error of slice 3");
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_CRC_ERROR, 32'h1 << ALARM_CRC_ERROR,
                       "ALARM.crc_error");
    if (!cfg_irq)
      plan.fail("cfg_irq low with ALARM.crc_error set and enabled");
    axi.write(REG_ALARM, 32'h1 << ALARM_CRC_ERROR);
    axi.write(slice_reg(NUM_INSTANCES - 1, SL_ALARM), 32'h8);
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_CRC_ERROR, 32'h0, "ALARM.crc_error after its clear");
    read_expect_masked(slice_reg(NUM_INSTANCES - 1, SL_ALARM), 32'h8, 32'h0,
                       "SL_ALARM.crc_error after its clear");
    wait_cycles(4);
    if (cfg_irq)
      plan.fail("cfg_irq high after ALARM was cleared");
    restart_cm_sequence();
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // registers
  // ---------------------------------------------------------------------------
  task automatic check_reset_values();
    logic [31:0] first;
    logic [31:0] second;
    read_expect(REG_ID, 32'h5453_4501, "ID");
    read_expect(REG_LINE_CONFIG, 32'd8, "LINE_CONFIG reset value");
    read_expect(REG_DESKEW_STATUS, 32'h0, "DESKEW_STATUS reset value");
    read_expect(REG_ALARM, 32'h0, "ALARM reset value");
    read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    read_expect(REG_MAP_CONTROL, 32'h0, "MAP_CONTROL reads zero");
    read_expect(REG_MAP_STATUS, 32'h0, "MAP_STATUS reset value");
    read_expect(REG_RING_OVERRUNS, 32'h0, "RING_OVERRUNS reset value");
    read_expect(REG_REALIGN_COUNT, 32'h0, "REALIGN_COUNT reset value");
    read_expect(REG_READ_LATENCY, 32'h0, "READ_LATENCY_MAX reset value");
    read_expect(REG_DELIVERY_LATENCY, 32'h0, "DELIVERY_LATENCY_MAX reset value");
    read_expect(REG_RING_LAG, 32'h0, "RING_LAG_MAX reset value");
    read_expect(REG_XBAR_WORDS, 32'h0, "XBAR_WORDS without traffic");
    axi.read(REG_CYCLES, first);
    axi.read(REG_CYCLES, second);
    if (second <= first)
      plan.fail($sformatf("CYCLES does not count: %0d then %0d", first, second));
    for (int c = 0; c < CHANNELS; c += 5) begin
      read_expect(REG_CH_CM_INIT + 16'(4 * c), 32'h0, "CH_CM_INIT reset value");
      read_expect(REG_CH_STATUS + 16'(4 * c), 32'h0, "CH_STATUS reset value");
    end
    for (int k = 0; k < 8; k++) begin
      read_expect(pmap_reg(k, (3 * k) % NUM_SLOTS), 32'h0, "PMAP reset value");
      read_expect(amap_reg(k, (3 * k + 1) % NUM_SLOTS), 32'h0, "AMAP reset value");
    end
    for (int i = 0; i < NUM_INSTANCES; i += 3) begin
      read_expect_masked(slice_reg(i, SL_STATUS), 32'hFFFF_FFF7, 32'h0, "SL_STATUS reset value");
      read_expect(slice_reg(i, SL_ALARM), 32'h0, "SL_ALARM reset value");
      read_expect(slice_reg(i, SL_CRC_ERRORS), 32'h0, "SL_CRC_ERRORS reset value");
      read_expect(slice_reg(i, SL_OOF_COUNT), 32'h0, "SL_OOF_COUNT reset value");
      read_expect(slice_reg(i, SL_DSK_PEAK), 32'h0, "SL_DSK_PEAK reset value");
      read_expect(slice_reg(i, SL_PT), 32'h0, "SL_PT reset value");
      read_expect(slice_reg(i, SL_PMAP + 16'd4 * 7), 32'h0, "SL_PMAP reset value");
      read_expect(slice_reg(i, SL_AMAP + 16'd4 * 7), 32'h0, "SL_AMAP reset value");
      read_expect(slice_reg(i, SL_MSI + 16'd4 * 7), 32'h0, "SL_MSI reset value");
    end
  endtask

  task automatic check_access_rules();
    logic [31:0] value;
    logic [1:0]  resp;
    logic [1:0]  rresp_seen;
    bit          aborted;

    // Read and write
    axi.write(REG_IRQ_ENABLE, 32'h0000_00FF);
    read_expect(REG_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE written");
    axi.write(REG_IRQ_ENABLE, 32'h0);

    // A partial strobe is refused and has no effect
    axi.write_strobed(REG_CH_CM_INIT + 16'd8, 32'h8000_0155, 4'b0111, resp, aborted);
    if (resp != RESP_SLVERR)
      plan.fail($sformatf("write with wstrb 0111 answered %0d", resp));
    read_expect(REG_CH_CM_INIT + 16'd8, 32'h0, "CH_CM_INIT[2] after a refused write");

    // Unmapped addresses
    axi.write_strobed(16'h0300, 32'hFFFF_FFFF, 4'hF, resp, aborted);
    if (resp != RESP_SLVERR)
      plan.fail($sformatf("write to unmapped 0x0300 answered %0d", resp));
    axi.write_strobed(16'h3FFC, 32'hFFFF_FFFF, 4'hF, resp, aborted);
    if (resp != RESP_SLVERR)
      plan.fail($sformatf("write to unmapped 0x3FFC answered %0d", resp));
    axi.read_checked(16'h0044, value, resp, aborted);
    if (resp != RESP_SLVERR || value != 0)
      plan.fail($sformatf("read of unmapped 0x0044: %08h response %0d", value, resp));
    axi.read_checked(16'h0C00, value, resp, aborted);
    if (resp != RESP_SLVERR || value != 0)
      plan.fail($sformatf("read of unmapped 0x0C00: %08h response %0d", value, resp));

    // Channel registers stop at the last channel
    axi.write_strobed(REG_CH_CM_INIT + 16'(4 * CHANNELS), 32'h8000_0155, 4'hF, resp, aborted);
    if (resp != RESP_SLVERR)
      plan.fail($sformatf("write to CH_CM_INIT[%0d] answered %0d", CHANNELS, resp));
    axi.read_checked(REG_CH_CM_INIT + 16'(4 * CHANNELS), value, resp, aborted);
    if (resp != RESP_SLVERR || value != 0)
      plan.fail($sformatf("read of CH_CM_INIT[%0d]: %08h response %0d", CHANNELS, value, resp));
    axi.read_checked(REG_CH_STATUS + 16'(4 * CHANNELS), value, resp, aborted);
    if (resp != RESP_SLVERR || value != 0)
      plan.fail($sformatf("read of CH_STATUS[%0d]: %08h response %0d", CHANNELS, value, resp));
    read_expect(REG_CH_CM_INIT, 32'h0, $sformatf("CH_CM_INIT[0] after a write to CH_CM_INIT[%0d]",
                                                 CHANNELS));

    // Read-only registers ignore writes
    axi.write_strobed(REG_ID, 32'h0, 4'hF, resp, aborted);
    if (resp != RESP_OKAY)
      plan.fail($sformatf("write to ID answered %0d", resp));
    read_expect(REG_ID, 32'h5453_4501, "ID after a write");

    // PMAP reaches the slice copy, and the slice window refuses SL_PMAP
    axi.write(pmap_reg(2, 5), 32'h0000_8305);
    read_expect(slice_reg(2, SL_PMAP + 16'd4 * 5), 32'h0000_8305, "SL_PMAP mirror of PMAP");
    axi.write_strobed(slice_reg(2, SL_PMAP + 16'd4 * 5), 32'h0000_8107, 4'hF, resp, aborted);
    if (resp != RESP_SLVERR)
      plan.fail($sformatf("write to SL_PMAP through the slice window answered %0d", resp));
    read_expect(slice_reg(2, SL_PMAP + 16'd4 * 5), 32'h0000_8305, "SL_PMAP after a refused write");
    read_expect(pmap_reg(2, 5), 32'h0000_8305, "PMAP after a refused SL_PMAP write");
    axi.write(pmap_reg(2, 5), 32'h0);

    // Write and read in one cycle: the write is served first
    axi.write_and_read(REG_CH_CM_INIT + 16'd12, 32'h8000_02A1, REG_CH_CM_INIT + 16'd12,
                       resp, value, rresp_seen);
    if (resp != RESP_OKAY || rresp_seen != RESP_OKAY || value != 32'h8000_02A1)
      plan.fail($sformatf("write and read in one cycle: read %08h, responses %0d %0d",
                          value, resp, rresp_seen));
    axi.write(REG_CH_CM_INIT + 16'd12, 32'h0);
  endtask

  // A PMAP write while the commit check runs ends it with neither
  // pending_ready nor error set, and gives no switch due (interface
  // specification, section 8.1, and Barreleye-TSE specification, section
  // 8.3). The write keeps the entry's value. The check takes about 650
  // cycles, so the verdict that must not come is awaited for 1,000.
  localparam int CHECK_WRITE_DELAYS [3] = '{20, 140, 270};

  task automatic commit_ended_by_write(int delay, int inst, int slot, logic [31:0] entry,
                                       logic [31:0] outstanding, string what);
    logic [31:0] value;
    logic [1:0]  resp;
    bit          aborted;
    axi.write(REG_ALARM, 32'h1 << ALARM_MAP_ERROR);
    axi.write(REG_MAP_CONTROL, 32'h1);
    wait_cycles(delay);
    axi.write_strobed(pmap_reg(inst, slot), entry, 4'hF, resp, aborted);
    if (resp != RESP_OKAY)
      plan.fail($sformatf("PMAP write %0d cycles into the commit check of %s answered %0d",
                          delay, what, resp));
    wait_cycles(1000);
    axi.read(REG_MAP_STATUS, value);
    if (value[MAP_PENDING_READY] || value[MAP_ERROR])
      plan.fail($sformatf("MAP_STATUS %08h after a commit of %s and a PMAP write %0d cycles later: a PMAP write during the commit check ends it with neither pending_ready nor error",
                          value, what, delay));
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_MAP_ERROR, 32'h0,
                       $sformatf("ALARM.map_error after a commit of %s ended by a PMAP write %0d cycles later",
                                 what, delay));
    read_expect(REG_MAP_OUTSTANDING, outstanding,
                $sformatf("MAP_OUTSTANDING after a commit of %s ended by a PMAP write, which gives no switch due",
                          what));
  endtask

  // Commits that break a limit set MAP_STATUS.error and ALARM.map_error. No
  // map is switched here, so the pending copy is written as changes.
  task automatic check_map_limits();
    tb_map crowded;
    tb_map previous;
    logic [31:0] value;

    crowded = new();
    previous = new();
    previous.build();
    for (int k = 0; k < 21; k++)
      crowded.assign_slot(k % NUM_INSTANCES, k / NUM_INSTANCES, 0, 0);
    crowded.build();
    program_map_changes(crowded, previous);
    foreach (CHECK_WRITE_DELAYS[n])
      commit_ended_by_write(CHECK_WRITE_DELAYS[n], 0, 0, crowded.entry(0, 0), 32'h0,
                            "a lane of 21 slots");
    commit_map(1);
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_MAP_ERROR, 32'h1 << ALARM_MAP_ERROR,
                       "ALARM.map_error after a lane of 21 slots");
    axi.write(REG_ALARM, 32'h1 << ALARM_MAP_ERROR);

    previous = crowded.copy();
    crowded.clear();
    for (int k = 0; k <= LANE_CHANNELS; k++)
      crowded.assign_slot(k % NUM_INSTANCES, 10 + k / NUM_INSTANCES, 3, k);
    crowded.build();
    program_map_changes(crowded, previous);
    commit_map(1);
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_MAP_ERROR, 32'h1 << ALARM_MAP_ERROR,
                       $sformatf("ALARM.map_error after a lane of %0d channels", LANE_CHANNELS + 1));
    axi.write(REG_ALARM, 32'h1 << ALARM_MAP_ERROR);

    read_expect_masked(REG_ALARM, 32'h1 << ALARM_MAP_ERROR, 32'h0, "ALARM.map_error after its clear");

    // The same on lane 7, with the highest channels
    previous = crowded.copy();
    crowded.clear();
    for (int k = 0; k <= LANE_CHANNELS; k++)
      crowded.assign_slot(k % NUM_INSTANCES, 10 + k / NUM_INSTANCES, 7, CHANNELS - 1 - k);
    crowded.build();
    program_map_changes(crowded, previous);
    commit_map(1);
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_MAP_ERROR, 32'h1 << ALARM_MAP_ERROR,
                       $sformatf("ALARM.map_error after lane 7 with %0d channels", LANE_CHANNELS + 1));
    axi.write(REG_ALARM, 32'h1 << ALARM_MAP_ERROR);

    // One slot of the last channel. The 5-bit field can't name a channel
    // beyond it at 32 channels, so the range check has no refused case.
    for (int k = 0; k <= LANE_CHANNELS; k++)
      axi.write(pmap_reg(k % NUM_INSTANCES, 10 + k / NUM_INSTANCES), 32'h0);
    axi.write(pmap_reg(4, 9), 32'h0000_8200 | 32'(CHANNELS - 1));
    commit_ended_by_write(100, 4, 9, 32'h0000_8200 | 32'(CHANNELS - 1), 32'h0,
                          $sformatf("a slot of channel %0d", CHANNELS - 1));
    commit_map(0);
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_MAP_ERROR, 32'h0,
                       $sformatf("ALARM.map_error after a slot of channel %0d", CHANNELS - 1));
    read_expect(amap_reg(0, 0), 32'h0, "AMAP after refused commits");
    read_expect(amap_reg(4, 9), 32'h0, "AMAP after a commit without a switch");
    check_mixture_limits();
  endtask

  // A commit is checked against every mixture of the active and the pending
  // map. The active map is set by forces while common reading is stopped,
  // where a force acts at once. Each refused map is legal on its own.
  task automatic check_mixture_limits();
    tb_map last;
    tb_map active;
    tb_map pending;
    string cases [3] = '{"a lane of nine channels over both maps",
                         "a lane of 24 slots over both maps",
                         "a channel that gains and loses slots"};

    last = new();
    last.assign_slot(4, 9, 2, CHANNELS - 1);
    last.build();
    active = new();
    for (int k = 0; k < 5; k++)
      active.assign_slot(k, 12, 3, k);
    for (int k = 0; k < 16; k++)
      active.assign_slot(k % NUM_INSTANCES, 13 + k / NUM_INSTANCES, 0, 5);
    active.assign_slot(0, 16, 3, 0);
    active.build();
    program_map_changes(active, last);
    commit_map(0);
    force_map(active);
    last = active;

    foreach (cases[n]) begin
      pending = active.copy();
      case (n)
        0: for (int k = 0; k < 5; k++)
             pending.assign_slot(k, 12, 3, 10 + k);
        1: begin
          for (int k = 0; k < 4; k++)
            pending.assign_slot(k, 14, 0, 6);
          for (int k = 0; k < 4; k++)
            pending.assign_slot(k, 15, 0, 6);
        end
        default: begin
          pending.free_slot(0, 12);
          pending.assign_slot(5, 12, 3, 0);
        end
      endcase
      pending.build();
      if (pending.limit_fault() != "")
        plan.fail($sformatf("mixture case breaks a limit on its own: %s", pending.limit_fault()));
      program_map_changes(pending, last);
      last = pending;
      commit_map(1);
      read_expect_masked(REG_ALARM, 32'h1 << ALARM_MAP_ERROR, 32'h1 << ALARM_MAP_ERROR,
                         $sformatf("ALARM.map_error after %s", cases[n]));
      axi.write(REG_ALARM, 32'h1 << ALARM_MAP_ERROR);
      read_expect(REG_MAP_OUTSTANDING, 32'h0, $sformatf("MAP_OUTSTANDING after %s", cases[n]));
    end

    // The empty map passes and clears the active copy
    pending = new();
    pending.build();
    program_map_changes(pending, last);

    // An unallocated pending entry with its lane and channel fields set
    // replaces an active owner in the mask as written
    axi.write(pmap_reg(0, 12), 32'h0000_0305);
    axi.write(pmap_reg(0, 16), 32'h0000_0610);
    commit_map(0);
    read_expect(REG_MAP_OUTSTANDING, 32'h0000_003F, "MAP_OUTSTANDING after a commit of the empty map");
    force_map(pending);
    wait_passed();
    read_expect(REG_MAP_OUTSTANDING, 32'h0, "MAP_OUTSTANDING after the switch to the empty map");
    read_expect(amap_reg(0, 12), 32'h0000_0305, "AMAP[12] after a switch to an unallocated entry");
    read_expect(slice_reg(0, SL_AMAP + 16'(4 * 12)), 32'h0000_0305,
                "SL_AMAP[12] of slice 0 after a switch to an unallocated entry");
    read_expect(amap_reg(0, 16), 32'h0000_0610, "AMAP[16] after a switch to an unallocated entry");
    read_expect(slice_reg(0, SL_AMAP + 16'(4 * 16)), 32'h0000_0610,
                "SL_AMAP[16] of slice 0 after a switch to an unallocated entry");
  endtask

  // The access is swept across the Cm report event of slice 7 in steps of
  // one clk_cfg cycle, one report per step. Slice 7 carries eight reports
  // in a multiframe, so the sweep takes the reports of m0 and m0 + 1. The
  // exact cycle of the event is not visible at the ports, so the checks are
  // that no event is lost and that the alarm pattern over the sweep has one
  // edge.
  task automatic sweep_event_races(int m0, tb_map map);
    longint reports [$];
    longint frame;
    longint found;
    longint start;
    logic [31:0] value;
    int     total;
    int     next;
    int     pattern [$];
    int     edges;

    for (int m = m0; m <= m0 + 1; m++)
      for (int f = 0; f < MF_FRAMES; f++)
        if (map.is_carrier(NUM_INSTANCES - 1, f))
          reports.push_back(longint'(m) * MF_FRAMES + f);
    if (reports.size() < 16) begin
      plan.fail($sformatf("sweep map gives slice 7 only %0d reports in two multiframes",
                          reports.size()));
      return;
    end

    next = 0;
    frame = reports[next++];
    wait_frame(NUM_INSTANCES - 1, frame, 6 * FRAME_WORDS);
    axi.read(slice_reg(NUM_INSTANCES - 1, SL_CRC_ERRORS), value);
    while (!jc3_cycle.exists(frame))
      tick();
    total = 0;

    // Find the event by polling in the first report frame
    found = -1;
    while (found < 0 && cycle < jc3_cycle[frame] + 900) begin
      start = cycle;
      axi.read(slice_reg(NUM_INSTANCES - 1, SL_CRC_ERRORS), value);
      total += value;
      if (value != 0)
        found = start - jc3_cycle[frame];
    end
    if (found < 0) begin
      plan.fail($sformatf("no Cm CRC error counted in frame %0d of the sweep", frame % MF_FRAMES));
      return;
    end
    plan.note($sformatf("CRC error counted by a read presented %0d cycles after the report left",
                        found));

    // Clear-on-read counter across the next six events
    for (int step = 0; step < 6; step++) begin
      frame = reports[next++];
      wait_frame(NUM_INSTANCES - 1, frame, 10 * FRAME_WORDS);
      while (!jc3_cycle.exists(frame))
        tick();
      while (cycle < jc3_cycle[frame] + found - 2 * step)
        tick();
      axi.read(slice_reg(NUM_INSTANCES - 1, SL_CRC_ERRORS), value);
      total += value;
      wait_cycles(300);
      axi.read(slice_reg(NUM_INSTANCES - 1, SL_CRC_ERRORS), value);
      total += value;
    end
    wait_cycles(300);
    axi.read(slice_reg(NUM_INSTANCES - 1, SL_CRC_ERRORS), value);
    total += value;
    if (total != 7)
      plan.fail($sformatf("SL_CRC_ERRORS read %0d errors over seven reports, 7 were sent", total));

    // Write-one-to-clear alarm across the next nine events. The event moves
    // by up to 4 cycles against the line from frame to frame, following the
    // deskew read rhythm, so the clear moves by 3 clk_cfg cycles per step to
    // keep the sweep monotonic.
    for (int step = 0; step < 9; step++) begin
      frame = reports[next++];
      wait_frame(NUM_INSTANCES - 1, frame, 10 * FRAME_WORDS);
      while (!jc3_cycle.exists(frame))
        tick();
      while (cycle < jc3_cycle[frame] + found - 24 + 6 * step)
        tick();
      axi.write(REG_ALARM, 32'h1 << ALARM_CRC_ERROR);
      wait_cycles(300);
      axi.read(REG_ALARM, value);
      pattern.push_back(value[ALARM_CRC_ERROR]);
      if (value[ALARM_CRC_ERROR] != cfg_irq)
        plan.fail($sformatf("cfg_irq %0b while ALARM.crc_error is %0b and enabled", cfg_irq,
                            value[ALARM_CRC_ERROR]));
    end
    edges = 0;
    foreach (pattern[k])
      if (k > 0 && pattern[k] != pattern[k - 1])
        edges++;
    plan.note($sformatf("ALARM.crc_error after each clear, clear moving later: %p", pattern));
    if (edges != 1 || pattern[0] != 1)
      plan.fail($sformatf("ALARM.crc_error after clears across the event: %p", pattern));
  endtask

  // The generator sends aligned bytes 16 * n + offset onwards in line word
  // n, so the first byte of a frame sits at byte 16 - offset of a word.
  // Every run moves the frame byte offsets of all instances by 4 times its
  // turn, so that each slice meets every group of the rotator's coarse
  // stage in some run and the runs together use all 16 offsets.
  function automatic int offset_turn(string name);
    case (name)
      "skew_sweep", "instance_stop", "crc_errors", "line_faults": return 1;
      "reset_core", "resize", "line_mode", "resize_lane", "resets": return 2;
      "reset_cfg", "bonding", "resize_errors", "resize_stagger":  return 3;
      default:                                                     return 0;
    endcase
  endfunction

  function automatic int frame_byte_position(int inst);
    return (WORD_BYTES - line_offset[inst]) % WORD_BYTES;
  endfunction

  // PSI is indexed by MFAS, so the MSI is captured once in 256 frames. A
  // jump of the MFAS in frame 2 of m0 + 2, after PSI[41], brings PSI[28] to
  // the first frame of m0 + 3. The five frames that break the lock carry
  // MFAS 10 to 14 in place of 42 to 46, and those PSI bytes are unchanged,
  // so the stored MSI is the same whichever count indexes PSI. The slices
  // take overhead from the deskewed stream, so PSI[28] and PSI[29] are the
  // first bytes taken after the realignment, and both are unchanged.
  task automatic check_psi(bit changed, string when);
    logic [15:0] expected;
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      read_expect(slice_reg(i, SL_PT), 32'(plan.payload_type(i)),
                  $sformatf("SL_PT of slice %0d %s", i, when));
      for (int s = 0; s < NUM_SLOTS; s++) begin
        expected = changed ? plan.msi_after_change(i, s) : plan.msi(i, s);
        read_expect(slice_reg(i, SL_MSI + 16'(4 * s)), 32'(expected),
                    $sformatf("SL_MSI[%0d] of slice %0d %s", s, i, when));
      end
    end
  endtask

  task automatic run_registers();
    tb_map map;
    tb_map next_map;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          aborted;
    int          m0;

    check_reset_values();
    check_access_rules();
    check_map_limits();

    map = carrier_map();
    plan.crc_mode = 2;
    plan.crc_from_frame = 0;
    plan.crc_to_frame = -1;
    m0 = START_MF + 1;
    msi_jump    = longint'(m0 + 2) * MF_FRAMES + 2;
    msi_restart = longint'(m0 + 3) * MF_FRAMES;
    plan.mfas_shift_from = msi_jump;
    plan.mfas_shift      = int'((512 + 28 - msi_restart % 256) % 256);
    plan.msi_change_from = msi_jump;
    bring_up(map);
    if (plan.aligned_mf != m0)
      plan.fail($sformatf("delivery starts at multiframe %0d, the MSI test assumes %0d",
                          plan.aligned_mf, m0));
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_SWITCH_DONE, 32'h1 << ALARM_SWITCH_DONE,
                       "ALARM.switch_done after the forced switch");
    plan.crc_from_frame = longint'(m0) * MF_FRAMES;
    plan.crc_to_frame   = longint'(m0 + 1) * MF_FRAMES + MF_FRAMES - 1;
    axi.write(REG_ALARM, 32'hFF);
    axi.write(REG_IRQ_ENABLE, 32'h1 << ALARM_CRC_ERROR);

    // Status of an aligned block
    axi.read(REG_DESKEW_STATUS, value);
    if (value[0] != 1 || value[15:8] != 8'hFF || value[23:16] != 8'hFF)
      plan.fail($sformatf("DESKEW_STATUS %08h while reading", value));
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      axi.read(slice_reg(i, SL_STATUS), value);
      if (value[3:0] != 4'hF || value[7:4] != 4'(frame_byte_position(i)))
        plan.fail($sformatf("SL_STATUS of slice %0d is %08h, the frame starts at byte %0d of the line word",
                            i, value, frame_byte_position(i)));
    end
    sweep_event_races(m0, map);

    // First capture of the payload type and MSI, PSI[0] to PSI[41]
    wait_frame(0, msi_jump, 8 * FRAME_WORDS);
    open_restart();
    check_psi(0, "after the first capture");
    for (int i = 0; i < NUM_INSTANCES; i++)
      read_expect_masked(slice_reg(i, SL_ALARM), 32'h10, 32'h0,
                         $sformatf("SL_ALARM.msi_changed of slice %0d after the first capture", i));

    // The MFAS jump costs the multiframe lock and one realignment
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    if (plan.epoch_mf != m0 + 3)
      plan.fail($sformatf("delivery restarts at multiframe %0d after the MFAS jump, not %0d",
                          plan.epoch_mf, m0 + 3));

    // Bytes taken again unchanged must not count as a change. The read
    // comes before the deskewed row 3 of frame 2, which holds PSI[30].
    wait_frame(0, msi_restart + 2, 8 * FRAME_WORDS);
    wait_cycles(500);
    for (int i = 0; i < NUM_INSTANCES; i++)
      read_expect_masked(slice_reg(i, SL_ALARM), 32'h10, 32'h0,
                         $sformatf("SL_ALARM.msi_changed of slice %0d after PSI[28] and PSI[29] came again",
                                   i));

    // Every instance then sends one changed MSI byte
    wait_frame(0, msi_restart + 4, 8 * FRAME_WORDS);
    wait_cycles(400);
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      read_expect_masked(slice_reg(i, SL_ALARM), 32'h10, 32'h10,
                         $sformatf("SL_ALARM.msi_changed of slice %0d after PSI[%0d] changed", i,
                                   plan.msi_changed_index(i)));
      axi.write(slice_reg(i, SL_ALARM), 32'h10);
      read_expect_masked(slice_reg(i, SL_ALARM), 32'h10, 32'h0,
                         $sformatf("SL_ALARM.msi_changed of slice %0d after its clear", i));
    end
    check_psi(1, "after one byte changed");

    // PMAP refused while a forced switch of its channel waits for the
    // boundary. The map frees slot 11 of instance 6 from channel 3, and the
    // force is written early in a multiframe, so it switches at its end.
    next_map = map.copy();
    next_map.free_slot(6, 11);
    next_map.build();
    program_map_changes(next_map, map);
    commit_map(0);
    read_expect(REG_MAP_OUTSTANDING, 32'h8, "MAP_OUTSTANDING after a commit that frees a slot of channel 3");
    wait_early_in_multiframe();
    plan.set_map(next_map, line[0].mf() + 1);
    axi.write(REG_MAP_CONTROL, 32'h2);
    axi.read(REG_MAP_STATUS, value);
    if (!value[MAP_SWITCH_PENDING])
      plan.fail($sformatf("MAP_STATUS %08h after force while reading", value));
    axi.write_strobed(pmap_reg(6, 11), 32'h0000_8000, 4'hF, resp, aborted);
    if (resp != RESP_SLVERR)
      plan.fail($sformatf("PMAP write with a switch outstanding answered %0d", resp));
    read_expect(pmap_reg(6, 11), 32'h0, "PMAP after a refused write");
    commit_waiting_ended_by_write();
    finish_run();
  endtask

  // A commit while a switch is pending waits for the strobe, and a PMAP
  // write in that wait ends it without a verdict (Barreleye-TSE
  // specification, section 8.3). Slot 14 of instance 0 passes from channel
  // 5 to channel 6 on lane 5, which then needs 21 slots, so the check would
  // fail.
  task automatic commit_waiting_ended_by_write();
    logic [31:0] value;
    logic [1:0]  resp;
    bit          aborted;
    longint      write_cycle;
    int          polls;

    axi.write(REG_ALARM, 32'h1 << ALARM_MAP_ERROR);
    axi.write(pmap_reg(0, 14), 32'h0000_8506);
    axi.write(REG_MAP_CONTROL, 32'h1);
    wait_cycles(100);
    axi.write_strobed(pmap_reg(0, 14), 32'h0000_8506, 4'hF, resp, aborted);
    if (resp != RESP_OKAY)
      plan.fail($sformatf("PMAP write while a commit waits for the strobe answered %0d", resp));
    write_cycle = cycle;
    axi.read(REG_MAP_STATUS, value);
    if (!value[MAP_SWITCH_PENDING])
      plan.fail($sformatf("MAP_STATUS %08h: the forced switch was made before the PMAP write that should end the waiting commit",
                          value));
    polls = 0;
    do begin
      wait_cycles(200);
      axi.read(REG_MAP_STATUS, value);
      polls++;
    end while (value[MAP_SWITCH_PENDING] && polls < 150);
    plan.note($sformatf("PMAP write at cycle %0d, strobe seen at %0d", write_cycle, cycle));
    wait_cycles(1000);
    axi.read(REG_MAP_STATUS, value);
    if (value[MAP_SWITCH_PENDING] || value[MAP_PENDING_READY] || value[MAP_ERROR])
      plan.fail($sformatf("MAP_STATUS %08h after the strobe: a commit that waited for it and was ended by a PMAP write gives neither pending_ready nor error",
                          value));
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_MAP_ERROR, 32'h0,
                       "ALARM.map_error after a waiting commit ended by a PMAP write");
    wait_passed();
    read_expect(REG_MAP_OUTSTANDING, 32'h0,
                "MAP_OUTSTANDING after a waiting commit ended by a PMAP write, which gives no switch due");
  endtask

  // ---------------------------------------------------------------------------
  // Resize helpers
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  RAMP_RP          = 8'h08;
  localparam logic [7:0]  RAMP_BWR         = 8'h18;
  localparam logic [31:0] BIT_RESIZE_ERROR = 32'h1 << ALARM_RESIZE_ERROR;
  localparam logic [31:0] BIT_SWITCH_DONE  = 32'h1 << ALARM_SWITCH_DONE;
  localparam logic [31:0] BIT_RESIZE_DONE  = 32'h1 << ALARM_RESIZE_DONE;
  localparam int          OBSERVE_DELAY    = 150;
  localparam int          INVALID_TPID     = CHANNELS;

  // Channel state codes of CH_STATUS[19:16]
  localparam int IDLE       = 0;
  localparam int INC_ADD    = 1;
  localparam int INC_READY  = 2;
  localparam int INC_ARMED  = 3;
  localparam int INC_WAIT   = 4;
  localparam int INC_RAMP   = 5;
  localparam int DEC_RAMP   = 6;
  localparam int DEC_WAIT   = 7;
  localparam int DEC_REMOVE = 8;
  localparam int DEC_READY  = 9;
  localparam int DEC_ARMED  = 10;

  // Channel l on lane l in blocks of client order. Slots in the skip list
  // stay free.
  function automatic tb_map block_map(int size, int skip_inst [$], int skip_slot [$]);
    tb_map map;
    int    lane_number;
    int    used;
    bit    skipped;
    map = new();
    lane_number = 0;
    used = 0;
    for (int s = 0; s < NUM_SLOTS; s++)
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        skipped = 0;
        foreach (skip_inst[k])
          if (skip_inst[k] == i && skip_slot[k] == s)
            skipped = 1;
        if (skipped)
          continue;
        if (used == size) begin
          lane_number++;
          used = 0;
        end
        if (lane_number < NUM_LANES) begin
          map.assign_slot(i, s, lane_number, lane_number);
          used++;
        end
      end
    map.build();
    return map;
  endfunction

  function automatic void expect_carrier(tb_map map, int channel_number, int inst, int slot);
    if (map.carrier_inst[channel_number] != inst || map.carrier_slot[channel_number] != slot)
      plan.fail($sformatf("test map: Cm slot of channel %0d is slot %0d of instance %0d, not %0d of %0d",
                          channel_number, map.carrier_slot[channel_number],
                          map.carrier_inst[channel_number], slot, inst));
  endfunction

  function automatic void send_control(int mf, int inst, int slot, logic [1:0] control, int tpid,
                                       logic [7:0] ramp);
    plan.resize_oh[plan.oh_key(inst, slot, mf)] = {control, 6'(tpid), ramp};
  endfunction

  // RP and BWR_IND go on every slot of the channel, CTRL IDLE
  function automatic void send_ramp(int mf, tb_map map, int channel_number, logic [7:0] ramp);
    for (int i = 0; i < NUM_INSTANCES; i++)
      for (int s = 0; s < NUM_SLOTS; s++)
        if (map.valid[i][s] && map.channel[i][s] == channel_number)
          send_control(mf, i, s, CTRL_IDLE, 0, ramp);
  endfunction

  task automatic expect_state(int channel_number, int state, string when);
    logic [31:0] value;
    axi.read(REG_CH_STATUS + 16'(4 * channel_number), value);
    if (value[19:16] != 4'(state))
      plan.fail($sformatf("%s: CH_STATUS[%0d] %08h, state %0d expected", when, channel_number,
                          value, state));
  endtask

  task automatic expect_alarm(logic [31:0] mask, logic [31:0] expected, string when);
    read_expect_masked(REG_ALARM, mask, expected, $sformatf("ALARM %s", when));
  endtask

  task automatic expect_amap(tb_map map, int inst, int slot, string when);
    read_expect(amap_reg(inst, slot), map.entry(inst, slot),
                $sformatf("AMAP[%0d] %s", 32 * inst + slot, when));
  endtask

  // Checks are made just after frame f of multiframe mf starts on line 0,
  // which leads the deskewed stream by less than 150 cycles. A report of
  // frame f is processed after row 3 of f is read, so it shows from frame
  // f + 2 and does not yet show at frame f.
  task automatic wait_at(int mf, int frame_in_mf);
    longint target;
    longint late;
    target = longint'(mf) * MF_FRAMES + frame_in_mf;
    late   = line[0].position - target * FRAME_WORDS;
    if (late > FRAME_WORDS / 4)
      plan.fail($sformatf("check for multiframe %0d frame %0d came %0d words late", mf,
                          frame_in_mf, late));
    if (late < 0)
      wait_frame(0, target, int'((-late / FRAME_WORDS + 2) * FRAME_WORDS * 2));
    wait_cycles(OBSERVE_DELAY);
  endtask

  // Line 0 leads the deskewed stream by less than 150 cycles, so a force
  // written in frames 2 to 14 of line 0 switches at the end of that
  // multiframe.
  task automatic wait_early_in_multiframe();
    longint frame;
    frame = line[0].frame();
    if (frame % MF_FRAMES < 2)
      wait_frame(0, frame - frame % MF_FRAMES + 2, 4 * FRAME_WORDS * 2);
    else if (frame % MF_FRAMES > 14)
      wait_frame(0, frame - frame % MF_FRAMES + MF_FRAMES + 2, 10 * FRAME_WORDS * 2);
  endtask

  task automatic wait_pending_ready();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      wait_cycles(8);
      axi.read(REG_MAP_STATUS, status);
      polls++;
    end while (!status[MAP_PENDING_READY] && polls < 60);
    if (!status[MAP_PENDING_READY])
      plan.fail($sformatf("MAP_STATUS.pending_ready not set after a commit, MAP_STATUS %08h", status));
  endtask

  task automatic wait_passed();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      axi.read(REG_MAP_STATUS, status);
      polls++;
    end while (!status[MAP_PASSED] && polls < 100);
    if (!status[MAP_PASSED])
      plan.fail($sformatf("MAP_STATUS.passed not set, MAP_STATUS %08h", status));
  endtask

  // Brings the block up on map with the pending map already committed, so
  // that the first multiframe after alignment, START_MF + 1, can carry
  // resize overhead. The plan must be set before the streams start.
  task automatic bring_up_pending(tb_map map, tb_map pending);
    start_lines(START_MF, line_skew);
    configure(map);
    axi.write(REG_IRQ_ENABLE, 32'h0);
    program_map(pending);
    commit_map(0);
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    if (plan.aligned_mf != START_MF + 1)
      plan.fail($sformatf("delivery starts at multiframe %0d, the resize plan assumes %0d",
                          plan.aligned_mf, START_MF + 1));
    axi.write(REG_ALARM, 32'hFF);
  endtask

  // ---------------------------------------------------------------------------
  // resize
  // ---------------------------------------------------------------------------
  // Near full load: channel l on lane l, in blocks of client order, with
  // lanes 1 and 2 one and two slots short and slot 4 of instances 5 and 6
  // free for the increases.
  function automatic tb_map resize_base_map();
    tb_map map;
    int    sizes [NUM_LANES] = '{20, 19, 18, 20, 20, 20, 20, 20};
    int    lane_number;
    int    used;
    map = new();
    lane_number = 0;
    used = 0;
    for (int s = 0; s < NUM_SLOTS; s++)
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        if (s == 4 && (i == 5 || i == 6))
          continue;
        if (used == sizes[lane_number]) begin
          lane_number++;
          used = 0;
        end
        if (lane_number < NUM_LANES) begin
          map.assign_slot(i, s, lane_number, lane_number);
          used++;
        end
      end
    map.build();
    return map;
  endfunction

  // Channels 1 and 2 gain slot 4 of instances 5 and 6, and channel 6 gives
  // up slot 15 of instances 0 and 1, ahead of its Cm slot (17, instance 2).
  // One pending map holds all three, and the transmitter sends their NORM in
  // one multiframe, so one switch serves them. The same map moves slot 0 of
  // instance 0 from lane 0 to lane 2, which a force of channel 0 joins to
  // that switch, and a common full-rate burst before the switch makes the
  // lanes lag, so that lane 0 must still deliver the old words of that slot
  // after the switch.
  task automatic run_resize();
    tb_map       old_map;
    tb_map       new_map;
    tb_map       next_map;
    logic [31:0] value;
    int          m0;
    int          lag;
    int          grow [2] = '{1, 2};
    int          shrink;

    fabric.enabled = 1;
    shrink  = 6;
    m0      = START_MF + 1;
    old_map = resize_base_map();
    new_map = old_map.copy();
    new_map.assign_slot(5, 4, 1, grow[0]);
    new_map.assign_slot(6, 4, 2, grow[1]);
    new_map.assign_slot(0, 0, 2, 0);
    new_map.free_slot(0, 15);
    new_map.free_slot(1, 15);
    new_map.build();
    if (new_map.limit_fault() != "")
      plan.fail($sformatf("resize map breaks a limit: %s", new_map.limit_fault()));
    expect_carrier(new_map, grow[0], 0, 5);
    expect_carrier(new_map, grow[1], 2, 7);
    expect_carrier(old_map, shrink, 2, 17);
    expect_carrier(new_map, shrink, 2, 17);

    // Decrease of channel 6: ramp down, ramp ended, REMOVE, NORM
    send_ramp(m0, old_map, shrink, RAMP_BWR);
    plan.cm_override[plan.key(shrink, m0 + 1)] = plan.cm_base[shrink] - 31;
    for (int m = m0 + 1; m <= m0 + 3; m++)
      send_ramp(m, old_map, shrink, RAMP_RP);
    for (int i = 0; i < 2; i++) begin
      send_control(m0 + 2, i, 15, CTRL_REMOVE, shrink, RAMP_RP);
      send_control(m0 + 3, i, 15, CTRL_NORM, shrink, RAMP_RP);
    end

    // Increase of channels 1 and 2: ADD twice, NORM, ramp up
    foreach (grow[g]) begin
      for (int m = m0 + 1; m <= m0 + 3; m++)
        send_ramp(m, old_map, grow[g], RAMP_RP);
      send_control(m0 + 1, 5 + g, 4, CTRL_ADD, grow[g], RAMP_RP);
      send_control(m0 + 2, 5 + g, 4, CTRL_ADD, grow[g], RAMP_RP);
      send_control(m0 + 3, 5 + g, 4, CTRL_NORM, grow[g], RAMP_RP);
      send_ramp(m0 + 4, new_map, grow[g], RAMP_BWR);
      plan.cm_override[plan.key(grow[g], m0 + 5)] = plan.cm_base[grow[g]] + 3 + g;
    end

    // Stray ramps after the switch, with no map committed. Channel 0 has no
    // changed slot. Channel 1 is X4: the pending copy still holds the map
    // without its added slot, so its stray ramp looks like a decrease.
    send_ramp(m0 + 4, new_map, 0, RAMP_BWR);
    send_ramp(m0 + 6, new_map, grow[0], RAMP_BWR);

    plan.set_map(old_map, 0);
    plan.set_map(new_map, m0 + 4);
    plan.start_cm(START_MF);
    bring_up_pending(old_map, new_map);

    // Ramp down, then ADD
    wait_at(m0, 19);
    expect_state(shrink, DEC_RAMP, "ramp down sent");
    expect_state(grow[0], IDLE, "before ADD");
    wait_at(m0 + 1, 6);
    expect_state(grow[0], INC_ADD, "ADD sent");
    expect_state(grow[1], INC_ADD, "ADD sent");
    expect_state(shrink, DEC_RAMP, "ramp down still sent");
    wait_at(m0 + 1, 19);
    expect_state(shrink, DEC_WAIT, "ramp ended");

    // REMOVE, then NORM on every changed channel
    wait_at(m0 + 2, 2);
    expect_state(grow[0], INC_READY, "ADD seen for a multiframe");
    expect_state(grow[1], INC_READY, "ADD seen for a multiframe");
    expect_state(shrink, DEC_WAIT, "before REMOVE");
    wait_at(m0 + 2, 17);
    expect_state(shrink, DEC_REMOVE, "REMOVE sent");
    wait_at(m0 + 3, 2);
    expect_state(shrink, DEC_READY, "REMOVE seen for a multiframe");
    expect_state(grow[0], INC_READY, "ADD seen for two multiframes");
    wait_at(m0 + 3, 6);
    expect_state(grow[0], INC_ARMED, "NORM sent");
    expect_state(grow[1], INC_ARMED, "NORM sent");

    // Channel 0's lane move is no resize, so a force limited to channel 0
    // takes it, and the resize decision at the end of the multiframe joins
    // the forced switch
    axi.write(REG_MAP_FORCE_MASK, 32'h1);
    axi.write(REG_MAP_CONTROL, 32'h2);
    read_expect_masked(REG_MAP_STATUS, 32'h1 << MAP_SWITCH_PENDING, 32'h1 << MAP_SWITCH_PENDING,
                       "MAP_STATUS.switch_pending after the force of channel 0");
    wait_at(m0 + 3, 17);
    expect_state(shrink, DEC_ARMED, "NORM sent");
    expect_amap(old_map, 5, 4, "before the switch");
    expect_amap(old_map, 0, 15, "before the switch");
    expect_alarm(BIT_RESIZE_ERROR | BIT_SWITCH_DONE, 32'h0, "before the switch");
    sample_figures_quiet();

    // This burst is far beyond the framer bound of the interface
    // specification, section 4.5, because a burst within it leaves a lag of
    // under one round. It runs across the boundary, so that rounds 940 to
    // 951 of the ring are read after round 0 of the next multiframe is
    // written.
    // The lag register is read directly around the burst, so the run's lag
    // figure leaves it out.
    wait_at(m0 + 3, 19);
    watch_boundary(m0 + 4);
    fork
      begin
        for (int i = 0; i < NUM_INSTANCES; i++)
          line[i].full_rate = 1;
        wait_cycles(resize_burst);
        for (int i = 0; i < NUM_INSTANCES; i++)
          line[i].full_rate = 0;
      end
      begin
        wait_lanes_at(longint'(m0 + 4) * MF_ROUNDS - 12, 2 * FRAME_WORDS * 2);
        axi.read(REG_RING_LAG, value);
        wait_lanes_at(longint'(m0 + 4) * MF_ROUNDS, 2 * FRAME_WORDS * 2);
        axi.read(REG_RING_LAG, value);
        lag = int'(value);
      end
    join

    // One switch for all three channels
    wait_at(m0 + 4, 1);
    axi.read(REG_RING_LAG, value);
    plan.note($sformatf("RING_LAG_MAX %0d after the lanes crossed the boundary", value));
    report_boundary_lag(lag);
    if (lag < 5 || lag >= RING_DEPTH)
      plan.fail($sformatf("the lanes lagged %0d rounds while crossing the switch", lag));
    sample_figures_quiet();
    expect_alarm(BIT_RESIZE_ERROR | BIT_SWITCH_DONE | BIT_RESIZE_DONE,
                 BIT_SWITCH_DONE | BIT_RESIZE_DONE, "after the switch");
    axi.write(REG_ALARM, BIT_SWITCH_DONE | BIT_RESIZE_DONE);
    read_expect_masked(REG_MAP_STATUS, 32'h1 << MAP_PENDING_READY, 32'h0,
                       "MAP_STATUS.pending_ready after the switch");
    expect_state(shrink, IDLE, "decrease switched");
    expect_state(grow[0], INC_WAIT, "increase switched");
    expect_state(grow[1], INC_WAIT, "increase switched");
    expect_amap(new_map, 5, 4, "after the switch");
    expect_amap(new_map, 6, 4, "after the switch");
    expect_amap(new_map, 0, 0, "after the switch");
    expect_amap(new_map, 0, 15, "after the switch");
    expect_amap(new_map, 1, 15, "after the switch");
    read_expect(REG_MAP_LAST_MASK, 32'h47, "MAP_LAST_MASK after the joined switch");
    axi.write(REG_MAP_FORCE_MASK, 32'hFFFF_FFFF);

    // A force without a committed map is ignored
    axi.write(REG_MAP_CONTROL, 32'h2);
    read_expect_masked(REG_MAP_STATUS, 32'h1 << MAP_SWITCH_PENDING, 32'h0,
                       "MAP_STATUS.switch_pending after a force with pending_ready low");

    // Stray ramp on channel 0
    wait_at(m0 + 4, 4);
    expect_alarm(BIT_RESIZE_ERROR, BIT_RESIZE_ERROR, "after a stray BWR_IND on channel 0");
    axi.write(REG_ALARM, BIT_RESIZE_ERROR);
    expect_state(0, IDLE, "stray BWR_IND");
    expect_state(grow[0], INC_WAIT, "after a stray BWR_IND on another channel");

    // A switch leaves the pending copy as written. The next map moves slot
    // 0 of instance 0 back to lane 0, written as a change once the lanes
    // have passed, and is not committed, so pending_ready stays low for X4.
    next_map = new_map.copy();
    next_map.assign_slot(0, 0, 0, 0);
    next_map.build();
    for (int i = 0; i < NUM_INSTANCES; i++)
      for (int s = 0; s < NUM_SLOTS; s++)
        if (new_map.entry(i, s) != old_map.entry(i, s))
          read_expect(pmap_reg(i, s), new_map.entry(i, s),
                      $sformatf("PMAP[%0d] after the switch", 32 * i + s));
    wait_passed();
    read_expect(REG_MAP_OUTSTANDING, 32'h0, "MAP_OUTSTANDING after the lanes passed the switch");
    program_map_changes(next_map, new_map);

    // PMAP writes leave INC_WAIT and INC_RAMP alone
    wait_at(m0 + 4, 9);
    expect_state(grow[0], INC_RAMP, "ramp up sent");
    expect_state(grow[1], INC_RAMP, "ramp up sent");
    expect_alarm(BIT_RESIZE_ERROR, 32'h0, "after PMAP writes during the ramp");

    // No switch at the next boundary from the ignored force
    wait_at(m0 + 5, 1);
    expect_alarm(BIT_SWITCH_DONE, 32'h0, "a multiframe after the ignored force");
    expect_amap(new_map, 0, 0, "a multiframe after the ignored force");

    // Each increase completes at its own Cm slot
    wait_at(m0 + 5, 7);
    expect_alarm(BIT_RESIZE_DONE, BIT_RESIZE_DONE, "after the ramp of channel 1");
    axi.write(REG_ALARM, BIT_RESIZE_DONE);
    expect_state(grow[0], IDLE, "ramp ended");
    expect_state(grow[1], INC_RAMP, "ramp ending after its Cm slot");
    wait_at(m0 + 5, 9);
    expect_alarm(BIT_RESIZE_DONE | BIT_RESIZE_ERROR, BIT_RESIZE_DONE, "after the ramp of channel 2");
    axi.write(REG_ALARM, BIT_RESIZE_DONE);
    expect_state(grow[1], IDLE, "ramp ended");
    foreach (grow[g]) begin
      axi.read(REG_CH_STATUS + 16'(4 * grow[g]), value);
      if (value[9:0] != 10'(plan.cm(grow[g], m0 + 5)))
        plan.fail($sformatf("CH_STATUS[%0d] %08h after the ramp, Cm %0d expected", grow[g], value,
                            plan.cm(grow[g], m0 + 5)));
    end
    axi.read(REG_CH_STATUS + 16'(4 * shrink), value);
    if (value[9:0] != 10'(plan.cm(shrink, m0 + 5)))
      plan.fail($sformatf("CH_STATUS[%0d] %08h after the decrease, Cm %0d expected", shrink, value,
                          plan.cm(shrink, m0 + 5)));

    // X4: stray ramp on channel 1 in IDLE, without a new commit
    wait_at(m0 + 6, 7);
    expect_alarm(BIT_RESIZE_ERROR | BIT_SWITCH_DONE, BIT_RESIZE_ERROR, "X4, stray BWR_IND on channel 1");
    expect_state(grow[0], IDLE, "X4, stray BWR_IND");
    read_expect_masked(REG_MAP_STATUS, 32'h1 << MAP_PENDING_READY, 32'h0,
                       "MAP_STATUS.pending_ready with PMAP written and not committed");
    expect_amap(new_map, 5, 4, "X4, stray BWR_IND");
    wait_lanes_at(longint'(m0 + 6) * MF_ROUNDS + 20, 4 * FRAME_WORDS * 2);
    finish_run();
  endtask


  // ---------------------------------------------------------------------------
  // resize_lane
  // ---------------------------------------------------------------------------
  // Channels in blocks of client order: channel 0 on lanes 0 and 1 (20 and
  // 4 slots), channel 1 also on lane 1, channel 3 alone on lane 3, and
  // channels 4 and 5 on lane 4. Lanes 5 and 6 take channels 6 and 7.
  // A 30-slot channel 0 on lanes 0 and 1, a 45-slot channel 2 on lanes 2 to
  // 4, and unequal channels sharing lanes 1, 4 and 6, in blocks of client
  // order. Slot 17 of instance 3 and slot 16 of instance 5 stay free for
  // the increases, after the Cm slots of channels 0 and 3.
  function automatic tb_map lane_base_map();
    tb_map map;
    int    sizes   [11] = '{20, 10, 8, 20, 20, 5, 12, 20, 6, 12, 13};
    int    owner   [11] = '{0, 0, 1, 2, 2, 2, 4, 3, 5, 6, 7};
    int    lane_of [11] = '{0, 1, 1, 2, 3, 4, 4, 5, 6, 6, 7};
    int    next;
    map = new();
    next = 0;
    foreach (sizes[b])
      for (int n = 0; n < sizes[b]; n++) begin
        while (next == 16 * NUM_INSTANCES + 5 || next == 17 * NUM_INSTANCES + 3)
          next++;
        map.assign_slot(next % NUM_INSTANCES, next / NUM_INSTANCES, lane_of[b], owner[b]);
        next++;
      end
    map.build();
    return map;
  endfunction

  function automatic int channel_size(tb_map map, int channel_number);
    int count = 0;
    for (int i = 0; i < NUM_INSTANCES; i++)
      for (int s = 0; s < NUM_SLOTS; s++)
        if (map.valid[i][s] && map.channel[i][s] == channel_number)
          count++;
    return count;
  endfunction

  // One pending map increases channel 0 by a slot on lane 1 and channel 3
  // by a slot on lane 6, so lane 6 gains channel 3 at the switch while it
  // already carries two channels. The same map moves channel 5 from lane 6
  // to lane 7 by a force that joins the same switch. Both added slots come
  // after the old Cm slots, so each
  // channel's Cm slot moves, and the Cm of both channels changes in the
  // multiframes on both sides of the switch.
  task automatic run_resize_lane();
    tb_map       old_map;
    tb_map       new_map;
    logic [31:0] value;
    logic        version_before;
    int          m0;
    int          grow [2] = '{0, 3};
    int          added_inst [2] = '{3, 5};
    int          added_slot [2] = '{17, 16};
    int          added_lane [2] = '{1, 6};
    int          moved_inst;
    int          moved_slot;

    fabric.enabled = 1;
    m0      = START_MF + 1;
    old_map = lane_base_map();
    new_map = old_map.copy();
    foreach (grow[g])
      new_map.assign_slot(added_inst[g], added_slot[g], added_lane[g], grow[g]);
    for (int i = 0; i < NUM_INSTANCES; i++)
      for (int s = 0; s < NUM_SLOTS; s++)
        if (old_map.valid[i][s] && old_map.channel[i][s] == 5) begin
          new_map.assign_slot(i, s, 7, 5);
          moved_inst = i;
          moved_slot = s;
        end
    new_map.build();
    if (old_map.limit_fault() != "" || new_map.limit_fault() != "")
      plan.fail($sformatf("lane map breaks a limit: %s%s", old_map.limit_fault(),
                          new_map.limit_fault()));
    if (channel_size(old_map, 0) != 30 || old_map.lanes_of(0) != 2
        || channel_size(old_map, 2) != 45 || old_map.lanes_of(2) != 3
        || old_map.lanes_of(3) != 1 || new_map.lanes_of(3) != 2
        || old_map.lane_inst[6].size() != 18 || new_map.lane_inst[7].size() != 19)
      plan.fail("lane map is not as intended");
    expect_carrier(new_map, 0, added_inst[0], added_slot[0]);
    expect_carrier(new_map, 3, added_inst[1], added_slot[1]);

    // Increases: ADD in m0, NORM in m0 + 1, ramp from m0 + 3
    foreach (grow[g]) begin
      for (int m = m0; m <= m0 + 1; m++)
        send_ramp(m, old_map, grow[g], RAMP_RP);
      send_control(m0, added_inst[g], added_slot[g], CTRL_ADD, grow[g], RAMP_RP);
      send_control(m0 + 1, added_inst[g], added_slot[g], CTRL_NORM, grow[g], RAMP_RP);
      send_ramp(m0 + 2, new_map, grow[g], RAMP_RP);
      send_ramp(m0 + 3, new_map, grow[g], RAMP_BWR);
      for (int m = m0 + 1; m <= m0 + 3; m++)
        plan.cm_override[plan.key(grow[g], m)] = plan.cm_base[grow[g]] - 9 + 5 * (m - m0) + g;
    end

    plan.set_map(old_map, 0);
    plan.set_map(new_map, m0 + 2);
    plan.start_cm(START_MF);
    bring_up_pending(old_map, new_map);

    wait_at(m0 + 1, 2);
    expect_state(grow[0], INC_READY, "ADD seen for a multiframe");
    expect_state(grow[1], INC_READY, "ADD seen for a multiframe");
    axi.read(REG_MAP_STATUS, value);
    version_before = value[MAP_VERSION];

    // Channel 5's lane move by a force of channel 5 alone, which the
    // resize decision at the end of the multiframe joins
    axi.write(REG_MAP_FORCE_MASK, 32'h1 << 5);
    axi.write(REG_MAP_CONTROL, 32'h2);
    wait_at(m0 + 1, 19);
    expect_state(grow[0], INC_ARMED, "NORM sent");
    expect_state(grow[1], INC_ARMED, "NORM sent");

    wait_at(m0 + 2, 1);
    expect_alarm(BIT_RESIZE_ERROR | BIT_SWITCH_DONE, BIT_SWITCH_DONE, "after the switch");
    expect_amap(new_map, added_inst[0], added_slot[0], "after the switch");
    expect_amap(new_map, added_inst[1], added_slot[1], "after the switch");
    expect_amap(new_map, moved_inst, moved_slot, "after the lane move");
    read_expect(REG_MAP_LAST_MASK, 32'h29, "MAP_LAST_MASK after the joined switch");
    axi.read(REG_MAP_STATUS, value);
    if (value[MAP_VERSION] == version_before)
      plan.fail($sformatf("MAP_STATUS %08h: version did not toggle at the switch", value));
    expect_state(grow[0], INC_WAIT, "switched");
    expect_state(grow[1], INC_WAIT, "switched");
    wait_lanes_at(longint'(m0 + 2) * MF_ROUNDS + 60, 25 * FRAME_WORDS * 2);
    for (int m = m0 + 1; m <= m0 + 2; m++)
      foreach (grow[g])
        if (plan.cm(grow[g], m) == plan.cm(grow[g], m - 1))
          plan.fail($sformatf("channel %0d: no Cm change at multiframe %0d", grow[g], m));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // resize_stagger
  // ---------------------------------------------------------------------------
  // Channels in blocks of client order (index 8 * slot + instance). Index 30
  // stays free for channel 1, which gains it on lane 2 ahead of its Cm slot.
  // Channels 20 to 23 share lanes 4 and 5, and channel 30 holds lane 7 alone.
  localparam int STAGGER_A = 20;
  localparam int STAGGER_B = 21;
  localparam int STAGGER_C = 22;
  localparam int STAGGER_D = 23;
  localparam int STAGGER_E = 30;
  localparam int STAGGER_F = 31;

  // Wait from frame 19 of m0 + 2 to the commit, so that the decision of B
  // and channel 2 comes 300 to 550 cycles after it
  localparam int COMMIT_LEAD = 500;

  // Wait from frame 19 of m0 + 1 to a commit that the decision of channel
  // 1 and D stops about 300 cycles later
  localparam int WAIT_COMMIT_LEAD = 600;

  function automatic tb_map stagger_base_map();
    tb_map map;
    int    sizes   [11] = '{20, 10, 8, 17, 20, 10, 5, 6, 4, 12, 5};
    int    owner   [11] = '{0, 1, 1, 2, 3, STAGGER_A, STAGGER_B, STAGGER_C, STAGGER_D,
                            STAGGER_E, STAGGER_F};
    int    lane_of [11] = '{0, 1, 1, 2, 3, 4, 5, 5, 5, 6, 6};
    int    next;
    map = new();
    next = 0;
    foreach (sizes[b]) begin
      if (b == 2)
        next++;
      for (int n = 0; n < sizes[b]; n++) begin
        map.assign_slot(next % NUM_INSTANCES, next / NUM_INSTANCES, lane_of[b], owner[b]);
        next++;
      end
    end
    for (int n = 0; n < 3; n++) begin
      map.assign_slot(next % NUM_INSTANCES, next / NUM_INSTANCES, 7, STAGGER_E);
      next++;
    end
    map.build();
    return map;
  endfunction

  // One pending map changes seven channels, each switched at its own
  // boundary:
  //
  //   end of m0      force of A and E: A gives up slot X, and E leaves lane
  //                  7, which then carries no channel
  //   end of m0 + 1  resize of channel 1, which gains a slot on lane 2 with
  //                  a new Cm from m0 + 2, and of D, which joins slot Y
  //                  while C still holds it, so Y is left unallocated
  //   end of m0 + 2  resize of B, which joins X, free since A's switch,
  //                  and of channel 2 on lane 2, a multiframe after channel
  //                  1, within the mixture bound
  //
  // The far end is modelled by the receiver's active map, so the lanes
  // show that map at every boundary. C never switches.
  task automatic run_resize_stagger();
    tb_map       base_map;
    tb_map       pending_map;
    tb_map       after [3];
    logic [CHANNELS-1:0] masks [3];
    int          conflicts;
    int          m0;
    logic [31:0] value;
    logic [1:0]  resp;
    bit          aborted;
    int          x_inst;
    int          x_slot;
    int          y_inst;
    int          y_slot;
    int          a1_inst;
    int          a1_slot;
    int          a2_inst;
    int          a2_slot;
    int          free_inst;
    int          free_slot;
    longint      commit_cycle;
    longint      write_cycle;
    int          polls;

    fabric.enabled = 1;
    m0        = START_MF + 1;
    a1_inst   = 30 % NUM_INSTANCES;
    a1_slot   = 30 / NUM_INSTANCES;
    x_inst    = 80 % NUM_INSTANCES;
    x_slot    = 80 / NUM_INSTANCES;
    y_inst    = 93 % NUM_INSTANCES;
    y_slot    = 93 / NUM_INSTANCES;
    a2_inst   = 121 % NUM_INSTANCES;
    a2_slot   = 121 / NUM_INSTANCES;
    free_inst = 130 % NUM_INSTANCES;
    free_slot = 130 / NUM_INSTANCES;

    base_map    = stagger_base_map();
    pending_map = base_map.copy();
    pending_map.assign_slot(a1_inst, a1_slot, 2, 1);
    pending_map.assign_slot(a2_inst, a2_slot, 2, 2);
    pending_map.assign_slot(x_inst, x_slot, 5, STAGGER_B);
    pending_map.assign_slot(y_inst, y_slot, 5, STAGGER_D);
    for (int n = 118; n <= 120; n++)
      pending_map.free_slot(n % NUM_INSTANCES, n / NUM_INSTANCES);
    pending_map.build();
    if (base_map.limit_fault() != "" || pending_map.limit_fault() != "")
      plan.fail($sformatf("stagger map breaks a limit: %s%s", base_map.limit_fault(),
                          pending_map.limit_fault()));
    if (base_map.lane_inst[7].size() != 3 || base_map.lanes_of(STAGGER_E) != 2
        || base_map.channel[x_inst][x_slot] != STAGGER_A
        || base_map.channel[y_inst][y_slot] != STAGGER_C || base_map.valid[a1_inst][a1_slot])
      plan.fail("stagger map is not as intended");
    expect_carrier(base_map, 1, 6, 4);
    expect_carrier(pending_map, 1, 6, 4);
    expect_carrier(pending_map, 2, a2_inst, a2_slot);
    if (base_map.changed(pending_map) != (32'h6 | (32'h1 << STAGGER_A) | (32'h1 << STAGGER_B)
                                          | (32'h1 << STAGGER_C) | (32'h1 << STAGGER_D)
                                          | (32'h1 << STAGGER_E)))
      plan.fail($sformatf("stagger map changes channels %08h", base_map.changed(pending_map)));

    masks[0] = (32'h1 << STAGGER_A) | (32'h1 << STAGGER_E);
    masks[1] = 32'h2 | (32'h1 << STAGGER_D);
    masks[2] = (32'h1 << STAGGER_B) | 32'h4;
    after[0] = base_map.switched(pending_map, masks[0], conflicts);
    for (int k = 1; k < 3; k++) begin
      after[k] = after[k - 1].switched(pending_map, masks[k], conflicts);
      if (conflicts != (k == 1 ? 1 : 0))
        plan.fail($sformatf("stagger switch %0d has %0d conflicts", k, conflicts));
    end
    if (after[0].lane_inst[7].size() != 0 || after[0].valid[x_inst][x_slot]
        || after[1].valid[y_inst][y_slot] || after[1].lanes_of(1) != 2)
      plan.fail("stagger switches are not as intended");

    // The resized channels hold RP 1 on their slots to the end, because
    // their ramps are not run
    plan.set_map(base_map, 0);
    for (int k = 0; k < 3; k++)
      plan.set_map(after[k], m0 + 1 + k);
    for (int m = m0; m <= m0 + 3; m++) begin
      send_ramp(m, plan.map_at(m), 1, RAMP_RP);
      send_ramp(m, plan.map_at(m), 2, RAMP_RP);
      send_ramp(m, plan.map_at(m), STAGGER_D, RAMP_RP);
      if (m > m0)
        send_ramp(m, plan.map_at(m), STAGGER_B, RAMP_RP);
    end
    plan.cm_override[plan.key(1, m0 + 2)] = plan.cm_base[1] - 7;

    // Channel 1: ADD, NORM. Channel 2: two multiframes of ADD, then NORM.
    // D joins Y in the multiframe after ADD, and B joins X once A has left
    // it.
    send_control(m0, a1_inst, a1_slot, CTRL_ADD, 1, RAMP_RP);
    send_control(m0 + 1, a1_inst, a1_slot, CTRL_NORM, 1, RAMP_RP);
    for (int m = m0; m <= m0 + 1; m++)
      send_control(m, a2_inst, a2_slot, CTRL_ADD, 2, RAMP_RP);
    send_control(m0 + 2, a2_inst, a2_slot, CTRL_NORM, 2, RAMP_RP);
    send_control(m0, y_inst, y_slot, CTRL_ADD, STAGGER_D, RAMP_RP);
    send_control(m0 + 1, y_inst, y_slot, CTRL_NORM, STAGGER_D, RAMP_RP);
    send_control(m0 + 1, x_inst, x_slot, CTRL_ADD, STAGGER_B, RAMP_RP);
    send_control(m0 + 2, x_inst, x_slot, CTRL_NORM, STAGGER_B, RAMP_RP);
    plan.start_cm(START_MF);
    bring_up_pending(base_map, pending_map);
    read_expect(REG_MAP_OUTSTANDING, base_map.changed(pending_map), "MAP_OUTSTANDING after the commit");

    // A and E by a force limited to them
    axi.write(REG_MAP_FORCE_MASK, masks[0]);
    axi.write(REG_MAP_CONTROL, 32'h2);
    read_expect_masked(REG_MAP_STATUS, 32'h1 << MAP_SWITCH_PENDING, 32'h1 << MAP_SWITCH_PENDING,
                       "MAP_STATUS.switch_pending after the force of A and E");
    wait_at(m0 + 1, 2);
    expect_alarm(32'h1FF & ~(32'h1 << ALARM_REALIGN), BIT_SWITCH_DONE, "after the force of A and E");
    axi.write(REG_ALARM, 32'h1FF);
    axi.write(REG_MAP_FORCE_MASK, 32'hFFFF_FFFF);
    read_expect(REG_MAP_LAST_MASK, masks[0], "MAP_LAST_MASK after the force of A and E");
    expect_amap(after[0], x_inst, x_slot, "slot X after A's switch");
    expect_amap(after[0], 0, 15, "lane 7 after E's switch");
    wait_passed();
    read_expect(REG_MAP_OUTSTANDING, base_map.changed(pending_map) & ~masks[0],
                "MAP_OUTSTANDING after the lanes passed the force, lane 7 idle");
    expect_state(1, INC_READY, "channel 1 ADD seen");
    expect_state(STAGGER_D, INC_READY, "D ADD seen");

    // Channel 1 and D
    wait_at(m0 + 1, 19);
    expect_state(1, INC_ARMED, "channel 1 NORM sent");
    expect_state(STAGGER_D, INC_ARMED, "D NORM sent");
    expect_state(STAGGER_B, INC_ADD, "B ADD sent on X");
    expect_state(2, INC_READY, "channel 2 still sends ADD");

    // A commit of the pending map, which would pass, is stopped by the
    // decision of channel 1 and D and waits for the strobe. A PMAP write
    // of a free entry in that wait ends it, so no verdict may follow.
    wait_cycles(WAIT_COMMIT_LEAD);
    axi.write(REG_MAP_CONTROL, 32'h1);
    commit_cycle = cycle;
    polls = 0;
    do begin
      axi.read(REG_MAP_STATUS, value);
      polls++;
    end while (!value[MAP_SWITCH_PENDING] && polls < 200);
    if (!value[MAP_SWITCH_PENDING] || cycle - commit_cycle < 100 || cycle - commit_cycle > 600)
      plan.fail($sformatf("the decision of channel 1 and D came %0d cycles after the commit, not within the check",
                          cycle - commit_cycle));
    axi.write_strobed(pmap_reg(free_inst, free_slot), 32'h0, 4'hF, resp, aborted);
    if (resp != RESP_OKAY)
      plan.fail($sformatf("PMAP write of a free entry while a commit waits for the strobe answered %0d", resp));
    write_cycle = cycle;
    axi.read(REG_MAP_STATUS, value);
    if (!value[MAP_SWITCH_PENDING])
      plan.fail($sformatf("MAP_STATUS %08h: the switch of channel 1 and D was made before the PMAP write",
                          value));
    plan.note($sformatf("commit answered at cycle %0d, PMAP write at %0d while the switch of channel 1 and D waits",
                        commit_cycle, write_cycle));

    wait_at(m0 + 2, 2);
    axi.read(REG_MAP_STATUS, value);
    if (value[MAP_PENDING_READY] || value[MAP_ERROR])
      plan.fail($sformatf("MAP_STATUS %08h after the switch of channel 1 and D: a commit that waited for the strobe and was ended by a PMAP write gives neither pending_ready nor error",
                          value));
    expect_alarm(32'h1FF, BIT_SWITCH_DONE | (32'h1 << ALARM_SWITCH_ERROR),
                 "after the switch of channel 1 and D");
    axi.write(REG_ALARM, 32'h1FF);
    read_expect_masked(REG_MAP_STATUS, 32'h1 << MAP_SWITCH_ERROR, 32'h1 << MAP_SWITCH_ERROR,
                       "MAP_STATUS.switch_error after D joined a slot that C holds");
    read_expect(REG_MAP_LAST_MASK, masks[1], "MAP_LAST_MASK after the switch of channel 1 and D");
    expect_amap(after[1], a1_inst, a1_slot, "slot added to channel 1 on lane 2");
    expect_amap(after[1], y_inst, y_slot, "slot Y after D's switch");
    expect_amap(after[1], a2_inst, a2_slot, "channel 2 not yet switched");
    expect_state(1, INC_WAIT, "channel 1 switched");
    expect_state(STAGGER_D, INC_WAIT, "D switched");
    expect_state(STAGGER_B, INC_READY, "B ADD seen");

    // Rewrites: refused for channel 2, which is in its exchange, and
    // accepted for a channel with no switch outstanding
    axi.write_strobed(pmap_reg(a2_inst, a2_slot), 32'h0, 4'hF, resp, aborted);
    if (resp != RESP_SLVERR)
      plan.fail($sformatf("PMAP write to an entry of channel 2 in its exchange answered %0d", resp));
    read_expect(pmap_reg(a2_inst, a2_slot), pending_map.entry(a2_inst, a2_slot),
                "PMAP of channel 2 after a refused write");
    axi.write_strobed(pmap_reg(free_inst, free_slot), 32'h0000_8719, 4'hF, resp, aborted);
    if (resp != RESP_OKAY)
      plan.fail($sformatf("PMAP write for channel 25, with no switch outstanding, answered %0d", resp));
    read_expect(pmap_reg(free_inst, free_slot), 32'h0000_8719, "PMAP after an accepted write");
    wait_passed();
    read_expect(REG_MAP_OUTSTANDING, (32'h1 << STAGGER_B) | (32'h1 << STAGGER_C) | 32'h4,
                "MAP_OUTSTANDING after the lanes passed the switch of channel 1 and D");

    // B joins X, and channel 2 switches a multiframe after channel 1
    wait_at(m0 + 2, 19);
    expect_state(STAGGER_B, INC_ARMED, "B NORM sent");
    expect_state(2, INC_ARMED, "channel 2 NORM sent");

    // The pending copy now gives channel 25 a slot on lane 7. Its commit is
    // ended by a PMAP write of the same value, and the decision of B and
    // channel 2 falls where the check would still run, so neither
    // pending_ready nor error may follow the switch.
    wait_cycles(COMMIT_LEAD);
    axi.write(REG_MAP_CONTROL, 32'h1);
    commit_cycle = cycle;
    wait_cycles(20);
    axi.write_strobed(pmap_reg(free_inst, free_slot), 32'h0000_8719, 4'hF, resp, aborted);
    if (resp != RESP_OKAY)
      plan.fail($sformatf("PMAP write for channel 25 during the commit check answered %0d", resp));
    write_cycle = cycle;
    polls = 0;
    do begin
      axi.read(REG_MAP_STATUS, value);
      polls++;
    end while (!value[MAP_SWITCH_PENDING] && polls < 200);
    plan.note($sformatf("commit answered at cycle %0d, PMAP write at %0d, switch_pending seen at %0d",
                        commit_cycle, write_cycle, cycle));
    if (!value[MAP_SWITCH_PENDING] || cycle - commit_cycle < 300 || cycle - commit_cycle > 600)
      plan.fail($sformatf("the decision of B and channel 2 came %0d cycles after the commit, not within the check",
                          cycle - commit_cycle));
    wait_at(m0 + 3, 2);
    axi.read(REG_MAP_STATUS, value);
    if (value[MAP_PENDING_READY] || value[MAP_ERROR])
      plan.fail($sformatf("MAP_STATUS %08h after the switch of B and channel 2: a commit ended by a PMAP write gives neither pending_ready nor error until the next commit",
                          value));
    read_expect_masked(REG_MAP_OUTSTANDING, 32'h1 << 25, 32'h0,
                       "MAP_OUTSTANDING of channel 25, whose commit a PMAP write ended");
    axi.write(pmap_reg(free_inst, free_slot), 32'h0);
    expect_alarm(32'h1FF, BIT_SWITCH_DONE, "after the switch of B and channel 2");
    read_expect(REG_MAP_LAST_MASK, masks[2], "MAP_LAST_MASK after the switch of B and channel 2");
    expect_amap(after[2], x_inst, x_slot, "slot X after B's switch");
    expect_amap(after[2], a2_inst, a2_slot, "slot added to channel 2");
    expect_state(STAGGER_B, INC_WAIT, "B switched");
    expect_state(2, INC_WAIT, "channel 2 switched");
    axi.read(REG_CH_STATUS + 16'(4 * 1), value);
    if (value[9:0] != 10'(plan.cm(1, m0 + 2)))
      plan.fail($sformatf("CH_STATUS[1] %08h, Cm %0d expected", value, plan.cm(1, m0 + 2)));
    wait_lanes_at(longint'(m0 + 3) * MF_ROUNDS + 60, 25 * FRAME_WORDS * 2);
    wait_passed();
    read_expect(REG_MAP_OUTSTANDING, 32'h1 << STAGGER_C, "MAP_OUTSTANDING at the end, C never switched");
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // resize_errors
  // ---------------------------------------------------------------------------
  // Channel l on lane l, 18 slots each, with seven slots free for additions.
  // One pending map holds every case below:
  //
  //   channel 1  X1, REMOVE of slot 3 in the multiframe after the ramp down
  //   channel 3  X2, NORM a multiframe before that of channel 2, switched
  //   channel 2  X2, NORM a multiframe after that of channel 3, switched
  //   channel 5  X3, takes slot 4 of instance 0 from channel 1, which has
  //              not switched, so the slot is left unallocated
  //   channel 6  X5, NORM on one of its two added slots
  //   channel 7  REMOVE on its added slot in INC_READY
  //   channel 0  NORM with TPID 32 on its added slot in INC_READY
  //   channel 4  ADD on one of its two added slots, then NORM on both
  function automatic tb_map error_base_map();
    return block_map(18, '{7, 7, 6, 7, 7, 7, 4}, '{7, 8, 11, 11, 13, 15, 17});
  endfunction

  task automatic run_resize_errors();
    tb_map       base_map;
    tb_map       pending_map;
    tb_map       first_switch;
    tb_map       second_switch;
    int          conflicts;
    logic [31:0] value;
    int          m0;
    int          added_inst [8] = '{7, 7, 6, 7, 7, 7, 4, 7};
    int          added_slot [8] = '{7, 8, 11, 11, 13, 15, 17, 18};
    int          added_to [8]   = '{3, 2, 6, 6, 7, 0, 4, 4};

    fabric.enabled = 1;
    m0       = START_MF + 1;
    base_map = error_base_map();
    pending_map = base_map.copy();
    foreach (added_inst[k])
      pending_map.assign_slot(added_inst[k], added_slot[k], added_to[k], added_to[k]);
    pending_map.assign_slot(0, 4, 5, 5);
    pending_map.free_slot(0, 3);
    pending_map.free_slot(1, 3);
    pending_map.build();
    if (pending_map.limit_fault() != "")
      plan.fail($sformatf("error map breaks a limit: %s", pending_map.limit_fault()));
    expect_carrier(base_map, 1, 3, 4);
    expect_carrier(base_map, 4, 3, 11);
    if (base_map.valid[4][17] || base_map.valid[7][18] || !base_map.valid[6][18])
      plan.fail("error map: slot 17 of instance 4 and slot 18 of instance 7 should be free");

    // Channels 3 and 5 switch at the end of m0 + 1, and channel 2 at the
    // end of m0 + 2
    first_switch  = base_map.switched(pending_map, 32'h28, conflicts);
    if (conflicts != 1)
      plan.fail($sformatf("error map: %0d conflicts at the first switch, 1 intended", conflicts));
    second_switch = first_switch.switched(pending_map, 32'h4, conflicts);

    // Every channel that gains slots carries RP 1 from the first
    // multiframe, and the switched ones hold it in INC_WAIT
    for (int m = m0; m <= m0 + 3; m++) begin
      foreach (added_to[k])
        send_ramp(m, (m < m0 + 2) ? base_map : ((m < m0 + 3) ? first_switch : second_switch),
                  added_to[k], RAMP_RP);
      send_ramp(m, (m < m0 + 2) ? base_map : ((m < m0 + 3) ? first_switch : second_switch),
                5, RAMP_RP);
    end

    // X1: ramp down, then REMOVE at once
    send_ramp(m0, base_map, 1, RAMP_BWR);
    plan.cm_override[plan.key(1, m0 + 1)] = plan.cm_base[1] - 20;
    send_ramp(m0 + 1, base_map, 1, RAMP_RP);
    send_ramp(m0 + 2, base_map, 1, RAMP_RP);
    send_control(m0 + 1, 0, 3, CTRL_REMOVE, 1, RAMP_RP);
    send_control(m0 + 1, 1, 3, CTRL_REMOVE, 1, RAMP_RP);

    // ADD on every added slot, except slot 18 of instance 7 for channel 4
    foreach (added_inst[k])
      if (k != 7)
        send_control(m0, added_inst[k], added_slot[k], CTRL_ADD, added_to[k], RAMP_RP);
    send_control(m0, 0, 4, CTRL_ADD, 5, RAMP_RP);

    // Second multiframe
    send_control(m0 + 1, 7, 7, CTRL_NORM, 3, RAMP_RP);
    send_control(m0 + 1, 7, 8, CTRL_ADD, 2, RAMP_RP);
    send_control(m0 + 1, 0, 4, CTRL_NORM, 5, RAMP_RP);
    send_control(m0 + 1, 6, 11, CTRL_NORM, 6, RAMP_RP);
    send_control(m0 + 1, 7, 11, CTRL_IDLE, 0, RAMP_RP);
    send_control(m0 + 1, 7, 13, CTRL_REMOVE, 7, RAMP_RP);
    send_control(m0 + 1, 7, 15, CTRL_NORM, INVALID_TPID, RAMP_RP);
    send_control(m0 + 1, 4, 17, CTRL_NORM, 4, RAMP_RP);
    send_control(m0 + 1, 7, 18, CTRL_NORM, 4, RAMP_RP);

    // Third multiframe
    send_control(m0 + 2, 7, 8, CTRL_NORM, 2, RAMP_RP);

    plan.set_map(base_map, 0);
    plan.set_map(first_switch, m0 + 2);
    plan.set_map(second_switch, m0 + 3);
    plan.start_cm(START_MF);
    start_lines(START_MF, line_skew);

    // A force written while the commit is still being checked is ignored,
    // even with common reading stopped, where a force acts at once.
    program_cm_init();
    program_map(base_map);
    axi.write(REG_MAP_CONTROL, 32'h1);
    axi.write(REG_MAP_CONTROL, 32'h2);
    axi.read(REG_MAP_STATUS, value);
    if (value[MAP_PENDING_READY])
      plan.fail($sformatf("MAP_STATUS %08h two accesses after a commit, so the force probe shows nothing",
                          value));
    wait_pending_ready();
    expect_amap(active_map, 3, 9, "after a force written before pending_ready");
    expect_alarm(BIT_SWITCH_DONE, 32'h0, "after a force written before pending_ready");
    force_map(base_map);
    active_map = base_map;
    read_expect_masked(REG_DESKEW_STATUS, 32'h1, 32'h0, "DESKEW_STATUS.reading after the force probe");
    axi.write(REG_IRQ_ENABLE, 32'h0);
    program_map(pending_map);
    commit_map(0);
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    if (plan.aligned_mf != m0)
      plan.fail($sformatf("delivery starts at multiframe %0d, the resize plan assumes %0d",
                          plan.aligned_mf, m0));
    axi.write(REG_ALARM, 32'hFF);

    // First multiframe: ramp down and ADD
    wait_at(m0, 17);
    expect_alarm(BIT_RESIZE_ERROR, 32'h0, "after ramp down and ADD");
    expect_state(1, DEC_RAMP, "ramp down sent");
    foreach (added_to[k])
      if (added_to[k] != 4)
        expect_state(added_to[k], INC_ADD, "ADD sent");
    expect_state(5, INC_ADD, "ADD sent on a slot of channel 1");

    // ADD on one of the two slots added to channel 4
    wait_at(m0, 19);
    expect_alarm(BIT_RESIZE_ERROR, 32'h0, "after ADD on one slot of channel 4");
    expect_state(4, INC_ADD, "ADD on one of two added slots");

    // Second multiframe
    wait_at(m0 + 1, 2);
    foreach (added_to[k])
      if (added_to[k] != 4)
        expect_state(added_to[k], INC_READY, "ADD seen for a multiframe");
    expect_state(5, INC_READY, "ADD seen for a multiframe");
    expect_state(1, DEC_RAMP, "before REMOVE");
    expect_state(4, IDLE, "ADD missing on one added slot");
    expect_alarm(BIT_RESIZE_ERROR, BIT_RESIZE_ERROR, "ADD missing on one slot of channel 4");
    axi.write(REG_ALARM, BIT_RESIZE_ERROR);

    wait_at(m0 + 1, 5);
    expect_alarm(BIT_RESIZE_ERROR, BIT_RESIZE_ERROR, "X1, REMOVE in DEC_RAMP");
    axi.write(REG_ALARM, BIT_RESIZE_ERROR);
    expect_state(1, IDLE, "X1, REMOVE in DEC_RAMP");
    read_expect_masked(REG_MAP_STATUS, 32'h1 << MAP_PENDING_READY, 32'h1 << MAP_PENDING_READY,
                       "MAP_STATUS.pending_ready after a resize error");

    wait_at(m0 + 1, 13);
    expect_alarm(BIT_RESIZE_ERROR, 32'h0, "after legal NORM, ADD and partial NORM");
    expect_state(3, INC_ARMED, "X2, first NORM");
    expect_state(2, INC_READY, "X2, ADD again");
    expect_state(5, INC_ARMED, "X3, NORM");
    expect_state(6, INC_READY, "X5, NORM on one of two slots");
    expect_state(7, INC_READY, "before REMOVE on an added slot");
    expect_state(0, INC_READY, "before an invalid TPID");

    wait_at(m0 + 1, 15);
    expect_alarm(BIT_RESIZE_ERROR, BIT_RESIZE_ERROR, "REMOVE in INC_READY");
    axi.write(REG_ALARM, BIT_RESIZE_ERROR);
    expect_state(7, IDLE, "REMOVE in INC_READY");
    expect_state(0, INC_READY, "before an invalid TPID");

    wait_at(m0 + 1, 17);
    expect_alarm(BIT_RESIZE_ERROR, BIT_RESIZE_ERROR, "invalid TPID on a slot added to channel 0");
    axi.write(REG_ALARM, BIT_RESIZE_ERROR);
    expect_state(0, IDLE, "invalid TPID on its added slot");

    // NORM of channel 4 after its refused ADD
    wait_at(m0 + 1, 19);
    expect_alarm(BIT_RESIZE_ERROR, BIT_RESIZE_ERROR, "NORM on channel 4 in IDLE");
    axi.write(REG_ALARM, BIT_RESIZE_ERROR);
    expect_state(4, IDLE, "NORM after a refused ADD");

    // Second boundary: X5 fails its marks, channels 3 and 5 switch, and
    // channel 5's join of the slot that channel 1 still holds is refused
    wait_at(m0 + 2, 2);
    expect_alarm(BIT_RESIZE_ERROR | BIT_SWITCH_DONE | (32'h1 << ALARM_SWITCH_ERROR),
                 BIT_RESIZE_ERROR | BIT_SWITCH_DONE | (32'h1 << ALARM_SWITCH_ERROR),
                 "after the second boundary");
    axi.write(REG_ALARM, BIT_RESIZE_ERROR | BIT_SWITCH_DONE | (32'h1 << ALARM_SWITCH_ERROR));
    read_expect_masked(REG_MAP_STATUS, 32'h1 << MAP_SWITCH_ERROR, 32'h1 << MAP_SWITCH_ERROR,
                       "MAP_STATUS.switch_error after X3");
    read_expect(REG_MAP_LAST_MASK, 32'h28, "MAP_LAST_MASK after the switch of channels 3 and 5");
    expect_state(6, IDLE, "X5, NORM on one of two slots");
    expect_state(3, INC_WAIT, "X2, first NORM switched");
    expect_state(5, INC_WAIT, "X3, switched");
    expect_state(4, IDLE, "NORM after a refused ADD");
    expect_state(2, INC_READY, "X2, ADD again");
    expect_amap(first_switch, 7, 7, "X2, slot added to channel 3");
    expect_amap(base_map, 7, 8, "X2, channel 2 not yet switched");
    expect_amap(first_switch, 0, 4, "X3, slot taken from channel 1");

    // Third boundary: channel 2 switches alone
    wait_at(m0 + 2, 10);
    expect_alarm(BIT_RESIZE_ERROR, 32'h0, "after the late NORM");
    expect_state(2, INC_ARMED, "X2, late NORM");
    wait_at(m0 + 3, 2);
    expect_alarm(BIT_RESIZE_ERROR | BIT_SWITCH_DONE | (32'h1 << ALARM_SWITCH_ERROR), BIT_SWITCH_DONE,
                 "after the third boundary");
    read_expect(REG_MAP_LAST_MASK, 32'h4, "MAP_LAST_MASK after the switch of channel 2");
    expect_state(2, INC_WAIT, "X2, second NORM switched");
    foreach (added_inst[k])
      expect_amap(second_switch, added_inst[k], added_slot[k], "at the end");
    expect_amap(second_switch, 0, 4, "at the end");
    expect_amap(base_map, 0, 3, "at the end");
    expect_amap(base_map, 1, 3, "at the end");

    // Channels whose exchanges failed keep their switches due
    wait_passed();
    read_expect(REG_MAP_OUTSTANDING, 32'hD3, "MAP_OUTSTANDING of the failed exchanges");
    wait_lanes_at(longint'(m0 + 3) * MF_ROUNDS + 20, 4 * FRAME_WORDS * 2);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // line_faults
  // ---------------------------------------------------------------------------
  // Block map shifted by one slot, so that the Cm slots of channels 0, 2, 4
  // and 6 lie on instance 4 and the others on instances 0 and 7.
  function automatic tb_map fault_map();
    return block_map(NUM_SLOTS, '{0}, '{0});
  endfunction

  // Reads SL_STATUS of every slice while line 0 is at least 400 cycles into
  // frame, which is before row 4 of that frame reaches any slice.
  task automatic expect_lock(longint frame, logic [2:0] expected, string when);
    logic [31:0] value;
    wait_frame(0, frame, 40 * FRAME_WORDS);
    wait_cycles(400);
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      axi.read(slice_reg(i, SL_STATUS), value);
      if (value[2:0] != expected || !value[3])
        plan.fail($sformatf("%s: SL_STATUS of slice %0d is %08h, lock bits %03b expected", when, i,
                            value, expected));
    end
    if (line[NUM_INSTANCES - 1].position % FRAME_WORDS >= 3 * ROW_WORDS)
      plan.fail($sformatf("%s: lock checks ended after row 4 of frame %0d", when, frame));
  endtask

  task automatic clear_slice_alarms();
    for (int i = 0; i < NUM_INSTANCES; i++)
      axi.write(slice_reg(i, SL_ALARM), 32'h1F);
  endtask

  task automatic expect_slice_alarms(logic [31:0] expected, string when);
    for (int i = 0; i < NUM_INSTANCES; i++)
      read_expect_masked(slice_reg(i, SL_ALARM), 32'hF, expected,
                         $sformatf("SL_ALARM of slice %0d %s", i, when));
  endtask

  task automatic expect_oof_count(int expected, string when);
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      read_expect(slice_reg(i, SL_OOF_COUNT), 32'(expected),
                  $sformatf("SL_OOF_COUNT of slice %0d %s", i, when));
      read_expect(slice_reg(i, SL_OOF_COUNT), 32'h0,
                  $sformatf("SL_OOF_COUNT of slice %0d read again %s", i, when));
    end
  endtask

  task automatic run_line_faults();
    tb_map       map;
    logic [31:0] value;
    longint      q;
    longint      r;
    longint      s;
    longint      p;
    int          crc_expected [NUM_INSTANCES];
    longint      crc_last;
    int          polls;

    map = fault_map();
    for (int c = 0; c < NUM_LANES; c += 2)
      expect_carrier(map, c, 4, (5 * c) / 2 + 2);
    bring_up(map);
    axi.read(REG_REALIGN_COUNT, value);
    expect_oof_count(0, "after alignment");
    clear_slice_alarms();
    axi.write(REG_ALARM, 32'hFF);

    // Faults that must not cost the lock: four of each, and CRC errors on
    // every slice, each on slots that carry no Cm. They come first, in the
    // first multiframe, so that the losses of lock below start at OMFI 12.
    p = line[0].frame() + 2;
    crc_last = p;
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      crc_expected[i] = 0;
      for (longint f = p; f < p + 4; f++)
        plan.add_fault(i, f, FAULT_FAS | FAULT_MFAS | FAULT_OMFI);
      for (longint f = p; crc_expected[i] <= i % 4; f++)
        if (!map.is_carrier(i, int'(f % MF_FRAMES))) begin
          plan.add_fault(i, f, FAULT_CRC);
          crc_expected[i]++;
          if (f > crc_last)
            crc_last = f;
        end
    end
    axi.read(REG_REALIGN_COUNT, value);
    clear_slice_alarms();
    for (int i = 0; i < NUM_INSTANCES; i++)
      axi.read(slice_reg(i, SL_CRC_ERRORS), value);
    expect_lock(p + 3, 3'b111, "after four frames without FAS and four bad MFAS");
    expect_lock(p + 4, 3'b111, "after four bad OMFI");
    wait_frame(0, crc_last + 2, 8 * FRAME_WORDS);
    read_expect(REG_REALIGN_COUNT, 32'h0, "REALIGN_COUNT after four faults of each kind");
    expect_oof_count(0, "after four frames without FAS");
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      read_expect(slice_reg(i, SL_CRC_ERRORS), 32'(crc_expected[i]),
                  $sformatf("SL_CRC_ERRORS of slice %0d", i));
      read_expect(slice_reg(i, SL_CRC_ERRORS), 32'h0,
                  $sformatf("SL_CRC_ERRORS of slice %0d read again", i));
    end
    expect_slice_alarms(32'h8, "after four faults of each kind and CRC errors");
    clear_slice_alarms();

    // Loss of frame and both multiframe locks, with one realignment. The
    // MFAS lock takes three samples after the frame returns, and the bad
    // MFAS start in the next frame, so a miss count carried over from the
    // hunt would lose the lock early.
    open_restart();
    q = line[0].frame() + 2;
    while (q % MF_FRAMES != MF_FRAMES - 8)
      q++;
    r = q + 11;
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      for (longint f = q; f < q + 7; f++)
        plan.add_fault(i, f, FAULT_FAS);
      plan.add_fault(i, q + 8, FAULT_MFAS);
      plan.add_fault(i, q + 9, FAULT_OMFI);
      for (longint f = r; f < r + 5; f++)
        plan.add_fault(i, f, FAULT_MFAS);
    end
    expect_lock(q + 3, 3'b111, "after four frames without FAS");
    expect_lock(q + 5, 3'b000, "after five frames without FAS");
    expect_lock(q + 10, 3'b011, "one bad MFAS after the FAS returned");
    expect_lock(q + 11, 3'b011, "OMFI 0 then a bad OMFI");
    expect_lock(q + 13, 3'b111, "two good OMFI and three bad MFAS");
    expect_oof_count(1, "after one loss of frame");
    expect_slice_alarms(32'h3, "after a loss of frame");
    clear_slice_alarms();

    expect_lock(r + 3, 3'b111, "after four bad MFAS");
    expect_lock(r + 5, 3'b101, "after five bad MFAS");
    expect_slice_alarms(32'h2, "after five bad MFAS");
    clear_slice_alarms();

    s = r + 7;
    for (int i = 0; i < NUM_INSTANCES; i++)
      for (longint f = s; f < s + 5; f++)
        plan.add_fault(i, f, FAULT_OMFI);
    expect_lock(s + 4, 3'b111, "after four bad OMFI");
    expect_lock(s + 5, 3'b011, "after five bad OMFI");
    expect_slice_alarms(32'h2, "after five bad OMFI");
    clear_slice_alarms();
    expect_oof_count(0, "after multiframe losses alone");

    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    axi.read(REG_REALIGN_COUNT, value);
    if (value == 0)
      plan.fail("REALIGN_COUNT did not count the losses of lock");
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_REALIGN, 32'h1 << ALARM_REALIGN,
                       "ALARM.realign after the losses of lock");
    axi.write(REG_ALARM, 32'hFF);

    // Slot ring overrun from a common full-rate burst far beyond the framer
    // bound. The ring lag is read directly, so the run's lag figure leaves
    // out this burst. The burst starts burst_delay cycles after the lanes
    // restart.
    sample_figures_quiet();
    read_expect(REG_RING_OVERRUNS, 32'h0, "RING_OVERRUNS before the burst");
    open_restart();
    wait_cycles(burst_delay);
    for (int i = 0; i < NUM_INSTANCES; i++)
      line[i].full_rate = 1;
    polls = 0;
    do begin
      wait_cycles(200);
      axi.read(REG_ALARM, value);
      polls++;
    end while (!value[ALARM_RING_OVERRUN] && polls < 40);
    for (int i = 0; i < NUM_INSTANCES; i++)
      line[i].full_rate = 0;
    plan.note($sformatf("ring overrun after about %0d cycles at full rate", 200 * polls));
    if (!value[ALARM_RING_OVERRUN])
      plan.fail($sformatf("no ring overrun after %0d cycles at full rate", 200 * polls));
    if (!value[ALARM_REALIGN])
      plan.fail($sformatf("ALARM %08h: the ring overrun did not restart alignment", value));
    axi.read(REG_RING_LAG, value);
    if (value < RING_DEPTH)
      plan.fail($sformatf("RING_LAG_MAX %0d at a ring overrun", value));
    read_expect(REG_RING_OVERRUNS, 32'h1, "RING_OVERRUNS after one overrun");
    read_expect(REG_RING_OVERRUNS, 32'h0, "RING_OVERRUNS read again");
    axi.read(REG_READ_LATENCY, value);
    axi.read(REG_DELIVERY_LATENCY, value);
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    axi.read(REG_RING_LAG, value);
    axi.write(REG_ALARM, 32'hFF);
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_RING_OVERRUN, 32'h0,
                       "ALARM.ring_overrun after its clear");

    wait_cycles(300);
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Restart of alignment and the Cm, the second part of crc_errors
  // ---------------------------------------------------------------------------
  // Channel 0 holds slots 12 and 13 of instances 0 to 5 and its Cm slot, slot
  // 19 of instance 5, on lane 0. Channels 1 to 14 fill the other slots of
  // instances 0 to 6 in blocks of client order, and every lane carries an
  // even channel. Channel 4 holds slots 3 to 5 on lane 2, ahead of the
  // point where the restart cuts the map scan, and slot 19 of instance 6
  // stays free for its increase. Instance 7 carries nothing, so
  // LINE_CONFIG 7 loses no slot.
  function automatic tb_map restart_map();
    tb_map map;
    int    sizes   [14] = '{7, 10, 10, 12, 7, 5, 15, 11, 6, 14, 9, 11, 4, 5};
    int    lane_of [14] = '{0, 1, 1, 2, 2, 3, 3, 4, 5, 5, 6, 6, 7, 7};
    int    block;
    int    used;
    map = new();
    for (int i = 0; i < 6; i++) begin
      map.assign_slot(i, 12, 0, 0);
      map.assign_slot(i, 13, 0, 0);
    end
    map.assign_slot(5, 19, 0, 0);
    block = 0;
    used  = 0;
    for (int s = 0; s < NUM_SLOTS; s++)
      for (int i = 0; i < NUM_INSTANCES - 1; i++) begin
        if (map.valid[i][s] || (s == NUM_SLOTS - 1 && i == NUM_INSTANCES - 2))
          continue;
        if (used == sizes[block]) begin
          block++;
          used = 0;
        end
        map.assign_slot(i, s, lane_of[block], block + 1);
        used++;
      end
    map.build();
    return map;
  endfunction

  // Cm of a channel's first multiframe after a restart: CH_CM_INIT, whose
  // valid bit is set for the even channels only
  function automatic int initial_cm(int channel_number);
    return (channel_number % 2 == 0) ? plan.cm_base[channel_number] : RX_DISCARD;
  endfunction

  // CH_STATUS of channels 0 to 3, one of each kind: CH_CM_INIT valid or
  // clear, and the first report after the second restart good or broken
  task automatic expect_channel_cm(int mf, string when);
    logic [31:0] value;
    int          expected;
    for (int c = 0; c < 4; c++) begin
      expected = plan.receiver_cm(c, mf);
      axi.read(REG_CH_STATUS + 16'(4 * c), value);
      if (value[15] != (expected != RX_DISCARD) || (value[15] && value[9:0] != 10'(expected)))
        plan.fail($sformatf("CH_STATUS[%0d] %08h %s (multiframe %0d), %s expected: %s", c, value,
                            when, mf, expected == RX_DISCARD ? "Cm valid clear" : $sformatf("Cm %0d", expected),
                            plan.rx_rule));
    end
  endtask

  // Every channel's Cm moves at every boundary from m0 + 1 on. A restart of
  // alignment must return each channel to CH_CM_INIT, or to discarding its
  // words, until its first good report after the restart (Barreleye-TSE
  // specification, section 10, and interface specification, section 4.3).
  //
  //   m0       first multiframe on this map, after LINE_CONFIG 0 and 8
  //   m0 + 1   five frames without FAS on instance 3 restart alignment
  //   m0 + 2   first multiframe after the restart. Channel 4 sends ADD on
  //            slot 19 of instance 6
  //   m0 + 3   channel 4 sends NORM. Channel 0 gives up its Cm slot by a
  //            force that channel 4's decision joins at the end of m0 + 3,
  //            and LINE_CONFIG 7 restarts alignment during the map scan
  //   m0 + 5   first multiframe after the second restart, whose reports
  //            of channels 2, 3, 6, 7, 10, 11 and 14 have a CRC error.
  //            Channel 4 ramps on every slot
  //   m0 + 6   those channels stay on CH_CM_INIT. Channels 0 and 4 take
  //            their Cm from their new Cm slots (interface specification,
  //            section 4.3), and channel 4 its ramp (resize control,
  //            section 2)
  task automatic restart_cm_sequence();
    tb_map       map;
    tb_map       next_map;
    tb_map       empty;
    int          m0;
    int          first_restart;
    int          switch_mf;
    int          second_restart;
    longint      fault_frame;
    longint      toggle_cycle;
    logic [31:0] status;
    logic [31:0] value;
    logic        version;
    int          polls;

    map = restart_map();
    next_map = map.copy();
    next_map.free_slot(5, 19);
    next_map.assign_slot(6, 19, 2, 4);
    next_map.build();
    expect_carrier(map, 0, 5, 19);
    expect_carrier(next_map, 0, 5, 13);
    expect_carrier(map, 4, 3, 5);
    expect_carrier(next_map, 4, 6, 19);
    if (map.limit_fault() != "" || next_map.limit_fault() != "" || map.lane_inst[0].size() != NUM_SLOTS)
      plan.fail($sformatf("restart map is not as intended: %s%s", map.limit_fault(),
                          next_map.limit_fault()));
    for (int l = 0; l < NUM_LANES; l++)
      if (map.lane_share[l][2 * l] == 0 && map.lane_share[l][2 * l + 2] == 0
          && !(l == 7 && map.lane_share[l][14] > 0))
        plan.fail($sformatf("restart map: lane %0d carries no channel with CH_CM_INIT valid", l));

    // Reading stops and the streams start again two multiframes on. The
    // active map is emptied and then set to the restart map by forces while
    // reading is stopped, because a commit is checked against every mixture
    // with the map in force. The fabric model can't follow a restart.
    fabric.enabled = 0;
    axi.write(REG_LINE_CONFIG, 32'd0);
    for (int i = 0; i < NUM_INSTANCES; i++)
      line[i].stop();
    wait_cycles(64);
    m0             = line[0].mf() + 3;
    first_restart  = m0 + 2;
    switch_mf      = m0 + 3;
    second_restart = m0 + 5;
    empty = new();
    empty.build();
    program_map_changes(empty, active_map);
    commit_map(0);
    force_map(empty);
    active_map = empty;
    plan.set_map(map, m0 - 1);

    plan.rx_rule      = "after a restart of alignment a channel uses CH_CM_INIT, or discards its words when its valid bit is clear, until its first good report, and then the Cm of its Cm slot under the active map";
    plan.cm_mode      = 2;
    plan.cm_vary_from = m0 + 1;
    plan.crc_mode     = 3;
    plan.crc_mf       = second_restart;
    for (int c = 0; c < CHANNELS; c++) begin
      plan.crc_channel[c] = c % 4 >= 2;
      plan.rx_cm[plan.key(c, m0)]             = plan.cm_base[c];
      plan.rx_cm[plan.key(c, first_restart)]  = initial_cm(c);
      plan.rx_cm[plan.key(c, second_restart)] = initial_cm(c);
      if (plan.crc_channel[c])
        plan.rx_cm[plan.key(c, second_restart + 1)] = initial_cm(c);
    end

    // The slot that channel 0 gives up sends BWR_IND and RP from the switch
    // on, which its receiver must not take (Barreleye-TSE resize control,
    // section 2)
    for (int m = switch_mf + 1; m <= second_restart + 1; m++)
      send_control(m, 5, 19, CTRL_IDLE, 0, RAMP_BWR);

    // Increase of channel 4 by slot 19 of instance 6, after its Cm slot.
    // Its ramp starts in the first multiframe after the second restart on
    // every slot, so its old Cm slot, slot 5 of instance 3, reports the
    // ramp fourteen frames before the new one.
    for (int m = first_restart; m <= switch_mf; m++)
      send_ramp(m, map, 4, RAMP_RP);
    send_control(first_restart, 6, 19, CTRL_ADD, 4, RAMP_RP);
    send_control(switch_mf, 6, 19, CTRL_NORM, 4, RAMP_RP);
    send_ramp(switch_mf + 1, next_map, 4, RAMP_RP);
    for (int m = second_restart; m <= second_restart + 1; m++)
      send_ramp(m, next_map, 4, RAMP_BWR);

    configure(map);
    axi.write(REG_IRQ_ENABLE, 32'h0);
    restart_lines(line_skew);
    axi.write(REG_LINE_CONFIG, 32'd8);
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    if (plan.epoch_mf != m0)
      plan.fail($sformatf("delivery starts at multiframe %0d on the restart map, the plan assumes %0d",
                          plan.epoch_mf, m0));

    // Loss of frame on instance 3 in the middle of m0 + 1. CH_CM_INIT of the
    // odd channels loses its valid bit once m0, which still uses it, is read.
    fault_frame = longint'(m0 + 1) * MF_FRAMES + 4;
    for (longint f = fault_frame; f < fault_frame + 5; f++)
      plan.add_fault(3, f, FAULT_FAS);
    wait_lanes_at(longint'(m0 + 1) * MF_ROUNDS + 10, 25 * FRAME_WORDS * 2);
    for (int c = 1; c < CHANNELS; c += 2)
      axi.write(REG_CH_CM_INIT + 16'(4 * c), 32'(plan.cm_base[c]));
    wait_frame(0, fault_frame - 2, 8 * FRAME_WORDS * 2);
    open_restart();
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    if (plan.epoch_mf != first_restart)
      plan.fail($sformatf("delivery restarts at multiframe %0d after the loss of frame, the plan assumes %0d",
                          plan.epoch_mf, first_restart));
    wait_lanes_at(longint'(first_restart) * MF_ROUNDS + 300, 25 * FRAME_WORDS * 2);
    expect_channel_cm(first_restart, "in the first multiframe after the restart");

    // Channel 0 gives up slot 19 of instance 5 and channel 4 gains slot 19
    // of instance 6, before channel 4's ADD is reported in frame 19
    axi.write(pmap_reg(5, 19), 32'h0);
    axi.write(pmap_reg(6, 19), next_map.entry(6, 19));
    commit_map(0);
    read_expect(REG_MAP_OUTSTANDING, 32'h11,
                "MAP_OUTSTANDING after a commit that frees a slot of channel 0 and adds one to channel 4");

    // A force of channel 0 alone, which channel 4's decision joins
    wait_at(switch_mf, 2);
    expect_state(4, INC_READY, "ADD seen on slot 19 of instance 6");
    wait_early_in_multiframe();
    if (line[0].mf() != switch_mf)
      plan.fail($sformatf("force written in multiframe %0d, the plan assumes %0d", line[0].mf(),
                          switch_mf));
    plan.set_map(next_map, switch_mf + 1);
    plan.rx_cm[plan.key(0, second_restart + 1)] = plan.cm(0, second_restart + 1);
    axi.read(REG_MAP_STATUS, status);
    version = status[MAP_VERSION];
    axi.write(REG_MAP_FORCE_MASK, 32'h1);
    axi.write(REG_MAP_CONTROL, 32'h2);

    // LINE_CONFIG 7 during the map scan that follows the switch
    wait_frame(0, longint'(switch_mf) * MF_FRAMES + MF_FRAMES - 1, 20 * FRAME_WORDS * 2);
    polls = 0;
    do begin
      axi.read(REG_MAP_STATUS, status);
      polls++;
    end while (status[MAP_VERSION] == version && polls < 2000);
    if (status[MAP_VERSION] == version)
      plan.fail($sformatf("MAP_STATUS.version did not toggle at the switch, MAP_STATUS %08h", status));
    toggle_cycle = cycle;
    wait_cycles(restart_delay);
    open_restart();
    axi.write(REG_LINE_CONFIG, 32'd7);
    plan.slice_enabled[NUM_INSTANCES - 1] = 0;
    plan.note($sformatf("LINE_CONFIG 7 written %0d cycles after MAP_STATUS.version was seen to toggle",
                        cycle - toggle_cycle));
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    if (plan.epoch_mf != second_restart)
      plan.fail($sformatf("delivery restarts at multiframe %0d after LINE_CONFIG 7, the plan assumes %0d",
                          plan.epoch_mf, second_restart));
    read_expect(REG_MAP_LAST_MASK, 32'h11, "MAP_LAST_MASK after channel 4's decision joined the force");
    axi.write(REG_MAP_FORCE_MASK, 32'hFFFF_FFFF);
    expect_amap(next_map, 5, 19, "after the switch that frees channel 0's Cm slot");
    expect_amap(next_map, 6, 19, "after the switch that adds channel 4's new Cm slot");
    expect_state(4, INC_WAIT, "switched before the restart");

    // Channel 4's ramp is taken from its new Cm slot only, whose report of
    // frame 19 does not show yet
    wait_at(second_restart, 17);
    expect_state(4, INC_WAIT,
                 "slots of channel 4 before its new Cm slot, slot 19 of instance 6, sent BWR_IND from frame 3 on (BWR_IND and RP are read from the Cm slot under the active map only)");

    // Cm in use once the first reports after the restart were taken
    wait_lanes_at(longint'(second_restart + 1) * MF_ROUNDS + 300, 25 * FRAME_WORDS * 2);
    expect_channel_cm(second_restart + 1, "in the multiframe after the first reports that follow the restart");
    expect_state(0, IDLE, "BWR_IND on the slot that channel 0 gave up");
    expect_state(4, INC_RAMP, "BWR_IND on channel 4's new Cm slot");
    read_expect_masked(REG_ALARM, BIT_RESIZE_ERROR, 32'h0,
                       "ALARM.resize_error: BWR_IND and RP are read from the Cm slot under the active map only");
  endtask

  // ---------------------------------------------------------------------------
  // ring_overwrite
  // ---------------------------------------------------------------------------
  // Lane furthest behind the slowest line, in rounds, from its last delivered
  // word. Its oldest unread word is at most this far behind.
  function automatic longint deepest_lane(output int lane_number);
    longint reference;
    longint deepest;
    reference   = lowest_position();
    deepest     = -1;
    lane_number = -1;
    for (int l = 0; l < NUM_LANES; l++)
      if (lanes[l].started && reference - lanes[l].position() > deepest) begin
        deepest     = reference - lanes[l].position();
        lane_number = l;
      end
    return deepest;
  endfunction

  function automatic string lane_place(int lane_number);
    tb_map map;
    int    place;
    map   = plan.map_at(lanes[lane_number].mf);
    place = lanes[lane_number].index - 1;
    if (place < 0 || place >= map.lane_inst[lane_number].size())
      return $sformatf("multiframe %0d round %0d", lanes[lane_number].mf, lanes[lane_number].round);
    return $sformatf("multiframe %0d round %0d slot %0d of instance %0d", lanes[lane_number].mf,
                     lanes[lane_number].round, map.lane_slot[lane_number][place],
                     map.lane_inst[lane_number][place]);
  endfunction

  // No lane can fall behind within the framer bound, so the rings are filled
  // by common full-rate bursts, the case that the 3 rounds above the lag goal
  // cover. The first burst stops once RING_LAG_MAX shows a word read
  // ring_stop rounds behind the write frontier. At 12, the default, that word
  // sat in the last round that its ring holds, and no alarm may follow. The
  // second burst runs until the alarm, which must come before any
  // overwritten word reaches a lane, and the restart must follow.
  task automatic ring_overwrite_probe();
    logic [31:0] value;
    int          peak;
    int          polls;
    longint      burst_start;
    longint      alarm_cycle;
    longint      quiet_cycle;
    int          deep_lane;
    longint      deep_lag;
    bit          lanes_low;

    axi.read(REG_REALIGN_COUNT, value);
    axi.write(REG_ALARM, 32'hFF);
    axi.write(REG_IRQ_ENABLE, 32'h1 << ALARM_RING_OVERRUN);
    read_expect(REG_RING_OVERRUNS, 32'h0, "RING_OVERRUNS before the bursts");
    sample_figures_quiet();

    // To the overwrite point
    burst_start = cycle;
    for (int i = 0; i < NUM_INSTANCES; i++)
      line[i].full_rate = 1;
    peak  = 0;
    polls = 0;
    while (peak < ring_stop && !cfg_irq && polls < 1000) begin
      axi.read(REG_RING_LAG, value);
      if (int'(value) > peak)
        peak = int'(value);
      polls++;
    end
    for (int i = 0; i < NUM_INSTANCES; i++)
      line[i].full_rate = 0;
    deep_lag = deepest_lane(deep_lane);
    plan.note($sformatf("first burst of %0d cycles: RING_LAG_MAX %0d, lane %0d at %s, %0d rounds behind the slowest line",
                        cycle - burst_start, peak, deep_lane, lane_place(deep_lane), deep_lag));
    if (peak < ring_stop)
      plan.fail($sformatf("first burst reached a ring lag of %0d rounds only", peak));
    repeat (100) begin
      wait_cycles(20);
      axi.read(REG_RING_LAG, value);
      if (int'(value) > peak)
        peak = int'(value);
    end
    plan.note($sformatf("after the first burst: RING_LAG_MAX peak %0d", peak));
    axi.read(REG_ALARM, value);
    if (value[ALARM_RING_OVERRUN] || value[ALARM_REALIGN] || cfg_irq)
      plan.fail($sformatf("ALARM %08h after a burst to a ring lag of %0d rounds", value, peak));
    read_expect(REG_RING_OVERRUNS, 32'h0, "RING_OVERRUNS after the first burst");
    read_expect(REG_REALIGN_COUNT, 32'h0, "REALIGN_COUNT after the first burst");
    check_progress("after the first burst");

    // One word past it
    open_restart();
    burst_start = cycle;
    alarm_cycle = -1;
    for (int i = 0; i < NUM_INSTANCES; i++)
      line[i].full_rate = 1;
    peak = 0;
    fork
      begin
        while (!cfg_irq && cycle < burst_start + 20000)
          tick();
        alarm_cycle = cycle;
        for (int i = 0; i < NUM_INSTANCES; i++)
          line[i].full_rate = 0;
      end
      begin
        while (alarm_cycle < 0) begin
          axi.read(REG_RING_LAG, value);
          if (int'(value) > peak)
            peak = int'(value);
        end
      end
    join
    deep_lag = deepest_lane(deep_lane);
    plan.note($sformatf("second burst: alarm after %0d cycles, RING_LAG_MAX %0d before it, lane %0d at %s, %0d rounds behind the slowest line",
                        alarm_cycle - burst_start, peak, deep_lane, lane_place(deep_lane), deep_lag));
    if (!cfg_irq)
      plan.fail($sformatf("no ring overrun alarm after %0d cycles at full rate", cycle - burst_start));

    // Squelch, sticky alarm, counter and restart
    quiet_cycle = -1;
    while (quiet_cycle < 0 && cycle < alarm_cycle + 200) begin
      lanes_low = 1;
      for (int l = 0; l < NUM_LANES; l++)
        if (lane_valid[l])
          lanes_low = 0;
      if (lanes_low)
        quiet_cycle = cycle;
      tick();
    end
    if (quiet_cycle < 0 || quiet_cycle > alarm_cycle + RING_SQUELCH_CYCLES)
      plan.fail($sformatf("lanes still delivering %0d cycles after the ring overrun alarm",
                          (quiet_cycle < 0 ? cycle : quiet_cycle) - alarm_cycle));
    else
      plan.note($sformatf("lanes low %0d cycles after the alarm", quiet_cycle - alarm_cycle));
    axi.read(REG_ALARM, value);
    if (!value[ALARM_RING_OVERRUN] || !value[ALARM_REALIGN])
      plan.fail($sformatf("ALARM %08h after the ring overrun", value));
    if (peak < RING_DEPTH - 1)
      plan.fail($sformatf("ring overrun alarm with RING_LAG_MAX at %0d before it", peak));
    axi.read(REG_RING_LAG, value);
    if (int'(value) > peak)
      peak = int'(value);
    if (peak < RING_DEPTH)
      plan.fail($sformatf("RING_LAG_MAX %0d at a ring overrun", peak));
    // Every cycle with an overwrite counts, and the writes go on for a few
    // cycles until the flush.
    axi.read(REG_RING_OVERRUNS, value);
    if (value == 0 || value > RING_SQUELCH_CYCLES)
      plan.fail($sformatf("RING_OVERRUNS %0d after the ring overrun", value));
    else
      plan.note($sformatf("RING_OVERRUNS %0d after the ring overrun", value));
    read_expect(REG_RING_OVERRUNS, 32'h0, "RING_OVERRUNS read again");
    axi.read(REG_READ_LATENCY, value);
    axi.read(REG_DELIVERY_LATENCY, value);
    wait_delivery(3 * MF_FRAMES * FRAME_WORDS * 2);
    close_restart();
    axi.read(REG_REALIGN_COUNT, value);
    if (value == 0)
      plan.fail("REALIGN_COUNT did not count the ring overrun");
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_RING_OVERRUN, 32'h1 << ALARM_RING_OVERRUN,
                       "ALARM.ring_overrun after the realignment");
    if (!cfg_irq)
      plan.fail("cfg_irq low with ALARM.ring_overrun set and enabled");
    axi.read(REG_RING_LAG, value);
    axi.write(REG_ALARM, 32'hFF);
    read_expect_masked(REG_ALARM, 32'h1 << ALARM_RING_OVERRUN, 32'h0,
                       "ALARM.ring_overrun after its clear");
    axi.write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic run_ring_overwrite();
    bring_up(workload_map());
    wait_cycles(burst_delay);
    ring_overwrite_probe();
    wait_cycles(300);
    finish_run();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    int unsigned seed;
    plan   = new();
    active_map = new();
    active_map.build();
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'd20261219;
    random = new(seed);
    for (int c = 0; c < CHANNELS; c++) begin
      plan.cm_base[c] = 900 + random.below(45);
      plan.cm_next[c] = plan.cm_base[c] + ((c % 2 == 0) ? 1 + random.below(6) : -1 - random.below(6));
    end
    for (int l = 0; l < NUM_LANES; l++)
      lanes[l] = new(plan, l);
    fabric = new(plan);
    if (!$value$plusargs("trace_lane=%d", trace_lane))
      trace_lane = -1;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = 0;
    if (!$value$plusargs("burst_delay=%d", burst_delay))
      burst_delay = 300;
    if (!$value$plusargs("restart_delay=%d", restart_delay))
      restart_delay = 40;
    if (!$value$plusargs("resize_burst=%d", resize_burst))
      resize_burst = 1300;
    if (!$value$plusargs("ring_stop=%d", ring_stop))
      ring_stop = RING_DEPTH;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      line_offset[i] = (line_offset[i] + WORD_BYTES - 4 * offset_turn(test)) % WORD_BYTES;
      line[i] = new(plan, i, line_offset[i]);
    end

    fork
      begin
        wait (cycle >= WATCHDOG_CYCLES);
        $display("ERROR watchdog: run %s still going after %0d cycles", test, WATCHDOG_CYCLES);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    reset_both();
    plan.note($sformatf("run %s, clk_core period %0.3f ns", test, period_ns));
    case (test)
      "workload":      run_workload();
      "skew_sweep":    run_skew_sweep();
      "reset_core":    run_reset_core();
      "reset_cfg":     run_reset_cfg();
      "resets":        run_resets();
      "instance_stop": run_instance_stop();
      "resize":        run_resize();
      "resize_errors": run_resize_errors();
      "resize_lane":   run_resize_lane();
      "resize_stagger": run_resize_stagger();
      "bonding":       run_bonding();
      "crc_errors":    run_crc_errors();
      "line_mode":     run_line_mode();
      "registers":     run_registers();
      "line_faults":   run_line_faults();
      "ring_overwrite": run_ring_overwrite();
      default: begin
        plan.fail($sformatf("unknown run %s", test));
        finish_run();
      end
    endcase
  end

endmodule
