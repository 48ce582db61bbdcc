// ============================================================================
//  mlse_stat_counter.sv  32-bit wrapping statistics counter, split carry
// ============================================================================

module mlse_stat_counter #(
  parameter int INC_BITS = 8              // 1 to 8
) (
  input  logic                clk,        // gated clock
  input  logic                clear,      // synchronous: core reset or STAT_CLEAR
  input  logic [INC_BITS-1:0] inc,        // 0 whenever the gate opens without an event
  output logic [23:0]         hi,
  output logic                pend,
  output logic [7:0]          lo
);

  if (INC_BITS < 1 || INC_BITS > 8) begin : g_bad_inc_bits
    $error("mlse_stat_counter: INC_BITS must be 1 to 8");
  end

  // The carry out of the low byte is held in pend and added to hi at the next
  // update, to keep the adder short. The count is 256 * (hi + pend) + lo,
  // and a reader must add pend to hi.
  logic [8:0] lo_sum;
  assign lo_sum = {1'b0, lo} + 9'(inc);

  always_ff @(posedge clk) begin
    if (clear) begin
      hi   <= '0;
      pend <= 1'b0;
      lo   <= '0;
    end else begin
      hi   <= hi + 24'(pend);
      pend <= lo_sum[8];
      lo   <= lo_sum[7:0];
    end
  end

endmodule
