// Staging register of one die row

module mxe_stage_row
  import mxe_pkg::*;
#(
  parameter int ROW_INDEX = 0
) (
  input  logic                                               clk,
  input  logic                                               core_rst_n,
  input  logic                                               scan_en,
  input  logic                                               head_valid,
  input  logic                                               head_payload,
  input  logic                                               head_operands,
  input  logic                                               stream_busy,
  input  logic                                               issue_mac,
  input  logic                                               command_acc,
  input  logic [3:0]                                         mac_shift,
  input  logic                                               mac_complex,
  input  logic                                               mac_zero,
  input  logic                                               issue_load,
  input  logic                                               load_dir,
  input  logic [4:0]                                         load_slice,
  input  logic                                               beat_valid,
  input  logic                                               beat_acc,
  input  logic                                               beat_dir,
  input  logic [4:0]                                         beat_slice,
  input  logic [ROW_OPERAND_BITS-1:0]                        head_row,
  input  logic [COLS_PER_TILE*OPERAND_BITS-1:0]              head_col,
  input  logic [SLICE_BITS-1:0]                              head_ld,
  output logic                                               tile_mac,
  output logic                                               tile_acc,
  output logic [3:0]                                         tile_shift,
  output logic                                               tile_complex,
  output logic                                               tile_zero,
  output logic [ARRAY_TILE_ROWS-1:0]                         tile_load,
  output logic                                               tile_load_dir,
  output logic [TILE_SELECT_BITS-1:0]                        tile_load_sel,
  output logic [COLS_PER_TILE-1:0]                           tile_load_cols,
  output logic [ARRAY_TILE_ROWS-1:0][TILE_PAYLOAD_BITS-1:0]  tile_data,
  output logic [ARRAY_TILE_ROWS-1:0]                         tile_store,
  output logic                                               tile_store_acc,
  output logic                                               tile_store_dir,
  output logic [TILE_SELECT_BITS-1:0]                        tile_store_sel
);

  localparam int C = COLS_PER_TILE;
  localparam int PARTS = ROW_SLICES_PER_ROW;
  localparam int FIRST_COLUMN = C * ROW_INDEX;
  localparam int TILES_IN_ROW = ARRAY_TILE_ROWS;

  // load target
  int                         load_row;
  int                         load_part;
  logic [C-1:0]               load_cols;
  logic [TILES_IN_ROW-1:0]    load_hit;
  logic [TILE_SELECT_BITS-1:0] load_sel;

  always_comb begin
    load_row = 32'(load_slice) / PARTS;
    load_part = 32'(load_slice) % PARTS;
    for (int column = 0; column < C; column++) begin
      load_cols[column] = (FIRST_COLUMN + column) / SLICE_WORDS == load_part;
    end
    for (int tile = 0; tile < TILES_IN_ROW; tile++) begin
      if (load_dir) begin
        load_hit[tile] = issue_load & (32'(load_slice) / C == ROW_INDEX);
      end else begin
        load_hit[tile] = issue_load & (load_row / TILE_ROWS == tile) & (|load_cols);
      end
    end
    if (load_dir) begin
      load_sel = TILE_SELECT_BITS'(32'(load_slice) % C);
    end else begin
      load_sel = TILE_SELECT_BITS'(load_row % TILE_ROWS);
    end
  end

  // store target
  int                          store_row;
  int                          store_part;
  logic                        store_covered;
  logic [TILES_IN_ROW-1:0]     store_hit;
  logic [TILE_SELECT_BITS-1:0] store_sel;

  always_comb begin
    store_row = 32'(beat_slice) / PARTS;
    store_part = 32'(beat_slice) % PARTS;
    store_covered = 1'b0;
    for (int column = 0; column < C; column++) begin
      if ((FIRST_COLUMN + column) / SLICE_WORDS == store_part) begin
        store_covered = 1'b1;
      end
    end
    for (int tile = 0; tile < TILES_IN_ROW; tile++) begin
      if (beat_dir) begin
        store_hit[tile] = beat_valid & (32'(beat_slice) / C == ROW_INDEX);
      end else begin
        store_hit[tile] = beat_valid & (store_row / TILE_ROWS == tile) & store_covered;
      end
    end
    if (beat_dir) begin
      store_sel = TILE_SELECT_BITS'(32'(beat_slice) % C);
    end else begin
      store_sel = TILE_SELECT_BITS'(store_row % TILE_ROWS);
    end
  end

  // Each column belongs to one part of a row, so the word that a row slice
  // writes into a tile column depends only on the column.
  logic [TILE_PAYLOAD_BITS-1:0] row_words;

  always_comb begin
    for (int column = 0; column < C; column++) begin
      row_words[ACC_BITS*column +: ACC_BITS] = head_ld[ACC_BITS*((FIRST_COLUMN + column) % SLICE_WORDS) +: ACC_BITS];
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tile_mac <= 1'b0;
      tile_load <= '0;
      tile_store <= '0;
    end else begin
      tile_mac <= issue_mac;
      tile_load <= load_hit;
      tile_store <= store_hit;
    end
  end

  // The field and payload registers load for any command at the head, held
  // or not, because the tiles read them only with their valid bits. This
  // keeps the hold logic off the clock gate enables.
  logic control_enable;
  logic control_clock;

  assign control_enable = head_valid | stream_busy;

  mxe_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    tile_acc <= command_acc;
    tile_shift <= mac_shift;
    tile_complex <= mac_complex;
    tile_zero <= mac_zero;
    tile_load_dir <= load_dir;
    tile_load_sel <= load_sel;
    tile_load_cols <= load_cols;
    tile_store_acc <= beat_acc;
    tile_store_dir <= beat_dir;
    tile_store_sel <= store_sel;
  end

  // payload, private words of each tile
  // Only the two low words differ between the tiles of a die row (their row
  // operands or column slice words), so the rest is one register per row.
  // This keeps the row's broadcast to 64 bits per tile and one shared bus.
  localparam int PRIVATE_BITS = 2 * ACC_BITS;
  localparam int SHARED_BITS = TILE_PAYLOAD_BITS - PRIVATE_BITS;

  logic payload_clock;

  mxe_clock_gate u_payload_gate (
    .clk(clk),
    .enable(head_payload),
    .test_enable(scan_en),
    .gated_clk(payload_clock)
  );

  logic [TILE_PAYLOAD_BITS-1:0] common_payload;

  always_comb begin
    common_payload = row_words;
    if (head_operands) begin
      common_payload[2*OPERAND_BITS +: C*OPERAND_BITS] = head_col;
    end
  end

  for (genvar tile = 0; tile < TILES_IN_ROW; tile++) begin : g_payload
    logic [PRIVATE_BITS-1:0] payload;
    logic [PRIVATE_BITS-1:0] payload_q;

    always_comb begin
      payload = common_payload[PRIVATE_BITS-1:0];
      if (load_dir) begin
        payload = head_ld[PRIVATE_BITS*tile +: PRIVATE_BITS];
      end
      if (head_operands) begin
        payload = common_payload[PRIVATE_BITS-1:0];
        payload[2*OPERAND_BITS-1:0] = head_row[2*OPERAND_BITS*tile +: 2*OPERAND_BITS];
      end
    end

    always_ff @(posedge payload_clock) begin
      payload_q <= payload;
    end

    assign tile_data[tile][PRIVATE_BITS-1:0] = payload_q;
  end

  // payload, words shared by the row
  if (SHARED_BITS > 0) begin : g_shared
    logic [SHARED_BITS-1:0] shared_q;

    always_ff @(posedge payload_clock) begin
      shared_q <= common_payload[TILE_PAYLOAD_BITS-1:PRIVATE_BITS];
    end

    for (genvar tile = 0; tile < TILES_IN_ROW; tile++) begin : g_tile
      assign tile_data[tile][TILE_PAYLOAD_BITS-1:PRIVATE_BITS] = shared_q;
    end
  end

endmodule
