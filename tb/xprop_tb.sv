// =============================================================================
// xprop_tb.sv : control outputs known from reset onward
// =============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD_NS      = 1.0;
  localparam int  RESET_CYCLES   = 32;
  localparam int  SETTLE_EDGES   = 8;
  localparam int  RUN_CYCLES     = 1500;
  localparam int  CHANNEL_BITS   = 5;
  localparam int  REPORT_LIMIT   = 8;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  // clk_cfg rises on every second clk_core edge, in the same time step.
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  bit   cfg_phase = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;

  initial begin
    #(PERIOD_NS);
    forever begin
      clk_core  = 1'b1;
      clk_cfg   = !cfg_phase;
      cfg_phase = !cfg_phase;
      #(PERIOD_NS / 2.0);
      clk_core  = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // ===========================================================================
  // Design under test, inputs idle
  // ===========================================================================
`ifdef XPROP_TOP
  localparam int WATCHED = 8 + 8 * CHANNEL_BITS + 6 + 8;

  logic [127:0]            line_data  = '0;
  logic                    line_valid = 1'b0;
  logic                    lane_valid   [8];
  logic [CHANNEL_BITS-1:0] lane_channel [8];
  logic                    s_axi_awready;
  logic                    s_axi_wready;
  logic                    s_axi_bvalid;
  logic                    s_axi_arready;
  logic                    s_axi_rvalid;
  logic                    cfg_irq;
  logic [7:0]              scan_out;

  tse_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .line0_data    (line_data),
    .line0_valid   (line_valid),
    .line1_data    (line_data),
    .line1_valid   (line_valid),
    .line2_data    (line_data),
    .line2_valid   (line_valid),
    .line3_data    (line_data),
    .line3_valid   (line_valid),
    .line4_data    (line_data),
    .line4_valid   (line_valid),
    .line5_data    (line_data),
    .line5_valid   (line_valid),
    .line6_data    (line_data),
    .line6_valid   (line_valid),
    .line7_data    (line_data),
    .line7_valid   (line_valid),
    .lane0_data    (),
    .lane0_valid   (lane_valid[0]),
    .lane0_channel (lane_channel[0]),
    .lane1_data    (),
    .lane1_valid   (lane_valid[1]),
    .lane1_channel (lane_channel[1]),
    .lane2_data    (),
    .lane2_valid   (lane_valid[2]),
    .lane2_channel (lane_channel[2]),
    .lane3_data    (),
    .lane3_valid   (lane_valid[3]),
    .lane3_channel (lane_channel[3]),
    .lane4_data    (),
    .lane4_valid   (lane_valid[4]),
    .lane4_channel (lane_channel[4]),
    .lane5_data    (),
    .lane5_valid   (lane_valid[5]),
    .lane5_channel (lane_channel[5]),
    .lane6_data    (),
    .lane6_valid   (lane_valid[6]),
    .lane6_channel (lane_channel[6]),
    .lane7_data    (),
    .lane7_valid   (lane_valid[7]),
    .lane7_channel (lane_channel[7]),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'h0),
    .s_axi_awprot  (3'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'h0),
    .s_axi_arprot  (3'h0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .cfg_irq       (cfg_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  function automatic logic [WATCHED-1:0] watched();
    logic [WATCHED-1:0] bits;
    for (int l = 0; l < 8; l++) begin
      bits[l]                              = lane_valid[l];
      bits[8 + l * CHANNEL_BITS +: CHANNEL_BITS] = lane_channel[l];
    end
    bits[8 + 8 * CHANNEL_BITS +: 6] = {s_axi_awready, s_axi_wready, s_axi_bvalid,
                                       s_axi_arready, s_axi_rvalid, cfg_irq};
    bits[WATCHED-8 +: 8] = scan_out;
    return bits;
  endfunction

  function automatic string watched_name(int index);
    string names [6] = '{"cfg_irq", "s_axi_rvalid", "s_axi_arready", "s_axi_bvalid",
                         "s_axi_wready", "s_axi_awready"};
    if (index < 8)
      return $sformatf("lane%0d_valid", index);
    if (index < 8 + 8 * CHANNEL_BITS)
      return $sformatf("lane%0d_channel[%0d]", (index - 8) / CHANNEL_BITS,
                       (index - 8) % CHANNEL_BITS);
    if (index < 8 + 8 * CHANNEL_BITS + 6)
      return names[index - 8 - 8 * CHANNEL_BITS];
    return $sformatf("scan_out[%0d]", index - (WATCHED - 8));
  endfunction
`else
  localparam int WATCHED = 8;

  logic slice_enable = 1'b1;
  logic dsk_mf_start;
  logic dsk_in_frame;
  logic dsk_mf_lock;
  logic dsk_avail;
  logic dsk_overrun;
  logic rd_valid;
  logic oh_valid;
  logic cfg_rvalid;

  tse_slice dut (
    .clk_core     (clk_core),
    .rst_n        (rst_core_n),
    .slice_enable (slice_enable),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'h0),
    .scan_out     (),
    .line_data    (128'h0),
    .line_valid   (1'b0),
    .dsk_mf_start (dsk_mf_start),
    .dsk_in_frame (dsk_in_frame),
    .dsk_mf_lock  (dsk_mf_lock),
    .dsk_avail    (dsk_avail),
    .dsk_overrun  (dsk_overrun),
    .dsk_align    (1'b0),
    .dsk_read     (1'b0),
    .dsk_flush    (1'b0),
    .rd_req       (1'b0),
    .rd_addr      (8'h0),
    .rd_data      (),
    .rd_valid     (rd_valid),
    .oh_valid     (oh_valid),
    .oh_slot      (),
    .oh_cm        (),
    .oh_ii        (),
    .oh_di        (),
    .oh_crc_err   (),
    .oh_ctrl      (),
    .oh_tpid      (),
    .oh_tscc      (),
    .oh_ncs       (),
    .oh_tsgs      (),
    .oh_bwr       (),
    .oh_rp        (),
    .map_switch   (1'b0),
    .map_mask     ('0),
    .cfg_sel      (1'b0),
    .cfg_wr       (1'b0),
    .cfg_rd       (1'b0),
    .cfg_addr     (8'h0),
    .cfg_wdata    (32'h0),
    .cfg_rdata    (),
    .cfg_rvalid   (cfg_rvalid)
  );

  function automatic logic [WATCHED-1:0] watched();
    return {cfg_rvalid, oh_valid, rd_valid, dsk_overrun, dsk_avail, dsk_mf_lock,
            dsk_in_frame, dsk_mf_start};
  endfunction

  function automatic string watched_name(int index);
    string names [WATCHED] = '{"dsk_mf_start", "dsk_in_frame", "dsk_mf_lock", "dsk_avail",
                               "dsk_overrun", "rd_valid", "oh_valid", "cfg_rvalid"};
    return names[index];
  endfunction
`endif

  // ===========================================================================
  // Monitor
  // ===========================================================================
  // Sampled a quarter period after each clk_core edge, from the SETTLE_EDGES-th
  // edge after the first reset is applied to the end of the run.
  int     edges = 0;
  int     unknown_samples = 0;
  int     first_edge [WATCHED];
  bit     checking = 1'b0;

  initial
    foreach (first_edge[i])
      first_edge[i] = -1;

  // The design's own assertions are held off until the first check, because
  // before the reset reaches them their disable condition is itself unknown.
  initial begin
    $assertoff(0);
    wait (checking);
    $asserton(0);
  end

  always @(posedge clk_core) begin
    logic [WATCHED-1:0] bits;
    #(PERIOD_NS / 4.0);
    edges = edges + 1;
    if (edges >= SETTLE_EDGES)
      checking = 1'b1;
    if (checking) begin
      bits = watched();
      for (int i = 0; i < WATCHED; i++)
        if ($isunknown(bits[i])) begin
          if (unknown_samples < REPORT_LIMIT)
            $display("UNKNOWN edge %0d: %s is %b", edges, watched_name(i), bits[i]);
          unknown_samples++;
          if (first_edge[i] < 0)
            first_edge[i] = edges;
        end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
    #(PERIOD_NS / 4.0);
  endtask

  initial begin
    int failed;

    // Both resets from the start, with every register unknown
    cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    cycles(RUN_CYCLES);

    // Each reset alone
    rst_core_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_core_n = 1'b1;
    cycles(RUN_CYCLES / 3);
    rst_cfg_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_cfg_n = 1'b1;
    cycles(RUN_CYCLES / 3);

`ifndef XPROP_TOP
    // Slice disabled and enabled again
    slice_enable = 1'b0;
    cycles(RUN_CYCLES / 3);
    slice_enable = 1'b1;
    cycles(RUN_CYCLES / 3);
`endif

    failed = 0;
    for (int i = 0; i < WATCHED; i++)
      if (first_edge[i] >= 0) begin
        $display("OUTPUT %s unknown from edge %0d", watched_name(i), first_edge[i]);
        failed++;
      end
    $display("XPROP edges %0d, outputs %0d, unknown samples %0d", edges, WATCHED,
             unknown_samples);
    if (failed == 0 && edges > RUN_CYCLES) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d outputs", failed);
      $error("control outputs unknown");
    end
    $finish;
  end

endmodule
