// Radix-4 Booth encoder

module mxe_booth_encoder (
  input  logic [15:0] multiplier,
  output logic [7:0]  one,
  output logic [7:0]  two,
  output logic [7:0]  negative
);

  logic [16:0] extended;

  assign extended = {multiplier, 1'b0};

  // decode each overlapping bit triple into a digit of -2 .. 2
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      one[digit] = extended[2*digit+1] ^ extended[2*digit];
      two[digit] = (extended[2*digit+2] & ~extended[2*digit+1] & ~extended[2*digit]) | (~extended[2*digit+2] & extended[2*digit+1] & extended[2*digit]);
      negative[digit] = extended[2*digit+2];
    end
  end

endmodule
