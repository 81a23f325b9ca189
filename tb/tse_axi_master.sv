// =============================================================================
// tse_axi_master.sv : AXI4-Lite master for the register tests
// =============================================================================

`timescale 1ns/1ps

module tse_axi_master (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  int     timeout_cycles = 400;
  int     errors = 0;
  longint accesses = 0;
  real    quarter_ns;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    quarter_ns = period_ns / 4.0;
    awvalid = 1'b0;
    awaddr  = '0;
    awprot  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    arprot  = '0;
    rready  = 1'b0;
  end

  // Every action is taken a quarter of a clk_core period after the clk_cfg
  // edge. Sampling right at the edge sees the design's new register values
  // in some simulators and the old ones in others.
  task automatic next_edge();
    @(posedge clk_cfg);
    #(quarter_ns);
  endtask

  task automatic idle();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Write
  // ---------------------------------------------------------------------------
  // The valids are driven at once, so a caller that released a reset in this
  // clk_cfg cycle presents the access in the first cycle after it. An access
  // cut by rst_cfg_n returns with aborted set.
  task automatic write_strobed(input logic [15:0] addr, input logic [31:0] data,
                               input logic [3:0] strb, output logic [1:0] resp,
                               output bit aborted);
    bit         address_done;
    bit         data_done;
    bit         address_now;
    bit         data_now;
    bit         response_now;
    logic [1:0] response;
    int         waited;
    awaddr  = addr;
    awprot  = 3'b000;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strb;
    wvalid  = 1'b1;
    bready  = 1'b1;
    address_done = 0;
    data_done    = 0;
    aborted      = 0;
    resp         = 2'b11;
    waited       = 0;
    accesses++;
    forever begin
      address_now  = awvalid && awready;
      data_now     = wvalid && wready;
      response_now = bvalid && bready;
      response     = bresp;
      next_edge();
      if (!rst_cfg_n) begin
        idle();
        aborted = 1;
        return;
      end
      if (response_now && !(address_done && data_done)) begin
        $display("ERROR axi: write response to %04h before its address and data were taken", addr);
        errors++;
      end
      if (address_now) begin
        address_done = 1;
        awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1;
        wvalid = 1'b0;
      end
      if (response_now) begin
        resp   = response;
        bready = 1'b0;
        return;
      end
      waited++;
      if (waited > timeout_cycles) begin
        $display("ERROR axi: write to %04h not answered within %0d clk_cfg cycles", addr, waited);
        errors++;
        idle();
        aborted = 1;
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------
  task automatic read_checked(input logic [15:0] addr, output logic [31:0] data,
                              output logic [1:0] resp, output bit aborted);
    bit          address_done;
    bit          address_now;
    bit          response_now;
    logic [31:0] value;
    logic [1:0]  response;
    int          waited;
    araddr  = addr;
    arprot  = 3'b000;
    arvalid = 1'b1;
    rready  = 1'b1;
    address_done = 0;
    aborted      = 0;
    data         = '0;
    resp         = 2'b11;
    waited       = 0;
    accesses++;
    forever begin
      address_now  = arvalid && arready;
      response_now = rvalid && rready;
      value        = rdata;
      response     = rresp;
      next_edge();
      if (!rst_cfg_n) begin
        idle();
        aborted = 1;
        return;
      end
      if (response_now && !address_done) begin
        $display("ERROR axi: read data for %04h before its address was taken", addr);
        errors++;
      end
      if (address_now) begin
        address_done = 1;
        arvalid = 1'b0;
      end
      if (response_now) begin
        data   = value;
        resp   = response;
        rready = 1'b0;
        return;
      end
      waited++;
      if (waited > timeout_cycles) begin
        $display("ERROR axi: read of %04h not answered within %0d clk_cfg cycles", addr, waited);
        errors++;
        idle();
        aborted = 1;
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Plain accesses that expect OKAY
  // ---------------------------------------------------------------------------
  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit         aborted;
    write_strobed(addr, data, 4'hF, resp, aborted);
    if (!aborted && resp != 2'b00) begin
      $display("ERROR axi: write of %08h to %04h answered %0d", data, addr, resp);
      errors++;
    end
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         aborted;
    read_checked(addr, data, resp, aborted);
    if (!aborted && resp != 2'b00) begin
      $display("ERROR axi: read of %04h answered %0d", addr, resp);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Write and read presented in the same cycle
  // ---------------------------------------------------------------------------
  task automatic write_and_read(input logic [15:0] waddr, input logic [31:0] data,
                                input logic [15:0] raddr, output logic [1:0] wresp,
                                output logic [31:0] rvalue, output logic [1:0] rresp_seen);
    bit          address_done;
    bit          data_done;
    bit          read_address_done;
    bit          write_done;
    bit          read_done;
    bit          address_now;
    bit          data_now;
    bit          read_address_now;
    bit          response_now;
    bit          read_now;
    logic [1:0]  response;
    logic [31:0] value;
    logic [1:0]  read_response;
    int          waited;
    awaddr  = waddr;
    awprot  = 3'b000;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = 4'hF;
    wvalid  = 1'b1;
    bready  = 1'b1;
    araddr  = raddr;
    arprot  = 3'b000;
    arvalid = 1'b1;
    rready  = 1'b1;
    address_done      = 0;
    data_done         = 0;
    read_address_done = 0;
    write_done        = 0;
    read_done         = 0;
    wresp             = 2'b11;
    rvalue            = '0;
    rresp_seen        = 2'b11;
    waited            = 0;
    accesses += 2;
    while (!(write_done && read_done)) begin
      address_now      = awvalid && awready;
      data_now         = wvalid && wready;
      read_address_now = arvalid && arready;
      response_now     = bvalid && bready;
      read_now         = rvalid && rready;
      response         = bresp;
      value            = rdata;
      read_response    = rresp;
      next_edge();
      if (address_now) begin
        address_done = 1;
        awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1;
        wvalid = 1'b0;
      end
      if (read_address_now) begin
        read_address_done = 1;
        arvalid = 1'b0;
      end
      if (response_now) begin
        write_done = 1;
        wresp      = response;
        bready = 1'b0;
      end
      if (read_now) begin
        read_done  = 1;
        rvalue     = value;
        rresp_seen = read_response;
        rready = 1'b0;
      end
      waited++;
      if (waited > timeout_cycles) begin
        $display("ERROR axi: write and read pair not answered within %0d clk_cfg cycles", waited);
        errors++;
        idle();
        return;
      end
    end
  endtask

endmodule
