// =============================================================================
// aligner.sv : Frame and multiframe alignment of the line input
// =============================================================================

module aligner
  import tse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Line input
  input  logic [127:0] line_data,
  input  logic         line_valid,

  // Aligned words toward the deskew buffer
  output logic [127:0] word_data,
  output logic         word_valid,
  output logic         mf_start,

  // Status and events
  output logic         in_frame,
  output logic         mf_lock,
  output logic         mfas_locked,
  output logic         omfi_locked,
  output logic [3:0]   offset,
  output logic         oof_event,
  output logic         mf_lost_event
);

  // ---------------------------------------------------------------------------
  // Input register and previous valid word
  // ---------------------------------------------------------------------------
  logic [127:0] input_word;
  logic         input_valid;
  logic [127:0] previous_word;
  logic         previous_valid;
  logic         window_valid;

  always_ff @(posedge clk) begin
    input_word <= line_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid    <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      input_valid <= line_valid;
      if (input_valid) begin
        previous_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      previous_word <= input_word;
    end
  end

  assign window_valid = input_valid && previous_valid;

  // ---------------------------------------------------------------------------
  // Frame search and rotation
  // ---------------------------------------------------------------------------
  logic       search_aligned;
  logic [1:0] search_row;
  logic [7:0] search_column;

  frame_search u_frame_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .window       ({previous_word, input_word}),
    .window_valid (window_valid),
    .in_frame     (in_frame),
    .offset       (offset),
    .oof_event    (oof_event),
    .word_aligned (search_aligned),
    .word_row     (search_row),
    .word_column  (search_column)
  );

  // The coarse stage shifts the word entering the search with the offset
  // then in force. This is the offset of every frame that is output, because
  // the offset changes only on a new candidate, whose frame is not output.
  byte_rotator u_rotator (
    .clk          (clk),
    .window       ({previous_word, input_word}),
    .coarse_shift (offset[3:2]),
    .load_coarse  (window_valid),
    .fine_shift   (offset[1:0]),
    .load_fine    (search_aligned),
    .aligned      (word_data)
  );

  // ---------------------------------------------------------------------------
  // Aligned word position
  // ---------------------------------------------------------------------------
  logic       search_first;
  logic [1:0] word_row;
  logic       word_first;
  logic       frame_zero_next;

  assign search_first = (search_row == 2'd0) && (search_column == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_row   <= '0;
      word_first <= 1'b0;
      mf_start   <= 1'b0;
    end else begin
      word_valid <= search_aligned;
      if (search_aligned) begin
        word_row   <= search_row;
        word_first <= (search_column == 8'd0);
      end
      mf_start <= search_aligned && search_first && mf_lock && frame_zero_next;
    end
  end

  // ---------------------------------------------------------------------------
  // MFAS and OMFI lock
  // ---------------------------------------------------------------------------
  logic [4:0] omfi_expected;
  logic       mfas_sample;
  logic       omfi_sample;

  assign mfas_sample = word_valid && word_first && (word_row == 2'd0);
  assign omfi_sample = word_valid && word_first && (word_row == 2'd3);

  multiframe_lock #(
    .COUNT_BITS    (8),
    .COUNT_MODULUS (256)
  ) u_mfas_lock (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (!in_frame),
    .sample_valid (mfas_sample),
    .sample       (word_data[79:72]),
    .locked       (mfas_locked),
    // verilator lint_off PINCONNECTEMPTY
    .expected     ()
    // verilator lint_on PINCONNECTEMPTY
  );

  multiframe_lock #(
    .COUNT_BITS    (5),
    .COUNT_MODULUS (MF_FRAMES)
  ) u_omfi_lock (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (!in_frame),
    .sample_valid (omfi_sample),
    .sample       (word_data[4:0]),
    .locked       (omfi_locked),
    .expected     (omfi_expected)
  );

  // The OMFI of a frame arrives in its row 4, after the multiframe start has
  // been reported, so the start is predicted from the previous frame's OMFI.
  assign frame_zero_next = (omfi_expected == 5'd0);

  // Registered lock level and its loss
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_lock       <= 1'b0;
      mf_lost_event <= 1'b0;
    end else begin
      mf_lock       <= mfas_locked && omfi_locked;
      mf_lost_event <= mf_lock && !(mfas_locked && omfi_locked);
    end
  end

endmodule
