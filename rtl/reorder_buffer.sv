// =============================================================================
// reorder_buffer.sv : Slot rings of the deskewed payload and read port
// =============================================================================

module reorder_buffer
  import tse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Deskewed word and its ring address
  input  logic [127:0] word_data,
  input  logic         word_valid,
  input  logic         word_overhead,
  input  logic [4:0]   word_slot,
  input  logic [7:0]   word_ring_address,

  // Valid bits of the active owner map
  input  logic [NUM_SLOTS-1:0] slot_valid,

  // Read port
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  output logic         rd_valid
);

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------
  logic         write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         slot_allocated;

  always_comb begin
    slot_allocated = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (word_slot == 5'(s)) begin
        slot_allocated = slot_valid[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= word_valid && !word_overhead && slot_allocated;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      write_address <= word_ring_address;
      write_data    <= word_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Request input register
  // ---------------------------------------------------------------------------
  logic       request;
  logic [7:0] request_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= rd_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      request_address <= rd_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory array
  // ---------------------------------------------------------------------------
  logic [63:0] read_b0_lo;
  logic [63:0] read_b0_hi;
  logic [63:0] read_b1_lo;
  logic [63:0] read_b1_hi;
  logic        read_bank0;
  logic        read_bank1;
  logic        write_bank0;
  logic        write_bank1;

  assign read_bank0  = request && !request_address[7];
  assign read_bank1  = request && request_address[7];
  assign write_bank0 = write_enable && !write_address[7];
  assign write_bank1 = write_enable && write_address[7];

  sram_2p_128x64 u_ram_b0_lo (
    .clk           (clk),
    .read_enable   (read_bank0),
    .read_address  (request_address[6:0]),
    .read_data     (read_b0_lo),
    .write_enable  (write_bank0),
    .write_address (write_address[6:0]),
    .write_data    (write_data[63:0])
  );

  sram_2p_128x64 u_ram_b0_hi (
    .clk           (clk),
    .read_enable   (read_bank0),
    .read_address  (request_address[6:0]),
    .read_data     (read_b0_hi),
    .write_enable  (write_bank0),
    .write_address (write_address[6:0]),
    .write_data    (write_data[127:64])
  );

  sram_2p_128x64 u_ram_b1_lo (
    .clk           (clk),
    .read_enable   (read_bank1),
    .read_address  (request_address[6:0]),
    .read_data     (read_b1_lo),
    .write_enable  (write_bank1),
    .write_address (write_address[6:0]),
    .write_data    (write_data[63:0])
  );

  sram_2p_128x64 u_ram_b1_hi (
    .clk           (clk),
    .read_enable   (read_bank1),
    .read_address  (request_address[6:0]),
    .read_data     (read_b1_hi),
    .write_enable  (write_bank1),
    .write_address (write_address[6:0]),
    .write_data    (write_data[127:64])
  );

  // ---------------------------------------------------------------------------
  // Read output
  // ---------------------------------------------------------------------------
  logic read_valid;
  logic read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank  <= 1'b0;
      rd_valid   <= 1'b0;
      rd_data    <= '0;
    end else begin
      read_valid <= request;
      read_bank  <= request_address[7];
      rd_valid   <= read_valid;
      if (read_valid) begin
        rd_data <= read_bank ? {read_b1_hi, read_b1_lo} : {read_b0_hi, read_b0_lo};
      end else begin
        rd_data <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The scheduler requests a word from the fourth cycle after its dsk_read,
  // and no later than the second cycle after the dsk_read of the word that
  // overwrites it, which keeps every read off the address being written.
  // The checks start at the first reset, because a netlist simulation
  // starts every flop at random and the synchronized reset can read
  // high before the reset input has reached it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  read_not_written : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    !(request && write_enable && (request_address == write_address))
  );

endmodule
