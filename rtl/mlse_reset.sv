// ============================================================================
//  mlse_reset.sv  Core reset synchronizer, stretch and distribution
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

  // A synchronized low of N cycles gives N + 3 cycles of reset, because the
  // AXI slave on clk / 2 must sample it on at least two of its edges.

  logic [2:0] history_n;             // the last three synchronized values
  logic       stretched;             // active high

  always_ff @(posedge clk) begin
    history_n <= {history_n[1:0], sync_n};
    stretched <= ~(sync_n & (&history_n));
  end

  // --------------------------------------------------------------------------
  // Distribution registers
  // --------------------------------------------------------------------------

  // Every copy loads on the same edge. rst_axi must stay equal to rst_regs,
  // because the request handshake with the register file relies on it.

  always_ff @(posedge clk) begin
    rst_window_n <= ~stretched;
    rst_group_n  <= {4{~stretched}};
    rst_regs     <= stretched;
    rst_stats    <= stretched;
    rst_merge    <= stretched;
    rst_axi      <= stretched;
  end

endmodule
