// =============================================================================
// read_path.sv : deskew, read scheduling and GMP demapping
// =============================================================================

module read_path
  import tse_pkg::*;
#(
  parameter int NUM_CHANNELS = 8,
  parameter int CHANNEL_BITS = $clog2(NUM_CHANNELS)
) (
  input  logic clk_core,
  input  logic rst_n,

  input  logic [NUM_INSTANCES-1:0] slice_enable,

  // ---------------------------------------------------------------------------
  // Slice deskew
  // ---------------------------------------------------------------------------
  input  logic [NUM_INSTANCES-1:0] dsk_mf_start,
  input  logic [NUM_INSTANCES-1:0] dsk_in_frame,
  input  logic [NUM_INSTANCES-1:0] dsk_mf_lock,
  input  logic [NUM_INSTANCES-1:0] dsk_avail,
  input  logic [NUM_INSTANCES-1:0] dsk_overrun,
  output logic                     dsk_align,
  output logic                     dsk_read,
  output logic                     dsk_flush,
  output logic                     map_switch,

  // ---------------------------------------------------------------------------
  // Slice read ports and overhead reports
  // ---------------------------------------------------------------------------
  output logic [NUM_INSTANCES-1:0]                    rd_req,
  output logic [NUM_INSTANCES-1:0][ROB_ADDR_BITS-1:0] rd_addr,
  input  logic [NUM_INSTANCES-1:0][WORD_BITS-1:0]     rd_data,
  input  logic [NUM_INSTANCES-1:0]                    rd_valid,
  input  logic [NUM_INSTANCES-1:0]                    oh_valid,
  input  logic [NUM_INSTANCES-1:0][4:0]               oh_slot,
  input  logic [NUM_INSTANCES-1:0][9:0]               oh_cm,
  input  logic [NUM_INSTANCES-1:0]                    oh_crc_err,

  // ---------------------------------------------------------------------------
  // Client lanes
  // ---------------------------------------------------------------------------
  output logic [NUM_LANES-1:0][WORD_BITS-1:0]    lane_data,
  output logic [NUM_LANES-1:0]                   lane_valid,
  output logic [NUM_LANES-1:0][CHANNEL_BITS-1:0] lane_channel,
  output logic [NUM_LANES-1:0]                   lane_first,
  output logic [NUM_LANES-1:0]                   lane_map,

  // ---------------------------------------------------------------------------
  // Owner map access
  // ---------------------------------------------------------------------------
  input  logic                      pmap_write,
  input  logic [2:0]                map_instance,
  input  logic [4:0]                map_slot,
  input  logic [MAP_ENTRY_BITS-1:0] pmap_wdata,
  input  logic                      map_commit,
  input  logic                      map_force,
  input  logic [NUM_CHANNELS-1:0]   force_mask,
  input  logic [NUM_CHANNELS-1:0]   withdraw,
  input  logic [NUM_CHANNELS-1:0]   exchange_busy,
  output logic [MAP_ENTRY_BITS-1:0] pmap_rdata,
  output logic [MAP_ENTRY_BITS-1:0] amap_rdata,

  // ---------------------------------------------------------------------------
  // Channel Cm
  // ---------------------------------------------------------------------------
  input  logic                         cm_init_write,
  input  logic [CHANNEL_BITS-1:0]      cm_init_channel,
  input  logic [10:0]                  cm_init_wdata,
  output logic [NUM_CHANNELS-1:0][9:0] ch_cm,
  output logic [NUM_CHANNELS-1:0]      ch_cm_valid,
  output logic [NUM_CHANNELS-1:0][10:0] ch_cm_init,

  // ---------------------------------------------------------------------------
  // Resize controller
  // ---------------------------------------------------------------------------
  input  logic [2:0]                map_lookup_instance,
  input  logic [4:0]                map_lookup_slot,
  output logic [MAP_ENTRY_BITS-1:0] map_lookup_active,
  output logic [MAP_ENTRY_BITS-1:0] map_lookup_pending,
  output logic                      pending_ready,
  input  logic                      switch_request,
  input  logic [MAP_MASK_BITS-1:0]  map_mask,
  output logic                      force_go,
  output logic [NUM_CHANNELS-1:0]   force_channels,
  input  logic [NUM_CHANNELS-1:0][8:0] cm_source,
  output logic [NUM_CHANNELS-1:0]   switch_due,
  output logic [NUM_CHANNELS-1:0]   outstanding,
  output logic [NUM_CHANNELS-1:0]   write_locked,
  output logic [NUM_CHANNELS-1:0]   last_mask,

  // ---------------------------------------------------------------------------
  // Status and events
  // ---------------------------------------------------------------------------
  output logic       reading,
  output logic       map_error,
  output logic       switch_pending,
  output logic       switch_error,
  output logic       lanes_passed,
  output logic       map_version,
  output logic       realign_event,
  output logic       ring_overrun_event,
  output logic       map_error_event,
  output logic       switch_done_event,
  output logic       switch_error_event,
  output logic       crc_error_event,
  output logic       latency_error_event,
  output logic [3:0] xbar_word_event,

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------
  output logic [7:0] read_latency_max,
  input  logic       read_latency_clear,
  output logic [7:0] delivery_latency_max,
  input  logic       delivery_latency_clear,
  output logic [7:0] ring_lag_max,
  input  logic       ring_lag_clear
);

  localparam int CONTEXTS     = NUM_CHANNELS / 4;
  localparam int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1;
  localparam int LIST_BITS    = 1 + CONTEXT_BITS + 3 + 5;
  // An entry is held for at least 8 cycles from refill to drain, so at
  // 0.82 words a cycle a lane keeps about 6.6 entries busy. The rest are
  // the candidates that the matching chooses from.
  localparam int ENTRIES      = 10;
  localparam int ENTRY_BITS   = $clog2(ENTRIES);

  // ---------------------------------------------------------------------------
  // Deskew control
  // ---------------------------------------------------------------------------
  logic       flush;
  logic       ring_overrun;
  logic       switch_immediate;
  logic       switch_ready;
  logic       mf_parity;
  logic [5:0] mf_start_rseq;
  logic [3:0] mf_start_ring;
  logic [5:0] written_rseq;
  logic [4:0] written_slot;
  logic [5:0] next_written_rseq;
  logic [4:0] next_written_slot;
  logic       cm_carry;
  logic       check_valid;
  logic [5:0] check_rseq;
  logic [4:0] check_slot;
  logic [4:0] check_distance;
  logic       check_old_parity;

  assign flush = dsk_flush;

  deskew_controller u_deskew_controller (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .slice_enable      (slice_enable),
    .dsk_mf_start      (dsk_mf_start),
    .dsk_in_frame      (dsk_in_frame),
    .dsk_mf_lock       (dsk_mf_lock),
    .dsk_avail         (dsk_avail),
    .dsk_overrun       (dsk_overrun),
    .dsk_align         (dsk_align),
    .dsk_read          (dsk_read),
    .dsk_flush         (dsk_flush),
    .ring_overrun      (ring_overrun),
    .switch_armed      (switch_ready),
    .map_switch        (map_switch),
    .switch_immediate  (switch_immediate),
    .reading           (reading),
    .realign_event     (realign_event),
    .mf_parity         (mf_parity),
    .mf_start_rseq     (mf_start_rseq),
    .mf_start_ring     (mf_start_ring),
    .written_rseq      (written_rseq),
    .written_slot      (written_slot),
    .next_written_rseq (next_written_rseq),
    .next_written_slot (next_written_slot),
    .cm_carry          (cm_carry),
    .check_valid       (check_valid),
    .check_rseq        (check_rseq),
    .check_slot        (check_slot),
    .check_distance    (check_distance),
    .check_old_parity  (check_old_parity)
  );

  // ---------------------------------------------------------------------------
  // Owner maps and commit check
  // ---------------------------------------------------------------------------
  logic                                                        check_start;
  logic                                                        check_done;
  logic                                                        check_ok;
  logic [NUM_CHANNELS-1:0]                                     check_changed;
  logic                                                        build_start;
  logic                                                        build_bank;
  logic [NUM_LANES-1:0]                                        lane_built;
  logic                                                        build_done;
  logic                                                        walk_valid;
  logic                                                        walk_last;
  logic [4:0]                                                  walk_slot;
  logic [1:0]                                                  walk_pair;
  logic [1:0][MAP_ENTRY_BITS-1:0]                              walk_entry;
  logic [1:0]                                                  bank_for_parity;
  logic                                                        lanes_in_current_mf;
  logic [2:0]                                                  scan_instance;
  logic [4:0]                                                  scan_slot;
  logic [MAP_ENTRY_BITS-1:0]                                   scan_active;
  logic [MAP_ENTRY_BITS-1:0]                                   scan_pending;

  owner_map #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_owner_map (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .flush               (flush),
    .pmap_write          (pmap_write),
    .map_instance        (map_instance),
    .map_slot            (map_slot),
    .pmap_wdata          (pmap_wdata),
    .map_commit          (map_commit),
    .map_force           (map_force),
    .force_mask          (force_mask),
    .withdraw            (withdraw),
    .exchange_busy       (exchange_busy),
    .pmap_rdata          (pmap_rdata),
    .amap_rdata          (amap_rdata),
    .scan_instance       (scan_instance),
    .scan_slot           (scan_slot),
    .scan_active         (scan_active),
    .scan_pending        (scan_pending),
    .lookup_instance     (map_lookup_instance),
    .lookup_slot         (map_lookup_slot),
    .lookup_active       (map_lookup_active),
    .lookup_pending      (map_lookup_pending),
    .check_start         (check_start),
    .check_done          (check_done),
    .check_ok            (check_ok),
    .check_changed       (check_changed),
    .switch_request      (switch_request),
    .map_mask            (map_mask),
    .force_go            (force_go),
    .force_channels      (force_channels),
    .build_start         (build_start),
    .build_bank          (build_bank),
    .build_done          (build_done),
    .walk_valid          (walk_valid),
    .walk_last           (walk_last),
    .walk_slot           (walk_slot),
    .walk_pair           (walk_pair),
    .walk_entry          (walk_entry),
    .map_switch          (map_switch),
    .switch_immediate    (switch_immediate),
    .mf_parity           (mf_parity),
    .lanes_in_current_mf (lanes_in_current_mf),
    .bank_for_parity     (bank_for_parity),
    .switch_ready        (switch_ready),
    .pending_ready       (pending_ready),
    .map_error           (map_error),
    .map_error_event     (map_error_event),
    .switch_pending      (switch_pending),
    .lanes_passed        (lanes_passed),
    .map_version         (map_version),
    .switch_done_event   (switch_done_event),
    .switch_error        (switch_error),
    .switch_error_event  (switch_error_event),
    .switch_due          (switch_due),
    .outstanding         (outstanding),
    .write_locked        (write_locked),
    .last_mask           (last_mask)
  );

  map_checker #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CHANNEL_BITS (CHANNEL_BITS)
  ) u_map_checker (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_instance (scan_instance),
    .scan_slot     (scan_slot),
    .scan_active   (scan_active),
    .scan_pending  (scan_pending),
    .check_start   (check_start),
    .check_done    (check_done),
    .check_ok      (check_ok),
    .check_changed (check_changed)
  );

  assign build_done = &lane_built;

  // ---------------------------------------------------------------------------
  // Channel Cm
  // ---------------------------------------------------------------------------
  logic [NUM_CHANNELS-1:0][1:0][9:0] channel_cm;
  logic [NUM_CHANNELS-1:0][1:0]      channel_cm_valid;

  cm_table #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .CHANNEL_BITS (CHANNEL_BITS)
  ) u_cm_table (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .flush            (flush),
    .reading          (reading),
    .mf_parity        (mf_parity),
    .cm_carry         (cm_carry),
    .oh_valid         (oh_valid),
    .oh_slot          (oh_slot),
    .oh_cm            (oh_cm),
    .oh_crc_err       (oh_crc_err),
    .cm_source        (cm_source),
    .cm_init_write    (cm_init_write),
    .cm_init_channel  (cm_init_channel),
    .cm_init_wdata    (cm_init_wdata),
    .channel_cm       (channel_cm),
    .channel_cm_valid (channel_cm_valid),
    .ch_cm            (ch_cm),
    .ch_cm_valid      (ch_cm_valid),
    .ch_cm_init       (ch_cm_init),
    .crc_error_event  (crc_error_event)
  );

  // ---------------------------------------------------------------------------
  // Cycle stamp
  // ---------------------------------------------------------------------------
  logic [7:0] now;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [NUM_LANES-1:0][ENTRIES-1:0]                    candidate;
  logic [NUM_LANES-1:0][ENTRIES-1:0][9:0]               candidate_key;
  logic [NUM_LANES-1:0][ENTRIES-1:0][NUM_INSTANCES-1:0] entry_instance;
  logic [NUM_LANES-1:0][ENTRIES-1:0][ROB_ADDR_BITS-1:0] entry_address;
  logic [NUM_LANES-1:0][ENTRIES-1:0]                    requested;
  logic [NUM_LANES-1:0][ENTRIES-1:0]                    head_upper;
  logic [NUM_LANES-1:0][ENTRIES-1:0]                    grant_mark;
  logic [NUM_LANES-1:0]                                 issue_valid;
  logic [NUM_LANES-1:0][ENTRY_BITS-1:0]                 issue_entry;
  logic [NUM_LANES-1:0]                                 lane_overrun;
  logic [NUM_LANES-1:0]                                 lane_in_current_mf;
  logic [NUM_LANES-1:0]                                 write_valid;
  logic [NUM_LANES-1:0][ENTRY_BITS-1:0]                 write_entry;
  logic [NUM_LANES-1:0][WORD_BITS-1:0]                  write_data;
  logic [NUM_LANES-1:0]                                 delivery_valid;
  logic [NUM_LANES-1:0][7:0]                            delivery_cycles;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic [1:0][NUM_SLOTS-1:0][LIST_BITS-1:0]   lane_list;
    logic [1:0][4:0]                            list_length;
    logic [1:0][CONTEXTS-1:0][CHANNEL_BITS-1:0] context_channel;
    logic [1:0][NUM_SLOTS-1:0]                  slot_mask;
    logic                    refill_valid;
    logic [ENTRY_BITS-1:0]   refill_entry;
    logic [CONTEXT_BITS-1:0] refill_context;
    logic                    refill_first;
    logic                    refill_round_zero;
    logic                    refill_parity;
    logic                    refill_bank;
    logic                    decision_valid;
    logic [ENTRY_BITS-1:0]   decision_entry;
    logic                    decision_data;
    logic [CHANNEL_BITS-1:0] decision_channel;
    logic                    drain_valid;
    logic                    drain_data;
    logic [WORD_BITS-1:0]    drain_word;
    logic [CHANNEL_BITS-1:0] drain_channel;
    logic                    drain_first;
    logic                    drain_map;
    logic [7:0]              drain_stamp;

    lane_list_builder #(
      .LANE         (l),
      .NUM_CHANNELS (NUM_CHANNELS),
      .CHANNEL_BITS (CHANNEL_BITS)
    ) u_lane_list_builder (
      .clk_core        (clk_core),
      .rst_n           (rst_n),
      .build_start     (build_start),
      .build_bank      (build_bank),
      .build_done      (lane_built[l]),
      .walk_valid      (walk_valid),
      .walk_last       (walk_last),
      .walk_slot       (walk_slot),
      .walk_pair       (walk_pair),
      .walk_entry      (walk_entry),
      .lane_list       (lane_list),
      .list_length     (list_length),
      .context_channel (context_channel),
      .slot_mask       (slot_mask)
    );

    lane_resequencer #(
      .NUM_CHANNELS (NUM_CHANNELS),
      .CHANNEL_BITS (CHANNEL_BITS),
      .ENTRIES      (ENTRIES)
    ) u_lane_resequencer (
      .clk_core          (clk_core),
      .rst_n             (rst_n),
      .flush             (flush),
      .lane_list         (lane_list),
      .list_length       (list_length),
      .slot_mask         (slot_mask),
      .bank_for_parity   (bank_for_parity),
      .mf_parity         (mf_parity),
      .mf_start_rseq     (mf_start_rseq),
      .mf_start_ring     (mf_start_ring),
      .written_rseq      (written_rseq),
      .written_slot      (written_slot),
      .next_written_rseq (next_written_rseq),
      .next_written_slot (next_written_slot),
      .check_valid       (check_valid),
      .check_rseq        (check_rseq),
      .check_slot        (check_slot),
      .check_distance    (check_distance),
      .check_old_parity  (check_old_parity),
      .overrun           (lane_overrun[l]),
      .in_current_mf     (lane_in_current_mf[l]),
      .candidate         (candidate[l]),
      .candidate_key     (candidate_key[l]),
      .entry_instance    (entry_instance[l]),
      .entry_address     (entry_address[l]),
      .requested         (requested[l]),
      .head_upper        (head_upper[l]),
      .grant_mark        (grant_mark[l]),
      .issue_valid       (issue_valid[l]),
      .issue_entry       (issue_entry[l]),
      .issue_stamp       (now + 8'd1),
      .refill_valid      (refill_valid),
      .refill_entry      (refill_entry),
      .refill_context    (refill_context),
      .refill_first      (refill_first),
      .refill_round_zero (refill_round_zero),
      .refill_parity     (refill_parity),
      .refill_bank       (refill_bank),
      .decision_valid    (decision_valid),
      .decision_entry    (decision_entry),
      .decision_data     (decision_data),
      .decision_channel  (decision_channel),
      .write_valid       (write_valid[l]),
      .write_entry       (write_entry[l]),
      .write_data        (write_data[l]),
      .drain_valid       (drain_valid),
      .drain_data        (drain_data),
      .drain_word        (drain_word),
      .drain_channel     (drain_channel),
      .drain_first       (drain_first),
      .drain_map         (drain_map),
      .drain_stamp       (drain_stamp)
    );

    gmp_demapper #(
      .NUM_CHANNELS (NUM_CHANNELS),
      .CHANNEL_BITS (CHANNEL_BITS),
      .ENTRY_BITS   (ENTRY_BITS)
    ) u_gmp_demapper (
      .clk_core          (clk_core),
      .rst_n             (rst_n),
      .flush             (flush),
      .refill_valid      (refill_valid),
      .refill_entry      (refill_entry),
      .refill_context    (refill_context),
      .refill_first      (refill_first),
      .refill_round_zero (refill_round_zero),
      .refill_parity     (refill_parity),
      .refill_bank       (refill_bank),
      .context_channel   (context_channel),
      .channel_cm        (channel_cm),
      .channel_cm_valid  (channel_cm_valid),
      .decision_valid    (decision_valid),
      .decision_entry    (decision_entry),
      .decision_data     (decision_data),
      .decision_channel  (decision_channel),
      .drain_valid       (drain_valid),
      .drain_data        (drain_data),
      .drain_word        (drain_word),
      .drain_channel     (drain_channel),
      .drain_first       (drain_first),
      .drain_map         (drain_map),
      .drain_stamp       (drain_stamp),
      .now               (now),
      .lane_data         (lane_data[l]),
      .lane_valid        (lane_valid[l]),
      .lane_channel      (lane_channel[l]),
      .lane_first        (lane_first[l]),
      .lane_map          (lane_map[l]),
      .delivery_valid    (delivery_valid[l]),
      .delivery_cycles   (delivery_cycles[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ring_overrun        <= 1'b0;
      ring_overrun_event  <= 1'b0;
      lanes_in_current_mf <= 1'b0;
    end else begin
      ring_overrun        <= |lane_overrun;
      ring_overrun_event  <= |lane_overrun;
      lanes_in_current_mf <= &lane_in_current_mf;
    end
  end

  // ---------------------------------------------------------------------------
  // Read scheduling and interchange
  // ---------------------------------------------------------------------------
  logic [NUM_INSTANCES-1:0][2:0]            rd_lane;
  logic [NUM_INSTANCES-1:0][ENTRY_BITS-1:0] rd_entry;
  logic [NUM_INSTANCES-1:0]                 lag_valid;
  logic [NUM_INSTANCES-1:0][4:0]            lag_rounds;
  logic [NUM_INSTANCES-1:0]                 latency_valid;
  logic [NUM_INSTANCES-1:0][3:0]            latency_cycles;

  read_scheduler #(
    .ENTRIES (ENTRIES)
  ) u_read_scheduler (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .flush          (flush),
    .candidate      (candidate),
    .candidate_key  (candidate_key),
    .entry_instance (entry_instance),
    .entry_address  (entry_address),
    .requested      (requested),
    .head_upper     (head_upper),
    .grant_mark     (grant_mark),
    .issue_valid    (issue_valid),
    .issue_entry    (issue_entry),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_lane        (rd_lane),
    .rd_entry       (rd_entry),
    .lag_valid      (lag_valid),
    .lag_rounds     (lag_rounds)
  );

  slot_interchange #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_slot_interchange (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .flush          (flush),
    .rd_req         (rd_req),
    .rd_lane        (rd_lane),
    .rd_entry       (rd_entry),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .write_valid    (write_valid),
    .write_entry    (write_entry),
    .write_data     (write_data),
    .latency_valid  (latency_valid),
    .latency_cycles (latency_cycles),
    .latency_error  (latency_error_event),
    .word_count     (xbar_word_event)
  );

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------
  read_monitor u_read_monitor (
    .clk_core               (clk_core),
    .rst_n                  (rst_n),
    .latency_valid          (latency_valid),
    .latency_cycles         (latency_cycles),
    .delivery_valid         (delivery_valid),
    .delivery_cycles        (delivery_cycles),
    .lag_valid              (lag_valid),
    .lag_rounds             (lag_rounds),
    .read_latency_clear     (read_latency_clear),
    .delivery_latency_clear (delivery_latency_clear),
    .ring_lag_clear         (ring_lag_clear),
    .read_latency_max       (read_latency_max),
    .delivery_latency_max   (delivery_latency_max),
    .ring_lag_max           (ring_lag_max)
  );

endmodule
