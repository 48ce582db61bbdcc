// ============================================================================
//  mlse_reset.sv  Core reset: synchronizer, stretch and distribution
// ============================================================================
//
//  rst_n is asynchronous and active low. It enters a two-flop synchronizer
//  (mlse_sync) on clk. The synchronized reset is stretched so that it lasts
//  at least 4 clk cycles: a synchronized low of N cycles gives a stretched
//  reset of N + 3 cycles, so the AXI slave, whose clock is clk / 2, samples
//  it on at least two of its edges.
//
//  The stretched reset is then distributed through one register per
//  destination: each partition gets its own synchronous, active-low reset,
//  and the top's own logic gets active-high copies. All copies load the same
//  value on the same edge, so every destination enters and leaves reset on
//  the same clk edge. rst_axi is the copy that the AXI slave samples on
//  axi_clk; it is equal to rst_regs, the reset of the register file that
//  serves the AXI requests, which the request handshake relies on.
//
//  Latency from a falling rst_n that is caught by the synchronizer to the
//  distributed resets: 4 clk edges (2 synchronizer, 1 stretch, 1 distribution).
// ============================================================================

module mlse_reset (
  input  logic       clk,
  input  logic       rst_n,          // asynchronous pin, active low

  output logic       rst_window_n,   // to u_window, synchronous, active low
  output logic [3:0] rst_group_n,    // to u_group0..3, synchronous, active low
  output logic       rst_regs,       // register file, active high
  output logic       rst_stats,      // statistics, active high
  output logic       rst_merge,      // decision merge, active high
  output logic       rst_axi         // level sampled by the AXI slave, active high
);

  // --------------------------------------------------------------------------
  // Synchronizer
  // --------------------------------------------------------------------------

  logic sync_n;

  mlse_sync #(.STAGES(2)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_n)
  );

  // --------------------------------------------------------------------------
  // Stretch to at least 4 cycles
  // --------------------------------------------------------------------------

  logic [2:0] history_n;             // the last three synchronized values
  logic       stretched;             // active high

  always_ff @(posedge clk) begin
    history_n <= {history_n[1:0], sync_n};
    stretched <= ~(sync_n & (&history_n));
  end

  // --------------------------------------------------------------------------
  // Distribution registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    rst_window_n <= ~stretched;
    rst_group_n  <= {4{~stretched}};
    rst_regs     <= stretched;
    rst_stats    <= stretched;
    rst_merge    <= stretched;
    rst_axi      <= stretched;
  end

endmodule
