// Scan chains with a flop that never shifts

module scan_case (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire link_0;
  wire link_1;
  wire link_2;
  wire link_3;
  wire link_4;
  wire link_5;
  wire link_6;

  // chain 0: three flops and a buffer
  SDFHx1_ASAP7_75t_R first_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(link_0));
  SDFHx1_ASAP7_75t_L second_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link_0), .QN(link_1));
  SDFHx1_ASAP7_75t_SL third_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link_1), .QN(link_2));
  BUFx2_ASAP7_75t_R out_buffer_0 (.A(link_2), .Y(scan_out[0]));

  // chain 1: the last flop has its scan enable tied low
  SDFHx1_ASAP7_75t_R first_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(link_3));
  INVx1_ASAP7_75t_R invert_1 (.A(link_3), .Y(link_4));
  SDFHx1_ASAP7_75t_R second_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link_4), .QN(link_5));
  SDFHx1_ASAP7_75t_R third_1 (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(link_5), .QN(link_6));
  assign scan_out[1] = link_6;
endmodule
