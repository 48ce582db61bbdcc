// ============================================================================
//  mlse_tb_if.sv  Signals between the slice's testbench and the design
// ============================================================================

interface mlse_tb_if;
  logic         clk;
  logic         axi_clk;
  int           cyc;          // rising edges of clk so far
  logic         rst_n;
  logic         axi_rst_n;
  logic         in_valid;
  logic [191:0] in_data;
  logic         out_valid;
  logic [47:0]  out_data;
  logic [11:0]  awaddr;
  logic         awvalid;
  logic         awready;
  logic [31:0]  wdata;
  logic [3:0]   wstrb;
  logic         wvalid;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [11:0]  araddr;
  logic         arvalid;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready;
endinterface
