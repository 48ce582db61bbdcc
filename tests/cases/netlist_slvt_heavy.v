// ============================================================================
//  netlist_slvt_heavy.v  Netlist with two SLVT cells in five
// ============================================================================

// The Vt check must fail on this netlist: 40% of its cells are SLVT.
module slvt_heavy_block (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire n1, n2, n3;

  BUFx2_ASAP7_75t_SL buffer0 (.A(d[0]), .Y(n1));
  INVx1_ASAP7_75t_SL inverter0 (.A(d[1]), .Y(n2));
  NAND2x1_ASAP7_75t_R nand0 (.A(n1), .B(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.CLK(clk), .D(n3), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \q_reg[1] (.CLK(clk), .D(n2), .QN(q[1]));
endmodule
