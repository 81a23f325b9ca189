// =============================================================================
// slice_regs.sv : Slice configuration and status registers
// =============================================================================

module slice_regs
  import tse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register bus
  input  logic        cfg_sel,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid,

  // Status
  input  logic        enabled,
  input  logic        in_frame,
  input  logic        mfas_locked,
  input  logic        omfi_locked,
  input  logic [3:0]  offset,

  // Events
  input  logic        oof_event,
  input  logic        mf_lost_event,
  input  logic        overrun_event,
  input  logic        crc_event,
  input  logic [7:0]  fill,

  // PSI bytes
  input  logic        psi_valid,
  input  logic [7:0]  psi_index,
  input  logic [7:0]  psi_byte,

  // Owner map
  input  logic                     map_switch,
  input  logic [MAP_MASK_BITS-1:0] map_mask,
  output logic [NUM_SLOTS-1:0] slot_valid
);

  // ---------------------------------------------------------------------------
  // Word offsets
  // ---------------------------------------------------------------------------
  localparam logic [7:0] SL_STATUS     = 8'h00;
  localparam logic [7:0] SL_ALARM      = 8'h01;
  localparam logic [7:0] SL_CRC_ERRORS = 8'h02;
  localparam logic [7:0] SL_OOF_COUNT  = 8'h03;
  localparam logic [7:0] SL_DSK_PEAK   = 8'h04;
  localparam logic [7:0] SL_PT         = 8'h05;
  localparam logic [2:0] SL_PMAP       = 3'd1;
  localparam logic [2:0] SL_AMAP       = 3'd2;
  localparam logic [2:0] SL_MSI        = 3'd3;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  // The register bank resets from a local copy of rst_n to spare the port a
  // large fanout. The strobe registers take rst_n itself, so an access in the
  // first cycle after reset is kept and acts when the copy is already high.
  logic bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Bus input register
  // ---------------------------------------------------------------------------
  logic        write_strobe;
  logic        read_strobe;
  logic [7:0]  address;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] write_data;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
      read_strobe  <= 1'b0;
    end else begin
      write_strobe <= cfg_sel && cfg_wr;
      read_strobe  <= cfg_sel && cfg_rd;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_sel && (cfg_wr || cfg_rd)) begin
      address    <= cfg_addr;
      write_data <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic [2:0] group;
  logic [4:0] index;
  logic       index_in_map;

  assign group        = address[7:5];
  assign index        = address[4:0];
  assign index_in_map = (index < 5'(NUM_SLOTS));

  logic write_alarm;
  logic read_crc;
  logic read_oof;
  logic read_peak;

  assign write_alarm = write_strobe && (address == SL_ALARM);
  assign read_crc    = read_strobe && (address == SL_CRC_ERRORS);
  assign read_oof    = read_strobe && (address == SL_OOF_COUNT);
  assign read_peak   = read_strobe && (address == SL_DSK_PEAK);

  // ---------------------------------------------------------------------------
  // Alarms
  // ---------------------------------------------------------------------------
  // An event in the cycle of the clearing write keeps its bit set.
  logic [4:0] alarm;
  logic [4:0] alarm_events;
  logic       msi_changed;

  assign alarm_events = {msi_changed, crc_event, overrun_event, mf_lost_event, oof_event};

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      alarm <= '0;
    end else if (write_alarm) begin
      alarm <= (alarm & ~write_data[4:0]) | alarm_events;
    end else begin
      alarm <= alarm | alarm_events;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear-on-read counters
  // ---------------------------------------------------------------------------
  // A read returns the old count, and an event in the same cycle leaves 1.
  logic [31:0] crc_errors;
  logic [31:0] oof_count;
  logic [7:0]  dsk_peak;

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      crc_errors <= '0;
    end else if (read_crc) begin
      crc_errors <= 32'(crc_event);
    end else if (crc_event && (crc_errors != '1)) begin
      crc_errors <= crc_errors + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      oof_count <= '0;
    end else if (read_oof) begin
      oof_count <= 32'(oof_event);
    end else if (oof_event && (oof_count != '1)) begin
      oof_count <= oof_count + 32'd1;
    end
  end

  // The peak restarts from the present fill after each read
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      dsk_peak <= '0;
    end else if (read_peak) begin
      dsk_peak <= fill;
    end else if (fill > dsk_peak) begin
      dsk_peak <= fill;
    end
  end

  // ---------------------------------------------------------------------------
  // Payload type and MSI
  // ---------------------------------------------------------------------------
  // PSI[0] is the payload type and PSI[2+2s], PSI[3+2s] the MSI of slot s.
  logic [7:0]             payload_type;
  logic [15:0]            msi [NUM_SLOTS];
  logic [2*NUM_SLOTS-1:0] msi_seen;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]             msi_byte;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]             msi_slot;
  logic                   msi_high;
  logic                   msi_write;

  assign msi_byte  = psi_index - 8'd2;
  assign msi_slot  = msi_byte[5:1];
  assign msi_high  = !msi_byte[0];
  assign msi_write = psi_valid && (psi_index >= 8'd2) && (psi_index < 8'(2 + 2*NUM_SLOTS));

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      payload_type <= '0;
    end else if (psi_valid && (psi_index == 8'd0)) begin
      payload_type <= psi_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      msi_seen    <= '0;
      msi_changed <= 1'b0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        msi[s] <= '0;
      end
    end else begin
      msi_changed <= 1'b0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (msi_write && (msi_slot == 5'(s))) begin
          if (msi_high) begin
            msi[s][15:8]    <= psi_byte;
            msi_seen[2*s]   <= 1'b1;
            msi_changed     <= msi_seen[2*s] && (msi[s][15:8] != psi_byte);
          end else begin
            msi[s][7:0]     <= psi_byte;
            msi_seen[2*s+1] <= 1'b1;
            msi_changed     <= msi_seen[2*s+1] && (msi[s][7:0] != psi_byte);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Owner map
  // ---------------------------------------------------------------------------
  // A switch reads the pending map as it stood before a write in the same
  // cycle, and that write still lands in the pending copy.
  logic [MAP_ENTRY_BITS-1:0] pending_map [NUM_SLOTS];
  logic [MAP_ENTRY_BITS-1:0] active_map  [NUM_SLOTS];
  logic [MAP_ENTRY_BITS-1:0] switched_map [NUM_SLOTS];
  logic                      write_pmap;

  assign write_pmap = write_strobe && (group == SL_PMAP) && index_in_map;

  // Switch rule for each slot
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      logic active_valid;
      logic pending_valid;
      logic active_in_mask;
      logic pending_in_mask;
      active_valid    = active_map[s][MAP_ENTRY_BITS-1];
      pending_valid   = pending_map[s][MAP_ENTRY_BITS-1];
      active_in_mask  = active_valid && map_mask[active_map[s][MAP_CHANNEL_BITS-1:0]];
      pending_in_mask = pending_valid && map_mask[pending_map[s][MAP_CHANNEL_BITS-1:0]];
      if (active_in_mask) begin
        switched_map[s] = (pending_in_mask || !pending_valid) ? pending_map[s] : '0;
      end else if (pending_in_mask) begin
        switched_map[s] = active_valid ? '0 : pending_map[s];
      end else begin
        switched_map[s] = active_map[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        pending_map[s] <= '0;
        active_map[s]  <= '0;
      end
    end else begin
      if (map_switch) begin
        for (int s = 0; s < NUM_SLOTS; s++) begin
          active_map[s] <= switched_map[s];
        end
      end
      if (write_pmap) begin
        pending_map[index] <= {write_data[15], write_data[10:8], write_data[4:0]};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_valid[s] = active_map[s][MAP_ENTRY_BITS-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] map_word(input logic [MAP_ENTRY_BITS-1:0] entry);
    map_word        = '0;
    map_word[15]    = entry[8];
    map_word[10:8]  = entry[7:5];
    map_word[4:0]   = entry[4:0];
  endfunction

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (group)
      3'd0: begin
        case (address[4:0])
          SL_STATUS[4:0]:     read_word = {24'd0, offset, enabled, omfi_locked, mfas_locked, in_frame};
          SL_ALARM[4:0]:      read_word = {27'd0, alarm};
          SL_CRC_ERRORS[4:0]: read_word = crc_errors;
          SL_OOF_COUNT[4:0]:  read_word = oof_count;
          SL_DSK_PEAK[4:0]:   read_word = {24'd0, dsk_peak};
          SL_PT[4:0]:         read_word = {24'd0, payload_type};
          default:            read_word = '0;
        endcase
      end
      SL_PMAP: begin
        if (index_in_map) begin
          read_word = map_word(pending_map[index]);
        end
      end
      SL_AMAP: begin
        if (index_in_map) begin
          read_word = map_word(active_map[index]);
        end
      end
      SL_MSI: begin
        if (index_in_map) begin
          read_word = {16'd0, msi[index]};
        end
      end
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= read_strobe;
      cfg_rdata  <= read_strobe ? read_word : '0;
    end
  end

endmodule
