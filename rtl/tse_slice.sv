// =============================================================================
// tse_slice.sv : Receive partition for one 100G instance
// =============================================================================

module tse_slice
  import tse_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         slice_enable,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // Line input
  input  logic [127:0] line_data,
  input  logic         line_valid,

  // Deskew status and strobes
  output logic         dsk_mf_start,
  output logic         dsk_in_frame,
  output logic         dsk_mf_lock,
  output logic         dsk_avail,
  output logic         dsk_overrun,
  input  logic         dsk_align,
  input  logic         dsk_read,
  input  logic         dsk_flush,

  // Reorder buffer read port
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  output logic         rd_valid,

  // Slot overhead reports
  output logic         oh_valid,
  output logic [4:0]   oh_slot,
  output logic [9:0]   oh_cm,
  output logic         oh_ii,
  output logic         oh_di,
  output logic         oh_crc_err,
  output logic [1:0]   oh_ctrl,
  output logic [5:0]   oh_tpid,
  output logic         oh_tscc,
  output logic         oh_ncs,
  output logic         oh_tsgs,
  output logic         oh_bwr,
  output logic         oh_rp,

  // Map switch
  input  logic         map_switch,
  input  logic [MAP_MASK_BITS-1:0] map_mask,

  // Register bus
  input  logic         cfg_sel,
  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rvalid
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Enable, datapath reset and root clock gate
  // ---------------------------------------------------------------------------
  localparam int GATE_HOLD_CYCLES = 4;

  logic       enabled;
  logic       core_rst_n;
  logic [2:0] gate_hold;
  logic       gate_enable;
  logic       core_clk;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= slice_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    core_rst_n <= rst_n && slice_enable;
  end

  // The gate stays open for four edges after the slice is disabled, and
  // during a reset, so that the datapath registers take their reset values.
  always_ff @(posedge clk_core) begin
    if (!rst_n || enabled) begin
      gate_hold <= 3'(GATE_HOLD_CYCLES);
    end else if (gate_hold != 3'd0) begin
      gate_hold <= gate_hold - 3'd1;
    end
  end

  assign gate_enable = enabled || (gate_hold != 3'd0);

  clock_gate u_root_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // ---------------------------------------------------------------------------
  // Map switch pipeline
  // ---------------------------------------------------------------------------
  // The switch takes effect two edges after the input register, at the stage
  // where the word read with map_switch looks up its slot.
  logic                     switch_stage1;
  logic                     switch_stage2;
  logic [MAP_MASK_BITS-1:0] switch_mask;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      switch_stage1 <= 1'b0;
      switch_stage2 <= 1'b0;
      switch_mask   <= '0;
    end else begin
      switch_stage1 <= map_switch;
      switch_stage2 <= switch_stage1;
      if (map_switch) begin
        switch_mask <= map_mask;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Aligner
  // ---------------------------------------------------------------------------
  logic [127:0] aligned_data;
  logic         aligned_valid;
  logic         mfas_locked;
  logic         omfi_locked;
  logic [3:0]   offset;
  logic         oof_event;
  logic         mf_lost_event;

  aligner u_aligner (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .line_data     (line_data),
    .line_valid    (line_valid),
    .word_data     (aligned_data),
    .word_valid    (aligned_valid),
    .mf_start      (dsk_mf_start),
    .in_frame      (dsk_in_frame),
    .mf_lock       (dsk_mf_lock),
    .mfas_locked   (mfas_locked),
    .omfi_locked   (omfi_locked),
    .offset        (offset),
    .oof_event     (oof_event),
    .mf_lost_event (mf_lost_event)
  );

  // ---------------------------------------------------------------------------
  // Deskew buffer
  // ---------------------------------------------------------------------------
  logic [7:0]   fill;
  logic [127:0] deskewed_data;
  logic         deskewed_valid;
  logic [4:0]   deskewed_frame;
  logic [1:0]   deskewed_row;
  logic         deskewed_overhead;
  logic [4:0]   deskewed_slot;
  logic [7:0]   deskewed_ring_address;

  deskew_buffer u_deskew (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .word_data        (aligned_data),
    .word_valid       (aligned_valid),
    .mf_start         (dsk_mf_start),
    .dsk_align        (dsk_align),
    .dsk_read         (dsk_read),
    .dsk_flush        (dsk_flush),
    .dsk_avail        (dsk_avail),
    .dsk_overrun      (dsk_overrun),
    .fill             (fill),
    .out_data         (deskewed_data),
    .out_valid        (deskewed_valid),
    .out_frame        (deskewed_frame),
    .out_row          (deskewed_row),
    .out_overhead     (deskewed_overhead),
    .out_slot         (deskewed_slot),
    .out_ring_address (deskewed_ring_address)
  );

  // ---------------------------------------------------------------------------
  // Overhead extractor
  // ---------------------------------------------------------------------------
  logic       psi_valid;
  logic [7:0] psi_index;
  logic [7:0] psi_byte;

  overhead_extractor u_overhead (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .column7       (deskewed_data[79:72]),
    .column15      (deskewed_data[15:8]),
    .column16      (deskewed_data[7:0]),
    .word_valid    (deskewed_valid),
    .word_frame    (deskewed_frame),
    .word_row      (deskewed_row),
    .word_overhead (deskewed_overhead),
    .oh_valid      (oh_valid),
    .oh_slot       (oh_slot),
    .oh_cm         (oh_cm),
    .oh_ii         (oh_ii),
    .oh_di         (oh_di),
    .oh_crc_err    (oh_crc_err),
    .oh_ctrl       (oh_ctrl),
    .oh_tpid       (oh_tpid),
    .oh_tscc       (oh_tscc),
    .oh_ncs        (oh_ncs),
    .oh_tsgs       (oh_tsgs),
    .oh_bwr        (oh_bwr),
    .oh_rp         (oh_rp),
    .psi_valid     (psi_valid),
    .psi_index     (psi_index),
    .psi_byte      (psi_byte)
  );

  // ---------------------------------------------------------------------------
  // Reorder buffer
  // ---------------------------------------------------------------------------
  logic [NUM_SLOTS-1:0] slot_valid;

  reorder_buffer u_reorder (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .word_data         (deskewed_data),
    .word_valid        (deskewed_valid),
    .word_overhead     (deskewed_overhead),
    .word_slot         (deskewed_slot),
    .word_ring_address (deskewed_ring_address),
    .slot_valid        (slot_valid),
    .rd_req            (rd_req),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .rd_valid          (rd_valid)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  slice_regs u_regs (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .cfg_sel       (cfg_sel),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .cfg_rvalid    (cfg_rvalid),
    .enabled       (enabled),
    .in_frame      (dsk_in_frame),
    .mfas_locked   (mfas_locked),
    .omfi_locked   (omfi_locked),
    .offset        (offset),
    .oof_event     (oof_event),
    .mf_lost_event (mf_lost_event),
    .overrun_event (dsk_overrun),
    .crc_event     (oh_valid && oh_crc_err),
    .fill          (fill),
    .psi_valid     (psi_valid),
    .psi_index     (psi_index),
    .psi_byte      (psi_byte),
    .map_switch    (switch_stage2),
    .map_mask      (switch_mask),
    .slot_valid    (slot_valid)
  );

endmodule
