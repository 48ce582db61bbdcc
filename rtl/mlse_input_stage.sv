// ============================================================================
//  mlse_input_stage.sv  West input register, erasure code and word gather
// ============================================================================

module mlse_input_stage
  import mlse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,        // synchronous, registered
  // West port
  input  logic                         in_valid,
  input  logic [IN_BITS-1:0]           in_data,
  // Time base (cycle n)
  input  logic                         accept,       // beat n is accepted
  input  logic                         tb_act,       // n is a time-base cycle
  input  logic [11:0]                  tb_n,         // n mod 4096
  input  logic                         tb_ge16,      // n >= 16
  // Stage 1: beat n in cycle n + 1, erasures substituted
  output logic [IN_BITS-1:0]           beat_smp,
  output logic                         beat_tb,      // beat n is in the time base
  output logic                         beat_ok,      // accepted and not erased
  output logic                         beat_fb,      // n mod 8 = 0 (frame beat)
  output logic [LANES-1:0]             beat_fl,      // one-hot n / 8 mod 4
  // Stage 2: gathered word and bank writes in cycle n + 2
  output logic [LANES*WORD_BITS-1:0]   word_data,    // lane l at [64 l +: 64]
  output logic [SLOTS-1:0]             word_wen,     // write enable of bank b
  output logic [SLOTS*7-1:0]           word_waddr,   // address in bank b
  output logic [7:0]                   word_w,       // window w mod 256
  // Statistics
  output logic                         sts_erasure   // accepted beat, in_valid low
);

  localparam int LANE_BITS = BEAT_SAMPLES * SAMPLE_BITS;   // 48

  // --------------------------------------------------------------------------
  // Input register (beat n, captured at the end of cycle n)
  // --------------------------------------------------------------------------

  logic [IN_BITS-1:0] in_data_q;
  logic               in_valid_q;
  logic               acc_q;
  logic               tb_q;
  logic               ge16_q;
  logic [11:0]        n_q;
  logic               g1_q, g2_q;       // n mod 4 = 1, 2 (gather selects)
  logic               fb_q;
  logic [LANES-1:0]   fl_q;

  always_ff @(posedge clk) begin
    in_data_q  <= in_data;
    in_valid_q <= in_valid;
    n_q        <= tb_n;
    g1_q       <= (tb_n[1:0] == 2'd1);
    g2_q       <= (tb_n[1:0] == 2'd2);
    for (int l = 0; l < LANES; l++) fl_q[l] <= (tb_n[4:3] == 2'(l));
    if (!rst_n) begin
      acc_q  <= 1'b0;
      tb_q   <= 1'b0;
      ge16_q <= 1'b0;
      fb_q   <= 1'b0;
    end else begin
      acc_q  <= accept;
      tb_q   <= tb_act;
      ge16_q <= tb_ge16;
      fb_q   <= tb_act & (tb_n[2:0] == 3'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Erasure substitution and clipping
  // --------------------------------------------------------------------------

  logic ok1;
  assign ok1 = acc_q & in_valid_q;

  always_comb begin
    for (int k = 0; k < LANES * BEAT_SAMPLES; k++) begin
      logic [7:0] raw;
      raw = in_data_q[k*SAMPLE_BITS +: SAMPLE_BITS];
      if (!ok1)
        beat_smp[k*SAMPLE_BITS +: SAMPLE_BITS] = ERASURE;
      else if (raw == ERASURE)
        beat_smp[k*SAMPLE_BITS +: SAMPLE_BITS] = 8'h81;      // -127
      else
        beat_smp[k*SAMPLE_BITS +: SAMPLE_BITS] = raw;
    end
  end

  assign beat_tb = tb_q;
  assign beat_ok = ok1;
  assign beat_fb = fb_q;
  assign beat_fl = fl_q;

  // --------------------------------------------------------------------------
  // Gather: previous beat and word register
  // --------------------------------------------------------------------------

  logic [IN_BITS-1:0]         prev_q;
  logic [LANES*WORD_BITS-1:0] word_q;
  logic [LANES*WORD_BITS-1:0] word_d;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [LANE_BITS-1:0] cur;
      logic [LANE_BITS-1:0] prv;
      cur = beat_smp[l*LANE_BITS +: LANE_BITS];
      prv = prev_q[l*LANE_BITS +: LANE_BITS];
      if (g1_q)      word_d[l*WORD_BITS +: WORD_BITS] = {cur[15:0], prv[47:0]};
      else if (g2_q) word_d[l*WORD_BITS +: WORD_BITS] = {cur[31:0], prv[47:16]};
      else           word_d[l*WORD_BITS +: WORD_BITS] = {cur[47:0], prv[47:32]};
    end
  end

  // Word index within the window: n mod 16 = 4 a + r, i = 3 a + r - 1
  logic [3:0] wi_d;
  assign wi_d = {1'b0, n_q[3:2], 1'b0} + {2'b00, n_q[3:2]} + {2'b00, n_q[1:0]} - 4'd1;

  // Bank writes. Words 0 to 3 of window w go to the other bank in the same
  // cycle as well, because they are also words 12 to 15 of window w - 1.
  logic       wv_d, ws_d;
  logic [2:0] wprev;                         // ((w - 1) mod 16) / 2
  logic [6:0] addr_p, addr_s;
  assign wv_d   = tb_q & (n_q[1:0] != 2'd0);
  assign ws_d   = wv_d & ge16_q & (wi_d < 4'd4);
  assign wprev  = n_q[4] ? n_q[7:5] : n_q[7:5] - 3'd1;
  assign addr_p = {n_q[7:5], wi_d};
  assign addr_s = {wprev, wi_d + 4'd12};

  logic [SLOTS-1:0]   wen_q;
  logic [SLOTS*7-1:0] waddr_q;
  logic [7:0]         ww_q;
  logic               ers_q;

  always_ff @(posedge clk) begin
    prev_q <= beat_smp;
    word_q <= word_d;
    ww_q   <= n_q[11:4];
    for (int b = 0; b < SLOTS; b++)
      waddr_q[7*b +: 7] <= (n_q[4] == b[0]) ? addr_p : addr_s;
    if (!rst_n) begin
      wen_q <= '0;
      ers_q <= 1'b0;
    end else begin
      for (int b = 0; b < SLOTS; b++)
        wen_q[b] <= (n_q[4] == b[0]) ? wv_d : ws_d;
      ers_q <= acc_q & ~in_valid_q;
    end
  end

  assign word_data   = word_q;
  assign word_wen    = wen_q;
  assign word_waddr  = waddr_q;
  assign word_w      = ww_q;
  assign sts_erasure = ers_q;

endmodule
