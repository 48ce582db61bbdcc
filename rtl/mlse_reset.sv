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
  output logic       rst_axi         // to the AXI slave, reset coming or in force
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

  always_ff @(posedge clk) begin
    rst_window_n <= ~stretched;
    rst_group_n  <= {4{~stretched}};
    rst_regs     <= stretched;
    rst_stats    <= stretched;
    rst_merge    <= stretched;
  end

  // --------------------------------------------------------------------------
  // AXI slave's view
  // --------------------------------------------------------------------------

  // The slave sets its ready signals an axi_clk cycle ahead, so its view
  // rises with the synchronizer's output, two cycles before the core reset
  // takes hold. It falls a cycle after rst_regs, once the partitions'
  // registered copies of the reset have let go as well.

  logic partition_tail;

  always_ff @(posedge clk) begin
    partition_tail <= rst_regs;
  end

  assign rst_axi = ~sync_n | stretched | rst_regs | partition_tail;

endmodule
