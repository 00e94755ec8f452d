// Netlist with too many SLVT cells

module vt_case (a, b, y);
  input a;
  input b;
  output y;
  wire first;
  wire second;
  wire third;

  // three SLVT cells, one RVT cell and a tap, which is not counted
  NAND2x1_ASAP7_75t_SL nand_0 (.A(a), .B(b), .Y(first));
  INVx1_ASAP7_75t_SL invert_0 (.A(first), .Y(second));
  INVx1_ASAP7_75t_SL invert_1 (.A(second), .Y(third));
  BUFx2_ASAP7_75t_R buffer_0 (.A(third), .Y(y));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
