// ============================================================================
//  netlist_unmapped.v  Netlist with a generic and an unknown cell
// ============================================================================

// The cell check must fail on this netlist: one register was left as a
// generic flop and one gate names no cell of the kit.
module unmapped_block (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire n1;

  INVx1_ASAP7_75t_R inverter0 (.A(d[0]), .Y(n1));
  \$_DFF_P_ \q_reg[0] (.C(clk), .D(n1), .Q(q[0]));
  AND2x2_OTHER_KIT and0 (.A(d[0]), .B(d[1]), .Y(q[1]));
endmodule
