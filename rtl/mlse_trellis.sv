// ============================================================================
//  mlse_trellis.sv  One 4-state trellis with crosstalk select
// ============================================================================

module mlse_trellis
  import mlse_pkg::*;
(
  input  logic                   clk,

  // Stage 0: sample and thresholds
  input  logic [SAMPLE_BITS-1:0] x0,
  input  logic [3*8-1:0]         thr,        // T[i] at [8i +: 8]
  output logic [1:0]             d1,         // tentative decision, stage 1

  // Stage 1: neighbour decisions and crosstalk table
  input  logic [1:0]             a1,         // left neighbour, lane l - 1, else 0
  input  logic [1:0]             b1,         // right neighbour, lane l + 1, else 0
  input  logic [16*8-1:0]        xtab,       // X[e] at [8e +: 8]

  // Stage 2: level table as held in the previous cycle
  input  logic [16*8-1:0]        lvl_rd,     // L[e] at [8e +: 8]
  input  logic                   first2,     // symbol 0 of a window in stage 2

  // ACS stage
  output logic [4*PM_BITS-1:0]   pm,         // PM[c] at [10c +: 10]
  output logic [2*STATES-1:0]    surv        // survivor of state c at [2c +: 2]
);

  // --------------------------------------------------------------------------
  //  Stage 0: tentative slicer
  // --------------------------------------------------------------------------

  logic [1:0] d0;

  always_comb begin
    d0 = 2'd0;
    for (int i = 0; i < 3; i++) begin
      if ($signed(x0) >= $signed(thr[8*i +: 8])) d0 = d0 + 2'd1;
    end
  end

  logic [SAMPLE_BITS-1:0] x1;
  logic                   e1;

  always_ff @(posedge clk) begin
    x1 <= x0;
    d1 <= d0;
    e1 <= (x0 == ERASURE);
  end

  // --------------------------------------------------------------------------
  //  Stage 1: crosstalk select, z = x - X[4a + b]
  // --------------------------------------------------------------------------

  logic [7:0]        xsel;
  logic signed [8:0] z1;

  assign xsel = xtab[8*{a1, b1} +: 8];
  assign z1   = $signed({x1[7], x1}) - $signed({xsel[7], xsel});

  logic signed [8:0] z2;
  logic              e2;

  always_ff @(posedge clk) begin
    z2 <= z1;
    e2 <= e1;
  end

  // --------------------------------------------------------------------------
  //  Stage 2: branch metrics
  // --------------------------------------------------------------------------

  logic [BM_BITS-1:0] bm2 [16];

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      logic signed [9:0] v;
      logic        [9:0] mag;
      v   = $signed({z2[8], z2}) - $signed({{2{lvl_rd[8*e+7]}}, lvl_rd[8*e +: 8]});
      mag = v[9] ? 10'(-v) : 10'(v);
      bm2[e] = (mag[9:8] != 2'b00) ? 8'hFF : mag[7:0];
    end
  end

  logic [BM_BITS-1:0] bm3 [16];
  logic               e3;
  logic               acs_first;

  always_ff @(posedge clk) begin
    bm3       <= bm2;
    e3        <= e2;
    acs_first <= first2;
  end

  // --------------------------------------------------------------------------
  //  ACS stage
  // --------------------------------------------------------------------------

  logic [PM_BITS-1:0] pm_q   [4];
  logic [PM_BITS-1:0] pm_in  [4];
  logic [PM_BITS-1:0] pm_new [4];
  logic [1:0]         sv_new [4];

  // u < v in modulo-1024 order
  function automatic logic less(input logic [PM_BITS-1:0] u, input logic [PM_BITS-1:0] v);
    logic [PM_BITS-1:0] diff;
    diff = u - v;
    return diff[PM_BITS-1];
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) pm_in[p] = acs_first ? '0 : pm_q[p];

    for (int c = 0; c < 4; c++) begin
      logic [PM_BITS-1:0] cand [4];
      logic l10, l20, l30, l21, l31, l32;
      logic w0, w1, w2, w3;
      for (int p = 0; p < 4; p++) cand[p] = pm_in[p] + PM_BITS'(bm3[4*p + c]);
      l10 = less(cand[1], cand[0]);
      l20 = less(cand[2], cand[0]);
      l30 = less(cand[3], cand[0]);
      l21 = less(cand[2], cand[1]);
      l31 = less(cand[3], cand[1]);
      l32 = less(cand[3], cand[2]);
      // Predecessor p wins when it is less than every lower one and no higher
      // one is less than it, which gives the lowest p on a tie.
      w0 = !l10 && !l20 && !l30;
      w1 =  l10 && !l21 && !l31;
      w2 =  l20 &&  l21 && !l32;
      w3 =  l30 &&  l31 &&  l32;
      if (e3) begin
        pm_new[c] = pm_in[c];
        sv_new[c] = 2'(c);
      end else begin
        pm_new[c] = ({PM_BITS{w0}} & cand[0]) | ({PM_BITS{w1}} & cand[1])
                  | ({PM_BITS{w2}} & cand[2]) | ({PM_BITS{w3}} & cand[3]);
        sv_new[c] = {w2 || w3, w1 || w3};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      pm_q[c]         <= pm_new[c];
      surv[2*c +: 2]  <= sv_new[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) pm[PM_BITS*c +: PM_BITS] = pm_q[c];
  end

endmodule
