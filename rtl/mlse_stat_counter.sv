// ============================================================================
//  mlse_stat_counter.sv  32-bit wrapping statistics counter, split carry
// ============================================================================
//
//  The count is held as a low byte, a 24-bit high part and a pending carry:
//
//    value = 256 * (hi + pend) + lo      (mod 2^32)
//
//  Each update adds inc to the low byte; its carry is registered in pend and
//  added to the high part in the next update. So no path carries across all
//  32 bits in one cycle, and the value is still exact in every cycle: a
//  reader takes hi, pend and lo of the same cycle and adds pend to hi.
//
//  The counter sits behind a clock gate that the caller opens for an event,
//  for a pending carry (pend), for a clear and for the reset. inc must be 0
//  when the gate is open without an event.
// ============================================================================

module mlse_stat_counter #(
  parameter int INC_BITS = 8              // 1 to 8
) (
  input  logic                clk,        // gated clock
  input  logic                clear,      // synchronous: core reset or STAT_CLEAR
  input  logic [INC_BITS-1:0] inc,
  output logic [23:0]         hi,
  output logic                pend,
  output logic [7:0]          lo
);

  if (INC_BITS < 1 || INC_BITS > 8) begin : g_bad_inc_bits
    $error("mlse_stat_counter: INC_BITS must be 1 to 8");
  end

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
