// =============================================================================
// gmp_demapper.sv : GMP data and stuff decision for one lane
// =============================================================================

module gmp_demapper
  import tse_pkg::*;
#(
  parameter int NUM_CHANNELS = 8,
  parameter int CHANNEL_BITS = $clog2(NUM_CHANNELS),
  parameter int CONTEXTS     = NUM_CHANNELS / 4,
  parameter int CONTEXT_BITS = (CONTEXTS > 1) ? $clog2(CONTEXTS) : 1,
  parameter int ENTRY_BITS   = 4
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic flush,

  // ---------------------------------------------------------------------------
  // Window refill
  // ---------------------------------------------------------------------------
  input  logic                                       refill_valid,
  input  logic [ENTRY_BITS-1:0]                      refill_entry,
  input  logic [CONTEXT_BITS-1:0]                    refill_context,
  input  logic                                       refill_first,
  input  logic                                       refill_round_zero,
  input  logic                                       refill_parity,
  input  logic                                       refill_bank,
  input  logic [1:0][CONTEXTS-1:0][CHANNEL_BITS-1:0] context_channel,
  input  logic [NUM_CHANNELS-1:0][1:0][9:0]          channel_cm,
  input  logic [NUM_CHANNELS-1:0][1:0]               channel_cm_valid,
  output logic                                       decision_valid,
  output logic [ENTRY_BITS-1:0]                      decision_entry,
  output logic                                       decision_data,
  output logic [CHANNEL_BITS-1:0]                    decision_channel,

  // ---------------------------------------------------------------------------
  // Drain and lane register
  // ---------------------------------------------------------------------------
  input  logic                    drain_valid,
  input  logic                    drain_data,
  input  logic [WORD_BITS-1:0]    drain_word,
  input  logic [CHANNEL_BITS-1:0] drain_channel,
  input  logic                    drain_first,
  input  logic                    drain_map,
  input  logic [7:0]              drain_stamp,
  input  logic [7:0]              now,
  output logic [WORD_BITS-1:0]    lane_data,
  output logic                    lane_valid,
  output logic [CHANNEL_BITS-1:0] lane_channel,
  output logic                    lane_first,
  output logic                    lane_map,
  output logic                    delivery_valid,
  output logic [7:0]              delivery_cycles
);

  localparam logic [10:0] ENTITIES = 11'(MF_ROUNDS);

  // ---------------------------------------------------------------------------
  // Channel of the context
  // ---------------------------------------------------------------------------
  // The channel is registered before the Cm table is read, because with 32
  // channels the table select and the context select together missed the
  // clock.
  logic                    select_valid;
  logic [ENTRY_BITS-1:0]   select_entry;
  logic [CONTEXT_BITS-1:0] select_context;
  logic                    select_first;
  logic                    select_round_zero;
  logic                    select_parity;
  logic [CHANNEL_BITS-1:0] select_channel;

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= refill_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    select_entry      <= refill_entry;
    select_context    <= refill_context;
    select_first      <= refill_first;
    select_round_zero <= refill_round_zero;
    select_parity     <= refill_parity;
    select_channel    <= context_channel[refill_bank][refill_context];
  end

  // ---------------------------------------------------------------------------
  // Cm lookup
  // ---------------------------------------------------------------------------
  logic                    lookup_valid;
  logic [ENTRY_BITS-1:0]   lookup_entry;
  logic [CONTEXT_BITS-1:0] lookup_context;
  logic                    lookup_first;
  logic                    lookup_round_zero;
  logic [CHANNEL_BITS-1:0] lookup_channel;
  logic [9:0]              lookup_cm;
  logic                    lookup_cm_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= select_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    lookup_entry      <= select_entry;
    lookup_context    <= select_context;
    lookup_first      <= select_first;
    lookup_round_zero <= select_round_zero;
    lookup_channel    <= select_channel;
    lookup_cm         <= channel_cm[select_channel][select_parity];
    lookup_cm_valid   <= channel_cm_valid[select_channel][select_parity];
  end

  // ---------------------------------------------------------------------------
  // Cm modulo the entity count
  // ---------------------------------------------------------------------------
  logic                    reduce_valid;
  logic [ENTRY_BITS-1:0]   reduce_entry;
  logic [CONTEXT_BITS-1:0] reduce_context;
  logic                    reduce_first;
  logic                    reduce_round_zero;
  logic [CHANNEL_BITS-1:0] reduce_channel;
  logic [9:0]              reduce_cm;
  logic                    reduce_cm_valid;
  logic [9:0]              reduce_step;
  logic [10:0]             reduce_step_wrap;
  logic [9:0]              reduce_current;
  logic [9:0]              lookup_step;
  logic [9:0]              lookup_current;

  assign lookup_step = ({1'b0, lookup_cm} >= ENTITIES) ? 10'({1'b0, lookup_cm} - ENTITIES) : lookup_cm;

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    reduce_entry      <= lookup_entry;
    reduce_context    <= lookup_context;
    reduce_first      <= lookup_first;
    reduce_round_zero <= lookup_round_zero;
    reduce_channel    <= lookup_channel;
    reduce_cm         <= lookup_cm;
    reduce_cm_valid   <= lookup_cm_valid;
    reduce_step       <= lookup_step;
    reduce_step_wrap  <= {1'b0, lookup_step} - ENTITIES;
    reduce_current    <= lookup_current;
  end

  // ---------------------------------------------------------------------------
  // Entity accumulator
  // ---------------------------------------------------------------------------
  // The accumulator of a context holds (j * Cm) mod 952 for the round of
  // the context's last first word, so it advances once a round and the
  // later words of the round reuse it. The context's value is selected a
  // stage ahead of the sum, and takes the sum being written when the word
  // ahead updates the same context.
  logic [CONTEXTS-1:0][9:0] accumulator;
  logic [9:0]               current;
  logic [9:0]               sum;
  logic [10:0]              sum_wrap;
  logic [9:0]               advanced;
  logic [9:0]               entity;
  logic                     bypass;

  assign bypass         = reduce_valid && reduce_first && (reduce_context == lookup_context);
  assign lookup_current = bypass ? entity : accumulator[lookup_context];

  assign current  = reduce_current;
  assign sum      = current + reduce_step;
  assign sum_wrap = {1'b0, current} + reduce_step_wrap;
  assign advanced = sum_wrap[10] ? sum : sum_wrap[9:0];

  always_comb begin
    if (!reduce_first) begin
      entity = current;
    end else if (reduce_round_zero) begin
      entity = reduce_step;
    end else begin
      entity = advanced;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reduce_valid && reduce_first) begin
      accumulator[reduce_context] <= entity;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  logic                    decide_valid;
  logic [ENTRY_BITS-1:0]   decide_entry;
  logic [CHANNEL_BITS-1:0] decide_channel;
  logic [9:0]              decide_cm;
  logic                    decide_cm_valid;
  logic [9:0]              decide_entity;

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= reduce_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    decide_entry    <= reduce_entry;
    decide_channel  <= reduce_channel;
    decide_cm       <= reduce_cm;
    decide_cm_valid <= reduce_cm_valid;
    decide_entity   <= entity;
  end

  assign decision_valid   = decide_valid;
  assign decision_entry   = decide_entry;
  assign decision_data    = decide_cm_valid && (decide_entity < decide_cm);
  assign decision_channel = decide_channel;

  // ---------------------------------------------------------------------------
  // Lane register
  // ---------------------------------------------------------------------------
  logic deliver;

  assign deliver = drain_valid && drain_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      lane_valid      <= 1'b0;
      lane_data       <= '0;
      lane_channel    <= '0;
      lane_first      <= 1'b0;
      lane_map        <= 1'b0;
      delivery_valid  <= 1'b0;
      delivery_cycles <= '0;
    end else begin
      lane_valid      <= deliver;
      lane_data       <= drain_word;
      lane_channel    <= drain_channel;
      lane_first      <= drain_first;
      lane_map        <= drain_map;
      delivery_valid  <= deliver;
      delivery_cycles <= now + 8'd1 - drain_stamp;
    end
  end

endmodule
