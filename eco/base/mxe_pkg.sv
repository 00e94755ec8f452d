// Beaulor-MXE package

package mxe_pkg;

  // array size
  localparam int COLS_PER_TILE = 6;
  localparam int TILE_ROWS = 2;
  localparam int ARRAY_TILE_ROWS = 4;
  localparam int ARRAY_TILE_COLS = 4;
  localparam int TILES = ARRAY_TILE_ROWS * ARRAY_TILE_COLS;
  localparam int ROWS = TILE_ROWS * ARRAY_TILE_ROWS;
  localparam int COLS = COLS_PER_TILE * ARRAY_TILE_COLS;
  localparam int TILE_ELEMENTS = TILE_ROWS * COLS_PER_TILE;
  localparam int PEAK_MACS = ROWS * COLS;

  // operand and slice widths
  localparam int OPERAND_BITS = 16;
  localparam int ACC_BITS = 32;
  localparam int SLICE_WORDS = 8;
  localparam int SLICE_BITS = SLICE_WORDS * ACC_BITS;
  localparam int ROW_OPERAND_BITS = ROWS * OPERAND_BITS;
  localparam int COL_OPERAND_BITS = COLS * OPERAND_BITS;
  localparam int ROW_SLICES_PER_ROW = COLS / SLICE_WORDS;
  localparam int SLICES = COLS;
  localparam int TILE_PAYLOAD_BITS = COLS_PER_TILE * ACC_BITS;
  localparam int TILE_SELECT_BITS = (COLS_PER_TILE > 2) ? $clog2(COLS_PER_TILE) : 1;

  // command word
  localparam int OPCODE_MSB = 31;
  localparam int OPCODE_LSB = 29;
  localparam logic [2:0] OP_MAC = 3'd1;
  localparam logic [2:0] OP_LOAD = 3'd2;
  localparam logic [2:0] OP_STORE = 3'd3;
  localparam logic [2:0] OP_MAC_STORE = 3'd4;
  localparam int FIELD_ACC = 28;
  localparam int FIELD_SHIFT_MSB = 27;
  localparam int FIELD_SHIFT_LSB = 24;
  localparam int FIELD_COMPLEX = 23;
  localparam int FIELD_ZERO = 22;
  localparam int FIELD_DIR = 21;
  localparam int FIELD_SLICE_MSB = 20;
  localparam int FIELD_SLICE_LSB = 16;
  localparam int FIELD_COUNT_MSB = 15;
  localparam int FIELD_COUNT_LSB = 11;
  localparam int FIELD_ADDR_MSB = 7;
  localparam int FIELD_ADDR_LSB = 0;

  // pipeline edges, counted from the edge that accepts a command
  localparam int EDGE_ISSUE = 1;
  localparam int EDGE_TILE_INPUT = 2;
  localparam int EDGE_UPDATE = 5;
  localparam int EDGE_STORE_PORT = 7;
  localparam int ISSUE_TO_UPDATE = EDGE_UPDATE - EDGE_ISSUE;
  localparam int UPDATE_TO_PORT = EDGE_STORE_PORT - EDGE_UPDATE;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 3;
  localparam int TOP_CLK_SCAN_CHAINS = 7;
  localparam int TOP_HCLK_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_HCLK_SCAN_CHAINS;

  // register block
  localparam logic [15:0] ID_PART = 16'h4D58;
  localparam logic [7:0] ID_REVISION = 8'h02;

endpackage
