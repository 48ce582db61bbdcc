// ============================================================================
//  mlse_register_file.sv  Register file and core side of the AXI crossing
// ============================================================================

module mlse_register_file
  import mlse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,                  // core reset, active high
  input  logic        scan_en,

  // From the AXI slave (axi_clk registers)
  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_addr,             // byte address [11:2]
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,

  // To the AXI slave (clk registers)
  output logic        core_busy,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_err,

  // To the window former (registers)
  output logic        cfg_enable,
  output logic [15:0] cfg_mu,
  output logic [3:0]  cfg_adapt,
  output logic [3:0]  cfg_gray,             // lane l at bit l
  output logic [95:0] cfg_threshold,
  output logic        cfg_table_req,
  output logic        cfg_table_write,
  output logic [7:0]  cfg_table_addr,
  output logic [15:0] cfg_table_wdata,

  // From the window former (registered here)
  input  logic        sts_table_ack,
  input  logic [15:0] sts_table_rdata,
  input  logic        sts_running,
  input  logic        sts_starting,
  input  logic        sts_draining,
  input  logic        sts_table_ready,

  // Statistics
  output logic        stat_clear,           // register, one-cycle pulse
  output logic        stat_rd_en,           // EXEC of a read of the statistics
  output logic [1:0]  stat_rd_kind,         // 0 none, 1 ERASURES, 2 LMS_ERROR, 3 HISTOGRAM
  output logic [3:0]  stat_rd_index,        // lane, or 4 * lane + value
  input  logic [31:0] stat_rdata            // registered at the EXEC edge
);

  // Word addresses (byte address / 4)
  localparam logic [9:0] W_CTRL       = REG_CTRL[11:2];
  localparam logic [9:0] W_STATUS     = REG_STATUS[11:2];
  localparam logic [9:0] W_ID         = REG_ID[11:2];
  localparam logic [9:0] W_ERASURES   = REG_ERASURES[11:2];
  localparam logic [9:0] W_STAT_CLEAR = REG_STAT_CLEAR[11:2];
  localparam logic [9:0] W_LATENCY    = REG_LATENCY[11:2];
  localparam logic [9:0] W_LANE_CFG   = REG_LANE_CFG[11:2];
  localparam logic [9:0] W_LANE_THR   = REG_LANE_THR[11:2];
  localparam logic [9:0] W_LMS_ERROR  = REG_LMS_ERROR[11:2];
  localparam logic [9:0] W_HISTOGRAM  = REG_HISTOGRAM[11:2];
  localparam logic [9:0] W_TABLE      = REG_TABLE[11:2];

  localparam logic [31:0] LATENCY_VALUE = 32'(LATENCY);

  typedef enum logic [2:0] {
    C_IDLE,
    C_EXEC,
    C_RSP,
    C_TBL,
    C_DONE
  } cstate_t;

  // --------------------------------------------------------------------------
  // Boundary registers of the window former's outputs
  // --------------------------------------------------------------------------

  logic        tbl_ack_q;
  logic [15:0] tbl_rdata_q;
  logic [3:0]  status_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_q <= '0;
    end else begin
      status_q <= {sts_table_ready, sts_draining, sts_starting, sts_running};
    end
  end

  always_ff @(posedge clk) begin
    tbl_ack_q   <= sts_table_ack;
    tbl_rdata_q <= sts_table_rdata;
  end

  // --------------------------------------------------------------------------
  // Request sampling and decode (registered while idle)
  // --------------------------------------------------------------------------

  cstate_t     state_q;
  logic        req_s;

  logic        p_write;
  logic [31:0] p_wdata;
  logic [3:0]  p_wstrb;
  logic [7:0]  p_word;                     // table word, or low address bits

  logic        d_ctrl, d_status, d_id, d_erasures, d_clear, d_latency;
  logic [3:0]  d_lane_cfg, d_lane_thr;     // one-hot by lane
  logic        d_lms, d_hist, d_table;
  logic        d_mapped;

  logic        dec_lane_cfg, dec_lane_thr, dec_lms, dec_hist, dec_table;

  always_comb begin
    dec_lane_cfg = (req_addr[9:2] == W_LANE_CFG[9:2]);
    dec_lane_thr = (req_addr[9:2] == W_LANE_THR[9:2]);
    dec_lms      = (req_addr[9:2] == W_LMS_ERROR[9:2]);
    dec_hist     = (req_addr[9:4] == W_HISTOGRAM[9:4]);
    dec_table    = (req_addr[9:8] == W_TABLE[9:8]);
  end

  // req is sampled without a synchronizer, because axi_clk and clk are timed
  // as one synchronous pair. It is not reset, since the handshake with the
  // slave runs on through a core reset.
  always_ff @(posedge clk) begin
    req_s <= req;
  end

  always_ff @(posedge clk) begin
    if (state_q == C_IDLE) begin
      p_write    <= req_write;
      p_wdata    <= req_wdata;
      p_wstrb    <= req_wstrb;
      p_word     <= req_addr[7:0];

      d_ctrl     <= (req_addr == W_CTRL);
      d_status   <= (req_addr == W_STATUS);
      d_id       <= (req_addr == W_ID);
      d_erasures <= (req_addr == W_ERASURES);
      d_clear    <= (req_addr == W_STAT_CLEAR);
      d_latency  <= (req_addr == W_LATENCY);
      for (int l = 0; l < LANES; l++) begin
        d_lane_cfg[l] <= dec_lane_cfg & (req_addr[1:0] == 2'(l));
        d_lane_thr[l] <= dec_lane_thr & (req_addr[1:0] == 2'(l));
      end
      d_lms      <= dec_lms;
      d_hist     <= dec_hist;
      d_table    <= dec_table;
      d_mapped   <= (req_addr[9:3] == W_CTRL[9:3] && req_addr[2:1] != 2'b11)
                  | dec_lane_cfg | dec_lane_thr | dec_lms | dec_hist | dec_table;
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  cstate_t state_d;
  logic    exec;
  logic    table_ok;                       // table access with valid strobes
  logic    flush;

  assign exec     = (state_q == C_EXEC);
  assign table_ok = d_table & (~p_write | (p_wstrb[1:0] == 2'b11));

  // A core reset completes the handshake of the access that it meets. An
  // EXEC cycle in reset loads nothing, and a table access still waiting for
  // its acknowledge is dropped. Both are answered with the error and data 0.
  // The window former starts no table access in its own reset, a cycle
  // after this one, so its last acknowledge reaches tbl_ack_q in the third
  // cycle of rst, and a table access is dropped only from then on.
  logic [1:0] rst_history;                 // rst one and two cycles before

  always_ff @(posedge clk) begin
    rst_history <= {rst_history[0], rst};
  end

  assign flush = rst & (exec | ((state_q == C_TBL) & ~tbl_ack_q & rst_history[1]));

  always_comb begin
    state_d = state_q;
    unique case (state_q)
      C_IDLE: if (req_s) state_d = C_EXEC;
      C_EXEC: state_d = rst ? C_DONE : table_ok ? C_TBL : C_RSP;
      C_RSP:  state_d = C_DONE;
      C_TBL:  if (tbl_ack_q || (rst && rst_history[1])) state_d = C_DONE;
      C_DONE: if (!req_s) state_d = C_IDLE;
      default: state_d = C_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst && !req_s) begin
      state_q   <= C_IDLE;
      core_busy <= 1'b0;
      core_ack  <= 1'b0;
    end else begin
      state_q   <= state_d;
      core_busy <= (state_d != C_IDLE);
      core_ack  <= (state_d == C_DONE);
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers, clock gated per register
  // --------------------------------------------------------------------------

  logic       wr;
  assign wr = exec & p_write;

  // CTRL
  logic gclk_ctrl;
  mlse_clock_gate u_cg_ctrl (
    .clk         (clk),
    .enable      ((wr & d_ctrl) | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_ctrl)
  );

  always_ff @(posedge gclk_ctrl) begin
    if (rst) begin
      cfg_enable <= 1'b0;
    end else if (p_wstrb[0]) begin
      cfg_enable <= p_wdata[0];
    end
  end

  // LANE_CFG and LANE_THR
  logic [LANES-1:0][3:0]      lane_mu;
  logic [LANES-1:0]           lane_adapt;
  logic [LANES-1:0]           lane_gray;
  logic [LANES-1:0][2:0][7:0] lane_thr;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic            gclk_cfg, gclk_thr;
    logic [3:0]      mu_q;
    logic            adapt_q;
    logic            gray_q;
    logic [2:0][7:0] thr_q;

    mlse_clock_gate u_cg_cfg (
      .clk         (clk),
      .enable      ((wr & d_lane_cfg[l]) | rst),
      .test_enable (scan_en),
      .gated_clk   (gclk_cfg)
    );

    mlse_clock_gate u_cg_thr (
      .clk         (clk),
      .enable      ((wr & d_lane_thr[l]) | rst),
      .test_enable (scan_en),
      .gated_clk   (gclk_thr)
    );

    always_ff @(posedge gclk_cfg) begin
      if (rst) begin
        mu_q    <= DEFAULT_MU;
        adapt_q <= 1'b1;
        gray_q  <= 1'b0;
      end else begin
        if (p_wstrb[0]) mu_q    <= p_wdata[3:0];
        if (p_wstrb[1]) adapt_q <= p_wdata[8];
        if (p_wstrb[1]) gray_q  <= p_wdata[9];
      end
    end

    always_ff @(posedge gclk_thr) begin
      for (int i = 0; i < 3; i++) begin
        if (rst) begin
          thr_q[i] <= DEFAULT_THRESHOLD[i];
        end else if (p_wstrb[i]) begin
          thr_q[i] <= p_wdata[8*i +: 8];
        end
      end
    end

    assign lane_mu[l]    = mu_q;
    assign lane_adapt[l] = adapt_q;
    assign lane_gray[l]  = gray_q;
    assign lane_thr[l]   = thr_q;
  end

  // Lane l at [4l +: 4], bit l, and entry i at [(3l+i)*8 +: 8]
  assign cfg_mu        = lane_mu;
  assign cfg_adapt     = lane_adapt;
  assign cfg_gray      = lane_gray;
  assign cfg_threshold = lane_thr;

  // --------------------------------------------------------------------------
  // Statistics clear and read select
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_clear <= 1'b0;
    end else begin
      stat_clear <= wr & d_clear & p_wstrb[0] & p_wdata[0];
    end
  end

  assign stat_rd_en    = exec & ~p_write;
  assign stat_rd_kind  = d_erasures ? 2'd1 : d_lms ? 2'd2 : d_hist ? 2'd3 : 2'd0;
  assign stat_rd_index = d_hist ? p_word[3:0] : {2'b00, p_word[1:0]};

  // --------------------------------------------------------------------------
  // Table request to the window former
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_table_req <= 1'b0;
    end else begin
      cfg_table_req <= exec & table_ok;
    end
  end

  // Request payload, held until the acknowledge
  always_ff @(posedge clk) begin
    if (exec && table_ok) begin
      cfg_table_write <= p_write;
      cfg_table_addr  <= p_word;
      cfg_table_wdata <= p_wdata[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer of the local registers (registered at the EXEC edge)
  // --------------------------------------------------------------------------

  logic [31:0] local_rdata_q;
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (d_ctrl)     local_rdata |= {31'b0, cfg_enable};
    if (d_status)   local_rdata |= {28'b0, status_q};
    if (d_id)       local_rdata |= ID_VALUE;
    if (d_latency)  local_rdata |= LATENCY_VALUE;
    for (int l = 0; l < LANES; l++) begin
      if (d_lane_cfg[l]) local_rdata |= {22'b0, lane_gray[l], lane_adapt[l], 4'b0, lane_mu[l]};
      if (d_lane_thr[l]) local_rdata |= {8'b0, lane_thr[l][2], lane_thr[l][1], lane_thr[l][0]};
    end
  end

  always_ff @(posedge clk) begin
    if (exec) begin
      local_rdata_q <= local_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Response (held while core_ack is high)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (flush) begin
      core_rdata <= '0;
      core_err   <= 1'b1;
    end else if (state_q == C_RSP) begin
      core_rdata <= p_write ? '0 : (local_rdata_q | stat_rdata);
      core_err   <= ~d_mapped | d_table;       // a table access here had partial strobes
    end else if (state_q == C_TBL && tbl_ack_q) begin
      core_rdata <= p_write ? '0 : {16'b0, tbl_rdata_q};
      core_err   <= 1'b0;
    end
  end

endmodule
