// ============================================================================
//  netlist_hold.v  Top netlist with hold buffers of two causes
// ============================================================================

module hold_block (clk, axi_clk, d, q);
  input clk;
  input axi_clk;
  input d;
  output q;
  wire n1, n2, n3, n4, a1;

  BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(n1));
  BUFx2_ASAP7_75t_R hold2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \axi_reg (.CLK(axi_clk), .D(n2), .QN(a1));
  BUFx2_ASAP7_75t_R hold3 (.A(a1), .Y(n3));
  INVx1_ASAP7_75t_R inverter0 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \core_reg (.CLK(clk), .D(n4), .QN(q));
endmodule
