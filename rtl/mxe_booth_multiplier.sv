// Booth multiplier to carry-save

module mxe_booth_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [7:0]  one,
  input  logic [7:0]  two,
  input  logic [7:0]  negative,
  output logic [32:0] sum,
  output logic [32:0] carry
);

  // Each partial product has its sign bit inverted, so one constant row of -2^(16+2i) terms replaces the sign extension.
  localparam logic [32:0] SIGN_CONSTANT = 33'h1_AAAB_0000;

  logic [16:0] multiple [8];
  logic [16:0] selected [8];
  logic [32:0] rows [9];
  logic [32:0] level_one_sum [3];
  logic [32:0] level_one_carry [3];
  logic [32:0] level_two_sum [2];
  logic [32:0] level_two_carry [2];
  logic [32:0] level_three_sum;
  logic [32:0] level_three_carry;

  // form partial product rows
  always_comb begin
    rows[8] = SIGN_CONSTANT;
    for (int digit = 0; digit < 8; digit++) begin
      multiple[digit] = ({17{one[digit]}} & {multiplicand[15], multiplicand}) | ({17{two[digit]}} & {multiplicand, 1'b0});
      selected[digit] = multiple[digit] ^ {17{negative[digit]}};
      rows[digit] = 33'({~selected[digit][16], selected[digit][15:0]}) << (2 * digit);
      rows[8][2*digit] = negative[digit];
    end
  end

  // reduce nine rows to six
  for (genvar group = 0; group < 3; group++) begin : g_level_one
    mxe_carry_save_adder #(.WIDTH(33)) u_adder (
      .first(rows[3*group]),
      .second(rows[3*group+1]),
      .third(rows[3*group+2]),
      .carry_in(1'b0),
      .sum(level_one_sum[group]),
      .carry(level_one_carry[group])
    );
  end

  // reduce six rows to four
  mxe_carry_save_adder #(.WIDTH(33)) u_level_two_first (
    .first(level_one_sum[0]),
    .second(level_one_carry[0]),
    .third(level_one_sum[1]),
    .carry_in(1'b0),
    .sum(level_two_sum[0]),
    .carry(level_two_carry[0])
  );

  mxe_carry_save_adder #(.WIDTH(33)) u_level_two_second (
    .first(level_one_carry[1]),
    .second(level_one_sum[2]),
    .third(level_one_carry[2]),
    .carry_in(1'b0),
    .sum(level_two_sum[1]),
    .carry(level_two_carry[1])
  );

  // reduce four rows to three
  mxe_carry_save_adder #(.WIDTH(33)) u_level_three (
    .first(level_two_sum[0]),
    .second(level_two_carry[0]),
    .third(level_two_sum[1]),
    .carry_in(1'b0),
    .sum(level_three_sum),
    .carry(level_three_carry)
  );

  // reduce three rows to two
  mxe_carry_save_adder #(.WIDTH(33)) u_level_four (
    .first(level_three_sum),
    .second(level_three_carry),
    .third(level_two_carry[1]),
    .carry_in(1'b0),
    .sum(sum),
    .carry(carry)
  );

endmodule
