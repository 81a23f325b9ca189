// =============================================================================
// tse_tb_pkg.sv : testbench word format, owner map and line plan
// =============================================================================

`timescale 1ns/1ps

package tse_tb_pkg;

  import tse_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // Must equal NUM_CHANNELS of tse_top, which the testbench does not
  // override.
  localparam int CHANNELS       = 32;
  localparam int CHANNEL_BITS   = $clog2(CHANNELS);
  localparam int LANE_CHANNELS  = CHANNELS / 4;
  localparam int PAYLOAD_WORDS  = ROW_WORDS - 1;
  localparam int RATE_NUM       = 8223;
  localparam int RATE_DEN       = 10000;
  localparam int BURST_BOUND    = 16;
  localparam int RX_DISCARD     = -1;

  // ---------------------------------------------------------------------------
  // Payload word tags
  // ---------------------------------------------------------------------------
  // Every payload byte is kept below 0x80, so no payload can imitate the
  // frame alignment bytes (0xF6) and lure the aligner.
  localparam logic [7:0] TAG_DATA   = 8'h5A;
  localparam logic [7:0] TAG_STUFF  = 8'h33;
  localparam logic [7:0] TAG_FREE   = 8'h11;
  localparam logic [7:0] TAG_MARK   = 8'h3C;

  // ---------------------------------------------------------------------------
  // Overhead constants
  // ---------------------------------------------------------------------------
  localparam logic [7:0] OA1        = 8'hF6;
  localparam logic [7:0] OA2        = 8'h28;
  localparam logic [7:0] PAYLOAD_TYPE = 8'h22;
  localparam logic [1:0] CTRL_IDLE  = 2'b00;
  localparam logic [1:0] CTRL_ADD   = 2'b01;
  localparam logic [1:0] CTRL_REMOVE = 2'b10;
  localparam logic [1:0] CTRL_NORM  = 2'b11;

  // Overhead faults of one frame of one instance
  localparam int FAULT_FAS  = 1;
  localparam int FAULT_MFAS = 2;
  localparam int FAULT_OMFI = 4;
  localparam int FAULT_CRC  = 8;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_LINE_CONFIG   = 16'h0004;
  localparam logic [15:0] REG_DESKEW_STATUS = 16'h0008;
  localparam logic [15:0] REG_ALARM         = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0010;
  localparam logic [15:0] REG_MAP_CONTROL   = 16'h0014;
  localparam logic [15:0] REG_MAP_STATUS    = 16'h0018;
  localparam logic [15:0] REG_RING_OVERRUNS = 16'h001C;
  localparam logic [15:0] REG_REALIGN_COUNT = 16'h0020;
  localparam logic [15:0] REG_READ_LATENCY  = 16'h0024;
  localparam logic [15:0] REG_DELIVERY_LATENCY = 16'h0028;
  localparam logic [15:0] REG_RING_LAG      = 16'h002C;
  localparam logic [15:0] REG_XBAR_WORDS    = 16'h0030;
  localparam logic [15:0] REG_CYCLES        = 16'h0034;
  localparam logic [15:0] REG_MAP_OUTSTANDING = 16'h0038;
  localparam logic [15:0] REG_MAP_LAST_MASK = 16'h003C;
  localparam logic [15:0] REG_MAP_FORCE_MASK = 16'h0040;
  localparam logic [15:0] REG_CH_CM_INIT    = 16'h0100;
  localparam logic [15:0] REG_CH_STATUS     = 16'h0200;
  localparam logic [15:0] REG_PMAP          = 16'h0400;
  localparam logic [15:0] REG_AMAP          = 16'h0800;
  localparam logic [15:0] REG_SLICE         = 16'h4000;

  localparam logic [15:0] SL_STATUS         = 16'h000;
  localparam logic [15:0] SL_ALARM          = 16'h004;
  localparam logic [15:0] SL_CRC_ERRORS     = 16'h008;
  localparam logic [15:0] SL_OOF_COUNT      = 16'h00C;
  localparam logic [15:0] SL_DSK_PEAK       = 16'h010;
  localparam logic [15:0] SL_PT             = 16'h014;
  localparam logic [15:0] SL_PMAP           = 16'h080;
  localparam logic [15:0] SL_AMAP           = 16'h100;
  localparam logic [15:0] SL_MSI            = 16'h180;

  localparam int ALARM_RING_OVERRUN  = 0;
  localparam int ALARM_REALIGN       = 1;
  localparam int ALARM_MAP_ERROR     = 2;
  localparam int ALARM_RESIZE_ERROR  = 3;
  localparam int ALARM_SWITCH_DONE   = 4;
  localparam int ALARM_RESIZE_DONE   = 5;
  localparam int ALARM_CRC_ERROR     = 6;
  localparam int ALARM_LATENCY_ERROR = 7;
  localparam int ALARM_SWITCH_ERROR  = 8;

  localparam int MAP_PENDING_READY   = 0;
  localparam int MAP_ERROR           = 1;
  localparam int MAP_SWITCH_PENDING  = 2;
  localparam int MAP_PASSED          = 3;
  localparam int MAP_VERSION         = 4;
  localparam int MAP_SWITCH_ERROR    = 5;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [15:0] slice_reg(int slice, logic [15:0] offset);
    return REG_SLICE + 16'(slice * 16'h400) + offset;
  endfunction

  function automatic logic [15:0] pmap_reg(int inst, int slot);
    return REG_PMAP + 16'(4 * (32 * inst + slot));
  endfunction

  function automatic logic [15:0] amap_reg(int inst, int slot);
    return REG_AMAP + 16'(4 * (32 * inst + slot));
  endfunction

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------
  function automatic logic [5:0] crc6(logic [15:0] data);
    logic [5:0] crc;
    logic       feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[5] ^ data[i];
      crc = {crc[4:0], 1'b0};
      if (feedback)
        crc = crc ^ 6'b001111;
    end
    return crc;
  endfunction

  // Entity j counts from 1.
  function automatic bit gmp_data(int entity, int cm);
    return ((entity * cm) % MF_ROUNDS) < cm;
  endfunction

  // Data entities among entities 1 to count.
  function automatic int gmp_data_before(int count, int cm);
    return (count * cm) / MF_ROUNDS;
  endfunction

  function automatic int unsigned mix(int unsigned hash, int unsigned value);
    hash = hash ^ value;
    hash = hash * 32'h01000193;
    hash = hash ^ (hash >> 15);
    return hash;
  endfunction

  // ---------------------------------------------------------------------------
  // Payload word format
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [7:0] tag;
    int         inst;
    int         slot;
    int         channel;
    int         mf;
    int         round;
    int         seq;
    bit         intact;
  } word_fields_t;

  function automatic logic [27:0] word_check(logic [7:0] tag, int inst, int slot,
                                             int channel, int mf, int round, int seq);
    int unsigned hash;
    hash = 32'h811C9DC5;
    hash = mix(hash, tag);
    hash = mix(hash, inst);
    hash = mix(hash, slot);
    hash = mix(hash, channel);
    hash = mix(hash, mf);
    hash = mix(hash, round);
    hash = mix(hash, seq);
    return hash[27:0];
  endfunction

  function automatic logic [31:0] seven_bit_bytes(logic [27:0] value);
    return {1'b0, value[27:21], 1'b0, value[20:14], 1'b0, value[13:7], 1'b0, value[6:0]};
  endfunction

  function automatic logic [27:0] from_seven_bit_bytes(logic [31:0] bytes);
    return {bytes[30:24], bytes[22:16], bytes[14:8], bytes[6:0]};
  endfunction

  function automatic logic [127:0] pack_word(logic [7:0] tag, int inst, int slot,
                                             int channel, int mf, int round, int seq);
    logic [127:0] word;
    logic [13:0]  mf_bits;
    logic [13:0]  round_bits;
    mf_bits    = 14'(mf);
    round_bits = 14'(round);
    word[127:120] = tag;
    word[119:112] = 8'(inst);
    word[111:104] = 8'(slot);
    word[103:96]  = 8'(channel) & 8'h7F;
    word[95:88]   = {1'b0, mf_bits[13:7]};
    word[87:80]   = {1'b0, mf_bits[6:0]};
    word[79:72]   = {1'b0, round_bits[13:7]};
    word[71:64]   = {1'b0, round_bits[6:0]};
    word[63:32]   = seven_bit_bytes(28'(seq));
    word[31:0]    = seven_bit_bytes(word_check(tag, inst, slot, channel, mf, round, seq));
    return word;
  endfunction

  function automatic word_fields_t unpack_word(logic [127:0] word);
    word_fields_t fields;
    fields.tag     = word[127:120];
    fields.inst    = int'(word[119:112]);
    fields.slot    = int'(word[111:104]);
    fields.channel = int'(word[103:96]);
    fields.mf      = int'({word[94:88], word[86:80]});
    fields.round   = int'({word[78:72], word[70:64]});
    fields.seq     = int'(from_seven_bit_bytes(word[63:32]));
    fields.intact  = (word[31:0] == seven_bit_bytes(word_check(fields.tag, fields.inst,
                       fields.slot, fields.channel, fields.mf, fields.round, fields.seq)));
    return fields;
  endfunction

  function automatic string describe(logic [127:0] word);
    word_fields_t fields;
    string        kind;
    string        damage;
    fields = unpack_word(word);
    damage = "";
    if (!fields.intact)
      damage = " (check field broken)";
    case (fields.tag)
      TAG_DATA:  kind = "data";
      TAG_STUFF: kind = "STUFF";
      TAG_FREE:  kind = "FREE";
      default:   kind = $sformatf("tag%02h", fields.tag);
    endcase
    return $sformatf("%s inst %0d slot %0d ch %0d mf %0d round %0d seq %0d%s",
                     kind, fields.inst, fields.slot, fields.channel, fields.mf,
                     fields.round, fields.seq, damage);
  endfunction

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers
  // ---------------------------------------------------------------------------
  // A private generator keeps every run identical across simulators.
  class tb_random;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      int unsigned bound;
      bound = limit;
      return int'(next() % bound);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Owner map
  // ---------------------------------------------------------------------------
  class tb_map;
    bit valid   [NUM_INSTANCES][NUM_SLOTS];
    int lane    [NUM_INSTANCES][NUM_SLOTS];
    int channel [NUM_INSTANCES][NUM_SLOTS];

    int index   [NUM_INSTANCES][NUM_SLOTS];
    int size    [CHANNELS];
    int carrier_inst [CHANNELS];
    int carrier_slot [CHANNELS];
    int lane_inst [NUM_LANES][$];
    int lane_slot [NUM_LANES][$];
    int lane_share [NUM_LANES][CHANNELS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < NUM_INSTANCES; i++)
        for (int s = 0; s < NUM_SLOTS; s++) begin
          valid[i][s]   = 0;
          lane[i][s]    = 0;
          channel[i][s] = 0;
        end
    endfunction

    function void assign_slot(int inst, int slot, int lane_number, int channel_number);
      valid[inst][slot]   = 1;
      lane[inst][slot]    = lane_number;
      channel[inst][slot] = channel_number;
    endfunction

    function void free_slot(int inst, int slot);
      valid[inst][slot]   = 0;
      lane[inst][slot]    = 0;
      channel[inst][slot] = 0;
    endfunction

    function tb_map copy();
      tb_map other = new();
      other.valid   = valid;
      other.lane    = lane;
      other.channel = channel;
      other.build();
      return other;
    endfunction

    // Client order: round, then slot, then instance.
    function void build();
      for (int c = 0; c < CHANNELS; c++) begin
        size[c]         = 0;
        carrier_inst[c] = -1;
        carrier_slot[c] = -1;
      end
      for (int l = 0; l < NUM_LANES; l++) begin
        lane_inst[l].delete();
        lane_slot[l].delete();
        for (int c = 0; c < CHANNELS; c++)
          lane_share[l][c] = 0;
      end
      for (int s = 0; s < NUM_SLOTS; s++)
        for (int i = 0; i < NUM_INSTANCES; i++) begin
          index[i][s] = -1;
          if (valid[i][s]) begin
            index[i][s]                = size[channel[i][s]];
            size[channel[i][s]]       += 1;
            carrier_inst[channel[i][s]] = i;
            carrier_slot[channel[i][s]] = s;
            lane_inst[lane[i][s]].push_back(i);
            lane_slot[lane[i][s]].push_back(s);
            lane_share[lane[i][s]][channel[i][s]] += 1;
          end
        end
    endfunction

    // Active map after a switch with this map active, the given pending map
    // and mask, by the rule for each slot of the specification, section
    // 8.2. conflicts counts the entries that the rule flags.
    function tb_map switched(tb_map pending, logic [CHANNELS-1:0] mask, output int conflicts);
      tb_map next;
      bit    active_in;
      bit    pending_in;
      next      = copy();
      conflicts = 0;
      for (int i = 0; i < NUM_INSTANCES; i++)
        for (int s = 0; s < NUM_SLOTS; s++) begin
          active_in  = valid[i][s] && mask[channel[i][s]];
          pending_in = pending.valid[i][s] && mask[pending.channel[i][s]];
          if (active_in && (pending_in || !pending.valid[i][s])) begin
            next.valid[i][s]   = pending.valid[i][s];
            next.lane[i][s]    = pending.valid[i][s] ? pending.lane[i][s] : 0;
            next.channel[i][s] = pending.valid[i][s] ? pending.channel[i][s] : 0;
          end else if (active_in) begin
            next.free_slot(i, s);
          end else if (!valid[i][s] && pending_in) begin
            next.assign_slot(i, s, pending.lane[i][s], pending.channel[i][s]);
          end else if (valid[i][s] && pending_in) begin
            next.free_slot(i, s);
            conflicts++;
          end
        end
      next.build();
      return next;
    endfunction

    // Channels that own an entry that differs between this map and another
    function logic [CHANNELS-1:0] changed(tb_map other);
      logic [CHANNELS-1:0] mask;
      mask = '0;
      for (int i = 0; i < NUM_INSTANCES; i++)
        for (int s = 0; s < NUM_SLOTS; s++)
          if (entry(i, s) != other.entry(i, s)) begin
            if (valid[i][s])
              mask[channel[i][s]] = 1'b1;
            if (other.valid[i][s])
              mask[other.channel[i][s]] = 1'b1;
          end
      return mask;
    endfunction

    function logic [31:0] entry(int inst, int slot);
      logic [31:0] value;
      value        = '0;
      value[15]    = valid[inst][slot];
      value[10:8]  = 3'(lane[inst][slot]);
      value[4:0]   = 5'(channel[inst][slot]);
      return valid[inst][slot] ? value : 32'h0;
    endfunction

    function bit is_carrier(int inst, int slot);
      return valid[inst][slot] && carrier_inst[channel[inst][slot]] == inst
             && carrier_slot[channel[inst][slot]] == slot;
    endfunction

    // Limits of the interface specification, section 8.1.
    function string limit_fault();
      int channels_on_lane;
      bit seen [CHANNELS];
      for (int l = 0; l < NUM_LANES; l++) begin
        if (lane_inst[l].size() > NUM_SLOTS)
          return $sformatf("lane %0d carries %0d slots", l, lane_inst[l].size());
        foreach (seen[c])
          seen[c] = 0;
        channels_on_lane = 0;
        foreach (lane_inst[l][k]) begin
          if (!seen[channel[lane_inst[l][k]][lane_slot[l][k]]])
            channels_on_lane++;
          seen[channel[lane_inst[l][k]][lane_slot[l][k]]] = 1;
        end
        if (channels_on_lane > LANE_CHANNELS)
          return $sformatf("lane %0d carries %0d channels", l, channels_on_lane);
      end
      return "";
    endfunction

    function int lanes_of(int channel_number);
      int count;
      bit seen [NUM_LANES];
      count = 0;
      foreach (seen[l])
        seen[l] = 0;
      for (int i = 0; i < NUM_INSTANCES; i++)
        for (int s = 0; s < NUM_SLOTS; s++)
          if (valid[i][s] && channel[i][s] == channel_number && !seen[lane[i][s]]) begin
            seen[lane[i][s]] = 1;
            count++;
          end
      return count;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Line plan
  // ---------------------------------------------------------------------------
  // Holds what the far end transmits: the owner map of every multiframe, the
  // Cm of every channel and multiframe, the resize overhead, and the reports
  // that are sent with a broken CRC. Cm is decided lazily, multiframe by
  // multiframe, so that a test can tie a change to the multiframe at which
  // the block aligned.
  class tb_plan;
    tb_map maps[$];
    int    map_from[$];

    int    cm_base [CHANNELS];
    int    cm_next [CHANNELS];
    int    cm_mode;
    int    cm_vary_from;
    int    cm_memo [longint];
    int    cm_decided [CHANNELS];
    bit    bad_memo [longint];
    int    cm_override [longint];

    // Cm that the receiver must use in chosen multiframes, for example
    // CH_CM_INIT after a restart, where it differs from the one sent.
    // RX_DISCARD drops the channel. A lane fault that meets one of these
    // multiframes names rx_rule.
    int    rx_cm [longint];
    string rx_rule;

    int    crc_mode;
    bit    crc_channel [CHANNELS];
    int    crc_mf;
    longint crc_from_frame;
    longint crc_to_frame;
    int    bad_reports [NUM_INSTANCES];

    logic [15:0] resize_oh [longint];
    int    line_fault [longint];

    // MFAS moved by mfas_shift from frame mfas_shift_from on, and one MSI
    // byte of every instance changed from frame msi_change_from on
    longint mfas_shift_from;
    int    mfas_shift;
    longint msi_change_from;

    int    first_mf;
    int    aligned_mf;
    int    epoch_mf;
    int    epoch;
    bit    restart_allowed;
    bit    lane_restarted [NUM_LANES];
    bit    slice_enabled [NUM_INSTANCES];

    int    errors;
    int    printed;
    longint cycle;

    function new();
      cm_mode         = 0;
      cm_vary_from    = -1;
      crc_mode        = 0;
      crc_mf          = -1;
      first_mf        = 0;
      aligned_mf      = -1;
      epoch_mf        = -1;
      epoch           = 0;
      restart_allowed = 0;
      mfas_shift_from = -1;
      mfas_shift      = 0;
      msi_change_from = -1;
      errors          = 0;
      printed         = 0;
      cycle           = 0;
      foreach (crc_channel[c])
        crc_channel[c] = 0;
      foreach (bad_reports[i])
        bad_reports[i] = 0;
      foreach (lane_restarted[l])
        lane_restarted[l] = 0;
      foreach (slice_enabled[i])
        slice_enabled[i] = 1;
    endfunction

    function void fail(string message);
      errors++;
      if (printed < 40) begin
        $display("ERROR cycle %0d: %s", cycle, message);
        printed++;
      end
    endfunction

    function void note(string message);
      $display("NOTE  cycle %0d: %s", cycle, message);
    endfunction

    // Maps
    function void set_map(tb_map map, int from_mf);
      while (map_from.size() > 0 && map_from[map_from.size() - 1] >= from_mf) begin
        void'(map_from.pop_back());
        void'(maps.pop_back());
      end
      map.build();
      maps.push_back(map);
      map_from.push_back(from_mf);
    endfunction

    function tb_map map_at(int mf);
      for (int k = maps.size() - 1; k >= 0; k--)
        if (map_from[k] <= mf)
          return maps[k];
      return maps[0];
    endfunction

    // Cm per channel and multiframe
    function void start_cm(int mf);
      first_mf = mf;
      cm_memo.delete();
      bad_memo.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        cm_decided[c] = mf;
        cm_memo[key(c, mf)] = cm_base[c];
      end
    endfunction

    function longint key(int channel_number, int mf);
      return longint'(mf) * 64 + channel_number;
    endfunction

    function bit report_bad(int channel_number, int mf);
      longint carrier_frame;
      tb_map  map;
      if (bad_memo.exists(key(channel_number, mf)))
        return bad_memo[key(channel_number, mf)];
      map = map_at(mf);
      carrier_frame = longint'(mf) * MF_FRAMES + map.carrier_slot[channel_number];
      case (crc_mode)
        1: bad_memo[key(channel_number, mf)] = crc_channel[channel_number] && aligned_mf >= 0
                                               && mf == aligned_mf;
        2: bad_memo[key(channel_number, mf)] = carrier_frame >= crc_from_frame
                                               && carrier_frame <= crc_to_frame;
        3: bad_memo[key(channel_number, mf)] = crc_channel[channel_number] && mf == crc_mf;
        default: bad_memo[key(channel_number, mf)] = 0;
      endcase
      return bad_memo[key(channel_number, mf)];
    endfunction

    function int cm(int channel_number, int mf);
      int previous;
      int value;
      if (mf <= first_mf)
        return cm_base[channel_number];
      for (int m = cm_decided[channel_number] + 1; m <= mf; m++) begin
        previous = cm_memo[key(channel_number, m - 1)];
        value    = previous;
        if (cm_override.exists(key(channel_number, m)))
          value = cm_override[key(channel_number, m)];
        else if (cm_mode == 1 && aligned_mf >= 0 && m > aligned_mf)
          value = cm_next[channel_number];
        else if (cm_mode == 2 && m >= cm_vary_from)
          value = cm_base[channel_number] - 1 - (7 * m + 3 * channel_number) % 23;
        if (report_bad(channel_number, m - 1))
          value = previous;
        cm_memo[key(channel_number, m)] = value;
        cm_decided[channel_number] = m;
      end
      return cm_memo[key(channel_number, mf)];
    endfunction

    function int receiver_cm(int channel_number, int mf);
      if (rx_cm.exists(key(channel_number, mf)))
        return rx_cm[key(channel_number, mf)];
      return cm(channel_number, mf);
    endfunction

    // The rule behind a receiver's Cm, for a lane fault that meets one
    function string rx_note(int expected_channel, int expected_mf, int seen_channel, int seen_mf);
      if (rx_cm.exists(key(expected_channel, expected_mf)) || rx_cm.exists(key(seen_channel, seen_mf)))
        return $sformatf(" (%s)", rx_rule);
      return "";
    endfunction

    // JC1 and JC2 of a report, with the CRC in JC3.
    function logic [23:0] cm_report(int channel_number, int mf, bit carrier);
      logic [9:0]  value;
      logic [15:0] jc12;
      logic [5:0]  crc;
      if (carrier) begin
        value = 10'(cm(channel_number, mf + 1));
        if (report_bad(channel_number, mf))
          value = 10'((cm(channel_number, mf) + 37) % MF_ROUNDS);
      end else begin
        value = 10'(cm(channel_number, mf)) ^ 10'h2A5;
      end
      jc12 = {value, 2'b00, 4'b0000};
      crc  = crc6(jc12);
      if (carrier && report_bad(channel_number, mf))
        crc = crc ^ 6'b010101;
      return {jc12, crc, 2'b00};
    endfunction

    function longint fault_key(int inst, longint frame);
      return frame * NUM_INSTANCES + inst;
    endfunction

    function void add_fault(int inst, longint frame, int fault);
      if (line_fault.exists(fault_key(inst, frame)))
        line_fault[fault_key(inst, frame)] |= fault;
      else
        line_fault[fault_key(inst, frame)] = fault;
    endfunction

    function int fault_at(int inst, longint frame);
      if (line_fault.exists(fault_key(inst, frame)))
        return line_fault[fault_key(inst, frame)];
      return 0;
    endfunction

    function longint oh_key(int inst, int slot, int mf);
      return (longint'(mf) * NUM_INSTANCES + inst) * 32 + slot;
    endfunction

    // JC4 and JC5 of a slot
    function logic [15:0] resize_bytes(int inst, int slot, int mf, tb_map map);
      if (resize_oh.exists(oh_key(inst, slot, mf)))
        return resize_oh[oh_key(inst, slot, mf)];
      if (map.valid[inst][slot])
        return {CTRL_IDLE, 6'(map.channel[inst][slot]), 8'h00};
      return 16'h0000;
    endfunction

    // One aligned 16-byte word of an instance's stream.
    function logic [127:0] aligned_word(int inst, longint position);
      longint frame;
      int     word_in_frame;
      int     row;
      int     column;
      int     mf;
      int     frame_in_mf;
      int     payload;
      int     slot;
      int     round;
      tb_map  map;

      frame         = position / FRAME_WORDS;
      word_in_frame = int'(position % FRAME_WORDS);
      row           = word_in_frame / ROW_WORDS;
      column        = word_in_frame % ROW_WORDS;
      mf            = int'(frame / MF_FRAMES);
      frame_in_mf   = int'(frame % MF_FRAMES);
      map           = map_at(mf);

      if (column == 0)
        return overhead_word(inst, frame, row, map);

      payload = frame_in_mf * FRAME_PAYLOAD + row * PAYLOAD_WORDS + column - 1;
      slot    = payload % NUM_SLOTS;
      round   = payload / NUM_SLOTS;
      return payload_word(inst, slot, mf, round, map);
    endfunction

    // Payload word of a slot and round, as the far end maps it
    function logic [127:0] payload_word(int inst, int slot, int mf, int round, tb_map map);
      int channel_number;
      int cm_value;
      int seq;
      if (!map.valid[inst][slot])
        return pack_word(TAG_FREE, inst, slot, 127, mf, round, 0);

      channel_number = map.channel[inst][slot];
      cm_value       = cm(channel_number, mf);
      if (!gmp_data(round + 1, cm_value))
        return pack_word(TAG_STUFF, inst, slot, channel_number, mf, round, 0);
      seq = gmp_data_before(round, cm_value) * map.size[channel_number]
            + map.index[inst][slot];
      return pack_word(TAG_DATA, inst, slot, channel_number, mf, round, seq);
    endfunction

    function logic [127:0] overhead_word(int inst, longint frame, int row, tb_map map);
      logic [7:0]  column [16];
      logic [7:0]  mfas;
      logic [23:0] jc;
      logic [15:0] resize;
      logic [127:0] word;
      int          slot;
      int          mf;
      int          fault;

      mfas = 8'(frame % 256);
      if (mfas_shift_from >= 0 && frame >= mfas_shift_from)
        mfas = 8'((frame + mfas_shift) % 256);
      slot = int'(frame % MF_FRAMES);
      mf   = int'(frame / MF_FRAMES);
      foreach (column[k])
        column[k] = 8'h00;

      jc = 24'h0;
      if (map.valid[inst][slot])
        jc = cm_report(map.channel[inst][slot], mf, map.is_carrier(inst, slot));
      resize = resize_bytes(inst, slot, mf, map);

      case (row)
        0: begin
          column[0]  = OA1;
          column[1]  = OA1;
          column[2]  = OA1;
          column[3]  = OA2;
          column[4]  = OA2;
          column[5]  = OA2;
          column[6]  = mfas;
          column[14] = resize[15:8];
          column[15] = jc[23:16];
        end
        1: begin
          column[14] = resize[7:0];
          column[15] = jc[15:8];
        end
        2: begin
          column[15] = jc[7:0];
          if (map.is_carrier(inst, slot) && report_bad(map.channel[inst][slot], mf))
            bad_reports[inst]++;
        end
        default: begin
          column[14] = psi(inst, int'(mfas), frame);
          column[15] = 8'(slot);
        end
      endcase

      // Each fault breaks its field so that no two faulty frames in a row
      // can agree: OA2 of the first FAS byte, the MFAS inverted, an OMFI
      // above 19 and a CRC-6 with two bits flipped.
      fault = fault_at(inst, frame);
      if ((fault & FAULT_FAS) != 0 && row == 0)
        column[3] = 8'h29;
      if ((fault & FAULT_MFAS) != 0 && row == 0)
        column[6] = ~mfas;
      if ((fault & FAULT_OMFI) != 0 && row == 3)
        column[15] = 8'h1F;
      if ((fault & FAULT_CRC) != 0 && row == 2)
        column[15] = column[15] ^ 8'h84;

      foreach (column[k])
        word[127 - 8 * k -: 8] = column[k];
      return word;
    endfunction

    // PSI[0] is the payload type and PSI[2 + 2s], PSI[3 + 2s] the MSI of
    // slot s. Each instance sends its own values, so a slice that stores
    // another slice's bytes or another slot's fails. Bit 7 of the second
    // byte is set on the odd instances only, and the first byte passes 128.
    function logic [7:0] payload_type(int inst);
      return PAYLOAD_TYPE + 8'(16 * inst);
    endfunction

    function logic [15:0] msi(int inst, int slot);
      return {8'(20 * inst + slot), 8'(128 * (inst % 2) + 8'h20 + 3 * inst + slot)};
    endfunction

    // From msi_change_from on, even instances send PSI[30] and odd ones
    // PSI[31] with four bits inverted, so each byte of SL_MSI[14] changes on
    // four slices.
    function int msi_changed_index(int inst);
      return 30 + inst % 2;
    endfunction

    function logic [15:0] msi_after_change(int inst, int slot);
      logic [15:0] value;
      value = msi(inst, slot);
      if (slot == (msi_changed_index(inst) - 2) / 2) begin
        if (msi_changed_index(inst) % 2 == 0)
          value[15:8] = value[15:8] ^ 8'h3C;
        else
          value[7:0] = value[7:0] ^ 8'h3C;
      end
      return value;
    endfunction

    function logic [7:0] psi(int inst, int index, longint frame);
      logic [15:0] value;
      if (index == 0)
        return payload_type(inst);
      if (index < 2 || index >= 2 + 2 * NUM_SLOTS)
        return 8'h00;
      if (msi_change_from >= 0 && frame >= msi_change_from)
        value = msi_after_change(inst, (index - 2) / 2);
      else
        value = msi(inst, (index - 2) / 2);
      return (index % 2 == 0) ? value[15:8] : value[7:0];
    endfunction
  endclass

endpackage
