// =============================================================================
// lane_resequencer.sv : lane read window and resequencing buffer
// =============================================================================

module lane_resequencer
  import tse_pkg::*;
#(
  parameter int NUM_CHANNELS = 16,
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
  logic [ENTRIES-1:0][5:0]              rseq;
  logic [ENTRIES-1:0][4:0]              slot;
  logic [ENTRIES-1:0][CHANNEL_BITS-1:0] channel;
  logic [ENTRIES-1:0][7:0]              stamp;
  logic [ENTRIES-1:0][WORD_BITS-1:0]    word;
  logic [ENTRY_BITS-1:0]                head;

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
  logic [LIST_BITS-1:0] tail_entry;
  logic [4:0]           tail_slot;
  logic [2:0]           tail_instance;
  logic                 drain;
  logic                 refill;
  logic                 list_end;
  logic                 crossing;

  assign drain         = allocated[head] && filled[head] && decided[head];
  assign tail_bank     = bank_for_parity[tail_parity];
  assign tail_entry    = lane_list[tail_bank][tail_index];
  assign tail_slot     = tail_entry[4:0];
  assign tail_instance = tail_entry[7:5];
  assign refill        = !tail_wait && (!allocated[tail_pointer] || (drain && (head == tail_pointer))) && !flush;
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
      head      <= '0;
      head_upper <= '1;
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
        head       <= (head == ENTRY_BITS'(ENTRIES - 1)) ? '0 : head + ENTRY_BITS'(1);
        head_upper <= (head == ENTRY_BITS'(ENTRIES - 1)) ? '1 : head_upper << 1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (refill && (tail_pointer == ENTRY_BITS'(e))) begin
        parity[e]         <= tail_parity;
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

  assign drain_valid   = drain;
  assign drain_data    = is_data[head];
  assign drain_word    = word[head];
  assign drain_channel = channel[head];
  assign drain_stamp   = stamp[head];

  // ---------------------------------------------------------------------------
  // Candidates against the write frontier
  // ---------------------------------------------------------------------------
  // Candidates are registered from the entries' next state, so a word that
  // refills an entry can be proposed in the following cycle. The frontier
  // is taken as it is now, which keeps the request DSK_TO_REQUEST cycles
  // after the read. The key orders words by age: rounds behind the
  // frontier, then the lower slot. Every lane sees the same frontier, so
  // the keys of different lanes compare directly.
  always_ff @(posedge clk_core) begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic       reload;
      logic [5:0] next_rseq;
      logic [4:0] next_slot;
      logic [5:0] behind;
      logic       written;
      reload    = refill && (tail_pointer == ENTRY_BITS'(e));
      next_rseq = reload ? tail_rseq : rseq[e];
      next_slot = reload ? tail_slot : slot[e];
      behind    = written_rseq - next_rseq;
      written   = !behind[5] && ((behind != 6'd0) || (next_slot <= written_slot));
      if (!rst_n || flush) begin
        candidate[e] <= 1'b0;
      end else begin
        candidate[e] <= (reload || (allocated[e] && !(drain && (head == ENTRY_BITS'(e))))) && written;
      end
      candidate_key[e] <= {behind[4:0], ~next_slot};
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest unrequested word and ring overwrite
  // ---------------------------------------------------------------------------
  // The check takes the oldest unrequested word of the lane and flags any
  // overwrite at or after it, so a word requested out of order just before
  // its overwrite can raise a false overrun. That needs a lag near the ring
  // depth, where the lane is about to fail anyway.
  logic       oldest_valid;
  logic [5:0] oldest_rseq;
  logic [4:0] oldest_slot;

  always_ff @(posedge clk_core) begin
    logic                  found;
    logic [ENTRY_BITS:0]   e;
    logic [ENTRY_BITS-1:0] index;
    found = 1'b0;
    oldest_rseq <= tail_rseq;
    oldest_slot <= tail_slot;
    for (int w = ENTRIES - 1; w >= 0; w--) begin
      e = {1'b0, head} + (ENTRY_BITS + 1)'(w);
      if (e >= (ENTRY_BITS + 1)'(ENTRIES)) begin
        e = e - (ENTRY_BITS + 1)'(ENTRIES);
      end
      index = e[ENTRY_BITS-1:0];
      if (allocated[index] && !requested[index]) begin
        found = 1'b1;
        oldest_rseq <= rseq[index];
        oldest_slot <= slot[index];
      end
    end
    if (!rst_n || flush) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= found || !tail_wait;
    end
  end

  always_ff @(posedge clk_core) begin
    logic [5:0] lag;
    logic       holds;
    lag   = check_rseq - oldest_rseq;
    holds = slot_mask[bank_for_parity[check_old_parity]][check_slot];
    if (!rst_n || flush) begin
      overrun <= 1'b0;
    end else begin
      overrun <= check_valid && oldest_valid && holds && !lag[5] &&
                 ((5'(lag) > check_distance) || ((5'(lag) == check_distance) && (check_slot >= oldest_slot)));
    end
  end

  refill_from_list : assert property (@(posedge clk_core) disable iff (!rst_n)
    !(refill && (list_length[tail_bank] == 5'd0)));

  assign in_current_mf = allocated[head] ? (parity[head] == mf_parity) : (tail_parity == mf_parity);

endmodule
