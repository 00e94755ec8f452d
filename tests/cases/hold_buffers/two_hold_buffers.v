// Top netlist with two hold buffers

module beaulor_mxe (clk, a, y);
  input clk;
  input a;
  output y;
  wire first;
  wire second;

  // two hold buffers before a register
  BUFx2_ASAP7_75t_R hold1 (.A(a), .Y(first));
  HB1xp67_ASAP7_75t_R hold2 (.A(first), .Y(second));
  DFFHQNx1_ASAP7_75t_R capture_q (.CLK(clk), .D(second), .QN(y));
endmodule
