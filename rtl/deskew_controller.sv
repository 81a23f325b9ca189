// =============================================================================
// deskew_controller.sv : common read control and stream position
// =============================================================================

module deskew_controller
  import tse_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,

  input  logic [NUM_INSTANCES-1:0] slice_enable,
  input  logic [NUM_INSTANCES-1:0] dsk_mf_start,
  input  logic [NUM_INSTANCES-1:0] dsk_in_frame,
  input  logic [NUM_INSTANCES-1:0] dsk_mf_lock,
  input  logic [NUM_INSTANCES-1:0] dsk_avail,
  input  logic [NUM_INSTANCES-1:0] dsk_overrun,
  output logic                     dsk_align,
  output logic                     dsk_read,
  output logic                     dsk_flush,

  input  logic ring_overrun,
  input  logic switch_armed,
  output logic map_switch,
  output logic switch_immediate,
  output logic reading,
  output logic realign_event,

  // ---------------------------------------------------------------------------
  // Stream position
  // ---------------------------------------------------------------------------
  output logic       mf_parity,
  output logic [5:0] mf_start_rseq,
  output logic [3:0] mf_start_ring,
  output logic [5:0] written_rseq,
  output logic [4:0] written_slot,
  output logic [5:0] next_written_rseq,
  output logic [4:0] next_written_slot,
  output logic       cm_carry,
  output logic       check_valid,
  output logic [5:0] check_rseq,
  output logic [4:0] check_slot,
  output logic [4:0] check_distance,
  output logic       check_old_parity
);

  localparam int COLLECT_WINDOW = 300;
  localparam int SETTLE_CYCLES  = 3;

  typedef enum logic [1:0] {
    WAIT_LOCK,
    COLLECT,
    SETTLE,
    READ
  } state_t;

  state_t                     state;
  logic [NUM_INSTANCES-1:0] enable_q;
  logic [NUM_INSTANCES-1:0] seen;
  logic [8:0]               window_count;
  logic [1:0]               settle_count;

  logic [4:0] pos_frame;
  logic [1:0] pos_row;
  logic [7:0] pos_word;
  logic [4:0] pos_slot;
  logic [9:0] pos_round;
  logic [5:0] pos_rseq;
  logic [3:0] pos_ring;

  // ---------------------------------------------------------------------------
  // Slice status
  // ---------------------------------------------------------------------------
  logic                     any_enabled;
  logic                     all_locked;
  logic                     lock_lost;
  logic                     buffer_overrun;
  logic                     enable_changed;
  logic                     all_avail;
  logic [NUM_INSTANCES-1:0] seen_next;
  logic                     all_seen;
  logic                     aligned;
  logic                     restart;

  assign any_enabled    = |slice_enable;
  assign all_locked     = any_enabled && ((slice_enable & dsk_in_frame & dsk_mf_lock) == slice_enable);
  assign lock_lost      = |(slice_enable & ~(dsk_in_frame & dsk_mf_lock));
  assign buffer_overrun = |(slice_enable & dsk_overrun);
  assign enable_changed = slice_enable != enable_q;
  assign all_avail      = any_enabled && ((slice_enable & dsk_avail) == slice_enable);
  assign seen_next      = seen | (dsk_mf_start & slice_enable);
  assign all_seen       = (seen_next & slice_enable) == slice_enable;
  assign aligned        = (state == SETTLE) || (state == READ);
  assign restart        = aligned && (lock_lost || buffer_overrun || enable_changed || ring_overrun);

  // ---------------------------------------------------------------------------
  // Alignment sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state        <= WAIT_LOCK;
      enable_q     <= '0;
      seen         <= '0;
      window_count <= '0;
      settle_count <= '0;
    end else begin
      enable_q <= slice_enable;
      case (state)
        WAIT_LOCK: begin
          seen         <= '0;
          window_count <= '0;
          if (all_locked && !enable_changed) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (!all_locked || enable_changed) begin
            state <= WAIT_LOCK;
          end else if (all_seen) begin
            state        <= SETTLE;
            settle_count <= '0;
          end else if (window_count == 9'(COLLECT_WINDOW - 1)) begin
            seen         <= '0;
            window_count <= '0;
          end else if (|seen_next) begin
            seen         <= seen_next;
            window_count <= window_count + 9'd1;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (restart) begin
            state <= WAIT_LOCK;
          end else if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
            state <= READ;
          end
        end
        default: begin
          if (restart) begin
            state <= WAIT_LOCK;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Strobes to the slices
  // ---------------------------------------------------------------------------
  logic read_next;
  logic pos_at_mf_first;
  logic pos_at_mf_last;
  logic next_at_mf_first;
  logic switch_next;

  assign read_next        = (state == READ) && all_avail && !restart;
  assign pos_at_mf_first  = (pos_frame == 5'd0) && (pos_row == 2'd0) && (pos_word == 8'd0);
  assign pos_at_mf_last   = (pos_frame == 5'(MF_FRAMES - 1)) && (pos_row == 2'(FRAME_ROWS - 1)) &&
                            (pos_word == 8'(ROW_WORDS - 1));
  assign next_at_mf_first = dsk_read ? pos_at_mf_last : pos_at_mf_first;

  // A switch while not aligned acts at once; once aligned it waits for the
  // read of the first word of a multiframe, including the very first one.
  assign switch_next = switch_armed && !map_switch && (aligned ? (read_next && next_at_mf_first) : 1'b1);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dsk_align        <= 1'b0;
      dsk_read         <= 1'b0;
      dsk_flush        <= 1'b0;
      map_switch       <= 1'b0;
      switch_immediate <= 1'b0;
      realign_event    <= 1'b0;
    end else begin
      dsk_align        <= (state == COLLECT) && all_locked && !enable_changed && all_seen;
      dsk_read         <= read_next;
      dsk_flush        <= restart;
      map_switch       <= switch_next;
      switch_immediate <= !aligned;
      realign_event    <= restart;
    end
  end

  assign reading = (state == READ);

  // ---------------------------------------------------------------------------
  // Position of the word read by dsk_read
  // ---------------------------------------------------------------------------
  logic payload;

  assign payload = pos_word != 8'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pos_frame <= '0;
      pos_row   <= '0;
      pos_word  <= '0;
      pos_slot  <= '0;
      pos_round <= '0;
      pos_rseq  <= '0;
      pos_ring  <= '0;
    end else if (dsk_align) begin
      pos_frame <= '0;
      pos_row   <= '0;
      pos_word  <= '0;
      pos_slot  <= '0;
      pos_round <= '0;
      pos_rseq  <= '0;
      pos_ring  <= '0;
    end else if (dsk_read) begin
      if (pos_word == 8'(ROW_WORDS - 1)) begin
        pos_word <= '0;
        if (pos_row == 2'(FRAME_ROWS - 1)) begin
          pos_row   <= '0;
          pos_frame <= (pos_frame == 5'(MF_FRAMES - 1)) ? 5'd0 : pos_frame + 5'd1;
        end else begin
          pos_row <= pos_row + 2'd1;
        end
      end else begin
        pos_word <= pos_word + 8'd1;
      end
      if (payload) begin
        if (pos_slot == 5'(NUM_SLOTS - 1)) begin
          pos_slot  <= '0;
          pos_rseq  <= pos_rseq + 6'd1;
          pos_ring  <= (pos_ring == 4'(RING_DEPTH - 1)) ? 4'd0 : pos_ring + 4'd1;
          pos_round <= (pos_round == 10'(MF_ROUNDS - 1)) ? 10'd0 : pos_round + 10'd1;
        end else begin
          pos_slot <= pos_slot + 5'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write frontier and multiframe parity
  // ---------------------------------------------------------------------------
  // The frontier register is one cycle behind dsk_read, so a candidate seen
  // against it reaches the request register DSK_TO_REQUEST cycles after the
  // word was read. Its next value goes to the lanes as well, to bound the
  // candidates against the overwrite of their ring entry.
  always_comb begin
    if (dsk_align) begin
      next_written_rseq = '1;
      next_written_slot = 5'(NUM_SLOTS - 1);
    end else if (dsk_read && payload) begin
      next_written_rseq = pos_rseq;
      next_written_slot = pos_slot;
    end else begin
      next_written_rseq = written_rseq;
      next_written_slot = written_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mf_parity     <= 1'b0;
      mf_start_rseq <= '0;
      mf_start_ring <= '0;
      written_rseq  <= '1;
      written_slot  <= 5'(NUM_SLOTS - 1);
    end else begin
      written_rseq <= next_written_rseq;
      written_slot <= next_written_slot;
      if (dsk_read && !dsk_align && pos_at_mf_first) begin
        mf_parity     <= !mf_parity;
        mf_start_rseq <= pos_rseq;
        mf_start_ring <= pos_ring;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring overwrite check
  // ---------------------------------------------------------------------------
  // The ring round runs on across multiframes, so round r of a slot always
  // lands where round r - 12 was. Near the multiframe start that old round
  // belongs to the previous multiframe and its lane lists.
  //
  // The check reaches the lanes CHECK_DELAY cycles after the overwriting
  // word's dsk_read. The last request that still reads the old word ahead of
  // the overwrite is marked in the lanes one cycle before that, so a word
  // requested in time is never flagged.
  localparam int CHECK_DELAY = 3;

  logic [CHECK_DELAY-1:0]      check_valid_stage;
  logic [CHECK_DELAY-1:0][5:0] check_rseq_stage;
  logic [CHECK_DELAY-1:0][4:0] check_slot_stage;
  logic [CHECK_DELAY-1:0]      check_parity_stage;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      check_valid_stage <= '0;
      cm_carry          <= 1'b0;
    end else begin
      check_valid_stage <= {check_valid_stage[CHECK_DELAY-2:0], dsk_read && payload};
      cm_carry          <= dsk_read && payload && (pos_round == 10'd16) && (pos_slot == 5'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    check_rseq_stage   <= {check_rseq_stage[CHECK_DELAY-2:0], pos_rseq};
    check_slot_stage   <= {check_slot_stage[CHECK_DELAY-2:0], pos_slot};
    check_parity_stage <= {check_parity_stage[CHECK_DELAY-2:0],
                           (pos_round < 10'(RING_DEPTH)) ? !mf_parity : mf_parity};
  end

  assign check_valid      = check_valid_stage[CHECK_DELAY-1];
  assign check_rseq       = check_rseq_stage[CHECK_DELAY-1];
  assign check_slot       = check_slot_stage[CHECK_DELAY-1];
  assign check_old_parity = check_parity_stage[CHECK_DELAY-1];
  assign check_distance   = 5'(RING_DEPTH);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The checks start at the first reset, because a netlist simulation
  // starts every flop at random and the synchronized reset can read
  // high before the reset input has reached it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A ring index that restarted with the multiframe would let round 0
  // overwrite round 948 only four rounds later.
  logic       last_round_end;
  logic [3:0] next_ring;

  assign last_round_end = dsk_read && payload && !dsk_align &&
                          (pos_slot == 5'(NUM_SLOTS - 1)) && (pos_round == 10'(MF_ROUNDS - 1));
  assign next_ring      = (pos_ring == 4'(RING_DEPTH - 1)) ? 4'd0 : pos_ring + 4'd1;

  ring_runs_on : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
    last_round_end |=> (pos_round == 10'd0) && (pos_ring == $past(next_ring)));

endmodule
