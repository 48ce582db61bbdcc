// ============================================================================
//  cell_stubs.v  Ports of the kit cells that the RTL instantiates, for lint
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule
