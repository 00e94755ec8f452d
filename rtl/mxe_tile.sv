// Accumulator tile

module mxe_tile
  import mxe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_mac,
  input  logic                         in_acc,
  input  logic [3:0]                   in_shift,
  input  logic                         in_complex,
  input  logic                         in_zero,
  input  logic                         in_load,
  input  logic                         in_load_dir,
  input  logic [TILE_SELECT_BITS-1:0]  in_load_sel,
  input  logic [COLS_PER_TILE-1:0]     in_load_cols,
  input  logic [TILE_PAYLOAD_BITS-1:0] in_data,
  input  logic                         in_store,
  input  logic                         in_store_acc,
  input  logic                         in_store_dir,
  input  logic [TILE_SELECT_BITS-1:0]  in_store_sel,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_PAYLOAD_BITS-1:0] out_data,
  output logic                         out_saturated,
  output logic [TILE_SCAN_CHAINS-1:0]  scan_out
);

  localparam int COLUMNS = COLS_PER_TILE;
  localparam int SELECT_BITS = TILE_SELECT_BITS;
  localparam int WIDTH = ACC_BITS;
  localparam int PRODUCT_BITS = ACC_BITS + 1;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // register the reset
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // input register, edge 2
  logic                        input_enable;
  logic                        input_clock;
  logic                        input_mac;
  logic                        input_load;
  logic                        input_store;
  logic                        input_store_acc;
  logic                        input_store_dir;
  logic [SELECT_BITS-1:0]      input_store_sel;
  logic [TILE_PAYLOAD_BITS-1:0] input_data;
  logic                        input_acc;
  logic [3:0]                  input_shift;
  logic                        input_complex;
  logic                        input_zero;
  logic                        input_load_dir;
  logic [SELECT_BITS-1:0]      input_load_sel;
  logic [COLUMNS-1:0]          input_load_cols;

  assign input_enable = in_mac | in_load;

  mxe_clock_gate u_input_gate (
    .clk(clk),
    .enable(input_enable),
    .test_enable(scan_en),
    .gated_clk(input_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      input_mac <= 1'b0;
      input_load <= 1'b0;
      input_store <= 1'b0;
    end else begin
      input_mac <= in_mac;
      input_load <= in_load;
      input_store <= in_store;
    end
  end

  always_ff @(posedge clk) begin
    input_store_acc <= in_store_acc;
    input_store_dir <= in_store_dir;
    input_store_sel <= in_store_sel;
  end

  always_ff @(posedge input_clock) begin
    input_data <= in_data;
    input_acc <= in_acc;
    input_shift <= in_shift;
    input_complex <= in_complex;
    input_zero <= in_zero;
    input_load_dir <= in_load_dir;
    input_load_sel <= in_load_sel;
    input_load_cols <= in_load_cols;
  end

  // encode the row operands
  logic [7:0] booth_one [TILE_ROWS];
  logic [7:0] booth_two [TILE_ROWS];
  logic [7:0] booth_negative [TILE_ROWS];

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_encoder
    mxe_booth_encoder u_encoder (
      .multiplier(input_data[OPERAND_BITS*row +: OPERAND_BITS]),
      .one(booth_one[row]),
      .two(booth_two[row]),
      .negative(booth_negative[row])
    );
  end

  // multiply to carry-save pairs
  logic [PRODUCT_BITS-1:0] product_sum [TILE_ROWS][COLUMNS];
  logic [PRODUCT_BITS-1:0] product_carry [TILE_ROWS][COLUMNS];

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_multiplier_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_multiplier
      mxe_booth_multiplier u_multiplier (
        .multiplicand(input_data[2*OPERAND_BITS+OPERAND_BITS*column +: OPERAND_BITS]),
        .one(booth_one[row]),
        .two(booth_two[row]),
        .negative(booth_negative[row]),
        .sum(product_sum[row][column]),
        .carry(product_carry[row][column])
      );
    end
  end

  // route load words and element write masks
  logic [WIDTH-1:0]        load_word [TILE_ROWS][COLUMNS];
  logic                    load_hit [TILE_ROWS][COLUMNS];
  logic [COLUMNS-1:0]      write_mask [TILE_ROWS];
  logic [PRODUCT_BITS-1:0] stage_sum [TILE_ROWS][COLUMNS];
  logic [PRODUCT_BITS-1:0] stage_carry [TILE_ROWS][COLUMNS];

  always_comb begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (input_load_dir) begin
          load_word[row][column] = input_data[WIDTH*row +: WIDTH];
          load_hit[row][column] = input_load_sel == SELECT_BITS'(column);
        end else begin
          load_word[row][column] = input_data[WIDTH*column +: WIDTH];
          load_hit[row][column] = (input_load_sel == SELECT_BITS'(row)) & input_load_cols[column];
        end
        if (input_load) begin
          write_mask[row][column] = load_hit[row][column];
          stage_sum[row][column] = {PRODUCT_BITS{load_hit[row][column]}} & {load_word[row][column][WIDTH-1], load_word[row][column]};
          stage_carry[row][column] = '0;
        end else begin
          write_mask[row][column] = (row == 0) | ~input_complex;
          stage_sum[row][column] = product_sum[row][column];
          stage_carry[row][column] = product_carry[row][column];
        end
      end
    end
  end

  // partial product register, edge 3
  logic                    partial_enable;
  logic                    partial_clock;
  logic                    partial_update;
  logic                    partial_store;
  logic                    partial_store_acc;
  logic                    partial_store_dir;
  logic [SELECT_BITS-1:0]  partial_store_sel;
  logic [PRODUCT_BITS-1:0] partial_sum [TILE_ROWS][COLUMNS];
  logic [PRODUCT_BITS-1:0] partial_carry [TILE_ROWS][COLUMNS];
  logic [COLUMNS-1:0]      partial_mask [TILE_ROWS];
  logic                    partial_acc;
  logic [3:0]              partial_shift;
  logic                    partial_complex;
  logic                    partial_zero;

  assign partial_enable = input_mac | input_load;

  mxe_clock_gate u_partial_gate (
    .clk(clk),
    .enable(partial_enable),
    .test_enable(scan_en),
    .gated_clk(partial_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      partial_update <= 1'b0;
      partial_store <= 1'b0;
    end else begin
      partial_update <= input_mac | input_load;
      partial_store <= input_store;
    end
  end

  always_ff @(posedge clk) begin
    partial_store_acc <= input_store_acc;
    partial_store_dir <= input_store_dir;
    partial_store_sel <= input_store_sel;
  end

  // A load passes with shift 0 and the zero select, so its word is written unchanged and never saturates.
  always_ff @(posedge partial_clock) begin
    partial_sum <= stage_sum;
    partial_carry <= stage_carry;
    partial_mask <= write_mask;
    partial_acc <= input_acc;
    partial_shift <= input_load ? 4'd0 : input_shift;
    partial_complex <= input_mac & input_complex;
    partial_zero <= input_load | input_zero;
  end

  // combine, shift and round
  logic [PRODUCT_BITS-1:0] combined_addend [TILE_ROWS][COLUMNS];
  logic                    combined_round [TILE_ROWS][COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_addend
    // The real part takes r0*c(2q) - r1*c(2q+1) and the imaginary part r0*c(2q+1) + r1*c(2q).
    mxe_addend #(.SUBTRACT(column % 2 == 0)) u_first_row (
      .own_sum(partial_sum[0][column]),
      .own_carry(partial_carry[0][column]),
      .partner_sum(partial_sum[1][column ^ 1]),
      .partner_carry(partial_carry[1][column ^ 1]),
      .complex(partial_complex),
      .shift(partial_shift),
      .addend(combined_addend[0][column]),
      .round(combined_round[0][column])
    );

    mxe_addend #(.SUBTRACT(1'b0)) u_second_row (
      .own_sum(partial_sum[1][column]),
      .own_carry(partial_carry[1][column]),
      .partner_sum('0),
      .partner_carry('0),
      .complex(1'b0),
      .shift(partial_shift),
      .addend(combined_addend[1][column]),
      .round(combined_round[1][column])
    );
  end

  // addend register, edge 4
  logic                    addend_clock;
  logic                    addend_store;
  logic                    addend_store_acc;
  logic                    addend_store_dir;
  logic [SELECT_BITS-1:0]  addend_store_sel;
  logic                    row_write [2][TILE_ROWS];
  logic [PRODUCT_BITS-1:0] addend_value [TILE_ROWS][COLUMNS];
  logic                    addend_round [TILE_ROWS][COLUMNS];
  logic                    select_first [TILE_ROWS][COLUMNS];
  logic                    element_write [TILE_ROWS][COLUMNS];
  logic                    select_second [TILE_ROWS][COLUMNS];

  mxe_clock_gate u_addend_gate (
    .clk(clk),
    .enable(partial_update),
    .test_enable(scan_en),
    .gated_clk(addend_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      addend_store <= 1'b0;
      for (int acc = 0; acc < 2; acc++) begin
        for (int row = 0; row < TILE_ROWS; row++) begin
          row_write[acc][row] <= 1'b0;
        end
      end
    end else begin
      addend_store <= partial_store;
      for (int acc = 0; acc < 2; acc++) begin
        for (int row = 0; row < TILE_ROWS; row++) begin
          row_write[acc][row] <= partial_update & (partial_acc == acc[0]) & (|partial_mask[row]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    addend_store_acc <= partial_store_acc;
    addend_store_dir <= partial_store_dir;
    addend_store_sel <= partial_store_sel;
  end

  // Elements left out of a written row add zero to their own value, so the row needs no per-element enable.
  always_ff @(posedge addend_clock) begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        addend_value[row][column] <= combined_addend[row][column];
        addend_round[row][column] <= combined_round[row][column];
        select_first[row][column] <= ~(partial_mask[row][column] & partial_zero) & ~partial_acc;
        select_second[row][column] <= ~(partial_mask[row][column] & partial_zero) & partial_acc;
        element_write[row][column] <= partial_mask[row][column];
      end
    end
  end

  // accumulate, edge 5
  logic [COLUMNS*WIDTH-1:0] row_value [2][TILE_ROWS];
  logic [COLUMNS*WIDTH-1:0] row_next [TILE_ROWS];
  logic                     element_overflow [TILE_ROWS][COLUMNS];

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_accumulator_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_accumulator
      mxe_accumulator u_accumulator (
        .first_value(row_value[0][row][WIDTH*column +: WIDTH]),
        .second_value(row_value[1][row][WIDTH*column +: WIDTH]),
        .select_first(select_first[row][column]),
        .select_second(select_second[row][column]),
        .addend(addend_value[row][column]),
        .round(addend_round[row][column]),
        .result(row_next[row][WIDTH*column +: WIDTH]),
        .overflow(element_overflow[row][column])
      );
    end
  end

  // Hold every row while the registered reset is low, so an update still in flight is dropped whole.
  logic row_enable [2][TILE_ROWS];

  for (genvar acc = 0; acc < 2; acc++) begin : g_acc
    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
      assign row_enable[acc][row] = row_write[acc][row] & reset_n_q;

      mxe_accumulator_row #(.COLUMNS(COLUMNS)) u_row (
        .clk(clk),
        .enable(row_enable[acc][row]),
        .test_enable(scan_en),
        .next_value(row_next[row]),
        .value(row_value[acc][row])
      );
    end
  end

  // flag saturation in written elements
  // Elements that only hold their value are left out, so an unset accumulator cannot make the flag unknown.
  logic saturated;

  always_comb begin
    saturated = 1'b0;
    for (int row = 0; row < TILE_ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        saturated = saturated | ((row_write[0][row] | row_write[1][row]) & element_write[row][column] & element_overflow[row][column]);
      end
    end
  end

  always_ff @(posedge clk) begin
    out_saturated <= reset_n_q & saturated;
  end

  // select the store beat
  logic [COLUMNS*WIDTH-1:0] store_source [TILE_ROWS];
  logic [COLUMNS*WIDTH-1:0] store_beat;

  always_comb begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      store_source[row] = addend_store_acc ? row_value[1][row] : row_value[0][row];
    end
    store_beat = '0;
    for (int row = 0; row < TILE_ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (!addend_store_dir && addend_store_sel == SELECT_BITS'(row)) begin
          store_beat[WIDTH*column +: WIDTH] = store_source[row][WIDTH*column +: WIDTH];
        end
        if (addend_store_dir && addend_store_sel == SELECT_BITS'(column)) begin
          store_beat[WIDTH*row +: WIDTH] = store_source[row][WIDTH*column +: WIDTH];
        end
      end
    end
  end

  // store output register, edge 5
  // The register is clocked for one more edge after a beat, and in reset, so that it returns to zero.
  logic output_valid;
  logic output_enable;
  logic output_clock;

  assign output_enable = addend_store | output_valid | ~reset_n_q;

  mxe_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge clk) begin
    output_valid <= reset_n_q & addend_store;
  end

  always_ff @(posedge output_clock) begin
    if (reset_n_q && addend_store) begin
      out_data <= store_beat;
    end else begin
      out_data <= '0;
    end
  end

endmodule
