// =============================================================================
// resize_controller.sv : G.7044 resize sequences of every channel
// =============================================================================

module resize_controller
  import tse_pkg::*;
#(
  parameter int NUM_CHANNELS = 8,
  parameter int CHANNEL_BITS = $clog2(NUM_CHANNELS)
) (
  input  logic                                                       clk_core,
  input  logic                                                       rst_n,

  // ---------------------------------------------------------------------------
  // Slot overhead reports
  // ---------------------------------------------------------------------------
  input  logic [NUM_INSTANCES-1:0]                                   oh_valid,
  input  logic [NUM_INSTANCES-1:0][4:0]                              oh_slot,
  input  logic [NUM_INSTANCES-1:0][1:0]                              oh_ctrl,
  input  logic [NUM_INSTANCES-1:0][5:0]                              oh_tpid,
  input  logic [NUM_INSTANCES-1:0]                                   oh_bwr,
  input  logic [NUM_INSTANCES-1:0]                                   oh_rp,

  // ---------------------------------------------------------------------------
  // Owner maps and switch
  // ---------------------------------------------------------------------------
  output logic [2:0]                                                 map_instance,
  output logic [4:0]                                                 map_slot,
  input  logic [MAP_ENTRY_BITS-1:0]                                  map_active,
  input  logic [MAP_ENTRY_BITS-1:0]                                  map_pending,
  input  logic                                                       pending_ready,
  input  logic [NUM_CHANNELS-1:0]                                    switch_due,
  input  logic [NUM_CHANNELS-1:0]                                    force_channels,
  input  logic                                                       switch_pending,
  input  logic                                                       force_go,
  input  logic                                                       map_switch,
  input  logic                                                       realign,
  output logic                                                       switch_request,
  output logic [MAP_MASK_BITS-1:0]                                   map_mask,
  output logic [NUM_CHANNELS-1:0][8:0]                               cm_source,

  // ---------------------------------------------------------------------------
  // Events and status
  // ---------------------------------------------------------------------------
  output logic                                                       resize_error,
  output logic                                                       resize_done,
  output logic [NUM_CHANNELS-1:0][3:0]                               ch_state,
  output logic [NUM_CHANNELS-1:0]                                    exchange_busy
);

  // ===========================================================================
  // Codes
  // ===========================================================================
  localparam logic [3:0] IDLE       = 4'd0;
  localparam logic [3:0] INC_ADD    = 4'd1;
  localparam logic [3:0] INC_READY  = 4'd2;
  localparam logic [3:0] INC_ARMED  = 4'd3;
  localparam logic [3:0] INC_WAIT   = 4'd4;
  localparam logic [3:0] INC_RAMP   = 4'd5;
  localparam logic [3:0] DEC_RAMP   = 4'd6;
  localparam logic [3:0] DEC_WAIT   = 4'd7;
  localparam logic [3:0] DEC_REMOVE = 4'd8;
  localparam logic [3:0] DEC_READY  = 4'd9;
  localparam logic [3:0] DEC_ARMED  = 4'd10;

  localparam logic [1:0] CTRL_IDLE   = 2'b00;
  localparam logic [1:0] CTRL_ADD    = 2'b01;
  localparam logic [1:0] CTRL_REMOVE = 2'b10;
  localparam logic [1:0] CTRL_NORM   = 2'b11;

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_SCAN,
    SEQ_SCAN_LAST,
    SEQ_SCAN_FLUSH,
    SEQ_SELECT,
    SEQ_LOOKUP,
    SEQ_LOOKUP_WAIT,
    SEQ_RAMP_PICK,
    SEQ_RAMP_READ,
    SEQ_RAMP_EXEC,
    SEQ_CTRL_PICK,
    SEQ_CTRL_READ,
    SEQ_CTRL_EXEC,
    SEQ_BOUNDARY
  } sequence_t;

  // Client position of a slot: slot number above instance.
  localparam int POSITION_BITS = 8;

  // Only the valid bit and the channel of a map entry are read here.
  localparam int OWNER_BITS    = 1 + MAP_CHANNEL_BITS;
  localparam int COUNT_BITS    = 8;

  // ===========================================================================
  // Channel records
  // ===========================================================================
  logic [NUM_CHANNELS-1:0][3:0]                         state;
  logic [NUM_CHANNELS-1:0][COUNT_BITS-1:0]              add_count;
  logic [NUM_CHANNELS-1:0][COUNT_BITS-1:0]              remove_count;
  logic [NUM_CHANNELS-1:0][COUNT_BITS-1:0]              lcr_marks;
  logic [NUM_CHANNELS-1:0][COUNT_BITS-1:0]              norm_marks;
  logic [NUM_CHANNELS-1:0][POSITION_BITS-1:0]           cm_position;
  logic [NUM_CHANNELS-1:0]                              cm_known;

  assign ch_state = state;

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  sequence_t                  sequence_state;
  logic [NUM_INSTANCES-1:0]   reports_waiting;
  logic                       scan_wanted;
  logic                       counts_valid;
  logic                       ready;
  logic                       work_due;
  logic                       pending_ready_last;
  logic                       batch_ends_multiframe;
  logic [2:0]                 first_waiting;
  logic                       scan_at_end;

  logic [4:0]                 scan_slot;
  logic [2:0]                 scan_instance;
  logic [4:0]                 report_slot;
  logic [2:0]                 report_instance;
  logic [1:0]                 report_ctrl;
  logic [5:0]                 report_tpid;
  logic                       report_bwr;
  logic                       report_rp;

  logic [4:0]                 map_slot_index;
  logic [2:0]                 map_instance_index;
  logic [OWNER_BITS-1:0]      active_entry;
  logic [OWNER_BITS-1:0]      pending_entry;
  logic [POSITION_BITS-1:0]   read_position;
  logic [POSITION_BITS-1:0]   entry_position;
  logic                       read_scanned;
  logic                       entry_scanned;

  always_comb begin
    first_waiting = '0;
    for (int i = NUM_INSTANCES - 1; i >= 0; i--) begin
      if (reports_waiting[i]) begin
        first_waiting = 3'(i);
      end
    end
  end

  assign scan_at_end  = (scan_slot == 5'(NUM_SLOTS - 1)) && (scan_instance == 3'(NUM_INSTANCES - 1));

  always_ff @(posedge clk_core) begin
    if (!rst_n || realign) begin
      sequence_state <= SEQ_IDLE;
    end else begin
      case (sequence_state)
        SEQ_IDLE: begin
          if (scan_wanted) begin
            sequence_state <= SEQ_SCAN;
          end else if (|reports_waiting) begin
            sequence_state <= SEQ_SELECT;
          end
        end
        SEQ_SCAN: begin
          if (scan_at_end) begin
            sequence_state <= SEQ_SCAN_LAST;
          end
        end
        SEQ_SCAN_LAST: begin
          sequence_state <= SEQ_SCAN_FLUSH;
        end
        SEQ_SCAN_FLUSH: begin
          sequence_state <= SEQ_IDLE;
        end
        SEQ_SELECT: begin
          sequence_state <= SEQ_LOOKUP;
        end
        SEQ_LOOKUP: begin
          sequence_state <= SEQ_LOOKUP_WAIT;
        end
        SEQ_LOOKUP_WAIT: begin
          sequence_state <= SEQ_RAMP_PICK;
        end
        SEQ_RAMP_PICK: begin
          sequence_state <= SEQ_RAMP_READ;
        end
        SEQ_RAMP_READ: begin
          sequence_state <= SEQ_RAMP_EXEC;
        end
        SEQ_RAMP_EXEC: begin
          sequence_state <= SEQ_CTRL_PICK;
        end
        SEQ_CTRL_PICK: begin
          sequence_state <= SEQ_CTRL_READ;
        end
        SEQ_CTRL_READ: begin
          sequence_state <= SEQ_CTRL_EXEC;
        end
        SEQ_CTRL_EXEC: begin
          if (|reports_waiting) begin
            sequence_state <= SEQ_SELECT;
          end else if (batch_ends_multiframe) begin
            sequence_state <= SEQ_BOUNDARY;
          end else begin
            sequence_state <= SEQ_IDLE;
          end
        end
        default: begin
          sequence_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Reports waiting
  // ---------------------------------------------------------------------------
  // The fields of a report hold until the next oh_valid, which is a frame
  // later, so the eight reports of one frame are taken one at a time.
  always_ff @(posedge clk_core) begin
    if (!rst_n || realign) begin
      reports_waiting <= '0;
    end else if (sequence_state == SEQ_SELECT) begin
      reports_waiting <= (reports_waiting & ~(NUM_INSTANCES'(1) << first_waiting)) | oh_valid;
    end else begin
      reports_waiting <= reports_waiting | oh_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || realign) begin
      batch_ends_multiframe <= 1'b0;
    end else if (sequence_state == SEQ_BOUNDARY) begin
      batch_ends_multiframe <= 1'b0;
    end else if ((sequence_state == SEQ_SELECT) && (oh_slot[first_waiting] == 5'(NUM_SLOTS - 1))) begin
      batch_ends_multiframe <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (sequence_state == SEQ_SELECT) begin
      report_instance <= first_waiting;
      report_slot     <= oh_slot[first_waiting];
      report_ctrl     <= oh_ctrl[first_waiting];
      report_tpid     <= oh_tpid[first_waiting];
      report_bwr      <= oh_bwr[first_waiting];
      report_rp       <= oh_rp[first_waiting];
    end
  end

  // ---------------------------------------------------------------------------
  // Map scan
  // ---------------------------------------------------------------------------
  // The slot counts and the Cm slot of every channel are found by one pass
  // over the maps in client order. The pass runs after reset, after every
  // switch and whenever pending_ready rises. Reports wait for it, and a
  // message is only taken once the counts belong to the maps. A restart
  // returns the sequencer to idle, so one that meets the scan before its
  // last entry asks for the scan again.
  logic scan_cut;

  assign scan_cut = realign && ((sequence_state == SEQ_SCAN) || (sequence_state == SEQ_SCAN_LAST));

  always_ff @(posedge clk_core) begin
    pending_ready_last <= pending_ready;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      scan_wanted <= 1'b1;
    end else if (map_switch || (pending_ready && !pending_ready_last) || scan_cut) begin
      scan_wanted <= 1'b1;
    end else if ((sequence_state == SEQ_IDLE) && !realign) begin
      scan_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      counts_valid <= 1'b0;
    end else if (sequence_state == SEQ_SCAN_FLUSH) begin
      counts_valid <= !scan_wanted;
    end else if (sequence_state == SEQ_SCAN) begin
      counts_valid <= 1'b0;
    end
  end

  // A message needs the channel's switch due, which only a passing commit
  // gives, and counts that belong to the maps.
  assign ready = counts_valid && work_due;

  always_ff @(posedge clk_core) begin
    if ((sequence_state == SEQ_SCAN) && !scan_at_end) begin
      if (scan_instance == 3'(NUM_INSTANCES - 1)) begin
        scan_instance <= '0;
        scan_slot     <= scan_slot + 5'd1;
      end else begin
        scan_instance <= scan_instance + 3'd1;
      end
    end else begin
      scan_instance <= '0;
      scan_slot     <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Map read
  // ---------------------------------------------------------------------------
  // One read port serves both the scan and the report lookup. The map
  // answers in the cycle after the index, so a lookup waits a cycle and the
  // scan's position and valid flag are carried one cycle along.
  assign map_slot_index     = (sequence_state == SEQ_LOOKUP) ? report_slot : scan_slot;
  assign map_instance_index = (sequence_state == SEQ_LOOKUP) ? report_instance : scan_instance;

  // A report of a slot number past the last reads as a free slot.
  assign map_instance = map_instance_index;
  assign map_slot     = map_slot_index;

  always_ff @(posedge clk_core) begin
    active_entry  <= {map_active[MAP_ENTRY_BITS-1], map_active[MAP_CHANNEL_BITS-1:0]};
    pending_entry <= {map_pending[MAP_ENTRY_BITS-1], map_pending[MAP_CHANNEL_BITS-1:0]};
  end

  always_ff @(posedge clk_core) begin
    read_position  <= {map_slot_index, map_instance_index};
    entry_position <= read_position;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_scanned  <= 1'b0;
      entry_scanned <= 1'b0;
    end else begin
      read_scanned  <= (sequence_state == SEQ_SCAN);
      entry_scanned <= read_scanned;
    end
  end

  // ===========================================================================
  // Owners of the entry read
  // ===========================================================================
  logic                    active_owned;
  logic                    pending_owned;
  logic [CHANNEL_BITS-1:0] active_owner;
  logic [CHANNEL_BITS-1:0] pending_owner;
  logic                    owners_differ;

  assign active_owned  = active_entry[OWNER_BITS-1] && ({1'b0, active_entry[MAP_CHANNEL_BITS-1:0]} < 6'(NUM_CHANNELS));
  assign pending_owned = pending_entry[OWNER_BITS-1] && ({1'b0, pending_entry[MAP_CHANNEL_BITS-1:0]} < 6'(NUM_CHANNELS));
  assign active_owner  = active_entry[CHANNEL_BITS-1:0];
  assign pending_owner = pending_entry[CHANNEL_BITS-1:0];
  assign owners_differ = (active_owned != pending_owned) || (active_owner != pending_owner);

  // ===========================================================================
  // Scan results
  // ===========================================================================
  logic scan_first;

  assign scan_first = (sequence_state == SEQ_SCAN) && !entry_scanned;

  always_ff @(posedge clk_core) begin
    if (!rst_n || scan_first) begin
      add_count    <= '0;
      remove_count <= '0;
      cm_known     <= '0;
    end else if (entry_scanned) begin
      if (pending_owned && owners_differ) begin
        add_count[pending_owner] <= add_count[pending_owner] + COUNT_BITS'(1);
      end
      if (active_owned && owners_differ) begin
        remove_count[active_owner] <= remove_count[active_owner] + COUNT_BITS'(1);
      end
      if (active_owned) begin
        cm_known[active_owner] <= 1'b1;
      end
    end
  end

  // The last active slot of the client-order scan is the Cm slot. The Cm
  // table takes the slots only once the scan has ended, so that a report
  // during a scan still finds its channel.
  logic scan_finished;

  always_ff @(posedge clk_core) begin
    if (entry_scanned && active_owned) begin
      cm_position[active_owner] <= entry_position;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      scan_finished <= 1'b0;
    end else begin
      scan_finished <= (sequence_state == SEQ_SCAN_FLUSH) && !scan_wanted;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cm_source <= '0;
    end else if (scan_finished) begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        cm_source[c] <= {cm_known[c], cm_position[c][2:0], cm_position[c][7:3]};
      end
    end
  end

  // ===========================================================================
  // Report processing
  // ===========================================================================
  logic                    report_active_owned;
  logic                    report_pending_owned;
  logic [CHANNEL_BITS-1:0] report_active_owner;
  logic [CHANNEL_BITS-1:0] report_pending_owner;
  logic [POSITION_BITS-1:0] report_position;

  always_ff @(posedge clk_core) begin
    if (sequence_state == SEQ_LOOKUP) begin
      report_position <= {report_slot, report_instance};
    end
  end

  always_ff @(posedge clk_core) begin
    if (sequence_state == SEQ_RAMP_PICK) begin
      report_active_owned  <= active_owned;
      report_pending_owned <= pending_owned;
      report_active_owner  <= active_owner;
      report_pending_owner <= pending_owner;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel of each step
  // ---------------------------------------------------------------------------
  // The ramp step works on the slot's active owner. The control step works
  // on TPID, or on the slot's owner when TPID names no channel.
  logic                    tpid_valid;
  logic                    ctrl_present;
  logic                    ctrl_target_valid;
  logic [CHANNEL_BITS-1:0] ctrl_target;
  logic                    read_valid;
  logic [CHANNEL_BITS-1:0] read_channel;

  assign tpid_valid   = (report_tpid < 6'(NUM_CHANNELS));
  assign ctrl_present = (report_ctrl != CTRL_IDLE);

  always_comb begin
    ctrl_target_valid = ctrl_present;
    ctrl_target       = report_tpid[CHANNEL_BITS-1:0];
    if (!tpid_valid) begin
      ctrl_target_valid = ctrl_present && (report_active_owned || report_pending_owned);
      ctrl_target       = report_active_owned ? report_active_owner : report_pending_owner;
    end
  end

  // The channel is registered before the read, so the record multiplexers
  // are driven from a register.
  always_ff @(posedge clk_core) begin
    if (sequence_state == SEQ_RAMP_PICK) begin
      read_valid   <= active_owned;
      read_channel <= active_owner;
    end else if (sequence_state == SEQ_CTRL_PICK) begin
      read_valid   <= ctrl_target_valid;
      read_channel <= ctrl_target;
    end
  end

  // ---------------------------------------------------------------------------
  // Working copy of one channel
  // ---------------------------------------------------------------------------
  logic                    work_valid;
  logic [CHANNEL_BITS-1:0] work_channel;
  logic [3:0]              work_state;
  logic [COUNT_BITS-1:0]   work_add_count;
  logic [COUNT_BITS-1:0]   work_remove_count;
  logic [COUNT_BITS-1:0]   work_lcr_marks;
  logic [COUNT_BITS-1:0]   work_norm_marks;
  logic                    work_cm_slot;

  always_ff @(posedge clk_core) begin
    if ((sequence_state == SEQ_RAMP_READ) || (sequence_state == SEQ_CTRL_READ)) begin
      work_valid        <= read_valid;
      work_channel      <= read_channel;
      work_state        <= state[read_channel];
      work_add_count    <= add_count[read_channel];
      work_remove_count <= remove_count[read_channel];
      work_lcr_marks    <= lcr_marks[read_channel];
      work_norm_marks   <= norm_marks[read_channel];
      work_cm_slot      <= cm_known[read_channel] && (cm_position[read_channel] == report_position);
      work_due          <= switch_due[read_channel];
    end
  end

  // ---------------------------------------------------------------------------
  // Ramp fields
  // ---------------------------------------------------------------------------
  logic [3:0]     ramp_state;
  logic           ramp_error;
  logic           ramp_done;

  always_comb begin
    ramp_state = work_state;
    ramp_error = 1'b0;
    ramp_done  = 1'b0;
    if (report_bwr && !report_rp) begin
      ramp_error = 1'b1;
    end else begin
      case (work_state)
        IDLE: begin
          if (report_bwr) begin
            if (ready && (work_remove_count != '0) && (work_add_count == '0)) begin
              ramp_state = DEC_RAMP;
            end else begin
              ramp_error = 1'b1;
            end
          end
        end
        INC_WAIT: begin
          if (!report_rp) begin
            ramp_error = 1'b1;
          end else if (report_bwr) begin
            ramp_state = INC_RAMP;
          end
        end
        INC_RAMP: begin
          if (!report_bwr) begin
            ramp_state = IDLE;
            ramp_done  = 1'b1;
          end
        end
        DEC_RAMP: begin
          if (!report_rp) begin
            ramp_error = 1'b1;
          end else if (!report_bwr) begin
            ramp_state = DEC_WAIT;
          end
        end
        DEC_WAIT: begin
          if (report_bwr || !report_rp) begin
            ramp_error = 1'b1;
          end
        end
        default: begin
          if (report_bwr) begin
            ramp_error = 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Control field
  // ---------------------------------------------------------------------------
  logic [3:0]            ctrl_state;
  logic                  ctrl_error;
  logic [COUNT_BITS-1:0] ctrl_lcr_marks;
  logic [COUNT_BITS-1:0] ctrl_norm_marks;
  logic                  slot_added;
  logic                  slot_removed;

  assign slot_added   = report_pending_owned && (report_pending_owner == work_channel) &&
                        !(report_active_owned && (report_active_owner == work_channel));
  assign slot_removed = report_active_owned && (report_active_owner == work_channel) &&
                        !(report_pending_owned && (report_pending_owner == work_channel));

  always_comb begin
    ctrl_state      = work_state;
    ctrl_error      = 1'b0;
    ctrl_lcr_marks  = work_lcr_marks;
    ctrl_norm_marks = work_norm_marks;
    if (!tpid_valid || !ready) begin
      ctrl_error = 1'b1;
    end else begin
      case (report_ctrl)
        CTRL_ADD: begin
          if (!slot_added) begin
            ctrl_error = 1'b1;
          end else if ((work_state == IDLE) && (work_remove_count == '0)) begin
            ctrl_state     = INC_ADD;
            ctrl_lcr_marks = work_lcr_marks + COUNT_BITS'(1);
          end else if ((work_state == INC_ADD) || ((work_state == INC_READY) && (work_norm_marks == '0))) begin
            ctrl_lcr_marks = work_lcr_marks + COUNT_BITS'(1);
          end else begin
            ctrl_error = 1'b1;
          end
        end
        CTRL_REMOVE: begin
          if (!slot_removed) begin
            ctrl_error = 1'b1;
          end else if (work_state == DEC_WAIT) begin
            ctrl_state     = DEC_REMOVE;
            ctrl_lcr_marks = work_lcr_marks + COUNT_BITS'(1);
          end else if ((work_state == DEC_REMOVE) || ((work_state == DEC_READY) && (work_norm_marks == '0))) begin
            ctrl_lcr_marks = work_lcr_marks + COUNT_BITS'(1);
          end else begin
            ctrl_error = 1'b1;
          end
        end
        CTRL_NORM: begin
          ctrl_norm_marks = work_norm_marks + COUNT_BITS'(1);
          if ((work_state == INC_READY) && slot_added) begin
            if (ctrl_norm_marks == work_add_count) begin
              ctrl_state = INC_ARMED;
            end
          end else if ((work_state == DEC_READY) && slot_removed) begin
            if (ctrl_norm_marks == work_remove_count) begin
              ctrl_state = DEC_ARMED;
            end
          end else begin
            ctrl_error = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Step result
  // ---------------------------------------------------------------------------
  logic                  ramp_step;
  logic                  ctrl_step;
  logic                  step_write;
  logic                  step_error;
  logic                  step_done;
  logic [3:0]            step_state;
  logic [COUNT_BITS-1:0] step_lcr_marks;
  logic [COUNT_BITS-1:0] step_norm_marks;
  logic                  orphan_error;

  assign ramp_step = (sequence_state == SEQ_RAMP_EXEC) && work_valid && work_cm_slot;
  assign ctrl_step = (sequence_state == SEQ_CTRL_EXEC) && work_valid;

  // A control message whose TPID names no channel and whose slot has no
  // owner raises the alarm alone.
  assign orphan_error = (sequence_state == SEQ_CTRL_EXEC) && ctrl_present && !work_valid;

  always_comb begin
    step_write      = ramp_step || ctrl_step;
    step_error      = (ramp_step && ramp_error) || (ctrl_step && ctrl_error);
    step_done       = ramp_step && ramp_done;
    step_state      = ramp_step ? ramp_state : ctrl_state;
    step_lcr_marks  = ramp_step ? work_lcr_marks : ctrl_lcr_marks;
    step_norm_marks = ramp_step ? work_norm_marks : ctrl_norm_marks;
    if (step_error) begin
      step_state      = IDLE;
      step_lcr_marks  = '0;
      step_norm_marks = '0;
    end
  end

  // ===========================================================================
  // Multiframe boundary
  // ===========================================================================
  // The boundary is judged after the reports of the last frame of the
  // multiframe, which arrive about a row before the first word of the next
  // one is read. The switch request then reaches the read path in time for
  // the boundary itself, and no report arrives in between.
  logic                     boundary;
  logic [NUM_CHANNELS-1:0]  armed;
  logic                     switch_now;
  logic [NUM_CHANNELS-1:0][3:0] boundary_state;
  logic [NUM_CHANNELS-1:0]  boundary_error;
  logic [NUM_CHANNELS-1:0]  boundary_done;

  assign boundary = (sequence_state == SEQ_BOUNDARY);

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      armed[c]   = (state[c] == INC_ARMED) || (state[c] == DEC_ARMED);
    end
  end

  assign switch_now = |armed;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      boundary_state[c] = state[c];
      boundary_error[c] = 1'b0;
      boundary_done[c]  = 1'b0;
      case (state[c])
        INC_ADD: begin
          if (lcr_marks[c] == add_count[c]) begin
            boundary_state[c] = INC_READY;
          end else begin
            boundary_error[c] = 1'b1;
          end
        end
        INC_READY: begin
          if ((norm_marks[c] != '0) || (lcr_marks[c] != add_count[c])) begin
            boundary_error[c] = 1'b1;
          end
        end
        DEC_REMOVE: begin
          if (lcr_marks[c] == remove_count[c]) begin
            boundary_state[c] = DEC_READY;
          end else begin
            boundary_error[c] = 1'b1;
          end
        end
        DEC_READY: begin
          if ((norm_marks[c] != '0) || (lcr_marks[c] != remove_count[c])) begin
            boundary_error[c] = 1'b1;
          end
        end
        INC_ARMED: begin
          boundary_state[c] = INC_WAIT;
        end
        DEC_ARMED: begin
          boundary_state[c] = IDLE;
          boundary_done[c]  = 1'b1;
        end
        default: begin
        end
      endcase
      if (boundary_error[c]) begin
        boundary_state[c] = IDLE;
      end
    end
  end

  // ===========================================================================
  // Events outside the exchange
  // ===========================================================================
  // A switch that the resize did not arm, which only a force makes, ends
  // the exchanges of the channels in its mask with an error. A restart of
  // alignment ends them without one, and keeps the channels that have
  // already switched and wait for or run their ramp.
  logic [NUM_CHANNELS-1:0] in_exchange;
  logic [NUM_CHANNELS-1:0] exchange_cut;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      in_exchange[c]   = (state[c] != IDLE) && (state[c] != INC_WAIT) && (state[c] != INC_RAMP);
      exchange_cut[c]  = map_switch && map_mask[c] && in_exchange[c];
      exchange_busy[c] = (state[c] != IDLE);
    end
  end

  // ===========================================================================
  // Record update
  // ===========================================================================
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state      <= '0;
      lcr_marks  <= '0;
      norm_marks <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (realign) begin
          if (in_exchange[c]) begin
            state[c] <= IDLE;
          end
          lcr_marks[c]  <= '0;
          norm_marks[c] <= '0;
        end else if (exchange_cut[c]) begin
          state[c]      <= IDLE;
          lcr_marks[c]  <= '0;
          norm_marks[c] <= '0;
        end else if (boundary) begin
          state[c]      <= boundary_state[c];
          lcr_marks[c]  <= '0;
          norm_marks[c] <= '0;
        end else if (step_write && (work_channel == CHANNEL_BITS'(c))) begin
          state[c]      <= step_state;
          lcr_marks[c]  <= step_lcr_marks;
          norm_marks[c] <= step_norm_marks;
        end
      end
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================
  // The mask leaves this register for every slice and the top's maps. A
  // request while another is pending adds its channels to that one.
  logic                     resize_switch;
  logic [MAP_MASK_BITS-1:0] request_mask;

  assign resize_switch = boundary && switch_now;

  always_comb begin
    request_mask = switch_pending ? map_mask : '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if ((resize_switch && armed[c]) || (force_go && force_channels[c])) begin
        request_mask[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      map_mask <= '0;
    end else if (resize_switch || force_go) begin
      map_mask <= request_mask;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || realign) begin
      switch_request <= 1'b0;
      resize_error   <= 1'b0;
      resize_done    <= 1'b0;
    end else begin
      switch_request <= resize_switch || force_go;
      resize_error   <= (|exchange_cut) || (boundary && (|boundary_error)) || step_error || orphan_error;
      resize_done    <= (boundary && (|boundary_done)) || step_done;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================
  // The checks start at the first reset, because a netlist simulation
  // starts every flop at random and the synchronized reset can read
  // high before the reset input has reached it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  reports_never_overlap : assert property (
    @(posedge clk_core) disable iff (!rst_n || !checks_armed)
    (|oh_valid) |-> (reports_waiting == '0)
  );

  switch_not_mid_batch : assert property (
    @(posedge clk_core) disable iff (!rst_n || !checks_armed)
    map_switch |-> ((sequence_state == SEQ_IDLE) || (sequence_state == SEQ_SCAN) ||
                    (sequence_state == SEQ_SCAN_LAST) || (sequence_state == SEQ_SCAN_FLUSH))
  );

endmodule
