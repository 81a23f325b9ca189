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
    // entities are skipped, because they must never be delivered. Where the
    // receiver's Cm differs from the far end's, the words at its data
    // places are expected as sent, stuff included.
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
          cm_value       = plan.receiver_cm(channel_number, m);
          if (cm_value != RX_DISCARD && gmp_data(r + 1, cm_value)) begin
            word = plan.payload_word(inst, slot, m, r, map);
            return 1;
          end
          k++;
        end
      end
    endfunction

    function void check(bit valid, logic [127:0] data, logic [CHANNEL_BITS-1:0] tag,
                        logic first, logic version);
      logic [127:0] expected;
      int           expected_channel;
      int           m;
      int           r;
      int           k;
      word_fields_t seen;

      if (!valid) begin
        if (data != '0 || tag != '0 || first !== 1'b0 || version !== 1'b0)
          plan.fail($sformatf("lane %0d: valid low but data %032h channel %0d first %0b map %0b",
                              lane, data, tag, first, version));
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
          end else if (seen.mf != plan.epoch_mf && carried_before(seen.mf)) begin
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
        plan.fail($sformatf("lane %0d: expected %s channel %0d, seen %s channel %0d%s",
                            lane, describe(expected), expected_channel, describe(data), tag,
                            plan.rx_note(expected_channel, m, int'(tag), seen.mf)));
      end
      resync(seen);
    endfunction

    // A lane that gains its first slot at a switch starts at the switch, so
    // a late start is a fault only if the lane carried slots before it.
    function bit carried_before(int at_mf);
      if (at_mf < plan.epoch_mf)
        return 1;
      for (int m = plan.epoch_mf; m < at_mf; m++)
        if (carries_slots(m))
          return 1;
      return 0;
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

    // Slot places passed, stuff included, for a lane whose map is fixed
    function longint places();
      tb_map map;
      map = plan.map_at(mf);
      return position() * map.lane_inst[lane].size() + index;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Fabric merge
  // ---------------------------------------------------------------------------
  // Merges every channel from the lane outputs alone, by laneN_first and
  // laneN_map, as the fabric does, and checks the merged stream against the
  // channel's sequence numbers. Map version k stands for the k-th map of the
  // plan, counted from the first word delivered, so a run that uses it must
  // switch the design's map exactly as the plan does, with no restart of
  // alignment after delivery starts.
  class tb_fabric;
    tb_plan plan;
    bit     enabled;
    bit     base_seen;
    logic   base_version;

    int     generation [NUM_LANES];
    logic [127:0] open_words [NUM_LANES][CHANNELS][$];
    int     open_generation [NUM_LANES][CHANNELS];

    // Completed entities, by channel, generation and lane
    logic [127:0] done_words [longint][$];
    int     done_count [longint];
    int     done_taken [longint];

    bit     started [CHANNELS];
    int     next_mf [CHANNELS];
    int     next_seq [CHANNELS];
    longint merged [CHANNELS];
    longint merged_words [CHANNELS];
    bit     reported [longint];

    function new(tb_plan plan_handle);
      plan      = plan_handle;
      enabled   = 0;
      base_seen = 0;
      foreach (generation[l])
        generation[l] = 0;
      foreach (started[c]) begin
        started[c]      = 0;
        merged[c]       = 0;
        merged_words[c] = 0;
        for (int l = 0; l < NUM_LANES; l++)
          open_generation[l][c] = -1;
      end
    endfunction

    // One message for each kind of fault, lane or channel and multiframe.
    // Later ones are counted only.
    function void fault(int kind, int place, int mf, string message);
      longint tag;
      tag = (longint'(mf) * 16 + kind) * 64 + place;
      if (reported.exists(tag)) begin
        plan.errors++;
        return;
      end
      reported[tag] = 1;
      plan.fail(message);
    endfunction

    function longint key(int channel_number, int generation_number, int lane_number);
      return (longint'(generation_number) * CHANNELS + channel_number) * NUM_LANES + lane_number;
    endfunction

    function int slots_on_lane(tb_map map, int channel_number, int lane_number);
      if (channel_number < 0 || channel_number >= CHANNELS)
        return 0;
      return map.lane_share[lane_number][channel_number];
    endfunction

    function void take(int lane_number, bit valid, logic [127:0] data,
                       logic [CHANNEL_BITS-1:0] tag, logic first, logic version);
      int           c;
      int           g;
      int           size;
      tb_map        map;
      word_fields_t seen;
      if (!enabled || !valid)
        return;
      if (!base_seen) begin
        base_seen    = 1;
        base_version = version;
      end

      // A lane moves to the next map when its version bit changes
      g = generation[lane_number];
      if (version !== (base_version ^ 1'(g)))
        g++;
      if (g >= plan.maps.size()) begin
        plan.fail($sformatf("fabric: lane %0d shows map version %0d, the plan has %0d maps",
                            lane_number, g, plan.maps.size()));
        g = plan.maps.size() - 1;
      end
      generation[lane_number] = g;
      map  = plan.maps[g];
      c    = int'(tag);
      seen = unpack_word(data);
      if (seen.intact && seen.tag == TAG_DATA && plan.map_at(seen.mf) != map)
        fault(0, lane_number, seen.mf, $sformatf("fabric: lane %0d word of multiframe %0d carries the version of map %0d",
                            lane_number, seen.mf, g));

      size = slots_on_lane(map, c, lane_number);
      if (size == 0) begin
        plan.fail($sformatf("fabric: lane %0d delivers channel %0d, which map %0d leaves off it",
                            lane_number, c, g));
        return;
      end
      if (open_generation[lane_number][c] >= 0 && open_generation[lane_number][c] != g) begin
        plan.fail($sformatf("fabric: lane %0d channel %0d entity runs across a map switch",
                            lane_number, c));
        open_words[lane_number][c].delete();
        open_generation[lane_number][c] = -1;
      end
      if (first && open_generation[lane_number][c] >= 0) begin
        plan.fail($sformatf("fabric: lane %0d channel %0d first word after %0d of %0d words",
                            lane_number, c, open_words[lane_number][c].size(), size));
        open_words[lane_number][c].delete();
        open_generation[lane_number][c] = -1;
      end
      if (!first && open_generation[lane_number][c] < 0) begin
        plan.fail($sformatf("fabric: lane %0d channel %0d entity does not start with a first word: %s",
                            lane_number, c, describe(data)));
        return;
      end
      open_generation[lane_number][c] = g;
      open_words[lane_number][c].push_back(data);
      if (open_words[lane_number][c].size() == size) begin
        foreach (open_words[lane_number][c][k])
          done_words[key(c, g, lane_number)].push_back(open_words[lane_number][c][k]);
        if (!done_count.exists(key(c, g, lane_number))) begin
          done_count[key(c, g, lane_number)] = 0;
          done_taken[key(c, g, lane_number)] = 0;
        end
        done_count[key(c, g, lane_number)] += 1;
        open_words[lane_number][c].delete();
        open_generation[lane_number][c] = -1;
        merge(c, g);
      end
    endfunction

    // Entity n of version g on every lane of the channel is one entity of
    // the channel, in client order by the slots of map g.
    function void merge(int c, int g);
      tb_map        map;
      bit           on_lane [NUM_LANES];
      int           place [NUM_LANES];
      logic [127:0] word;
      word_fields_t seen;
      int           l;
      int           total;
      map = plan.maps[g];
      foreach (on_lane[n]) begin
        on_lane[n] = slots_on_lane(map, c, n) > 0;
        place[n]   = 0;
        if (on_lane[n] && (!done_count.exists(key(c, g, n))
                           || done_count[key(c, g, n)] == done_taken[key(c, g, n)]))
          return;
      end

      for (int s = 0; s < NUM_SLOTS; s++)
        for (int i = 0; i < NUM_INSTANCES; i++) begin
          if (!map.valid[i][s] || map.channel[i][s] != c)
            continue;
          l    = map.lane[i][s];
          word = done_words[key(c, g, l)].pop_front();
          seen = unpack_word(word);
          merged_words[c]++;
          if (!seen.intact || seen.tag != TAG_DATA || seen.channel != c
              || seen.inst != i || seen.slot != s) begin
            fault(1, c, seen.mf, $sformatf("fabric: channel %0d merged word for slot %0d of instance %0d is %s",
                                c, s, i, describe(word)));
            continue;
          end
          if (!started[c] && seen.seq == 0) begin
            started[c]  = 1;
            next_mf[c]  = seen.mf;
            next_seq[c] = 0;
          end
          if (!started[c]) begin
            plan.fail($sformatf("fabric: channel %0d merge starts inside a multiframe: %s", c,
                                describe(word)));
            started[c]  = 1;
            next_mf[c]  = seen.mf;
            next_seq[c] = seen.seq;
          end
          total = plan.cm(c, next_mf[c]) * plan.map_at(next_mf[c]).size[c];
          if (seen.mf == next_mf[c] + 1 && next_seq[c] == total) begin
            next_mf[c]  = seen.mf;
            next_seq[c] = 0;
          end
          if (seen.mf != next_mf[c] || seen.seq != next_seq[c])
            fault(2, c, seen.mf, $sformatf("fabric: channel %0d expected multiframe %0d word %0d, merged %s",
                                c, next_mf[c], next_seq[c], describe(word)));
          next_mf[c]  = seen.mf;
          next_seq[c] = seen.seq + 1;
        end
      foreach (on_lane[n])
        if (on_lane[n])
          done_taken[key(c, g, n)] += 1;
      merged[c]++;
    endfunction

    // Every channel that spans lanes in some map must have been merged.
    function void finish();
      if (!enabled)
        return;
      for (int c = 0; c < CHANNELS; c++) begin
        bit spans;
        spans = 0;
        foreach (plan.maps[g])
          if (plan.maps[g].lanes_of(c) > 1)
            spans = 1;
        if (merged[c] > 0)
          plan.note($sformatf("fabric: channel %0d merged %0d entities, %0d words%s", c, merged[c],
                              merged_words[c], spans ? ", across lanes" : ""));
        else if (spans)
          plan.fail($sformatf("fabric: channel %0d spans lanes and merged no entity", c));
      end
    endfunction
  endclass

endpackage
