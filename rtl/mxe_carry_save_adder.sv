// Word carry-save adder

module mxe_carry_save_adder #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum = first ^ second ^ third;
  assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);

  // carry_in fills the empty low bit of the shifted carry word
  assign carry = {majority, carry_in};

endmodule
