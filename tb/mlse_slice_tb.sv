// ============================================================================
//  mlse_slice_tb.sv  Self-checking testbench of the whole slice
// ============================================================================

`timescale 1ns/1ps

module mlse_slice_tb;

  import mlse_bench_pkg::*;

  mlse_tb_if tif ();

  // --------------------------------------------------------------------------
  //  Clocks
  // --------------------------------------------------------------------------
  real period_ns = 1.25;

  initial begin : clocks
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    half = period_ns / 2.0;
    tif.cyc     = 0;
    tif.clk     = 1'b0;
    tif.axi_clk = 1'b0;
    #(half);
    forever begin
      tif.cyc     = tif.cyc + 1;
      tif.clk     = 1'b1;
      tif.axi_clk = tif.cyc[0];       // rises on odd edges of clk
      #(half);
      tif.clk     = 1'b0;
      #(half);
    end
  end

  // --------------------------------------------------------------------------
  //  Design
  // --------------------------------------------------------------------------
  initial begin
    tif.rst_n     = 1'b0;
    tif.axi_rst_n = 1'b0;
    tif.in_valid  = 1'b0;
    tif.in_data   = '0;
    tif.awaddr    = '0;
    tif.awvalid   = 1'b0;
    tif.wdata     = '0;
    tif.wstrb     = '0;
    tif.wvalid    = 1'b0;
    tif.bready    = 1'b0;
    tif.araddr    = '0;
    tif.arvalid   = 1'b0;
    tif.rready    = 1'b0;
  end

  // --------------------------------------------------------------------------
  //  Input copies
  // --------------------------------------------------------------------------

  // The bench drives the interface from a class. Some simulators do not
  // re-evaluate logic that depends only on such writes, which a gate netlist
  // has, so a module process copies every input 1 ps after the falling edge
  // at which the bench drives it.
  logic          dut_rst_n;
  logic          dut_in_valid;
  logic [191:0]  dut_in_data;
  logic          dut_axi_rst_n;
  logic [11:0]   dut_awaddr;
  logic          dut_awvalid;
  logic [31:0]   dut_wdata;
  logic [3:0]    dut_wstrb;
  logic          dut_wvalid;
  logic          dut_bready;
  logic [11:0]   dut_araddr;
  logic          dut_arvalid;
  logic          dut_rready;

  always @(negedge tif.clk) begin
    #1ps;
    dut_rst_n     = tif.rst_n;
    dut_in_valid  = tif.in_valid;
    dut_in_data   = tif.in_data;
    dut_axi_rst_n = tif.axi_rst_n;
    dut_awaddr    = tif.awaddr;
    dut_awvalid   = tif.awvalid;
    dut_wdata     = tif.wdata;
    dut_wstrb     = tif.wstrb;
    dut_wvalid    = tif.wvalid;
    dut_bready    = tif.bready;
    dut_araddr    = tif.araddr;
    dut_arvalid   = tif.arvalid;
    dut_rready    = tif.rready;
  end

  initial begin
    dut_rst_n     = '0;
    dut_in_valid  = '0;
    dut_in_data   = '0;
    dut_axi_rst_n = '0;
    dut_awaddr    = '0;
    dut_awvalid   = '0;
    dut_wdata     = '0;
    dut_wstrb     = '0;
    dut_wvalid    = '0;
    dut_bready    = '0;
    dut_araddr    = '0;
    dut_arvalid   = '0;
    dut_rready    = '0;
  end

  mlse_slice dut (
    .clk           (tif.clk),
    .rst_n         (dut_rst_n),
    .in_valid      (dut_in_valid),
    .in_data       (dut_in_data),
    .out_valid     (tif.out_valid),
    .out_data      (tif.out_data),
    .axi_clk       (tif.axi_clk),
    .axi_rst_n     (dut_axi_rst_n),
    .s_axi_awaddr  (dut_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_awvalid (dut_awvalid),
    .s_axi_awready (tif.awready),
    .s_axi_wdata   (dut_wdata),
    .s_axi_wstrb   (dut_wstrb),
    .s_axi_wvalid  (dut_wvalid),
    .s_axi_wready  (tif.wready),
    .s_axi_bresp   (tif.bresp),
    .s_axi_bvalid  (tif.bvalid),
    .s_axi_bready  (dut_bready),
    .s_axi_araddr  (dut_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_arvalid (dut_arvalid),
    .s_axi_arready (tif.arready),
    .s_axi_rdata   (tif.rdata),
    .s_axi_rresp   (tif.rresp),
    .s_axi_rvalid  (tif.rvalid),
    .s_axi_rready  (dut_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (44'd0),
    .scan_out      ()
  );

  // --------------------------------------------------------------------------
  //  Bench
  // --------------------------------------------------------------------------
  mlse_bench bench;

  always @(negedge tif.clk) begin
    if (bench != null && tif.cyc > 0) begin     // not the X to 0 step at time 0
      bench.on_negedge_drive();
      bench.on_negedge_axi();
    end
  end

  initial begin : watchdog
    forever begin
      @(negedge tif.clk);
      if (bench != null)
        if (tif.cyc >= bench.wd_limit) break;
    end
    $display("BENCH ERROR watchdog: %0d cycles", tif.cyc);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin : main
    bench = new(tif);
    bench.main(period_ns);
    $finish;
  end

endmodule
