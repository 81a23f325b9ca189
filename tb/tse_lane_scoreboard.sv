// =============================================================================
// tse_lane_scoreboard.sv : expected client order of one lane
// =============================================================================

`timescale 1ns/1ps

package tse_lane_pkg;

  import tse_pkg::*;
  import tse_tb_pkg::*;

  class tb_lane_check;
    tb_plan plan;
    int     lane;

    // Next position to examine: multiframe, round, place in the lane's list
    bit     started;
    int     mf;
    int     round;
    int     index;

    longint words;
    longint epoch_words;
    bit     quiet;

    function new(tb_plan plan_handle, int lane_number);
      plan    = plan_handle;
      lane    = lane_number;
      started = 0;
      words   = 0;
      epoch_words = 0;
      quiet   = 0;
    endfunction

    // Finds the next data word of the lane from (m, r, k) onwards. Stuff
    // entities are skipped, because they must never be delivered.
    function bit find_next(inout int m, inout int r, inout int k,
                           output logic [127:0] word, output int channel_number);
      tb_map map;
      int    steps;
      int    inst;
      int    slot;
      int    cm_value;
      steps = 0;
      word  = '0;
      channel_number = 0;
      forever begin
        map = plan.map_at(m);
        if (k >= map.lane_inst[lane].size()) begin
          k = 0;
          r++;
          if (r == MF_ROUNDS) begin
            r = 0;
            m++;
          end
          steps++;
          if (steps > 2 * MF_ROUNDS)
            return 0;
        end else begin
          inst           = map.lane_inst[lane][k];
          slot           = map.lane_slot[lane][k];
          channel_number = map.channel[inst][slot];
          cm_value       = plan.cm(channel_number, m);
          if (gmp_data(r + 1, cm_value)) begin
            word = pack_word(TAG_DATA, inst, slot, channel_number, m, r,
                             gmp_data_before(r, cm_value) * map.size[channel_number]
                             + map.index[inst][slot]);
            return 1;
          end
          k++;
        end
      end
    endfunction

    function void check(bit valid, logic [127:0] data, logic [CHANNEL_BITS-1:0] tag);
      logic [127:0] expected;
      int           expected_channel;
      int           m;
      int           r;
      int           k;
      word_fields_t seen;

      if (!valid) begin
        if (data != '0 || tag != '0)
          plan.fail($sformatf("lane %0d: valid low but data %032h channel %0d", lane, data, tag));
        return;
      end
      words++;
      epoch_words++;
      if (quiet)
        plan.fail($sformatf("lane %0d: word while the lanes must be low: %s", lane, describe(data)));

      // Continuation of the expected sequence
      if (started) begin
        m = mf;
        r = round;
        k = index;
        if (find_next(m, r, k, expected, expected_channel) && expected == data
            && expected_channel == int'(tag)) begin
          mf    = m;
          round = r;
          index = k + 1;
          return;
        end
      end

      // Start of delivery: the first data word of a multiframe
      seen = unpack_word(data);
      if (!started || (plan.restart_allowed && !plan.lane_restarted[lane])) begin
        m = seen.mf;
        r = 0;
        k = 0;
        if (seen.intact && seen.tag == TAG_DATA
            && find_next(m, r, k, expected, expected_channel)
            && expected == data && expected_channel == int'(tag)) begin
          if (plan.epoch_mf < 0) begin
            plan.epoch_mf = seen.mf;
            if (plan.aligned_mf < 0)
              plan.aligned_mf = seen.mf;
            plan.note($sformatf("delivery starts at multiframe %0d (lane %0d)", seen.mf, lane));
          end else if (seen.mf != plan.epoch_mf) begin
            plan.fail($sformatf("lane %0d starts at multiframe %0d, other lanes at %0d",
                                lane, seen.mf, plan.epoch_mf));
          end
          if (started)
            plan.lane_restarted[lane] = 1;
          started = 1;
          mf      = m;
          round   = r;
          index   = k + 1;
          epoch_words = 1;
          return;
        end
      end

      if (!started) begin
        plan.fail($sformatf("lane %0d: first word is not the start of a multiframe: %s channel %0d",
                            lane, describe(data), tag));
      end else begin
        m = mf;
        r = round;
        k = index;
        void'(find_next(m, r, k, expected, expected_channel));
        plan.fail($sformatf("lane %0d: expected %s channel %0d, seen %s channel %0d",
                            lane, describe(expected), expected_channel, describe(data), tag));
      end
      resync(seen);
    endfunction

    // Continues after a wrong word from the word that was seen, so that one
    // fault gives one message.
    function void resync(word_fields_t seen);
      tb_map map;
      if (!seen.intact || seen.tag != TAG_DATA)
        return;
      map = plan.map_at(seen.mf);
      foreach (map.lane_inst[lane][k])
        if (map.lane_inst[lane][k] == seen.inst && map.lane_slot[lane][k] == seen.slot) begin
          started = 1;
          mf      = seen.mf;
          round   = seen.round;
          index   = k + 1;
          return;
        end
    endfunction

    function longint position();
      return longint'(mf) * MF_ROUNDS + round;
    endfunction

    function bit carries_slots(int at_mf);
      tb_map map;
      map = plan.map_at(at_mf);
      return map.lane_inst[lane].size() > 0;
    endfunction
  endclass

endpackage
