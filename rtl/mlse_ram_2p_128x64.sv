// ============================================================================
//  mlse_ram_2p_128x64.sv  Two-port 128x64 register file wrapper
// ============================================================================

module mlse_ram_2p_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // The macro's view draws clock power on every edge of wclk and rclk,
  // enabled or not, so each clock pin is gated by its own enable.
  logic write_clk;
  logic read_clk;

  mlse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  mlse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
