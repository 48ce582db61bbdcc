// ============================================================================
//  fakeram7_256x32.v  Behavioural model with the macro's LEF pins
// ============================================================================

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [31:0] wd_in,
  input      [7:0]  addr_in,
  input             we_in,
  input             ce_in,
  input             clk
);

  reg [31:0] mem [0:255];

  // Single port, read data holds while writing or idle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
