// Store collection and store port

module mxe_store_collect
  import mxe_pkg::*;
(
  input  logic                                                                  clk,
  input  logic                                                                  core_rst_n,
  input  logic                                                                  sync_rst_n,
  input  logic                                                                  scan_en,
  input  logic                                                                  beat_valid,
  input  logic                                                                  beat_dir,
  input  logic [4:0]                                                            beat_slice,
  input  logic [7:0]                                                            beat_addr,
  input  logic [ARRAY_TILE_COLS-1:0][ARRAY_TILE_ROWS-1:0][TILE_PAYLOAD_BITS-1:0] tile_out,
  output logic                                                                  st_valid,
  output logic [7:0]                                                            st_addr,
  output logic [SLICE_BITS-1:0]                                                 st_data,
  output logic                                                                  event_beat
);

  localparam int C = COLS_PER_TILE;
  localparam int PARTS = ROW_SLICES_PER_ROW;
  localparam int DIE_ROWS = ARRAY_TILE_COLS;
  localparam int TILES_IN_ROW = ARRAY_TILE_ROWS;
  localparam int STAGES = ISSUE_TO_UPDATE + UPDATE_TO_PORT;
  localparam int POSITIONS = SLICE_WORDS;

  // beat description, one stage per edge from staging to collection
  logic       beat_stage_valid [STAGES];
  logic       beat_stage_dir [STAGES-1];
  logic [4:0] beat_stage_slice [STAGES-1];
  logic [7:0] beat_stage_addr [STAGES];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        beat_stage_valid[stage] <= 1'b0;
      end
    end else begin
      beat_stage_valid[0] <= beat_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        beat_stage_valid[stage] <= beat_stage_valid[stage-1];
      end
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic       stage_enable;
    logic       stage_clock;
    logic [7:0] addr_q;

    if (stage == 0) begin : g_first
      assign stage_enable = beat_valid;
    end else begin : g_next
      assign stage_enable = beat_stage_valid[stage-1];
    end

    mxe_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_enable),
      .test_enable(scan_en),
      .gated_clk(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      if (stage == 0) begin
        addr_q <= beat_addr;
      end else begin
        addr_q <= beat_stage_addr[stage-1];
      end
    end

    assign beat_stage_addr[stage] = addr_q;

    // the slice is decoded into the port selects at the collection edge
    if (stage < STAGES - 1) begin : g_slice
      logic       dir_q;
      logic [4:0] slice_q;

      always_ff @(posedge stage_clock) begin
        if (stage == 0) begin
          dir_q <= beat_dir;
          slice_q <= beat_slice;
        end else begin
          dir_q <= beat_stage_dir[stage-1];
          slice_q <= beat_stage_slice[stage-1];
        end
      end

      assign beat_stage_dir[stage] = dir_q;
      assign beat_stage_slice[stage] = slice_q;
    end
  end

  // The tiles of a die row are combined by OR, because every tile that is
  // not read drives zero. Word c of tile k goes to position 2k xor c, which
  // keeps the two words of a column slice at positions 2k and 2k+1. The OR
  // is a chain from the east tile to the west one, one merge for each tile,
  // so each tile boundary carries one 256-bit bus back to the strip.
  localparam int COLLECT = STAGES - 1;

  logic [DIE_ROWS-1:0][SLICE_BITS-1:0] row_word;
  logic [DIE_ROWS-1:0][SLICE_BITS-1:0] row_word_next;
  logic                                collect_clock;

  for (genvar row = 0; row < DIE_ROWS; row++) begin : g_return
    logic [TILES_IN_ROW:0][SLICE_BITS-1:0] chain;

    assign chain[TILES_IN_ROW] = '0;

    for (genvar tile = TILES_IN_ROW - 1; tile >= 0; tile--) begin : g_merge
      mxe_store_merge #(
        .TILE_INDEX(tile)
      ) u_merge (
        .upstream(chain[tile+1]),
        .tile_out(tile_out[row][tile]),
        .merged(chain[tile])
      );
    end

    assign row_word_next[row] = chain[0];
  end

  mxe_clock_gate u_collect_gate (
    .clk(clk),
    .enable(beat_stage_valid[COLLECT-1]),
    .test_enable(scan_en),
    .gated_clk(collect_clock)
  );

  always_ff @(posedge collect_clock) begin
    row_word <= row_word_next;
  end

  // port selects, decoded from the slice at the collection edge
  logic                    port_column;
  logic [PARTS-1:0]        port_part;
  logic [TILES_IN_ROW-1:0] port_tile;

  always_ff @(posedge collect_clock) begin
    port_column <= beat_stage_dir[COLLECT-1];
    for (int part = 0; part < PARTS; part++) begin
      port_part[part] <= 32'(beat_stage_slice[COLLECT-1]) % PARTS == part;
    end
    for (int tile = 0; tile < TILES_IN_ROW; tile++) begin
      port_tile[tile] <= ~beat_stage_dir[COLLECT-1] & (32'(beat_stage_slice[COLLECT-1]) / PARTS / TILE_ROWS == tile);
    end
  end

  // arrange the slice words
  logic [SLICE_BITS-1:0] port_data;

  always_comb begin
    port_data = '0;
    for (int word = 0; word < SLICE_WORDS; word++) begin
      for (int row = 0; row < DIE_ROWS; row++) begin
        if (port_column) begin
          port_data[ACC_BITS*word +: ACC_BITS] = port_data[ACC_BITS*word +: ACC_BITS] | row_word[row][ACC_BITS*word +: ACC_BITS];
        end
      end
      for (int part = 0; part < PARTS; part++) begin
        // A die row that lies within one part drives zero for every other
        // part, so only rows that straddle two parts need the part match.
        if (port_part[part] || (C * ((SLICE_WORDS * part + word) / C)) / SLICE_WORDS == (C * ((SLICE_WORDS * part + word) / C) + C - 1) / SLICE_WORDS) begin
          for (int tile = 0; tile < TILES_IN_ROW; tile++) begin
            if (port_tile[tile]) begin
              port_data[ACC_BITS*word +: ACC_BITS] = port_data[ACC_BITS*word +: ACC_BITS] | row_word[(SLICE_WORDS * part + word) / C][ACC_BITS*((2 * tile) ^ ((SLICE_WORDS * part + word) % C)) +: ACC_BITS];
            end
          end
        end
      end
    end
  end

  // store port register
  logic st_valid_q;
  logic port_clock;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      st_valid_q <= 1'b0;
    end else begin
      st_valid_q <= beat_stage_valid[COLLECT];
    end
  end

  mxe_clock_gate u_port_gate (
    .clk(clk),
    .enable(beat_stage_valid[COLLECT]),
    .test_enable(scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock) begin
    st_addr <= beat_stage_addr[COLLECT];
    st_data <= port_data;
  end

  assign st_valid = st_valid_q & sync_rst_n;
  assign event_beat = st_valid;

endmodule
