// Gated accumulator row

module mxe_accumulator_row #(
  parameter int COLUMNS = 4
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    test_enable,
  input  logic [COLUMNS*32-1:0]   next_value,
  output logic [COLUMNS*32-1:0]   value
);

  logic row_clock;

  mxe_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(row_clock)
  );

  // The row has no reset because its content after power-up is left undefined.
  always_ff @(posedge row_clock) begin
    value <= next_value;
  end

endmodule
