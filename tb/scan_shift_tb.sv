// =============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count and lengths of the level under test
  `include "scan_chains.svh"

  localparam real PERIOD_NS    = 10.0;
  localparam int  EXTRA_BITS   = 256;
  localparam int  LONGEST      = max_length();
  localparam int  SHIFT_CYCLES = LONGEST + EXTRA_BITS;

  function automatic int max_length();
    int longest = 0;
    foreach (CHAIN_LENGTH[c])
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];
    return longest;
  endfunction

  // ===========================================================================
  // Clocks and test controls
  // ===========================================================================
  // Both clocks run at the shift period with their edges together.
  logic clk_core  = 1'b0;
  logic clk_cfg   = 1'b0;
  logic scan_en   = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  initial begin
    #(PERIOD_NS);
    forever begin
      clk_core = 1'b1;
      clk_cfg  = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
      clk_cfg  = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // ===========================================================================
  // Design under test, other inputs idle
  // ===========================================================================
`ifdef SCAN_TOP
  logic [127:0] line_data = '0;
  logic         line_valid = 1'b0;

  tse_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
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
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  (16'h0),
    .s_axi_awprot  (3'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  (16'h0),
    .s_axi_arprot  (3'h0),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  tse_slice dut (
    .clk_core     (clk_core),
    .rst_n        (1'b1),
    .slice_enable (1'b1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .line_data    (128'h0),
    .line_valid   (1'b0),
    .dsk_align    (1'b0),
    .dsk_read     (1'b0),
    .dsk_flush    (1'b0),
    .rd_req       (1'b0),
    .rd_addr      (8'h0),
    .map_switch   (1'b0),
    .map_mask     ('0),
    .cfg_sel      (1'b0),
    .cfg_wr       (1'b0),
    .cfg_rd       (1'b0),
    .cfg_addr     (8'h0),
    .cfg_wdata    (32'h0)
  );
`endif

  // ===========================================================================
  // Shift and compare
  // ===========================================================================
  // Every scan flop has only QN, so a bit leaves a chain of odd length
  // inverted. A pseudo-random pattern per chain makes a chain that is one flop
  // longer or shorter than its record mismatch on about half of the bits.
  bit pattern [CHAINS][SHIFT_CYCLES];
  int mismatches [CHAINS];
  int compared   [CHAINS];

  initial begin
    int unsigned state;
    int          total_errors;

    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1F35_A7C1 ^ (c * 32'h9E37_79B9);
      for (int k = 0; k < SHIFT_CYCLES; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][k] = state[7];
      end
      mismatches[c] = 0;
      compared[c]   = 0;
    end

    // Bit k is driven before edge k + 1 and leaves chain c after edge
    // k + CHAIN_LENGTH[c].
    for (int edge_count = 0; edge_count <= SHIFT_CYCLES; edge_count++) begin
      if (edge_count > 0) begin
        @(posedge clk_core);
        #(PERIOD_NS / 4.0);
      end

      for (int c = 0; c < CHAINS; c++) begin
        int  bit_index;
        bit  expected;
        bit_index = edge_count - CHAIN_LENGTH[c];
        if (edge_count > 0 && bit_index >= 0) begin
          expected = pattern[c][bit_index] ^ bit'(CHAIN_LENGTH[c] % 2);
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < 4)
              $display("MISMATCH chain %0d edge %0d: scan_out %b, expected %b (bit %0d)",
                       c, edge_count, scan_out[c], expected, bit_index);
            mismatches[c]++;
          end
        end
      end

      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = (edge_count < SHIFT_CYCLES) ? pattern[c][edge_count] : 1'b0;
    end

    // ===========================================================================
    // Verdict
    // ===========================================================================
    total_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d compared %0d mismatches %0d", c, CHAIN_LENGTH[c],
               compared[c], mismatches[c]);
      if (compared[c] < EXTRA_BITS || mismatches[c] != 0)
        total_errors++;
    end
    if (total_errors == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", total_errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
