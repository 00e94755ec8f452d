// Top netlist without hold buffers

module beaulor_mxe (clk, a, y);
  input clk;
  input a;
  output y;
  wire delayed;

  // a repair buffer and a register, and no cell named hold*
  BUFx2_ASAP7_75t_R rebuffer1 (.A(a), .Y(delayed));
  DFFHQNx1_ASAP7_75t_R capture_q (.CLK(clk), .D(delayed), .QN(y));
endmodule
