// ============================================================================
//  mlse_lms.sv  LMS estimator, 256x32 port schedule and table channel
// ============================================================================

module mlse_lms
  import mlse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,           // synchronous, registered
  input  logic                  scan_en,
  // Control
  input  logic                  st_init,
  input  logic                  st_idle,
  input  logic                  st_start,
  input  logic                  tb_act,
  input  logic [7:0]            tb_ph,           // one-hot n mod 8 (registered)
  output logic                  init_done,
  output logic                  start_done,
  // Stage 1 beat (cycle n + 1 for beat n)
  input  logic [IN_BITS-1:0]    beat_smp,
  input  logic                  beat_tb,
  input  logic                  beat_ok,
  input  logic                  beat_fb,         // n mod 8 = 0: frame beat
  input  logic [LANES-1:0]      beat_fl,         // one-hot lane f mod 4
  // Configuration (registered)
  input  logic [4*LANES-1:0]    cfg_mu,
  input  logic [LANES-1:0]      cfg_adapt,
  input  logic [24*LANES-1:0]   cfg_threshold,
  input  logic                  cfg_table_req,
  input  logic                  cfg_table_write,
  input  logic [7:0]            cfg_table_addr,
  input  logic [15:0]           cfg_table_wdata,
  // Table access response
  output logic                  sts_table_ack,
  output logic [15:0]           sts_table_rdata,
  // LMS error statistics
  output logic                  sts_error_valid,
  output logic [1:0]            sts_error_lane,
  output logic [7:0]            sts_error_mag,
  // Table channel
  output logic                  tbl_valid,
  output logic [1:0]            tbl_lane,
  output logic [1:0]            tbl_table,
  output logic [3:0]            tbl_entry,
  output logic [7:0]            tbl_value
);

  localparam int LANE_BITS = BEAT_SAMPLES * SAMPLE_BITS;   // 48

  // --------------------------------------------------------------------------
  // Slicer and arithmetic
  // --------------------------------------------------------------------------

  function automatic logic [1:0] slice(input logic [7:0] x, input logic [23:0] thr);
    logic [1:0] d;
    d = 2'd0;
    for (int k = 0; k < 3; k++)
      if ($signed(x) >= $signed(thr[8*k +: 8])) d = d + 2'd1;
    return d;
  endfunction

  function automatic logic [15:0] sat16(input logic [17:0] v);
    if (v[17:15] == 3'b000 || v[17:15] == 3'b111) return v[15:0];
    else if (v[17])                               return 16'h8000;
    else                                          return 16'h7FFF;
  endfunction

  function automatic logic [17:0] sext16(input logic [15:0] v);
    return {{2{v[15]}}, v};
  endfunction

  // --------------------------------------------------------------------------
  // Phase decode
  // --------------------------------------------------------------------------

  // Phase p is tb_ph[(p + 4) mod 8], because frames start in time-base cycle 4.
  logic ph0, ph1, ph2, ph3, ph4, ph5, ph6, ph7;
  assign ph0 = tb_ph[4];
  assign ph1 = tb_ph[5];
  assign ph2 = tb_ph[6];
  assign ph3 = tb_ph[7];
  assign ph4 = tb_ph[0];
  assign ph5 = tb_ph[1];
  assign ph6 = tb_ph[2];
  assign ph7 = tb_ph[3];

  // --------------------------------------------------------------------------
  // Gated clock of the estimator datapath
  // --------------------------------------------------------------------------

  logic lclk;
  mlse_clock_gate u_cg (
    .clk         (clk),
    .enable      (tb_act | st_start),
    .test_enable (scan_en),
    .gated_clk   (lclk)
  );

  // --------------------------------------------------------------------------
  // 256x32 macro
  // --------------------------------------------------------------------------

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wd;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ram_rd;                 // bits [31:16] are always 0
  /* verilator lint_on UNUSEDSIGNAL */

  mlse_ram_1p_256x32 u_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (ram_ce),
    .write       (ram_we),
    .address     (ram_addr),
    .write_data  (ram_wd),
    .read_data   (ram_rd)
  );

  logic [15:0] rd16;
  assign rd16 = ram_rd[15:0];

  // --------------------------------------------------------------------------
  // Initialization and start-up counters
  // --------------------------------------------------------------------------

  logic [7:0]  ic_q;       // initialization word
  logic [8:0]  cc_q;       // start-up cycle
  logic        crd_q;      // copy read data on the port
  logic [15:0] cpy_q;      // copy data
  logic [1:0]  tl_q;       // threshold broadcast lane
  logic [1:0]  te_q;       // ... entry
  logic [6:0]  cwa_q;      // copy write word
  logic        start_done_pre;

  // Start-up copy reads word 128 + j in cycle 2j and writes word j in 2j + 3
  localparam int CPY_LAST_RD = 2 * 127;                     // 254
  localparam int CPY_LAST_WR = 2 * 127 + 3;                 // 257
  localparam int THR_FIRST   = CPY_LAST_WR + 1;             // 258
  localparam int THR_LAST    = THR_FIRST + 3 * LANES - 1;   // 269

  // Start-up cycle decodes, registered one cycle ahead
  logic [8:0]  cc_nx;
  logic        f_crd_q, f_cwr_q, f_thr_q, f_done_q, f_pre_q;
  assign cc_nx = st_start ? cc_q + 9'd1 : 9'd0;

  assign init_done      = st_init & rst_n & (ic_q == 8'hFF);
  assign start_done     = st_start & f_done_q;
  assign start_done_pre = f_pre_q;

  // --------------------------------------------------------------------------
  // Frame pipeline (gated clock)
  // --------------------------------------------------------------------------

  logic [24*LANES-1:0] thr_q;            // LMS slicer thresholds
  logic [1:0]          last5_q [LANES];  // decision of the last valid sample
  logic [BEAT_SAMPLES-1:0] fi_q;         // one-hot sample index (f / 4) mod 6

  // R1: valid for one cycle after a frame beat (free-running capture)
  logic                v1_q;
  logic [7:0]          r1_x  [LANES];
  logic [7:0]          r1_xp;
  logic [1:0]          r1_pb;
  logic                r1_ok;
  logic [LANES-1:0]    r1_lsel;          // one-hot lane
  logic [23:0]         r1_thrp;          // thresholds of lane l
  logic                r1_ipos;

  // R2: the frame's words, held through phase 5
  logic                v2_q;
  logic [6:0]          r2_la;            // level word (bit 7 is 0)
  logic [6:0]          r2_xa;            // crosstalk word
  logic [7:0]          r2_x;
  logic                r2_ok;
  logic [1:0]          r2_lane;

  // Frame arithmetic
  logic [3:0]          mu_q;
  logic                ad_q;
  logic [15:0]         lacc_q;
  logic [15:0]         xacc_q;
  logic [17:0]         t_q;              // 256 x - Lacc
  logic [17:0]         e_q;              // e = t - Xacc
  logic [17:0]         tsh_q;            // t >>> MU
  logic [17:0]         xsh_q;            // Xacc >>> MU
  logic                brw_q;            // t mod 2^MU < Xacc mod 2^MU
  logic [17:0]         esh_q;            // e >>> MU
  logic [15:0]         lnew_q;
  logic [15:0]         xnew_q;

  // Sample selection for R1
  logic [7:0] sel_x  [LANES];
  logic [7:0] sel_xp;
  logic [7:0] smp5   [LANES];
  logic [1:0] sel_pb;
  logic [23:0] sel_thr;

  always_comb begin
    sel_xp  = '0;
    sel_pb  = '0;
    sel_thr = '0;
    for (int l = 0; l < LANES; l++) begin
      sel_x[l] = '0;
      for (int i = 0; i < BEAT_SAMPLES; i++)
        sel_x[l] = sel_x[l] | ({8{fi_q[i]}} & beat_smp[l*LANE_BITS + 8*i +: 8]);
      for (int i = 1; i < BEAT_SAMPLES; i++)
        sel_xp = sel_xp | ({8{beat_fl[l] & fi_q[i]}} & beat_smp[l*LANE_BITS + 8*(i-1) +: 8]);
      sel_pb  = sel_pb  | ({2{beat_fl[l]}}  & last5_q[l]);
      sel_thr = sel_thr | ({24{beat_fl[l]}} & thr_q[24*l +: 24]);
      smp5[l] = beat_smp[l*LANE_BITS + 8*(BEAT_SAMPLES-1) +: 8];
    end
  end

  // R2 slicers and word addresses
  logic [1:0] d_all [LANES];
  logic [1:0] d_p;
  logic [1:0] r2_c, r2_a, r2_b, r2_p;
  logic [1:0] r1_lane;
  logic [7:0] r1_xc;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      d_all[l] = slice(r1_x[l], thr_q[24*l +: 24]);
    d_p     = slice(r1_xp, r1_thrp);
    r2_c    = '0;
    r2_a    = '0;
    r2_b    = '0;
    r1_lane = '0;
    r1_xc   = '0;
    for (int l = 0; l < LANES; l++) begin
      r2_c    = r2_c    | ({2{r1_lsel[l]}} & d_all[l]);
      r1_lane = r1_lane | ({2{r1_lsel[l]}} & 2'(l));
      r1_xc   = r1_xc   | ({8{r1_lsel[l]}} & r1_x[l]);
      if (l > 0)         r2_a = r2_a | ({2{r1_lsel[l]}} & d_all[l-1]);
      if (l < LANES - 1) r2_b = r2_b | ({2{r1_lsel[l]}} & d_all[l+1]);
    end
    r2_p = (r1_ipos && r1_ok) ? d_p : r1_pb;
  end

  // The step is split as (t - X) >>> MU = (t >>> MU) - (X >>> MU) - borrow,
  // with borrow = [t mod 2^MU < X mod 2^MU], because the crosstalk word
  // arrives late in phase 2. The shifts and the borrow are registered in
  // phase 2, and the sums follow.
  logic [17:0] x18;
  logic [14:0] mask_q;                   // 2^MU - 1, from phase 1
  logic [17:0] esh_d;
  assign x18      = sext16(rd16);
  assign esh_d    = tsh_q + ~xsh_q + {17'd0, ~brw_q};

  // Update
  logic [17:0] l_sum, x_sum;
  logic        upd;
  assign l_sum = sext16(lacc_q) + tsh_q + ~xsh_q + {17'd0, ~brw_q};
  assign x_sum = sext16(xacc_q) + esh_q;
  assign upd   = ad_q & r2_ok;

  always_ff @(posedge lclk) begin
    // Frame restart outside the time base
    if (!tb_act) begin
      fi_q <= BEAT_SAMPLES'(1);
      v1_q <= 1'b0;
      v2_q <= 1'b0;
      for (int l = 0; l < LANES; l++) last5_q[l] <= 2'd0;
    end else begin
      // Previous symbol of each lane
      if (beat_tb && beat_ok)
        for (int l = 0; l < LANES; l++)
          last5_q[l] <= slice(smp5[l], thr_q[24*l +: 24]);
      if (beat_fb && beat_fl[LANES-1])
        fi_q <= {fi_q[BEAT_SAMPLES-2:0], fi_q[BEAT_SAMPLES-1]};
      v1_q <= beat_fb;
      if (v1_q) v2_q <= 1'b1;
    end
    // LMS slicer thresholds
    if (st_start && start_done_pre) thr_q <= cfg_threshold;

    // R1
    for (int l = 0; l < LANES; l++) r1_x[l] <= sel_x[l];
    r1_xp   <= sel_xp;
    r1_pb   <= sel_pb;
    r1_ok   <= beat_ok;
    r1_lsel <= beat_fl;
    r1_thrp <= sel_thr;
    r1_ipos <= ~fi_q[0];
    // R2
    if (v1_q) begin
      r2_la   <= {r1_lane, 1'b0, r2_p, r2_c};
      r2_xa   <= {r1_lane, 1'b1, r2_a, r2_b};
      r2_x    <= r1_xc;
      r2_ok   <= r1_ok;
      r2_lane <= r1_lane;
    end
    // Phase 0: MU and ADAPT
    if (ph0) begin
      mu_q <= cfg_mu[4*r2_lane +: 4];
      ad_q <= cfg_adapt[r2_lane];
    end
    // Phase 1: level word on the read data
    if (ph1) begin
      mask_q <= ~(15'h7FFF << mu_q);
      lacc_q <= rd16;
      t_q    <= {{2{r2_x[7]}}, r2_x, 8'h00} - sext16(rd16);
    end
    // Phase 2: crosstalk word, error and step parts
    if (ph2) begin
      xacc_q <= rd16;
      e_q    <= t_q - x18;
      tsh_q  <= $signed(t_q) >>> mu_q;
      xsh_q  <= $signed(x18) >>> mu_q;
      brw_q  <= (t_q[14:0] & mask_q) < (x18[14:0] & mask_q);
    end
    // Phase 3: new level word and step
    if (ph3) begin
      lnew_q <= upd ? sat16(l_sum) : lacc_q;
      esh_q  <= esh_d;
    end
    // Phase 4: new crosstalk word
    if (ph4) xnew_q <= upd ? sat16(x_sum) : xacc_q;
  end

  // --------------------------------------------------------------------------
  // Port schedule
  // --------------------------------------------------------------------------

  logic s_init, s_crd, s_cwr, s_lrd, s_xrd, s_lwr, s_xwr, s_axi;
  logic lms_on;
  logic axi_slot;
  logic hazard;
  logic a_pend_q;
  logic a_pend;
  logic thr_bc;

  assign lms_on   = tb_act & v2_q;
  assign s_init   = st_init;               // also in reset: init starts anew
  assign s_crd    = st_start & f_crd_q;
  assign s_cwr    = st_start & f_cwr_q;
  assign s_lrd    = lms_on & ph0;
  assign s_xrd    = lms_on & ph1;
  assign s_lwr    = lms_on & ph4;
  assign s_xwr    = lms_on & ph5;
  assign thr_bc   = st_start & f_thr_q;

  assign axi_slot = st_idle | (tb_act & (ph2 | ph3 | ph6 | ph7));

  // An AXI write to a word that the frame has read and not yet written back
  // waits for phase 6, because the AXI value must be the one that remains.
  assign hazard   = (ph2 | ph3) & lms_on &
                    ((cfg_table_addr == {1'b0, r2_la}) | (cfg_table_addr == {1'b0, r2_xa}));
  assign a_pend   = cfg_table_req | a_pend_q;
  // No table access starts in reset, where its acknowledge would be lost
  assign s_axi    = a_pend & axi_slot & rst_n & ~(cfg_table_write & hazard);

  always_comb begin
    ram_ce   = s_init | s_crd | s_cwr | s_lrd | s_xrd | s_lwr | s_xwr | s_axi;
    ram_we   = s_init | s_cwr | s_lwr | s_xwr | (s_axi & cfg_table_write);
    ram_addr = ({8{s_init}}        & ic_q)
             | ({8{s_crd}}         & {1'b1, cc_q[7:1]})
             | ({8{s_cwr}}         & {1'b0, cwa_q})
             | ({8{s_lrd | s_lwr}} & {1'b0, r2_la})
             | ({8{s_xrd | s_xwr}} & {1'b0, r2_xa})
             | ({8{s_axi}}         & cfg_table_addr);
    ram_wd   = '0;
    ram_wd[15:0] = ({16{s_init}} & (ic_q[4] ? 16'h0000 : {DEFAULT_LEVEL[ic_q[1:0]], 8'h00}))
                 | ({16{s_cwr}}  & cpy_q)
                 | ({16{s_lwr}}  & lnew_q)
                 | ({16{s_xwr}}  & xnew_q)
                 | ({16{s_axi}}  & cfg_table_wdata);
  end

  // --------------------------------------------------------------------------
  // Free-running registers: counters, table access, channel, statistics
  // --------------------------------------------------------------------------

  logic        rdp_q;
  logic        bc;
  logic [7:0]  thr_v;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] e_abs;                  // |e|, of which |e| >> 8 is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  e_mag;

  assign bc    = ram_we & ~ram_addr[7] & ~s_init;
  always_comb begin
    thr_v = '0;
    for (int l = 0; l < LANES; l++)
      for (int e = 0; e < 3; e++)
        if (tl_q == 2'(l) && te_q == 2'(e)) thr_v = thr_q[8*(3*l + e) +: 8];
  end
  assign e_abs = e_q[17] ? (18'd0 - e_q) : e_q;
  assign e_mag = e_abs[17:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ic_q            <= '0;
      cc_q            <= '0;
      cwa_q           <= '0;
      f_crd_q         <= 1'b0;
      f_cwr_q         <= 1'b0;
      f_thr_q         <= 1'b0;
      f_done_q        <= 1'b0;
      f_pre_q         <= 1'b0;
      crd_q           <= 1'b0;
      tl_q            <= '0;
      te_q            <= '0;
      a_pend_q        <= 1'b0;
      rdp_q           <= 1'b0;
      sts_table_ack   <= 1'b0;
      tbl_valid       <= 1'b0;
      sts_error_valid <= 1'b0;
    end else begin
      if (st_init) ic_q <= ic_q + 8'd1;
      cc_q     <= cc_nx;
      f_crd_q  <= ~cc_nx[0] & (cc_nx <= 9'(CPY_LAST_RD));
      f_cwr_q  <= cc_nx[0] & (cc_nx >= 9'd3) & (cc_nx <= 9'(CPY_LAST_WR));
      f_thr_q  <= (cc_nx >= 9'(THR_FIRST)) & (cc_nx <= 9'(THR_LAST));
      f_done_q <= (cc_nx == 9'(THR_LAST));
      f_pre_q  <= (cc_nx == 9'(CPY_LAST_WR));
      if (!st_start)  cwa_q <= '0;
      else if (s_cwr) cwa_q <= cwa_q + 7'd1;
      crd_q <= s_crd;
      if (!st_start) begin
        tl_q <= '0;
        te_q <= '0;
      end else if (thr_bc) begin
        te_q <= (te_q == 2'd2) ? 2'd0 : te_q + 2'd1;
        if (te_q == 2'd2) tl_q <= tl_q + 2'd1;
      end
      a_pend_q        <= a_pend & ~s_axi;
      rdp_q           <= s_axi & ~cfg_table_write;
      sts_table_ack   <= (s_axi & cfg_table_write) | rdp_q;
      tbl_valid       <= bc | thr_bc;
      sts_error_valid <= lms_on & ph3 & r2_ok;
    end
    if (crd_q) cpy_q <= rd16;
    if (rdp_q) sts_table_rdata <= rd16;
    // Table channel register
    if (thr_bc) begin
      tbl_lane  <= tl_q;
      tbl_table <= TABLE_THRESHOLD;
      tbl_entry <= {2'b00, te_q};
      tbl_value <= thr_v;
    end else begin
      tbl_lane  <= ram_addr[6:5];
      tbl_table <= {1'b0, ram_addr[4]};
      tbl_entry <= ram_addr[3:0];
      tbl_value <= ram_wd[15:8];
    end
    // LMS error statistics
    sts_error_lane <= r2_lane;
    sts_error_mag  <= (e_mag > 10'd255) ? 8'hFF : e_mag[7:0];
  end

`ifndef SYNTHESIS
  // Checks start once the reset has been seen, since a run may begin from
  // any state
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // One user of the port in every cycle
  a_port_onehot: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $onehot0({s_init, s_crd, s_cwr, s_lrd, s_xrd, s_lwr, s_xwr, s_axi}));
  // No table access in the initialization or start-up
  a_axi_when: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    s_axi |-> !st_init && !st_start);
  // An AXI write never lands between the LMS read and write-back of its word
  a_axi_hazard: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (s_axi && cfg_table_write && (ph2 || ph3) && lms_on) |->
      (cfg_table_addr != {1'b0, r2_la}) && (cfg_table_addr != {1'b0, r2_xa}));
`endif

endmodule
