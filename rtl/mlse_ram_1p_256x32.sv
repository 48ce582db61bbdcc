// ============================================================================
//  mlse_ram_1p_256x32.sv  Single-port 256x32 SRAM wrapper
// ============================================================================

module mlse_ram_1p_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // The macro's view draws clock power on every edge, enabled or not
  logic ram_clk;

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (address),
    .we_in   (write),
    .ce_in   (enable),
    .clk     (ram_clk)
  );

endmodule
