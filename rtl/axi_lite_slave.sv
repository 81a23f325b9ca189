// =============================================================================
// axi_lite_slave.sv : AXI4-Lite slave and register bus bridge
// =============================================================================

module axi_lite_slave (
  input  logic        clk_cfg,
  input  logic        clk_core,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,

  // Write address
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,

  // Write data
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,

  // Write response
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // Read address
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,

  // Read data
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Interrupt
  input  logic        irq_pending,
  output logic        cfg_irq,

  // Core register bus
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:2] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_err
);

  logic        core_ready;
  logic        core_running;
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  logic        aw_full;
  logic [15:2] aw_addr;
  logic        aw_aligned;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_whole;
  logic        ar_full;
  logic [15:2] ar_addr;
  logic        ar_aligned;

  logic        busy;
  logic        request_write;
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic [31:0] response_rdata;
  logic        response_error;

  logic        response_free;
  logic        write_ready;
  logic        start_write;
  logic        start_read;
  logic        refuse_write;
  logic        refuse_read;
  logic        complete;

  // ===========================================================================
  // Reset state
  // ===========================================================================
  // core_running has no reset because it only samples the core reset state.
  always_ff @(posedge clk_cfg) begin
    core_running <= core_ready;
  end

  // ===========================================================================
  // Address and data capture
  // ===========================================================================
  // Each channel holds one transfer until its access completes. The bus
  // fields then stay still while the clk_core half uses them.
  assign aw_taken = s_axi_awvalid && s_axi_awready;
  assign w_taken  = s_axi_wvalid && s_axi_wready;
  assign ar_taken = s_axi_arvalid && s_axi_arready;

  always_comb begin
    aw_full_next = aw_full;
    w_full_next  = w_full;
    ar_full_next = ar_full;
    if ((complete && request_write) || refuse_write) begin
      aw_full_next = 1'b0;
      w_full_next  = 1'b0;
    end
    if ((complete && !request_write) || refuse_read) begin
      ar_full_next = 1'b0;
    end
    if (aw_taken) begin
      aw_full_next = 1'b1;
    end
    if (w_taken) begin
      w_full_next = 1'b1;
    end
    if (ar_taken) begin
      ar_full_next = 1'b1;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full  <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  // The ready outputs leave from registers. The reset bypass of test mode
  // would otherwise give a combinational path from test_mode to the outputs.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= core_ready && !aw_full_next;
      s_axi_wready  <= core_ready && !w_full_next;
      s_axi_arready <= core_ready && !ar_full_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (aw_taken) begin
      aw_addr    <= s_axi_awaddr[15:2];
      aw_aligned <= (s_axi_awaddr[1:0] == 2'b00);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (w_taken) begin
      w_data  <= s_axi_wdata;
      w_whole <= (s_axi_wstrb == 4'b1111);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (ar_taken) begin
      ar_addr    <= s_axi_araddr[15:2];
      ar_aligned <= (s_axi_araddr[1:0] == 2'b00);
    end
  end

  // ===========================================================================
  // Access sequencing
  // ===========================================================================
  // One access at a time, and a new one starts only after the response of the
  // last has been taken. A complete write goes ahead of a waiting read.
  assign response_free = !busy && !s_axi_bvalid && !s_axi_rvalid;
  assign write_ready   = response_free && aw_full && w_full;

  // A partial write strobe, an unaligned address, or any access while the
  // core is in reset is answered here with SLVERR and never reaches the
  // register bus.
  assign refuse_write = write_ready && !(w_whole && aw_aligned && core_running);
  assign start_write  = write_ready && w_whole && aw_aligned && core_running;
  assign refuse_read  = response_free && !write_ready && ar_full && !(ar_aligned && core_running);
  assign start_read   = response_free && !write_ready && ar_full && ar_aligned && core_running;

  assign complete = busy && (acknowledge_toggle == request_toggle);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      busy <= 1'b0;
    end else if (start_write || start_read) begin
      busy <= 1'b1;
    end else if (complete) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      request_toggle <= 1'b0;
    end else if (start_write || start_read) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      request_write <= 1'b0;
    end else if (start_write || start_read) begin
      request_write <= start_write;
    end
  end

  assign cfg_write = request_write;
  assign cfg_addr  = request_write ? aw_addr : ar_addr;
  assign cfg_wdata = w_data;

  // ===========================================================================
  // Responses
  // ===========================================================================
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= 2'b00;
    end else if (refuse_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= 2'b10;
    end else if (complete && request_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= {response_error, 1'b0};
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= 2'b00;
      s_axi_rdata  <= '0;
    end else if (refuse_read) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= 2'b10;
      s_axi_rdata  <= '0;
    end else if (complete && !request_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp  <= {response_error, 1'b0};
      s_axi_rdata  <= response_rdata;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // ===========================================================================
  // Interrupt
  // ===========================================================================
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= irq_pending;
    end
  end

  // ===========================================================================
  // clk_core half
  // ===========================================================================
  cfg_bridge u_bridge (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .core_ready         (core_ready),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .cfg_err            (cfg_err)
  );

  // ===========================================================================
  // Assertions
  // ===========================================================================
  // The checks start at the first reset, because a netlist simulation
  // starts every flop at random and the synchronized reset can read
  // high before the reset input has reached it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  one_access : assert property (
    @(posedge clk_cfg) disable iff (!cfg_rst_n || !checks_armed)
    (start_write || start_read) |-> !busy
  );

endmodule
