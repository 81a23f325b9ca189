// =============================================================================
// tse_line_gen.sv : paced OTUC line stream of one instance
// =============================================================================

`timescale 1ns/1ps

package tse_line_pkg;

  import tse_pkg::*;
  import tse_tb_pkg::*;

  class tb_line;
    tb_plan      plan;
    int          inst;
    int          offset;

    // Stream position, in aligned words
    longint      position;
    logic [127:0] current;
    logic [127:0] following;

    // Pacing
    bit          running;
    longint      delay;
    int          credit;
    longint      due;
    longint      sent;
    int          excess;
    bit          outage;
    bit          full_rate;

    function new(tb_plan plan_handle, int instance_number, int byte_offset);
      plan    = plan_handle;
      inst    = instance_number;
      offset  = byte_offset;
      running = 0;
      outage  = 0;
      full_rate = 0;
      excess  = 0;
    endfunction

    // The stream begins at the first word of a frame, after a delay in
    // cycles that sets this instance's skew.
    function void start(longint frame, longint start_delay);
      position  = frame * FRAME_WORDS;
      current   = plan.aligned_word(inst, position);
      following = plan.aligned_word(inst, position + 1);
      delay     = start_delay;
      credit    = 0;
      due       = 0;
      sent      = 0;
      excess    = 0;
      outage    = 0;
      full_rate = 0;
      running   = 1;
    endfunction

    function void stop();
      running = 0;
    endfunction

    function void advance();
      position  = position + 1;
      current   = following;
      following = plan.aligned_word(inst, position + 1);
    endfunction

    function logic [127:0] line_word();
      if (offset == 0)
        return current;
      return (current << (8 * offset)) | (following >> (128 - 8 * offset));
    endfunction

    function longint frame();
      return position / FRAME_WORDS;
    endfunction

    function int mf();
      return int'(position / (FRAME_WORDS * MF_FRAMES));
    endfunction

    // Payload round count from the start of multiframe 0, for progress checks.
    function longint rounds();
      longint frames;
      int     word_in_frame;
      int     payload;
      frames        = position / FRAME_WORDS;
      word_in_frame = int'(position % FRAME_WORDS);
      payload       = (word_in_frame / ROW_WORDS) * PAYLOAD_WORDS
                      + ((word_in_frame % ROW_WORDS == 0) ? 0 : (word_in_frame % ROW_WORDS) - 1);
      return (frames * FRAME_PAYLOAD + payload) / NUM_SLOTS;
    endfunction

    // One clk_core cycle. The mean rate is exactly 822.3 words per 1,000
    // cycles. excess moves the stream ahead of or behind that mean, which is
    // how bursts are made. During an outage the stream keeps its timing and
    // its words are lost.
    function void step(output bit valid, output logic [127:0] data);
      valid = 0;
      data  = '0;
      if (!running)
        return;
      if (delay > 0) begin
        delay--;
        return;
      end
      credit += RATE_NUM;
      if (credit >= RATE_DEN) begin
        credit -= RATE_DEN;
        due++;
      end
      if (outage) begin
        while (sent < due + excess) begin
          advance();
          sent++;
        end
        return;
      end
      if (full_rate || sent < due + excess) begin
        valid = 1;
        data  = line_word();
        advance();
        sent++;
      end
    endfunction
  endclass

endpackage
