// ============================================================================
//  mlse_traceback.sv  Best state, traceback and reorder word assembly
// ============================================================================

module mlse_traceback
  import mlse_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,      // synchronous, active high

  input  logic                            start,      // T0, metrics of symbol 127 on pm
  input  logic                            bank,       // survivor bank of the pair
  input  logic [TRELLISES*4*PM_BITS-1:0]  pm,         // trellis t, PM[c] at [40t + 10c +: 10]

  // Survivor store read port
  output logic                            sv_rd_en,
  output logic                            sv_rd_bank,
  output logic [6:0]                      sv_rd_addr,
  input  logic [63:0]                     sv_rd_data,

  // Reorder macro write port
  output logic                            ro_wr_en,
  output logic [5:0]                      ro_wr_addr,
  output logic [63:0]                     ro_wr_data,

  // Hand-over to the read-out stage
  output logic                            done,
  output logic                            done_bank
);

  // Step cycles n after T0. Word q of both windows completes in n = 117 - 8q.
  localparam int N_READ_FIRST  = 1;      // survivor reads, address 127 down to 13
  localparam int N_READ_LAST   = 115;
  localparam int N_STEP_FIRST  = 2;      // traceback steps
  localparam int N_STEP_LAST   = 116;
  localparam int N_SHIFT_FIRST = 22;     // decisions 107 down to 12 shift in
  localparam int N_SHIFT_LAST  = 117;
  localparam int N_WORD_FIRST  = 29;     // word 11
  localparam int N_LAST        = 119;

  // --------------------------------------------------------------------------
  //  Stage counter
  // --------------------------------------------------------------------------

  // The stage spans 120 cycles, which leaves it free for the next pair 128
  // or more cycles later.
  logic       busy;
  logic [6:0] n;
  logic       tbank;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy  <= 1'b0;
      n     <= '0;
      tbank <= 1'b0;
    end else if (start) begin
      busy  <= 1'b1;
      n     <= 7'd1;
      tbank <= bank;
    end else if (busy) begin
      n <= n + 7'd1;
      if (n == 7'(N_LAST)) busy <= 1'b0;
    end
  end

  logic rd_phase, step_phase, shift_phase, word_done;

  assign rd_phase    = busy && (n >= 7'(N_READ_FIRST))  && (n <= 7'(N_READ_LAST));
  assign step_phase  = busy && (n >= 7'(N_STEP_FIRST))  && (n <= 7'(N_STEP_LAST));
  assign shift_phase = busy && (n >= 7'(N_SHIFT_FIRST)) && (n <= 7'(N_SHIFT_LAST));
  assign word_done   = shift_phase && (n >= 7'(N_WORD_FIRST)) && (n[2:0] == 3'd5);

  assign sv_rd_en   = rd_phase;
  assign sv_rd_bank = tbank;
  assign sv_rd_addr = 7'(0) - n;          // 128 - n

  // --------------------------------------------------------------------------
  //  Best state and traceback state registers
  // --------------------------------------------------------------------------

  function automatic logic less(input logic [PM_BITS-1:0] u, input logic [PM_BITS-1:0] v);
    logic [PM_BITS-1:0] diff;
    diff = u - v;
    return diff[PM_BITS-1];
  endfunction

  function automatic logic [1:0] best_state(input logic [4*PM_BITS-1:0] m);
    logic [PM_BITS-1:0] p0, p1, p2, p3;
    logic l10, l20, l30, l21, l31, l32;
    logic w1, w2, w3;
    p0 = m[0*PM_BITS +: PM_BITS];
    p1 = m[1*PM_BITS +: PM_BITS];
    p2 = m[2*PM_BITS +: PM_BITS];
    p3 = m[3*PM_BITS +: PM_BITS];
    l10 = less(p1, p0);
    l20 = less(p2, p0);
    l30 = less(p3, p0);
    l21 = less(p2, p1);
    l31 = less(p3, p1);
    l32 = less(p3, p2);
    w1 =  l10 && !l21 && !l31;
    w2 =  l20 &&  l21 && !l32;
    w3 =  l30 &&  l31 &&  l32;
    return {w2 || w3, w1 || w3};
  endfunction

  logic [1:0] st [TRELLISES];

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRELLISES; t++) begin
      if (start) begin
        st[t] <= best_state(pm[4*PM_BITS*t +: 4*PM_BITS]);
      end else if (step_phase) begin
        st[t] <= sv_rd_data[8*t + 2*st[t] +: 2];
      end
    end
  end

  // --------------------------------------------------------------------------
  //  Word assembly and reorder writes
  // --------------------------------------------------------------------------

  // Previous 7 decisions per trellis, highest symbol index at the top
  logic [13:0] asm_q [TRELLISES];

  always_ff @(posedge clk) begin
    if (shift_phase) begin
      for (int t = 0; t < TRELLISES; t++) asm_q[t] <= {asm_q[t][11:0], st[t]};
    end
  end

  logic [63:0] word [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        word[s][16*l +: 16] = {asm_q[4*s + l], st[4*s + l]};
      end
    end
  end

  logic [3:0]  wq;           // word index, 11 down to 0
  logic        pend1;        // the later window's word is due next cycle
  logic [63:0] hold1;

  always_ff @(posedge clk) begin
    if (reset) begin
      ro_wr_en <= 1'b0;
      pend1    <= 1'b0;
    end else if (word_done) begin
      ro_wr_en   <= 1'b1;
      ro_wr_addr <= {tbank, 1'b0, wq};
      ro_wr_data <= word[0];
      hold1      <= word[1];
      pend1      <= 1'b1;
    end else if (pend1) begin
      ro_wr_en   <= 1'b1;
      ro_wr_addr <= {tbank, 1'b1, ro_wr_addr[3:0]};
      ro_wr_data <= hold1;
      pend1      <= 1'b0;
    end else begin
      ro_wr_en   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      wq <= 4'd11;
    end else if (word_done) begin
      wq <= wq - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= busy && (n == 7'(N_LAST));
    end
  end

  assign done_bank = tbank;

  // --------------------------------------------------------------------------
  //  Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start once the reset has been seen, since a run may begin from
  // any state
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) reset_seen <= 1'b1;
  end

  // Reorder writes of a pair one cycle apart, earlier window first
  a_reorder_pair_apart: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    !(word_done && pend1))
    else $error("traceback: two reorder writes of a pair in one cycle");

  a_reorder_order: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (ro_wr_en && !ro_wr_addr[4]) |=> (ro_wr_en && ro_wr_addr[4]
                                      && (ro_wr_addr[3:0] == $past(ro_wr_addr[3:0]))))
    else $error("traceback: the later window's word does not follow the earlier one");

  a_no_restart: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    start |-> !busy)
    else $error("traceback: a new pair arrives while the traceback is busy");
`endif

endmodule
