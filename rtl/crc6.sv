// =============================================================================
// crc6.sv : CRC-6 of the JC1 and JC2 bytes
// =============================================================================

// Generator x^6 + x^3 + x^2 + x + 1, initial value zero, most significant
// bit first.
module crc6 (
  input  logic [15:0] data,
  output logic [5:0]  crc
);

  localparam logic [5:0] GENERATOR = 6'b001111;

  always_comb begin
    logic feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[5] ^ data[i];
      crc      = {crc[4:0], 1'b0} ^ (feedback ? GENERATOR : 6'b0);
    end
  end

endmodule
