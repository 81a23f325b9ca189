// =============================================================================
// deskew_buffer.sv : 256-word deskew buffer and read position
// =============================================================================

module deskew_buffer
  import tse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Aligned words
  input  logic [127:0] word_data,
  input  logic         word_valid,
  input  logic         mf_start,

  // Deskew strobes and status
  input  logic         dsk_align,
  input  logic         dsk_read,
  input  logic         dsk_flush,
  output logic         dsk_avail,
  output logic         dsk_overrun,
  output logic [7:0]   fill,

  // Deskewed word and its position
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic [4:0]   out_frame,
  output logic [1:0]   out_row,
  output logic         out_overhead,
  output logic [4:0]   out_slot,
  output logic [7:0]   out_ring_address
);

  // ---------------------------------------------------------------------------
  // Strobe input registers
  // ---------------------------------------------------------------------------
  logic align_strobe;
  logic read_strobe;
  logic flush_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_strobe <= 1'b0;
      read_strobe  <= 1'b0;
      flush_strobe <= 1'b0;
    end else begin
      align_strobe <= dsk_align;
      read_strobe  <= dsk_read;
      flush_strobe <= dsk_flush;
    end
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  logic         tracking;
  logic         full;
  logic         write_accept;
  logic [7:0]   write_pointer;
  logic [7:0]   write_pointer_next;
  logic [7:0]   mf_address;
  logic         write_enable;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  assign full               = tracking && (fill == 8'(DSK_MAX_FILL));
  assign write_accept       = word_valid && !full;
  assign write_pointer_next = write_pointer + 8'(write_accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      mf_address    <= '0;
      write_enable  <= 1'b0;
      write_address <= '0;
      dsk_overrun   <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_enable  <= write_accept;
      write_address <= write_pointer;
      dsk_overrun   <= word_valid && full;
      if (write_accept && mf_start) begin
        mf_address <= write_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      write_data <= word_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointer and fill
  // ---------------------------------------------------------------------------
  logic       read_accept;
  logic [7:0] read_pointer;

  assign read_accept = read_strobe && tracking && !align_strobe && !flush_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking     <= 1'b0;
      read_pointer <= '0;
      fill         <= '0;
    end else if (flush_strobe) begin
      tracking <= 1'b0;
      fill     <= '0;
    end else if (align_strobe) begin
      tracking     <= 1'b1;
      read_pointer <= mf_address;
      fill         <= write_pointer_next - mf_address;
    end else begin
      read_pointer <= read_pointer + 8'(read_accept);
      if (tracking) begin
        fill <= fill + 8'(write_accept) - 8'(read_accept);
      end
    end
  end

  // Taken from the fill register so that a read counts from the third cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_avail <= 1'b0;
    end else begin
      dsk_avail <= tracking && (fill >= 8'(DSK_AVAIL_MIN));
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

  assign read_bank0  = read_accept && !read_pointer[7];
  assign read_bank1  = read_accept && read_pointer[7];
  assign write_bank0 = write_enable && !write_address[7];
  assign write_bank1 = write_enable && write_address[7];

  sram_2p_128x64 u_ram_b0_lo (
    .clk           (clk),
    .read_enable   (read_bank0),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_b0_lo),
    .write_enable  (write_bank0),
    .write_address (write_address[6:0]),
    .write_data    (write_data[63:0])
  );

  sram_2p_128x64 u_ram_b0_hi (
    .clk           (clk),
    .read_enable   (read_bank0),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_b0_hi),
    .write_enable  (write_bank0),
    .write_address (write_address[6:0]),
    .write_data    (write_data[127:64])
  );

  sram_2p_128x64 u_ram_b1_lo (
    .clk           (clk),
    .read_enable   (read_bank1),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_b1_lo),
    .write_enable  (write_bank1),
    .write_address (write_address[6:0]),
    .write_data    (write_data[63:0])
  );

  sram_2p_128x64 u_ram_b1_hi (
    .clk           (clk),
    .read_enable   (read_bank1),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_b1_hi),
    .write_enable  (write_bank1),
    .write_address (write_address[6:0]),
    .write_data    (write_data[127:64])
  );

  // ---------------------------------------------------------------------------
  // Read position counters
  // ---------------------------------------------------------------------------
  logic [7:0] column;
  logic [1:0] row;
  logic [4:0] frame;
  logic [4:0] slot;
  logic [5:0] slot_base;
  logic [3:0] round_mod;
  logic       last_column;
  logic       last_row;
  logic       last_frame;
  logic       payload;

  assign last_column = (column == 8'(ROW_WORDS - 1));
  assign last_row    = (row == 2'(FRAME_ROWS - 1));
  assign last_frame  = (frame == 5'(MF_FRAMES - 1));
  assign payload     = (column != 8'd0);

  // The first word read after an align is row 1, word 0 of frame 0. The
  // slot's ring base (12 * slot) is kept in units of four words, since its
  // two low bits are always zero.
  always_ff @(posedge clk) begin
    if (!rst_n || align_strobe) begin
      column    <= '0;
      row       <= '0;
      frame     <= '0;
      slot      <= '0;
      slot_base <= '0;
      round_mod <= '0;
    end else if (read_accept) begin
      column <= last_column ? 8'd0 : column + 8'd1;
      if (last_column) begin
        row <= row + 2'd1;
        if (last_row) begin
          frame <= last_frame ? 5'd0 : frame + 5'd1;
        end
      end

      // Slot and round of payload words
      if (payload) begin
        if (slot == 5'(NUM_SLOTS - 1)) begin
          slot      <= '0;
          slot_base <= '0;
          // The ring round runs on across multiframes, because 952 rounds
          // are not a whole number of 12-round rings.
          if (round_mod == 4'(RING_DEPTH - 1)) begin
            round_mod <= '0;
          end else begin
            round_mod <= round_mod + 4'd1;
          end
        end else begin
          slot      <= slot + 5'd1;
          slot_base <= slot_base + 6'(RING_DEPTH / 4);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  logic       stage_valid;
  logic       stage_bank;
  logic [4:0] stage_frame;
  logic [1:0] stage_row;
  logic       stage_overhead;
  logic [4:0] stage_slot;
  logic [7:0] stage_ring_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= read_accept;
      out_valid   <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      stage_bank         <= read_pointer[7];
      stage_frame        <= frame;
      stage_row          <= row;
      stage_overhead     <= !payload;
      stage_slot         <= slot;
      stage_ring_address <= {slot_base, 2'b00} + 8'(round_mod);
    end
  end

  // Bank select between the macro output and the output register
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      out_data         <= stage_bank ? {read_b1_hi, read_b1_lo} : {read_b0_hi, read_b0_lo};
      out_frame        <= stage_frame;
      out_row          <= stage_row;
      out_overhead     <= stage_overhead;
      out_slot         <= stage_slot;
      out_ring_address <= stage_ring_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The top reads only through dsk_avail, which leaves the word being written
  // and an empty buffer out of reach.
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
    !(read_accept && write_enable && (read_pointer == write_address))
  );

  read_not_empty : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    !(read_accept && (fill == 8'd0))
  );

endmodule
