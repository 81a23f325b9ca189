// =============================================================================
// tse_top.sv : Barreleye-TSE top level
// =============================================================================

module tse_top
  import tse_pkg::*;
#(
  parameter int NUM_CHANNELS = 32,
  parameter int CHANNEL_BITS = $clog2(NUM_CHANNELS)
) (
  input  logic                       clk_core,
  input  logic                       clk_cfg,
  input  logic                       rst_core_n,
  input  logic                       rst_cfg_n,

  // ---------------------------------------------------------------------------
  // Line inputs
  // ---------------------------------------------------------------------------
  input  logic [WORD_BITS-1:0]       line0_data,
  input  logic                       line0_valid,
  input  logic [WORD_BITS-1:0]       line1_data,
  input  logic                       line1_valid,
  input  logic [WORD_BITS-1:0]       line2_data,
  input  logic                       line2_valid,
  input  logic [WORD_BITS-1:0]       line3_data,
  input  logic                       line3_valid,
  input  logic [WORD_BITS-1:0]       line4_data,
  input  logic                       line4_valid,
  input  logic [WORD_BITS-1:0]       line5_data,
  input  logic                       line5_valid,
  input  logic [WORD_BITS-1:0]       line6_data,
  input  logic                       line6_valid,
  input  logic [WORD_BITS-1:0]       line7_data,
  input  logic                       line7_valid,

  // ---------------------------------------------------------------------------
  // Client lanes
  // ---------------------------------------------------------------------------
  output logic [WORD_BITS-1:0]       lane0_data,
  output logic                       lane0_valid,
  output logic [CHANNEL_BITS-1:0]    lane0_channel,
  output logic                       lane0_first,
  output logic                       lane0_map,
  output logic [WORD_BITS-1:0]       lane1_data,
  output logic                       lane1_valid,
  output logic [CHANNEL_BITS-1:0]    lane1_channel,
  output logic                       lane1_first,
  output logic                       lane1_map,
  output logic [WORD_BITS-1:0]       lane2_data,
  output logic                       lane2_valid,
  output logic [CHANNEL_BITS-1:0]    lane2_channel,
  output logic                       lane2_first,
  output logic                       lane2_map,
  output logic [WORD_BITS-1:0]       lane3_data,
  output logic                       lane3_valid,
  output logic [CHANNEL_BITS-1:0]    lane3_channel,
  output logic                       lane3_first,
  output logic                       lane3_map,
  output logic [WORD_BITS-1:0]       lane4_data,
  output logic                       lane4_valid,
  output logic [CHANNEL_BITS-1:0]    lane4_channel,
  output logic                       lane4_first,
  output logic                       lane4_map,
  output logic [WORD_BITS-1:0]       lane5_data,
  output logic                       lane5_valid,
  output logic [CHANNEL_BITS-1:0]    lane5_channel,
  output logic                       lane5_first,
  output logic                       lane5_map,
  output logic [WORD_BITS-1:0]       lane6_data,
  output logic                       lane6_valid,
  output logic [CHANNEL_BITS-1:0]    lane6_channel,
  output logic                       lane6_first,
  output logic                       lane6_map,
  output logic [WORD_BITS-1:0]       lane7_data,
  output logic                       lane7_valid,
  output logic [CHANNEL_BITS-1:0]    lane7_channel,
  output logic                       lane7_first,
  output logic                       lane7_map,

  // ---------------------------------------------------------------------------
  // AXI4-Lite
  // ---------------------------------------------------------------------------
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [15:0]                s_axi_awaddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                 s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [15:0]                s_axi_araddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                 s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       cfg_irq,

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic                     core_rst_n;
  logic                     cfg_rst_n;
  logic [NUM_INSTANCES-1:0] slice_rst_n;

  reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_cfg_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // One register per slice, placed next to it, carries the core reset across
  // the die. Synthesis must keep the eight copies apart.
  always_ff @(posedge clk_core) begin
    slice_rst_n <= {NUM_INSTANCES{core_rst_n}};
  end

  // ===========================================================================
  // Slice signals
  // ===========================================================================
  logic [NUM_INSTANCES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;
  logic [NUM_INSTANCES-1:0]                        slice_enable;

  logic [NUM_INSTANCES-1:0]                        dsk_mf_start;
  logic [NUM_INSTANCES-1:0]                        dsk_in_frame;
  logic [NUM_INSTANCES-1:0]                        dsk_mf_lock;
  logic [NUM_INSTANCES-1:0]                        dsk_avail;
  logic [NUM_INSTANCES-1:0]                        dsk_overrun;
  logic                                            dsk_align;
  logic                                            dsk_read;
  logic                                            dsk_flush;
  logic                                            map_switch;
  logic [MAP_MASK_BITS-1:0]                        map_mask;

  logic [NUM_INSTANCES-1:0]                        rd_req;
  logic [NUM_INSTANCES-1:0][ROB_ADDR_BITS-1:0]     rd_addr;
  logic [NUM_INSTANCES-1:0][WORD_BITS-1:0]         rd_data;
  logic [NUM_INSTANCES-1:0]                        rd_valid;

  logic [NUM_INSTANCES-1:0]                        oh_valid;
  logic [NUM_INSTANCES-1:0][4:0]                   oh_slot;
  logic [NUM_INSTANCES-1:0][9:0]                   oh_cm;
  logic [NUM_INSTANCES-1:0]                        oh_crc_err;
  logic [NUM_INSTANCES-1:0][1:0]                   oh_ctrl;
  logic [NUM_INSTANCES-1:0][5:0]                   oh_tpid;
  logic [NUM_INSTANCES-1:0]                        oh_bwr;
  logic [NUM_INSTANCES-1:0]                        oh_rp;
  // II, DI, TSCC, NCS and TSGS are reported by the slices but not acted on.
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_INSTANCES-1:0]                        oh_ii;
  logic [NUM_INSTANCES-1:0]                        oh_di;
  logic [NUM_INSTANCES-1:0]                        oh_tscc;
  logic [NUM_INSTANCES-1:0]                        oh_ncs;
  logic [NUM_INSTANCES-1:0]                        oh_tsgs;
  // verilator lint_on UNUSEDSIGNAL

  logic [NUM_INSTANCES-1:0]                        slice_cfg_sel;
  logic                                            slice_cfg_wr;
  logic                                            slice_cfg_rd;
  logic [7:0]                                      slice_cfg_addr;
  logic [31:0]                                     slice_cfg_wdata;
  logic [NUM_INSTANCES-1:0][31:0]                  slice_cfg_rdata;
  logic [NUM_INSTANCES-1:0]                        slice_cfg_rvalid;

  // ===========================================================================
  // Slices
  // ===========================================================================
  // Each slice's four chains run in series, so every top chain passes through
  // one slice. The instances are written out by name for the floorplan.
  tse_slice u_slice0 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[0]),
    .slice_enable (slice_enable[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out     (slice_scan_out[0]),
    .line_data    (line0_data),
    .line_valid   (line0_valid),
    .dsk_mf_start (dsk_mf_start[0]),
    .dsk_in_frame (dsk_in_frame[0]),
    .dsk_mf_lock  (dsk_mf_lock[0]),
    .dsk_avail    (dsk_avail[0]),
    .dsk_overrun  (dsk_overrun[0]),
    .dsk_align    (dsk_align),
    .dsk_read     (dsk_read),
    .dsk_flush    (dsk_flush),
    .rd_req       (rd_req[0]),
    .rd_addr      (rd_addr[0]),
    .rd_data      (rd_data[0]),
    .rd_valid     (rd_valid[0]),
    .oh_valid     (oh_valid[0]),
    .oh_slot      (oh_slot[0]),
    .oh_cm        (oh_cm[0]),
    .oh_ii        (oh_ii[0]),
    .oh_di        (oh_di[0]),
    .oh_crc_err   (oh_crc_err[0]),
    .oh_ctrl      (oh_ctrl[0]),
    .oh_tpid      (oh_tpid[0]),
    .oh_tscc      (oh_tscc[0]),
    .oh_ncs       (oh_ncs[0]),
    .oh_tsgs      (oh_tsgs[0]),
    .oh_bwr       (oh_bwr[0]),
    .oh_rp        (oh_rp[0]),
    .map_switch   (map_switch),
    .map_mask     (map_mask),
    .cfg_sel      (slice_cfg_sel[0]),
    .cfg_wr       (slice_cfg_wr),
    .cfg_rd       (slice_cfg_rd),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rdata    (slice_cfg_rdata[0]),
    .cfg_rvalid   (slice_cfg_rvalid[0])
  );

  tse_slice u_slice1 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[1]),
    .slice_enable (slice_enable[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out     (slice_scan_out[1]),
    .line_data    (line1_data),
    .line_valid   (line1_valid),
    .dsk_mf_start (dsk_mf_start[1]),
    .dsk_in_frame (dsk_in_frame[1]),
    .dsk_mf_lock  (dsk_mf_lock[1]),
    .dsk_avail    (dsk_avail[1]),
    .dsk_overrun  (dsk_overrun[1]),
    .dsk_align    (dsk_align),
    .dsk_read     (dsk_read),
    .dsk_flush    (dsk_flush),
    .rd_req       (rd_req[1]),
    .rd_addr      (rd_addr[1]),
    .rd_data      (rd_data[1]),
    .rd_valid     (rd_valid[1]),
    .oh_valid     (oh_valid[1]),
    .oh_slot      (oh_slot[1]),
    .oh_cm        (oh_cm[1]),
    .oh_ii        (oh_ii[1]),
    .oh_di        (oh_di[1]),
    .oh_crc_err   (oh_crc_err[1]),
    .oh_ctrl      (oh_ctrl[1]),
    .oh_tpid      (oh_tpid[1]),
    .oh_tscc      (oh_tscc[1]),
    .oh_ncs       (oh_ncs[1]),
    .oh_tsgs      (oh_tsgs[1]),
    .oh_bwr       (oh_bwr[1]),
    .oh_rp        (oh_rp[1]),
    .map_switch   (map_switch),
    .map_mask     (map_mask),
    .cfg_sel      (slice_cfg_sel[1]),
    .cfg_wr       (slice_cfg_wr),
    .cfg_rd       (slice_cfg_rd),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rdata    (slice_cfg_rdata[1]),
    .cfg_rvalid   (slice_cfg_rvalid[1])
  );

  tse_slice u_slice2 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[2]),
    .slice_enable (slice_enable[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out     (slice_scan_out[2]),
    .line_data    (line2_data),
    .line_valid   (line2_valid),
    .dsk_mf_start (dsk_mf_start[2]),
    .dsk_in_frame (dsk_in_frame[2]),
    .dsk_mf_lock  (dsk_mf_lock[2]),
    .dsk_avail    (dsk_avail[2]),
    .dsk_overrun  (dsk_overrun[2]),
    .dsk_align    (dsk_align),
    .dsk_read     (dsk_read),
    .dsk_flush    (dsk_flush),
    .rd_req       (rd_req[2]),
    .rd_addr      (rd_addr[2]),
    .rd_data      (rd_data[2]),
    .rd_valid     (rd_valid[2]),
    .oh_valid     (oh_valid[2]),
    .oh_slot      (oh_slot[2]),
    .oh_cm        (oh_cm[2]),
    .oh_ii        (oh_ii[2]),
    .oh_di        (oh_di[2]),
    .oh_crc_err   (oh_crc_err[2]),
    .oh_ctrl      (oh_ctrl[2]),
    .oh_tpid      (oh_tpid[2]),
    .oh_tscc      (oh_tscc[2]),
    .oh_ncs       (oh_ncs[2]),
    .oh_tsgs      (oh_tsgs[2]),
    .oh_bwr       (oh_bwr[2]),
    .oh_rp        (oh_rp[2]),
    .map_switch   (map_switch),
    .map_mask     (map_mask),
    .cfg_sel      (slice_cfg_sel[2]),
    .cfg_wr       (slice_cfg_wr),
    .cfg_rd       (slice_cfg_rd),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rdata    (slice_cfg_rdata[2]),
    .cfg_rvalid   (slice_cfg_rvalid[2])
  );

  tse_slice u_slice3 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[3]),
    .slice_enable (slice_enable[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out     (slice_scan_out[3]),
    .line_data    (line3_data),
    .line_valid   (line3_valid),
    .dsk_mf_start (dsk_mf_start[3]),
    .dsk_in_frame (dsk_in_frame[3]),
    .dsk_mf_lock  (dsk_mf_lock[3]),
    .dsk_avail    (dsk_avail[3]),
    .dsk_overrun  (dsk_overrun[3]),
    .dsk_align    (dsk_align),
    .dsk_read     (dsk_read),
    .dsk_flush    (dsk_flush),
    .rd_req       (rd_req[3]),
    .rd_addr      (rd_addr[3]),
    .rd_data      (rd_data[3]),
    .rd_valid     (rd_valid[3]),
    .oh_valid     (oh_valid[3]),
    .oh_slot      (oh_slot[3]),
    .oh_cm        (oh_cm[3]),
    .oh_ii        (oh_ii[3]),
    .oh_di        (oh_di[3]),
    .oh_crc_err   (oh_crc_err[3]),
    .oh_ctrl      (oh_ctrl[3]),
    .oh_tpid      (oh_tpid[3]),
    .oh_tscc      (oh_tscc[3]),
    .oh_ncs       (oh_ncs[3]),
    .oh_tsgs      (oh_tsgs[3]),
    .oh_bwr       (oh_bwr[3]),
    .oh_rp        (oh_rp[3]),
    .map_switch   (map_switch),
    .map_mask     (map_mask),
    .cfg_sel      (slice_cfg_sel[3]),
    .cfg_wr       (slice_cfg_wr),
    .cfg_rd       (slice_cfg_rd),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rdata    (slice_cfg_rdata[3]),
    .cfg_rvalid   (slice_cfg_rvalid[3])
  );

  tse_slice u_slice4 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[4]),
    .slice_enable (slice_enable[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({slice_scan_out[4][2:0], scan_in[4]}),
    .scan_out     (slice_scan_out[4]),
    .line_data    (line4_data),
    .line_valid   (line4_valid),
    .dsk_mf_start (dsk_mf_start[4]),
    .dsk_in_frame (dsk_in_frame[4]),
    .dsk_mf_lock  (dsk_mf_lock[4]),
    .dsk_avail    (dsk_avail[4]),
    .dsk_overrun  (dsk_overrun[4]),
    .dsk_align    (dsk_align),
    .dsk_read     (dsk_read),
    .dsk_flush    (dsk_flush),
    .rd_req       (rd_req[4]),
    .rd_addr      (rd_addr[4]),
    .rd_data      (rd_data[4]),
    .rd_valid     (rd_valid[4]),
    .oh_valid     (oh_valid[4]),
    .oh_slot      (oh_slot[4]),
    .oh_cm        (oh_cm[4]),
    .oh_ii        (oh_ii[4]),
    .oh_di        (oh_di[4]),
    .oh_crc_err   (oh_crc_err[4]),
    .oh_ctrl      (oh_ctrl[4]),
    .oh_tpid      (oh_tpid[4]),
    .oh_tscc      (oh_tscc[4]),
    .oh_ncs       (oh_ncs[4]),
    .oh_tsgs      (oh_tsgs[4]),
    .oh_bwr       (oh_bwr[4]),
    .oh_rp        (oh_rp[4]),
    .map_switch   (map_switch),
    .map_mask     (map_mask),
    .cfg_sel      (slice_cfg_sel[4]),
    .cfg_wr       (slice_cfg_wr),
    .cfg_rd       (slice_cfg_rd),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rdata    (slice_cfg_rdata[4]),
    .cfg_rvalid   (slice_cfg_rvalid[4])
  );

  tse_slice u_slice5 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[5]),
    .slice_enable (slice_enable[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({slice_scan_out[5][2:0], scan_in[5]}),
    .scan_out     (slice_scan_out[5]),
    .line_data    (line5_data),
    .line_valid   (line5_valid),
    .dsk_mf_start (dsk_mf_start[5]),
    .dsk_in_frame (dsk_in_frame[5]),
    .dsk_mf_lock  (dsk_mf_lock[5]),
    .dsk_avail    (dsk_avail[5]),
    .dsk_overrun  (dsk_overrun[5]),
    .dsk_align    (dsk_align),
    .dsk_read     (dsk_read),
    .dsk_flush    (dsk_flush),
    .rd_req       (rd_req[5]),
    .rd_addr      (rd_addr[5]),
    .rd_data      (rd_data[5]),
    .rd_valid     (rd_valid[5]),
    .oh_valid     (oh_valid[5]),
    .oh_slot      (oh_slot[5]),
    .oh_cm        (oh_cm[5]),
    .oh_ii        (oh_ii[5]),
    .oh_di        (oh_di[5]),
    .oh_crc_err   (oh_crc_err[5]),
    .oh_ctrl      (oh_ctrl[5]),
    .oh_tpid      (oh_tpid[5]),
    .oh_tscc      (oh_tscc[5]),
    .oh_ncs       (oh_ncs[5]),
    .oh_tsgs      (oh_tsgs[5]),
    .oh_bwr       (oh_bwr[5]),
    .oh_rp        (oh_rp[5]),
    .map_switch   (map_switch),
    .map_mask     (map_mask),
    .cfg_sel      (slice_cfg_sel[5]),
    .cfg_wr       (slice_cfg_wr),
    .cfg_rd       (slice_cfg_rd),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rdata    (slice_cfg_rdata[5]),
    .cfg_rvalid   (slice_cfg_rvalid[5])
  );

  tse_slice u_slice6 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[6]),
    .slice_enable (slice_enable[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({slice_scan_out[6][2:0], scan_in[6]}),
    .scan_out     (slice_scan_out[6]),
    .line_data    (line6_data),
    .line_valid   (line6_valid),
    .dsk_mf_start (dsk_mf_start[6]),
    .dsk_in_frame (dsk_in_frame[6]),
    .dsk_mf_lock  (dsk_mf_lock[6]),
    .dsk_avail    (dsk_avail[6]),
    .dsk_overrun  (dsk_overrun[6]),
    .dsk_align    (dsk_align),
    .dsk_read     (dsk_read),
    .dsk_flush    (dsk_flush),
    .rd_req       (rd_req[6]),
    .rd_addr      (rd_addr[6]),
    .rd_data      (rd_data[6]),
    .rd_valid     (rd_valid[6]),
    .oh_valid     (oh_valid[6]),
    .oh_slot      (oh_slot[6]),
    .oh_cm        (oh_cm[6]),
    .oh_ii        (oh_ii[6]),
    .oh_di        (oh_di[6]),
    .oh_crc_err   (oh_crc_err[6]),
    .oh_ctrl      (oh_ctrl[6]),
    .oh_tpid      (oh_tpid[6]),
    .oh_tscc      (oh_tscc[6]),
    .oh_ncs       (oh_ncs[6]),
    .oh_tsgs      (oh_tsgs[6]),
    .oh_bwr       (oh_bwr[6]),
    .oh_rp        (oh_rp[6]),
    .map_switch   (map_switch),
    .map_mask     (map_mask),
    .cfg_sel      (slice_cfg_sel[6]),
    .cfg_wr       (slice_cfg_wr),
    .cfg_rd       (slice_cfg_rd),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rdata    (slice_cfg_rdata[6]),
    .cfg_rvalid   (slice_cfg_rvalid[6])
  );

  tse_slice u_slice7 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n[7]),
    .slice_enable (slice_enable[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ({slice_scan_out[7][2:0], scan_in[7]}),
    .scan_out     (slice_scan_out[7]),
    .line_data    (line7_data),
    .line_valid   (line7_valid),
    .dsk_mf_start (dsk_mf_start[7]),
    .dsk_in_frame (dsk_in_frame[7]),
    .dsk_mf_lock  (dsk_mf_lock[7]),
    .dsk_avail    (dsk_avail[7]),
    .dsk_overrun  (dsk_overrun[7]),
    .dsk_align    (dsk_align),
    .dsk_read     (dsk_read),
    .dsk_flush    (dsk_flush),
    .rd_req       (rd_req[7]),
    .rd_addr      (rd_addr[7]),
    .rd_data      (rd_data[7]),
    .rd_valid     (rd_valid[7]),
    .oh_valid     (oh_valid[7]),
    .oh_slot      (oh_slot[7]),
    .oh_cm        (oh_cm[7]),
    .oh_ii        (oh_ii[7]),
    .oh_di        (oh_di[7]),
    .oh_crc_err   (oh_crc_err[7]),
    .oh_ctrl      (oh_ctrl[7]),
    .oh_tpid      (oh_tpid[7]),
    .oh_tscc      (oh_tscc[7]),
    .oh_ncs       (oh_ncs[7]),
    .oh_tsgs      (oh_tsgs[7]),
    .oh_bwr       (oh_bwr[7]),
    .oh_rp        (oh_rp[7]),
    .map_switch   (map_switch),
    .map_mask     (map_mask),
    .cfg_sel      (slice_cfg_sel[7]),
    .cfg_wr       (slice_cfg_wr),
    .cfg_rd       (slice_cfg_rd),
    .cfg_addr     (slice_cfg_addr),
    .cfg_wdata    (slice_cfg_wdata),
    .cfg_rdata    (slice_cfg_rdata[7]),
    .cfg_rvalid   (slice_cfg_rvalid[7])
  );

  always_comb begin
    for (int n = 0; n < NUM_INSTANCES; n++) begin
      scan_out[n] = slice_scan_out[n][SLICE_SCAN_CHAINS-1];
    end
  end

  // ===========================================================================
  // Read path
  // ===========================================================================
  logic [NUM_LANES-1:0][WORD_BITS-1:0]    lane_data;
  logic [NUM_LANES-1:0]                   lane_valid;
  logic [NUM_LANES-1:0][CHANNEL_BITS-1:0] lane_channel;
  logic [NUM_LANES-1:0]                   lane_first;
  logic [NUM_LANES-1:0]                   lane_map;

  logic                                   pmap_write;
  logic [2:0]                             map_instance;
  logic [4:0]                             map_slot;
  logic [MAP_ENTRY_BITS-1:0]              pmap_wdata;
  logic                                   map_commit;
  logic                                   map_force;
  logic [MAP_ENTRY_BITS-1:0]              pmap_rdata;
  logic [MAP_ENTRY_BITS-1:0]              amap_rdata;

  logic                                   cm_init_write;
  logic [CHANNEL_BITS-1:0]                cm_init_channel;
  logic [10:0]                            cm_init_wdata;
  logic [NUM_CHANNELS-1:0][9:0]           ch_cm;
  logic [NUM_CHANNELS-1:0]                ch_cm_valid;
  logic [NUM_CHANNELS-1:0][10:0]          ch_cm_init;

  logic [2:0]                             map_lookup_instance;
  logic [4:0]                             map_lookup_slot;
  logic [MAP_ENTRY_BITS-1:0]              map_lookup_active;
  logic [MAP_ENTRY_BITS-1:0]              map_lookup_pending;
  logic                                   pending_ready;
  logic                                   switch_request;
  logic                                   force_go;
  logic [NUM_CHANNELS-1:0][8:0]           cm_source;
  logic [NUM_CHANNELS-1:0]                switch_due;
  logic [NUM_CHANNELS-1:0]                outstanding;
  logic [NUM_CHANNELS-1:0]                write_locked;
  logic [NUM_CHANNELS-1:0]                force_mask;
  logic [NUM_CHANNELS-1:0]                force_channels;
  logic [NUM_CHANNELS-1:0]                withdraw;
  logic [NUM_CHANNELS-1:0]                exchange_busy;
  logic [NUM_CHANNELS-1:0]                last_mask;
  logic                                   switch_error;
  logic                                   switch_error_event;

  logic                                   reading;
  logic                                   map_error;
  logic                                   switch_pending;
  logic                                   lanes_passed;
  logic                                   map_version;
  logic                                   realign_event;
  logic                                   ring_overrun_event;
  logic                                   map_error_event;
  logic                                   switch_done_event;
  logic                                   crc_error_event;
  logic                                   latency_error_event;
  logic [3:0]                             xbar_word_event;

  logic [7:0]                             read_latency_max;
  logic                                   read_latency_clear;
  logic [7:0]                             delivery_latency_max;
  logic                                   delivery_latency_clear;
  logic [7:0]                             ring_lag_max;
  logic                                   ring_lag_clear;

  read_path #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CHANNEL_BITS (CHANNEL_BITS)
  ) u_read_path (
    .clk_core               (clk_core),
    .rst_n                  (core_rst_n),
    .slice_enable           (slice_enable),
    .dsk_mf_start           (dsk_mf_start),
    .dsk_in_frame           (dsk_in_frame),
    .dsk_mf_lock            (dsk_mf_lock),
    .dsk_avail              (dsk_avail),
    .dsk_overrun            (dsk_overrun),
    .dsk_align              (dsk_align),
    .dsk_read               (dsk_read),
    .dsk_flush              (dsk_flush),
    .map_switch             (map_switch),
    .rd_req                 (rd_req),
    .rd_addr                (rd_addr),
    .rd_data                (rd_data),
    .rd_valid               (rd_valid),
    .oh_valid               (oh_valid),
    .oh_slot                (oh_slot),
    .oh_cm                  (oh_cm),
    .oh_crc_err             (oh_crc_err),
    .lane_data              (lane_data),
    .lane_valid             (lane_valid),
    .lane_channel           (lane_channel),
    .lane_first             (lane_first),
    .lane_map               (lane_map),
    .pmap_write             (pmap_write),
    .map_instance           (map_instance),
    .map_slot               (map_slot),
    .pmap_wdata             (pmap_wdata),
    .map_commit             (map_commit),
    .map_force              (map_force),
    .force_mask             (force_mask),
    .withdraw               (withdraw),
    .exchange_busy          (exchange_busy),
    .pmap_rdata             (pmap_rdata),
    .amap_rdata             (amap_rdata),
    .cm_init_write          (cm_init_write),
    .cm_init_channel        (cm_init_channel),
    .cm_init_wdata          (cm_init_wdata),
    .ch_cm                  (ch_cm),
    .ch_cm_valid            (ch_cm_valid),
    .ch_cm_init             (ch_cm_init),
    .map_lookup_instance    (map_lookup_instance),
    .map_lookup_slot        (map_lookup_slot),
    .map_lookup_active      (map_lookup_active),
    .map_lookup_pending     (map_lookup_pending),
    .pending_ready          (pending_ready),
    .switch_request         (switch_request),
    .map_mask               (map_mask),
    .force_go               (force_go),
    .force_channels         (force_channels),
    .cm_source              (cm_source),
    .switch_due             (switch_due),
    .outstanding            (outstanding),
    .write_locked           (write_locked),
    .last_mask              (last_mask),
    .reading                (reading),
    .map_error              (map_error),
    .switch_pending         (switch_pending),
    .switch_error           (switch_error),
    .lanes_passed           (lanes_passed),
    .map_version            (map_version),
    .realign_event          (realign_event),
    .ring_overrun_event     (ring_overrun_event),
    .map_error_event        (map_error_event),
    .switch_done_event      (switch_done_event),
    .switch_error_event     (switch_error_event),
    .crc_error_event        (crc_error_event),
    .latency_error_event    (latency_error_event),
    .xbar_word_event        (xbar_word_event),
    .read_latency_max       (read_latency_max),
    .read_latency_clear     (read_latency_clear),
    .delivery_latency_max   (delivery_latency_max),
    .delivery_latency_clear (delivery_latency_clear),
    .ring_lag_max           (ring_lag_max),
    .ring_lag_clear         (ring_lag_clear)
  );

  // Lane outputs leave straight from the read path's lane registers.
  assign lane0_data    = lane_data[0];
  assign lane0_valid   = lane_valid[0];
  assign lane0_channel = lane_channel[0];
  assign lane0_first   = lane_first[0];
  assign lane0_map     = lane_map[0];

  assign lane1_data    = lane_data[1];
  assign lane1_valid   = lane_valid[1];
  assign lane1_channel = lane_channel[1];
  assign lane1_first   = lane_first[1];
  assign lane1_map     = lane_map[1];

  assign lane2_data    = lane_data[2];
  assign lane2_valid   = lane_valid[2];
  assign lane2_channel = lane_channel[2];
  assign lane2_first   = lane_first[2];
  assign lane2_map     = lane_map[2];

  assign lane3_data    = lane_data[3];
  assign lane3_valid   = lane_valid[3];
  assign lane3_channel = lane_channel[3];
  assign lane3_first   = lane_first[3];
  assign lane3_map     = lane_map[3];

  assign lane4_data    = lane_data[4];
  assign lane4_valid   = lane_valid[4];
  assign lane4_channel = lane_channel[4];
  assign lane4_first   = lane_first[4];
  assign lane4_map     = lane_map[4];

  assign lane5_data    = lane_data[5];
  assign lane5_valid   = lane_valid[5];
  assign lane5_channel = lane_channel[5];
  assign lane5_first   = lane_first[5];
  assign lane5_map     = lane_map[5];

  assign lane6_data    = lane_data[6];
  assign lane6_valid   = lane_valid[6];
  assign lane6_channel = lane_channel[6];
  assign lane6_first   = lane_first[6];
  assign lane6_map     = lane_map[6];

  assign lane7_data    = lane_data[7];
  assign lane7_valid   = lane_valid[7];
  assign lane7_channel = lane_channel[7];
  assign lane7_first   = lane_first[7];
  assign lane7_map     = lane_map[7];

  // ===========================================================================
  // Resize controller
  // ===========================================================================
  logic                          resize_error_event;
  logic                          resize_done_event;
  logic [NUM_CHANNELS-1:0][3:0]  ch_resize_state;

  resize_controller #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CHANNEL_BITS (CHANNEL_BITS)
  ) u_resize (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .oh_valid       (oh_valid),
    .oh_slot        (oh_slot),
    .oh_ctrl        (oh_ctrl),
    .oh_tpid        (oh_tpid),
    .oh_bwr         (oh_bwr),
    .oh_rp          (oh_rp),
    .map_instance   (map_lookup_instance),
    .map_slot       (map_lookup_slot),
    .map_active     (map_lookup_active),
    .map_pending    (map_lookup_pending),
    .pending_ready  (pending_ready),
    .switch_due     (switch_due),
    .force_channels (force_channels),
    .switch_pending (switch_pending),
    .force_go       (force_go),
    .map_switch     (map_switch),
    .realign        (realign_event),
    .switch_request (switch_request),
    .map_mask       (map_mask),
    .cm_source      (cm_source),
    .resize_error   (resize_error_event),
    .resize_done    (resize_done_event),
    .ch_state       (ch_resize_state),
    .exchange_busy  (exchange_busy)
  );

  // ===========================================================================
  // AXI4-Lite slave and register bus
  // ===========================================================================
  logic        reg_req;
  logic        reg_write;
  logic [15:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        irq_pending;

  axi_lite_slave u_axi (
    .clk_cfg       (clk_cfg),
    .clk_core      (clk_core),
    .cfg_rst_n     (cfg_rst_n),
    .core_rst_n    (core_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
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
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq_pending   (irq_pending),
    .cfg_irq       (cfg_irq),
    .cfg_req       (reg_req),
    .cfg_write     (reg_write),
    .cfg_addr      (reg_addr),
    .cfg_wdata     (reg_wdata),
    .cfg_ack       (reg_ack),
    .cfg_rdata     (reg_rdata),
    .cfg_err       (reg_err)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================
  top_regs #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CHANNEL_BITS (CHANNEL_BITS)
  ) u_regs (
    .clk_core               (clk_core),
    .rst_n                  (core_rst_n),
    .cfg_req                (reg_req),
    .cfg_write              (reg_write),
    .cfg_addr               (reg_addr),
    .cfg_wdata              (reg_wdata),
    .cfg_ack                (reg_ack),
    .cfg_rdata              (reg_rdata),
    .cfg_err                (reg_err),
    .irq_pending            (irq_pending),
    .slice_cfg_sel          (slice_cfg_sel),
    .slice_cfg_wr           (slice_cfg_wr),
    .slice_cfg_rd           (slice_cfg_rd),
    .slice_cfg_addr         (slice_cfg_addr),
    .slice_cfg_wdata        (slice_cfg_wdata),
    .slice_cfg_rdata        (slice_cfg_rdata),
    .slice_cfg_rvalid       (slice_cfg_rvalid),
    .slice_enable           (slice_enable),
    .dsk_in_frame           (dsk_in_frame),
    .dsk_mf_lock            (dsk_mf_lock),
    .reading                (reading),
    .pmap_write             (pmap_write),
    .map_instance           (map_instance),
    .map_slot               (map_slot),
    .pmap_wdata             (pmap_wdata),
    .map_commit             (map_commit),
    .map_force              (map_force),
    .pmap_rdata             (pmap_rdata),
    .amap_rdata             (amap_rdata),
    .outstanding            (outstanding),
    .write_locked           (write_locked),
    .switch_due             (switch_due),
    .force_mask             (force_mask),
    .withdraw               (withdraw),
    .last_mask              (last_mask),
    .pending_ready          (pending_ready),
    .map_error              (map_error),
    .switch_pending         (switch_pending),
    .switch_error           (switch_error),
    .lanes_passed           (lanes_passed),
    .map_version            (map_version),
    .cm_init_write          (cm_init_write),
    .cm_init_channel        (cm_init_channel),
    .cm_init_wdata          (cm_init_wdata),
    .ch_cm                  (ch_cm),
    .ch_cm_valid            (ch_cm_valid),
    .ch_cm_init             (ch_cm_init),
    .ch_resize_state        (ch_resize_state),
    .ring_overrun_event     (ring_overrun_event),
    .realign_event          (realign_event),
    .map_error_event        (map_error_event),
    .resize_error_event     (resize_error_event),
    .switch_done_event      (switch_done_event),
    .switch_error_event     (switch_error_event),
    .resize_done_event      (resize_done_event),
    .crc_error_event        (crc_error_event),
    .latency_error_event    (latency_error_event),
    .xbar_word_event        (xbar_word_event),
    .read_latency_max       (read_latency_max),
    .read_latency_clear     (read_latency_clear),
    .delivery_latency_max   (delivery_latency_max),
    .delivery_latency_clear (delivery_latency_clear),
    .ring_lag_max           (ring_lag_max),
    .ring_lag_clear         (ring_lag_clear)
  );

endmodule
