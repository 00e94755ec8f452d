// Product combine, shift and round

module mxe_addend #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [32:0] own_sum,
  input  logic [32:0] own_carry,
  input  logic [32:0] partner_sum,
  input  logic [32:0] partner_carry,
  input  logic        complex,
  input  logic [3:0]  shift,
  output logic [32:0] addend,
  output logic        round
);

  logic        negate;
  logic [32:0] partner_sum_term;
  logic [32:0] partner_carry_term;
  logic [32:0] first_sum;
  logic [32:0] first_carry;
  logic [32:0] second_sum;
  logic [32:0] second_carry;
  logic signed [33:0] product;
  logic signed [33:0] scaled;

  // select the partner product of a complex group
  assign negate = complex & SUBTRACT;
  assign partner_sum_term = {33{complex}} & (partner_sum ^ {33{SUBTRACT}});
  assign partner_carry_term = {33{complex}} & (partner_carry ^ {33{SUBTRACT}});

  // compress four words to two
  // A subtracted partner is inverted in both words, so each adder takes a carry-in of one to finish the negation.
  mxe_carry_save_adder #(.WIDTH(33)) u_first (
    .first(own_sum),
    .second(own_carry),
    .third(partner_sum_term),
    .carry_in(negate),
    .sum(first_sum),
    .carry(first_carry)
  );

  mxe_carry_save_adder #(.WIDTH(33)) u_second (
    .first(first_sum),
    .second(first_carry),
    .third(partner_carry_term),
    .carry_in(negate),
    .sum(second_sum),
    .carry(second_carry)
  );

  // resolve the exact 33-bit sum, with a guard bit below it
  assign product = {second_sum + second_carry, 1'b0};

  // shift right, keeping the last bit shifted out as the rounding carry
  assign scaled = product >>> shift;
  assign addend = scaled[33:1];
  assign round = scaled[0];

endmodule
