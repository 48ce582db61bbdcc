// ============================================================================
//  mlse_ram_1p_256x32.sv  Single-port 256x32 SRAM wrapper
// ============================================================================

module mlse_ram_1p_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_macro (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (address),
    .we_in   (write),
    .ce_in   (enable),
    .clk     (clk)
  );

endmodule
