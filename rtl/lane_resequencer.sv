// =============================================================================
// lane_resequencer.sv : lane read window and resequencing buffer
// =============================================================================

module lane_resequencer
  import tse_pkg::*;
#(
  parameter int NUM_CHANNELS = 8,
  parameter int CHANNEL_BITS = $clog2(NUM_CHANNELS),
  parameter int CONTEXTS     = NUM_CHANNELS / 4,
  parameter int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  parameter int LIST_BITS    = 1 + CONTEXT_BITS + 3 + 5,
  parameter int ENTRIES      = 8,
  parameter int ENTRY_BITS   = $clog2(ENTRIES)
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic flush,

  // ---------------------------------------------------------------------------
  // Lists and stream position
  // ---------------------------------------------------------------------------
  input  logic [1:0][NUM_SLOTS-1:0][LIST_BITS-1:0] lane_list,
  input  logic [1:0][4:0]                          list_length,
  input  logic [1:0][NUM_SLOTS-1:0]                slot_mask,
  input  logic [1:0]                               bank_for_parity,
  input  logic                                     mf_parity,
  input  logic [5:0]                               mf_start_rseq,
  input  logic [3:0]                               mf_start_ring,
  input  logic [5:0]                               written_rseq,
  input  logic [4:0]                               written_slot,
  input  logic [5:0]                               next_written_rseq,
  input  logic [4:0]                               next_written_slot,
  input  logic                                     check_valid,
  input  logic [5:0]                               check_rseq,
  input  logic [4:0]                               check_slot,
  input  logic [4:0]                               check_distance,
  input  logic                                     check_old_parity,
  output logic                                     overrun,
  output logic                                     in_current_mf,

  // ---------------------------------------------------------------------------
  // Scheduler
  // ---------------------------------------------------------------------------
  output logic [ENTRIES-1:0]                    candidate,
  output logic [ENTRIES-1:0][9:0]               candidate_key,
  output logic [ENTRIES-1:0][NUM_INSTANCES-1:0] entry_instance,
  output logic [ENTRIES-1:0][ROB_ADDR_BITS-1:0] entry_address,
  output logic [ENTRIES-1:0]                    requested,
  output logic [ENTRIES-1:0]                    head_upper,
  input  logic [ENTRIES-1:0]                    grant_mark,
  input  logic                                  issue_valid,
  input  logic [ENTRY_BITS-1:0]                 issue_entry,
  input  logic [7:0]                            issue_stamp,

  // ---------------------------------------------------------------------------
  // Demapper
  // ---------------------------------------------------------------------------
  output logic                    refill_valid,
  output logic [ENTRY_BITS-1:0]   refill_entry,
  output logic [CONTEXT_BITS-1:0] refill_context,
  output logic                    refill_first,
  output logic                    refill_round_zero,
  output logic                    refill_parity,
  output logic                    refill_bank,
  input  logic                    decision_valid,
  input  logic [ENTRY_BITS-1:0]   decision_entry,
  input  logic                    decision_data,
  input  logic [CHANNEL_BITS-1:0] decision_channel,

  // ---------------------------------------------------------------------------
  // Interchange and drain
  // ---------------------------------------------------------------------------
  input  logic                    write_valid,
  input  logic [ENTRY_BITS-1:0]   write_entry,
  input  logic [WORD_BITS-1:0]    write_data,
  output logic                    drain_valid,
  output logic                    drain_data,
  output logic [WORD_BITS-1:0]    drain_word,
  output logic [CHANNEL_BITS-1:0] drain_channel,
  output logic                    drain_first,
  output logic                    drain_map,
  output logic [7:0]              drain_stamp
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]                   allocated;
  logic [ENTRIES-1:0]                   filled;
  logic [ENTRIES-1:0]                   decided;
  logic [ENTRIES-1:0]                   is_data;
  logic [ENTRIES-1:0]                   parity;
  logic [ENTRIES-1:0]                   first;
  logic [ENTRIES-1:0]                   map_bank;
  logic [ENTRIES-1:0][5:0]              rseq;
  logic [ENTRIES-1:0][4:0]              slot;
  logic [ENTRIES-1:0][CHANNEL_BITS-1:0] channel;
  logic [ENTRIES-1:0][7:0]              stamp;
  logic [ENTRIES-1:0][WORD_BITS-1:0]    word;
  logic [ENTRY_BITS-1:0]                head;
  logic [ENTRIES-1:0]                   head_onehot;

  // ---------------------------------------------------------------------------
  // Tail of the window
  // ---------------------------------------------------------------------------
  logic                  tail_wait;
  logic                  tail_parity;
  logic [4:0]            tail_index;
  logic [9:0]            tail_round;
  logic [3:0]            tail_ring;
  logic [5:0]            tail_rseq;
  logic [ENTRY_BITS-1:0] tail_pointer;

  logic                 tail_bank;
  logic [NUM_SLOTS-1:0] tail_select;
  logic [LIST_BITS-1:0] tail_entry;
  logic [4:0]           tail_slot;
  logic [2:0]           tail_instance;
  logic [ENTRIES-1:0]   tail_onehot;
  logic [ENTRIES-1:0]   complete;
  logic [ENTRIES-1:0]   deliver_select;
  logic                 drain;
  logic                 refill;
  logic                 list_end;
  logic                 crossing;

  // Entries are selected by one-hot vectors, so no read can pass the end
  // of an array of 10 or 20.
  assign complete       = allocated & filled & decided;
  assign drain          = |(head_onehot & complete);
  assign deliver_select = head_onehot & complete & is_data;
  assign tail_bank      = bank_for_parity[tail_parity];

  always_comb begin
    tail_entry = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      tail_select[s] = (tail_index == 5'(s));
      tail_entry     = tail_entry | ({LIST_BITS{tail_select[s]}} & lane_list[tail_bank][s]);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      tail_onehot[e] = (tail_pointer == ENTRY_BITS'(e));
    end
  end

  assign tail_slot     = tail_entry[4:0];
  assign tail_instance = tail_entry[7:5];
  assign refill        = !tail_wait && (!(|(tail_onehot & allocated)) || (drain && (head == tail_pointer))) && !flush;
  assign list_end      = tail_index == list_length[tail_bank] - 5'd1;
  assign crossing      = tail_wait && (tail_parity != mf_parity);

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      tail_wait    <= 1'b1;
      tail_parity  <= mf_parity;
      tail_index   <= '0;
      tail_round   <= '0;
      tail_ring    <= '0;
      tail_rseq    <= '0;
      tail_pointer <= '0;
    end else if (crossing) begin
      tail_wait   <= list_length[bank_for_parity[mf_parity]] == 5'd0;
      tail_parity <= mf_parity;
      tail_index  <= '0;
      tail_round  <= '0;
      tail_ring   <= mf_start_ring;
      tail_rseq   <= mf_start_rseq;
    end else if (refill) begin
      tail_pointer <= (tail_pointer == ENTRY_BITS'(ENTRIES - 1)) ? '0 : tail_pointer + ENTRY_BITS'(1);
      if (list_end) begin
        tail_index <= '0;
        if (tail_round == 10'(MF_ROUNDS - 1)) begin
          tail_wait <= 1'b1;
        end else begin
          tail_round <= tail_round + 10'd1;
          tail_ring  <= (tail_ring == 4'(RING_DEPTH - 1)) ? 4'd0 : tail_ring + 4'd1;
          tail_rseq  <= tail_rseq + 6'd1;
        end
      end else begin
        tail_index <= tail_index + 5'd1;
      end
    end
  end

  assign refill_valid      = refill;
  assign refill_entry      = tail_pointer;
  assign refill_context    = tail_entry[8 +: CONTEXT_BITS];
  assign refill_first      = tail_entry[LIST_BITS-1];
  assign refill_round_zero = tail_round == 10'd0;
  assign refill_parity     = tail_parity;
  assign refill_bank       = tail_bank;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      allocated <= '0;
      requested <= '0;
      filled    <= '0;
      decided   <= '0;
      head        <= '0;
      head_onehot <= ENTRIES'(1);
      head_upper  <= '1;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (refill && (tail_pointer == ENTRY_BITS'(e))) begin
          allocated[e] <= 1'b1;
          requested[e] <= 1'b0;
          filled[e]    <= 1'b0;
          decided[e]   <= 1'b0;
        end else if (drain && (head == ENTRY_BITS'(e))) begin
          allocated[e] <= 1'b0;
        end else begin
          if (grant_mark[e] || (issue_valid && (issue_entry == ENTRY_BITS'(e)))) begin
            requested[e] <= 1'b1;
          end
          if (write_valid && (write_entry == ENTRY_BITS'(e))) begin
            filled[e] <= 1'b1;
          end
          if (decision_valid && (decision_entry == ENTRY_BITS'(e))) begin
            decided[e] <= 1'b1;
          end
        end
      end
      if (drain) begin
        head        <= (head == ENTRY_BITS'(ENTRIES - 1)) ? '0 : head + ENTRY_BITS'(1);
        head_onehot <= {head_onehot[ENTRIES-2:0], head_onehot[ENTRIES-1]};
        head_upper  <= (head == ENTRY_BITS'(ENTRIES - 1)) ? '1 : head_upper << 1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (refill && (tail_pointer == ENTRY_BITS'(e))) begin
        parity[e]         <= tail_parity;
        first[e]          <= tail_entry[LIST_BITS-1];
        map_bank[e]       <= tail_bank;
        rseq[e]           <= tail_rseq;
        slot[e]           <= tail_slot;
        entry_instance[e] <= NUM_INSTANCES'(1) << tail_instance;
        entry_address[e]  <= 8'({tail_slot, 3'd0}) + 8'({tail_slot, 2'd0}) + 8'(tail_ring);
      end
      if (issue_valid && (issue_entry == ENTRY_BITS'(e))) begin
        stamp[e] <= issue_stamp;
      end
      if (write_valid && (write_entry == ENTRY_BITS'(e))) begin
        word[e] <= write_data;
      end
      if (decision_valid && (decision_entry == ENTRY_BITS'(e))) begin
        is_data[e] <= decision_data;
        channel[e] <= decision_channel;
      end
    end
  end

  // The drained fields are zero unless the head is a data word, so the lane
  // register needs no gating of its own.
  always_comb begin
    drain_word    = '0;
    drain_channel = '0;
    drain_first   = 1'b0;
    drain_map     = 1'b0;
    drain_stamp   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      drain_word    = drain_word | ({WORD_BITS{deliver_select[e]}} & word[e]);
      drain_channel = drain_channel | ({CHANNEL_BITS{deliver_select[e]}} & channel[e]);
      drain_first   = drain_first | (deliver_select[e] & first[e]);
      drain_map     = drain_map | (deliver_select[e] & map_bank[e]);
      drain_stamp   = drain_stamp | ({8{deliver_select[e]}} & stamp[e]);
    end
  end

  assign drain_valid = drain;
  assign drain_data  = |deliver_select;

  // ---------------------------------------------------------------------------
  // Candidates against the write frontier
  // ---------------------------------------------------------------------------
  // Candidates are registered from the entries' next state, so a word that
  // refills an entry can be proposed in the following cycle. The frontier
  // is taken as it is now, which keeps the request DSK_TO_REQUEST cycles
  // after the read. The key orders words by age: rounds behind the
  // frontier, then the lower slot. Every lane sees the same frontier, so
  // the keys of different lanes compare directly.
  //
  // A word stops being a candidate once the frontier of the cycle that
  // proposes it has reached round r + 12 of its slot. Any request of that
  // batch would reach the macro in the cycle of the overwrite or later.
  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic       reload;
      logic [5:0] next_rseq;
      logic [4:0] next_slot;
      logic [5:0] behind;
      logic [5:0] ahead;
      logic       written;
      logic       overwritten;
      reload      = refill && (tail_pointer == ENTRY_BITS'(e));
      next_rseq   = reload ? tail_rseq : rseq[e];
      next_slot   = reload ? tail_slot : slot[e];
      behind      = written_rseq - next_rseq;
      ahead       = next_written_rseq - next_rseq;
      written     = !behind[5] && ((behind != 6'd0) || (next_slot <= written_slot));
      overwritten = !ahead[5] && ((ahead > 6'(RING_DEPTH)) ||
                                  ((ahead == 6'(RING_DEPTH)) && (next_slot <= next_written_slot)));
      if (!rst_n || flush) begin
        candidate[e] <= 1'b0;
      end else begin
        candidate[e] <= (reload || (allocated[e] && !(drain && (head == ENTRY_BITS'(e))))) &&
                        written && !overwritten;
      end
      candidate_key[e] <= {behind[4:0], ~next_slot};
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest unrequested word and ring overwrite
  // ---------------------------------------------------------------------------
  // The check takes the oldest unrequested word of the lane and flags any
  // overwrite at or after it. A word that is still unrequested when its
  // overwrite is checked can no longer be proposed, so it is lost.
  logic       oldest_valid;
  logic [5:0] oldest_rseq;
  logic [4:0] oldest_slot;

  // Window order is from the head to the end, then from the start.
  logic [ENTRIES-1:0] unrequested;
  logic [ENTRIES-1:0] unrequested_late;
  logic [ENTRIES-1:0] oldest_select;
  logic [5:0]         selected_rseq;
  logic [4:0]         selected_slot;

  always_comb begin
    unrequested      = allocated & ~requested;
    unrequested_late = unrequested & head_upper;
    oldest_select    = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if ((|unrequested_late) ? unrequested_late[e] : unrequested[e]) begin
        oldest_select = ENTRIES'(1) << e;
      end
    end
  end

  always_comb begin
    selected_rseq = '0;
    selected_slot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      selected_rseq = selected_rseq | ({6{oldest_select[e]}} & rseq[e]);
      selected_slot = selected_slot | ({5{oldest_select[e]}} & slot[e]);
    end
  end

  always_ff @(posedge clk_core) begin
    oldest_rseq <= (|unrequested) ? selected_rseq : tail_rseq;
    oldest_slot <= (|unrequested) ? selected_slot : tail_slot;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= (|unrequested) || !tail_wait;
    end
  end

  always_ff @(posedge clk_core) begin
    logic [5:0] lag;
    logic       holds;
    lag   = check_rseq - oldest_rseq;
    holds = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      holds = holds | ((check_slot == 5'(s)) && slot_mask[bank_for_parity[check_old_parity]][s]);
    end
    if (!rst_n || flush) begin
      overrun <= 1'b0;
    end else begin
      overrun <= check_valid && oldest_valid && holds && !lag[5] &&
                 ((5'(lag) > check_distance) || ((5'(lag) == check_distance) && (check_slot >= oldest_slot)));
    end
  end

  // The checks start at the first reset, because a netlist simulation
  // starts every flop at random and the synchronized reset can read
  // high before the reset input has reached it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  refill_from_list : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
    !(refill && (list_length[tail_bank] == 5'd0)));

  logic head_allocated;
  logic head_parity;

  assign head_allocated = |(head_onehot & allocated);
  assign head_parity    = |(head_onehot & parity);
  assign in_current_mf  = head_allocated ? (head_parity == mf_parity) : (tail_parity == mf_parity);

endmodule
