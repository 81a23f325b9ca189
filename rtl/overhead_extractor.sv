// =============================================================================
// overhead_extractor.sv : Slot overhead and PSI from the deskewed stream
// =============================================================================

module overhead_extractor (
  input  logic         clk,
  input  logic         rst_n,

  // Columns 7, 15 and 16 of the deskewed word, and its position
  input  logic [7:0]   column7,
  input  logic [7:0]   column15,
  input  logic [7:0]   column16,
  input  logic         word_valid,
  input  logic [4:0]   word_frame,
  input  logic [1:0]   word_row,
  input  logic         word_overhead,

  // Slot overhead report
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

  // PSI byte of the frame, at the frame's MFAS
  output logic         psi_valid,
  output logic [7:0]   psi_index,
  output logic [7:0]   psi_byte
);

  // ---------------------------------------------------------------------------
  // Overhead rows
  // ---------------------------------------------------------------------------
  logic row1;
  logic row2;
  logic row3;
  logic row4;

  assign row1 = word_valid && word_overhead && (word_row == 2'd0);
  assign row2 = word_valid && word_overhead && (word_row == 2'd1);
  assign row3 = word_valid && word_overhead && (word_row == 2'd2);
  assign row4 = word_valid && word_overhead && (word_row == 2'd3);

  // ---------------------------------------------------------------------------
  // Capture of rows 1 to 3
  // ---------------------------------------------------------------------------
  logic [7:0] mfas;
  logic [7:0] jc1;
  logic [7:0] jc2;
  logic [5:0] jc3_crc;
  logic [7:0] jc4;
  logic [7:3] jc5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mfas    <= '0;
      jc1     <= '0;
      jc2     <= '0;
      jc3_crc <= '0;
      jc4     <= '0;
      jc5     <= '0;
    end else begin
      if (row1) begin
        mfas <= column7;
        jc4  <= column15;
        jc1  <= column16;
      end
      if (row2) begin
        jc5 <= column15[7:3];
        jc2 <= column16;
      end
      if (row3) begin
        jc3_crc <= column16[7:2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CRC-6 check
  // ---------------------------------------------------------------------------
  logic [5:0] crc;

  crc6 u_crc6 (
    .data ({jc1, jc2}),
    .crc  (crc)
  );

  // ---------------------------------------------------------------------------
  // Report after the row 4 overhead word
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oh_valid   <= 1'b0;
      oh_slot    <= '0;
      oh_cm      <= '0;
      oh_ii      <= 1'b0;
      oh_di      <= 1'b0;
      oh_crc_err <= 1'b0;
      oh_ctrl    <= '0;
      oh_tpid    <= '0;
      oh_tscc    <= 1'b0;
      oh_ncs     <= 1'b0;
      oh_tsgs    <= 1'b0;
      oh_bwr     <= 1'b0;
      oh_rp      <= 1'b0;
      psi_valid  <= 1'b0;
      psi_index  <= '0;
      psi_byte   <= '0;
    end else begin
      oh_valid  <= row4;
      psi_valid <= row4;
      if (row4) begin
        oh_slot    <= word_frame;
        oh_cm      <= {jc1, jc2[7:6]};
        oh_ii      <= jc2[5];
        oh_di      <= jc2[4];
        oh_crc_err <= (crc != jc3_crc);
        oh_ctrl    <= jc4[7:6];
        oh_tpid    <= jc4[5:0];
        oh_tscc    <= jc5[7];
        oh_ncs     <= jc5[6];
        oh_tsgs    <= jc5[5];
        oh_bwr     <= jc5[4];
        oh_rp      <= jc5[3];
        psi_index  <= mfas;
        psi_byte   <= column15;
      end
    end
  end

endmodule
