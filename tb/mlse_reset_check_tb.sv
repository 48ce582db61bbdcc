// ============================================================================
//  mlse_reset_check_tb.sv  Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module mlse_reset_check_tb;

  localparam real HALF_NS      = 0.625;   // clk 1.25 ns
  localparam int  RESET_CYCLES = 24;      // both resets held this long
  localparam int  AXI_LAG      = 2;       // axi_rst_n released this much later
  localparam int  CHECK_FROM   = 12;      // first judged cycle, resets acted but still held
  localparam int  MAX_REPORTS  = 20;      // unknowns printed in full

  // --------------------------------------------------------------------------
  //  Clocks
  // --------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic axi_clk = 1'b0;
  int   cyc     = 0;                      // rising edges of clk so far

  initial begin : clocks
    #(HALF_NS);
    forever begin
      cyc     = cyc + 1;
      clk     = 1'b1;
      axi_clk = cyc[0];
      #(HALF_NS);
      clk     = 1'b0;
      #(HALF_NS);
    end
  end

  // --------------------------------------------------------------------------
  //  Design, every input at a known value
  // --------------------------------------------------------------------------
  logic         rst_n     = 1'b0;
  logic         axi_rst_n = 1'b0;
  wire          out_valid;
  wire  [47:0]  out_data;
  wire          awready, wready, bvalid, arready, rvalid;
  wire  [1:0]   bresp, rresp;
  wire  [31:0]  rdata;
  wire  [43:0]  scan_out;

  mlse_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_data       (192'd0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (44'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  //  Checks at every falling clk edge
  // --------------------------------------------------------------------------
  localparam int SIGNALS = 9;
  string names [SIGNALS] = '{"out_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                             "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp",
                             "out_data while out_valid is low"};
  int    unknown_cycles [SIGNALS];
  int    first_unknown  [SIGNALS];
  int    reports = 0;
  int    judged  = 0;
  int    cycles_after = 400;
  bit    checking = 0;

  function automatic void judge(int index, logic unknown, string value);
    if (!unknown) return;
    if (unknown_cycles[index] == 0) first_unknown[index] = cyc;
    unknown_cycles[index]++;
    if (reports < MAX_REPORTS) $display("UNKNOWN [cycle %0d] %s = %s", cyc, names[index], value);
    else if (reports == MAX_REPORTS) $display("UNKNOWN ... further ones counted only");
    reports++;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      judged++;
      judge(0, $isunknown(out_valid), $sformatf("%b", out_valid));
      judge(1, $isunknown(awready),   $sformatf("%b", awready));
      judge(2, $isunknown(wready),    $sformatf("%b", wready));
      judge(3, $isunknown(bvalid),    $sformatf("%b", bvalid));
      judge(4, $isunknown(bresp),     $sformatf("%b", bresp));
      judge(5, $isunknown(arready),   $sformatf("%b", arready));
      judge(6, $isunknown(rvalid),    $sformatf("%b", rvalid));
      judge(7, $isunknown(rresp),     $sformatf("%b", rresp));
      judge(8, out_valid !== 1'b1 && $isunknown(out_data), $sformatf("%h", out_data));
    end
  end

  // --------------------------------------------------------------------------
  //  Sequence
  // --------------------------------------------------------------------------
  initial begin : sequence_
    int failed;
    if (!$value$plusargs("cycles=%d", cycles_after)) cycles_after = 400;
    foreach (unknown_cycles[i]) begin
      unknown_cycles[i] = 0;
      first_unknown[i]  = -1;
    end
    $display("reset check: resets held for %0d clk cycles, judged from cycle %0d to %0d cycles after release",
             RESET_CYCLES, CHECK_FROM, cycles_after);

    wait (cyc == CHECK_FROM);
    @(posedge clk);
    checking = 1;
    wait (cyc == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (AXI_LAG) @(negedge clk);
    axi_rst_n = 1'b1;
    wait (cyc == RESET_CYCLES + cycles_after);
    @(posedge clk);
    @(negedge clk);
    #0.01;
    checking = 0;

    failed = 0;
    foreach (names[i]) begin
      if (unknown_cycles[i] == 0) begin
        $display("  known    %s in all %0d judged cycles", names[i], judged);
      end else begin
        $display("  UNKNOWN  %s in %0d of %0d judged cycles, first at cycle %0d",
                 names[i], unknown_cycles[i], judged, first_unknown[i]);
        failed++;
      end
    end
    if (judged < cycles_after) begin
      $display("reset check: only %0d cycles judged", judged);
      failed++;
    end
    if (failed > 0) begin
      $error("RESET CHECK FAIL: %0d of %0d outputs unknown after reset", failed, SIGNALS);
      $display("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS: %0d outputs known in %0d cycles", SIGNALS, judged);
    end
    $finish;
  end

  // Watchdog: twice the planned run
  initial begin : watchdog
    int planned;
    if (!$value$plusargs("cycles=%d", planned)) planned = 400;
    #(4.0 * HALF_NS * (RESET_CYCLES + planned + 10));
    $fatal(1, "RESET CHECK FAIL: watchdog at cycle %0d", cyc);
  end

endmodule
