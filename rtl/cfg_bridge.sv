// =============================================================================
// cfg_bridge.sv : clk_core half of the register bus bridge
// =============================================================================

module cfg_bridge (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // clk_cfg half
  input  logic        request_toggle,
  output logic        acknowledge_toggle,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_ready,

  // Core register bus
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_err
);

  logic request_seen;
  logic busy;
  logic discard;
  logic reset_stretch;
  logic issue;
  logic respond;

  // ---------------------------------------------------------------------------
  // Core reset seen by clk_cfg
  // ---------------------------------------------------------------------------
  // The core reset is stretched by one cycle so that a reset of a single
  // clk_core cycle still covers a clk_cfg edge. The register samples the reset
  // itself and has none.
  always_ff @(posedge clk_core) begin
    reset_stretch <= !core_rst_n;
  end

  assign core_ready = core_rst_n && !reset_stretch;

  // ---------------------------------------------------------------------------
  // Request detection
  // ---------------------------------------------------------------------------
  // The request toggle and the bus fields are clk_cfg registers, sampled here
  // as ordinary timed paths because clk_cfg edges fall on clk_core edges.
  assign issue = cfg_rst_n && !busy && (request_toggle != request_seen);

  // While the core is in reset every pending request is taken and answered
  // with SLVERR, and no strobe is issued. While clk_cfg is in reset the toggles
  // follow its registers back to zero, so the reset of request_toggle is not
  // seen as a request.
  always_ff @(posedge clk_core) begin
    if (!cfg_rst_n) begin
      request_seen <= 1'b0;
    end else if (!core_rst_n) begin
      request_seen <= request_toggle;
    end else if (issue) begin
      request_seen <= !request_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding access
  // ---------------------------------------------------------------------------
  // busy survives a clk_cfg reset, because the register block must not see a
  // second request before it has answered the first. An answer to a request
  // made before the clk_cfg reset is dropped.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else if (issue) begin
      busy <= 1'b1;
    end else if (cfg_ack) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      discard <= 1'b0;
    end else if (cfg_ack) begin
      discard <= 1'b0;
    end else if (!cfg_rst_n && busy) begin
      discard <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  assign respond = cfg_ack && !discard && cfg_rst_n;

  always_ff @(posedge clk_core) begin
    if (!cfg_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (!core_rst_n) begin
      acknowledge_toggle <= request_toggle;
    end else if (respond) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      response_rdata <= '0;
      response_error <= 1'b1;
    end else if (respond) begin
      response_rdata <= cfg_rdata;
      response_error <= cfg_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The checks start at the first reset, because a netlist simulation
  // starts every flop at random and the synchronized reset can read
  // high before the reset input has reached it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  strobe_one_cycle : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || !checks_armed)
    cfg_req |=> !cfg_req
  );

  ack_only_when_busy : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || !checks_armed)
    cfg_ack |-> busy
  );

  ack_once : assert property (
    @(posedge clk_core) disable iff (!core_rst_n || !checks_armed)
    cfg_ack |=> !cfg_ack
  );

endmodule
