// ============================================================================
//  netlist_tied.v  Mapped netlist with joined inputs on two cells
// ============================================================================

module tied_block (a, b, c, d, y, z);
  input a, b, c, d;
  output y, z;

  AO32x1_ASAP7_75t_R joined0 (.A1(a), .A2(b), .A3(b), .B1(c), .B2(d), .Y(y));
  OA33x2_ASAP7_75t_L joined1 (.A1(a), .A2(a), .A3(a), .B1(b), .B2(c), .B3(d), .Y(z));
endmodule
