// =============================================================================
// read_probe.sv : read request to word cycles at each slice port
// =============================================================================

`timescale 1ns/1ps

module read_probe (
  input logic clk_core,
  input logic rd_req,
  input logic rd_valid
);

  localparam real PERIOD_NS = 1.0;
  localparam int  GIVE_UP   = 8;

  // A request with no word after GIVE_UP cycles is counted as lost, as after
  // a flush that disabled the slice.
  longint cycle = 0;
  longint pending [$];
  int     peak = 0;
  int     least = 0;
  int     words = 0;
  int     lost = 0;
  int     unknown = 0;

  always @(posedge clk_core) begin
    #(PERIOD_NS / 4.0);
    cycle++;

    if ($isunknown(rd_valid) || $isunknown(rd_req)) begin
      unknown++;
    end else begin
      if (rd_valid) begin
        if (pending.size() == 0) begin
          lost++;
        end else begin
          int span;
          span = int'(cycle - pending.pop_front());
          words++;
          if (span > peak)
            peak = span;
          if (least == 0 || span < least)
            least = span;
        end
      end
      while (pending.size() > 0 && cycle - pending[0] > GIVE_UP) begin
        void'(pending.pop_front());
        lost++;
      end
      if (rd_req)
        pending.push_back(cycle);
    end
  end

  final
    $display("PROBE %m slice_read_cycles %0d to %0d over %0d words, %0d lost, %0d unknown samples",
             least, peak, words, lost, unknown);

endmodule

bind tse_slice read_probe probe (
  .clk_core (clk_core),
  .rd_req   (rd_req),
  .rd_valid (rd_valid)
);
