// =============================================================================
// frame_search.sv : FAS detection and frame alignment state
// =============================================================================

module frame_search
  import tse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Window of the previous and current valid words
  input  logic [255:0] window,
  input  logic         window_valid,

  // Alignment state
  output logic         in_frame,
  output logic [3:0]   offset,
  output logic         oof_event,

  // Word leaving the search stage
  output logic         word_aligned,
  output logic [1:0]   word_row,
  output logic [7:0]   word_column
);

  localparam logic [47:0] FAS_PATTERN = 48'hF6F6F6_282828;
  localparam int          OOF_ERRORS  = 5;

  // ---------------------------------------------------------------------------
  // FAS match at all 16 byte offsets
  // ---------------------------------------------------------------------------
  logic [15:0] match_now;
  logic [15:0] match;
  logic        word_valid;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      match_now[k] = (window[255 - 8*k -: 48] == FAS_PATTERN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match      <= '0;
      word_valid <= 1'b0;
    end else begin
      match      <= window_valid ? match_now : '0;
      word_valid <= window_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // First matching offset
  // ---------------------------------------------------------------------------
  logic [3:0] first_offset;
  logic       any_match;

  always_comb begin
    first_offset = '0;
    for (int k = 15; k >= 0; k--) begin
      if (match[k]) begin
        first_offset = 4'(k);
      end
    end
  end

  assign any_match = |match;

  // ---------------------------------------------------------------------------
  // Frame position
  // ---------------------------------------------------------------------------
  logic       candidate;
  logic [2:0] errors;
  logic       frame_start;
  logic       fas_ok;
  logic       last_column;
  logic       hunting;
  logic       in_frame_next;
  logic       lose_frame;

  assign frame_start = (word_row == 2'd0) && (word_column == 8'd0);
  assign fas_ok      = match[offset];
  assign last_column = (word_column == 8'(ROW_WORDS - 1));
  assign lose_frame  = in_frame && frame_start && !fas_ok && (errors == 3'(OOF_ERRORS - 1));
  assign hunting     = !in_frame && (!candidate || (frame_start && !fas_ok));

  always_comb begin
    in_frame_next = in_frame;
    if (lose_frame) begin
      in_frame_next = 1'b0;
    end else if (!in_frame && candidate && frame_start && fas_ok) begin
      in_frame_next = 1'b1;
    end
  end

  // A word leaves aligned only if the state after it is in frame, so the
  // confirming FAS word is the first word output and a frame is never cut.
  assign word_aligned = word_valid && in_frame_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame    <= 1'b0;
      candidate   <= 1'b0;
      offset      <= '0;
      errors      <= '0;
      word_row    <= '0;
      word_column <= '0;
      oof_event   <= 1'b0;
    end else begin
      oof_event <= word_valid && lose_frame;
      if (word_valid) begin
        in_frame <= in_frame_next;

        // Column and row count
        if (last_column) begin
          word_column <= '0;
          word_row    <= word_row + 2'd1;
        end else begin
          word_column <= word_column + 8'd1;
        end

        // Error count in frame
        if (in_frame && frame_start) begin
          if (fas_ok || lose_frame) begin
            errors <= '0;
          end else begin
            errors <= errors + 3'd1;
          end
        end

        // Confirmation of a candidate
        if (!in_frame && candidate && frame_start && fas_ok) begin
          candidate <= 1'b0;
          errors    <= '0;
        end

        // New candidate, which takes this word as word 0 of a frame
        if (hunting) begin
          candidate <= any_match;
          if (any_match) begin
            offset      <= first_offset;
            word_row    <= 2'd0;
            word_column <= 8'd1;
          end
        end
      end
    end
  end

endmodule
