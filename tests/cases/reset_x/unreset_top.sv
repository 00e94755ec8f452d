// Top with an unreset ready register

module beaulor_mxe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_data,
  input  logic [127:0] op_row,
  input  logic [383:0] op_col,
  input  logic [255:0] ld_data,
  output logic         st_valid,
  output logic [7:0]   st_addr,
  output logic [255:0] st_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  // The ready register holds its own value and has no reset, so it stays
  // unknown and the reset check must fail.
  always_ff @(posedge clk) begin
    cmd_ready <= cmd_ready;
  end

  assign st_valid = 1'b0;
  assign st_addr = '0;
  assign st_data = '0;
  assign hrdata = '0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign scan_out = '0;

endmodule
