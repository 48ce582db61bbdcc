// ============================================================================
//  fakeregfile_128x64.v  Behavioural model with the macro's LEF pins
// ============================================================================

module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] mem [0:127];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read at the edge that writes the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
