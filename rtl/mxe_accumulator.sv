// Saturating accumulate

module mxe_accumulator (
  input  logic [31:0] first_value,
  input  logic [31:0] second_value,
  input  logic        select_first,
  input  logic        select_second,
  input  logic [32:0] addend,
  input  logic        round,
  output logic [31:0] result,
  output logic        overflow
);

  logic [31:0] operand;
  logic [32:0] total;

  // pick the accumulator tile, or zero when neither select is set
  assign operand = ({32{select_first}} & first_value) | ({32{select_second}} & second_value);

  // add with the rounding bit as carry-in
  assign total = {operand[31], operand} + addend + {32'd0, round};

  // clamp to the 32-bit range
  assign overflow = total[32] ^ total[31];
  assign result = overflow ? {total[32], {31{~total[32]}}} : total[31:0];

endmodule
