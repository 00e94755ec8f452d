// Beaulor-MXE top level

module beaulor_mxe
  import mxe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [31:0]                 cmd_data,
  input  logic [ROW_OPERAND_BITS-1:0] op_row,
  input  logic [COL_OPERAND_BITS-1:0] op_col,
  input  logic [SLICE_BITS-1:0]       ld_data,
  output logic                        st_valid,
  output logic [7:0]                  st_addr,
  output logic [SLICE_BITS-1:0]       st_data,
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                  hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic [31:0]                 hrdata,
  output logic                        hreadyout,
  output logic                        hresp,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int DIE_ROWS = ARRAY_TILE_COLS;
  localparam int TILES_IN_ROW = ARRAY_TILE_ROWS;
  localparam int TILE_CHAINS = TILES * TILE_SCAN_CHAINS;

  // resets
  logic sync_rst_n;
  logic core_rst_n;

  mxe_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .sync_rst_n(sync_rst_n),
    .core_rst_n(core_rst_n)
  );

  // engine enable from the register block
  logic enable_hclk;
  logic enable_core;

  mxe_sync u_enable_sync (
    .clk(clk),
    .data_in(enable_hclk),
    .data_out(enable_core)
  );

  // command buffer, edge 0
  logic                        pop;
  logic                        head_valid;
  logic [31:0]                 head_cmd;
  logic [ROW_OPERAND_BITS-1:0] head_row;
  logic [COL_OPERAND_BITS-1:0] head_col;
  logic [SLICE_BITS-1:0]       head_ld;
  logic                        head_operands;
  logic                        head_payload;

  mxe_command_queue u_queue (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .sync_rst_n(sync_rst_n),
    .scan_en(scan_en),
    .enable(enable_core),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .op_row(op_row),
    .op_col(op_col),
    .ld_data(ld_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_cmd(head_cmd),
    .head_row(head_row),
    .head_col(head_col),
    .head_ld(head_ld),
    .head_operands(head_operands),
    .head_payload(head_payload)
  );

  // issue, edge 1
  logic       issue_mac;
  logic       command_acc;
  logic [3:0] mac_shift;
  logic       mac_complex;
  logic       mac_zero;
  logic       issue_load;
  logic       load_dir;
  logic [4:0] load_slice;
  logic       beat_valid;
  logic       beat_acc;
  logic       beat_dir;
  logic [4:0] beat_slice;
  logic [7:0] beat_addr;
  logic       event_mac;
  logic       event_load;
  logic       event_drop;
  logic       stream_busy;

  mxe_issue u_issue (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_cmd(head_cmd),
    .pop(pop),
    .issue_mac(issue_mac),
    .command_acc(command_acc),
    .mac_shift(mac_shift),
    .mac_complex(mac_complex),
    .mac_zero(mac_zero),
    .issue_load(issue_load),
    .load_dir(load_dir),
    .load_slice(load_slice),
    .beat_valid(beat_valid),
    .beat_acc(beat_acc),
    .beat_dir(beat_dir),
    .beat_slice(beat_slice),
    .beat_addr(beat_addr),
    .event_mac(event_mac),
    .event_load(event_load),
    .event_drop(event_drop),
    .stream_busy(stream_busy)
  );

  // die rows of tiles, tile t = 4m + k at position k of die row m
  logic [DIE_ROWS-1:0][TILES_IN_ROW-1:0][TILE_PAYLOAD_BITS-1:0] tile_out;
  logic [DIE_ROWS-1:0][TILES_IN_ROW-1:0]                        tile_saturated;

  for (genvar row = 0; row < DIE_ROWS; row++) begin : g_row
    logic                                              stage_mac;
    logic                                              stage_acc;
    logic [3:0]                                        stage_shift;
    logic                                              stage_complex;
    logic                                              stage_zero;
    logic [TILES_IN_ROW-1:0]                           stage_load;
    logic                                              stage_load_dir;
    logic [TILE_SELECT_BITS-1:0]                       stage_load_sel;
    logic [COLS_PER_TILE-1:0]                          stage_load_cols;
    logic [TILES_IN_ROW-1:0][TILE_PAYLOAD_BITS-1:0]    stage_data;
    logic [TILES_IN_ROW-1:0]                           stage_store;
    logic                                              stage_store_acc;
    logic                                              stage_store_dir;
    logic [TILE_SELECT_BITS-1:0]                       stage_store_sel;

    mxe_stage_row #(
      .ROW_INDEX(row)
    ) u_stage (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .head_valid(head_valid),
      .head_payload(head_payload),
      .head_operands(head_operands),
      .stream_busy(stream_busy),
      .issue_mac(issue_mac),
      .command_acc(command_acc),
      .mac_shift(mac_shift),
      .mac_complex(mac_complex),
      .mac_zero(mac_zero),
      .issue_load(issue_load),
      .load_dir(load_dir),
      .load_slice(load_slice),
      .beat_valid(beat_valid),
      .beat_acc(beat_acc),
      .beat_dir(beat_dir),
      .beat_slice(beat_slice),
      .head_row(head_row),
      .head_col(head_col[COLS_PER_TILE*OPERAND_BITS*row +: COLS_PER_TILE*OPERAND_BITS]),
      .head_ld(head_ld),
      .tile_mac(stage_mac),
      .tile_acc(stage_acc),
      .tile_shift(stage_shift),
      .tile_complex(stage_complex),
      .tile_zero(stage_zero),
      .tile_load(stage_load),
      .tile_load_dir(stage_load_dir),
      .tile_load_sel(stage_load_sel),
      .tile_load_cols(stage_load_cols),
      .tile_data(stage_data),
      .tile_store(stage_store),
      .tile_store_acc(stage_store_acc),
      .tile_store_dir(stage_store_dir),
      .tile_store_sel(stage_store_sel)
    );

    for (genvar tile = 0; tile < TILES_IN_ROW; tile++) begin : g_tile
      localparam int INDEX = TILES_IN_ROW * row + tile;

      mxe_tile u_tile (
        .clk(clk),
        .rst_n(core_rst_n),
        .in_mac(stage_mac),
        .in_acc(stage_acc),
        .in_shift(stage_shift),
        .in_complex(stage_complex),
        .in_zero(stage_zero),
        .in_load(stage_load[tile]),
        .in_load_dir(stage_load_dir),
        .in_load_sel(stage_load_sel),
        .in_load_cols(stage_load_cols),
        .in_data(stage_data[tile]),
        .in_store(stage_store[tile]),
        .in_store_acc(stage_store_acc),
        .in_store_dir(stage_store_dir),
        .in_store_sel(stage_store_sel),
        .scan_en(scan_en),
        .scan_in(scan_in[TILE_SCAN_CHAINS*INDEX +: TILE_SCAN_CHAINS]),
        .out_data(tile_out[row][tile]),
        .out_saturated(tile_saturated[row][tile]),
        .scan_out(scan_out[TILE_SCAN_CHAINS*INDEX +: TILE_SCAN_CHAINS])
      );
    end
  end

  // top-level chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:TILE_CHAINS] = '0;

  // store collection and store port, edges I+5 and I+6
  logic event_beat;

  mxe_store_collect u_collect (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .sync_rst_n(sync_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_dir(beat_dir),
    .beat_slice(beat_slice),
    .beat_addr(beat_addr),
    .tile_out(tile_out),
    .st_valid(st_valid),
    .st_addr(st_addr),
    .st_data(st_data),
    .event_beat(event_beat)
  );

  // flags and counters
  logic        req;
  logic [2:0]  req_index;
  logic        req_write;
  logic [3:0]  req_wdata;
  logic        ack;
  logic [31:0] rdata;

  mxe_core_regs u_core_regs (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .event_mac(event_mac),
    .event_load(event_load),
    .event_drop(event_drop),
    .event_beat(event_beat),
    .event_stall(cmd_valid & ~cmd_ready),
    .tile_saturated(tile_saturated),
    .command_acc(command_acc),
    .req(req),
    .req_index(req_index),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .rdata(rdata)
  );

  // register block on hclk
  mxe_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .rst_n(rst_n),
    .enable(enable_hclk),
    .req(req),
    .req_index(req_index),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .rdata(rdata)
  );

endmodule
