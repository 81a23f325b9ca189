// =============================================================================
// cm_table.sv : channel Cm by multiframe parity
// =============================================================================

module cm_table
  import tse_pkg::*;
#(
  parameter int NUM_CHANNELS = 8,
  parameter int CHANNEL_BITS = $clog2(NUM_CHANNELS)
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic flush,
  input  logic reading,
  input  logic mf_parity,
  input  logic cm_carry,

  // ---------------------------------------------------------------------------
  // Overhead reports
  // ---------------------------------------------------------------------------
  input  logic [NUM_INSTANCES-1:0]          oh_valid,
  input  logic [NUM_INSTANCES-1:0][4:0]     oh_slot,
  input  logic [NUM_INSTANCES-1:0][9:0]     oh_cm,
  input  logic [NUM_INSTANCES-1:0]          oh_crc_err,
  input  logic [NUM_CHANNELS-1:0][8:0]      cm_source,

  // ---------------------------------------------------------------------------
  // Initial Cm
  // ---------------------------------------------------------------------------
  input  logic                    cm_init_write,
  input  logic [CHANNEL_BITS-1:0] cm_init_channel,
  input  logic [10:0]             cm_init_wdata,

  output logic [NUM_CHANNELS-1:0][1:0][9:0] channel_cm,
  output logic [NUM_CHANNELS-1:0][1:0]      channel_cm_valid,
  output logic [NUM_CHANNELS-1:0][9:0]      ch_cm,
  output logic [NUM_CHANNELS-1:0]           ch_cm_valid,
  output logic [NUM_CHANNELS-1:0][10:0]     ch_cm_init,
  output logic                              crc_error_event
);

  logic [NUM_CHANNELS-1:0][1:0][9:0] reported;
  logic [NUM_CHANNELS-1:0][1:0]      have;
  logic [NUM_CHANNELS-1:0][9:0]      init_cm;
  logic [NUM_CHANNELS-1:0]           init_valid;

  // ---------------------------------------------------------------------------
  // Report holding registers
  // ---------------------------------------------------------------------------
  // The slices report the same frame in the same cycle, so the eight reports
  // are held and applied one a cycle.
  logic [NUM_INSTANCES-1:0]      held;
  logic [NUM_INSTANCES-1:0][4:0] held_slot;
  logic [NUM_INSTANCES-1:0][9:0] held_cm;
  logic [NUM_INSTANCES-1:0]      held_crc_err;
  logic [NUM_INSTANCES-1:0]      take;

  always_comb begin
    take = '0;
    for (int i = NUM_INSTANCES - 1; i >= 0; i--) begin
      if (held[i]) begin
        take = NUM_INSTANCES'(1) << i;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      held <= '0;
    end else begin
      for (int i = 0; i < NUM_INSTANCES; i++) begin
        if (oh_valid[i] && reading) begin
          held[i] <= 1'b1;
        end else if (take[i]) begin
          held[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      if (oh_valid[i]) begin
        held_slot[i]    <= oh_slot[i];
        held_cm[i]      <= oh_cm[i];
        held_crc_err[i] <= oh_crc_err[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report in service
  // ---------------------------------------------------------------------------
  logic                    serve_valid;
  logic [2:0]              serve_instance;
  logic [4:0]              serve_slot;
  logic [9:0]              serve_cm;
  logic                    serve_crc_err;
  logic [NUM_CHANNELS-1:0] serve_hit;

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      serve_valid <= 1'b0;
    end else begin
      serve_valid <= |take;
    end
  end

  always_ff @(posedge clk_core) begin
    serve_instance <= '0;
    serve_slot     <= '0;
    serve_cm       <= '0;
    serve_crc_err  <= 1'b0;
    for (int i = 0; i < NUM_INSTANCES; i++) begin
      if (take[i]) begin
        serve_instance <= 3'(i);
        serve_slot     <= held_slot[i];
        serve_cm       <= held_cm[i];
        serve_crc_err  <= held_crc_err[i];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      serve_hit[c] = serve_valid && (cm_source[c] == {1'b1, serve_instance, serve_slot});
    end
  end

  // ---------------------------------------------------------------------------
  // Cm by parity
  // ---------------------------------------------------------------------------
  // A report in multiframe M is stored for parity M + 1. In round 16 of M
  // every channel first carries its Cm over to parity M + 1, which is the
  // value kept when no good report follows. By round 16 no lane still reads
  // multiframe M - 1, and the first report of M comes after round 35. A
  // restart of alignment drops every report, so that the first multiframe
  // read after it takes the initial Cm, as after reset.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      have       <= '0;
      reported   <= '0;
      init_cm    <= '0;
      init_valid <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (flush) begin
          reported[c] <= '0;
          have[c]     <= '0;
        end else if (serve_hit[c] && !serve_crc_err) begin
          reported[c][!mf_parity] <= serve_cm;
          have[c][!mf_parity]     <= 1'b1;
        end else if (cm_carry) begin
          reported[c][!mf_parity] <= reported[c][mf_parity];
          have[c][!mf_parity]     <= have[c][mf_parity];
        end
        if (cm_init_write && (cm_init_channel == CHANNEL_BITS'(c))) begin
          init_cm[c]    <= cm_init_wdata[9:0];
          init_valid[c] <= cm_init_wdata[10];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      crc_error_event <= 1'b0;
    end else begin
      crc_error_event <= serve_crc_err && (|serve_hit);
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


  carry_clear_of_reports : assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
    !(cm_carry && serve_valid));

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int p = 0; p < 2; p++) begin
        channel_cm[c][p]       = have[c][p] ? reported[c][p] : init_cm[c];
        channel_cm_valid[c][p] = have[c][p] || init_valid[c];
      end
      ch_cm[c]       = channel_cm[c][mf_parity];
      ch_cm_valid[c] = channel_cm_valid[c][mf_parity];
      ch_cm_init[c]  = {init_valid[c], init_cm[c]};
    end
  end

endmodule
