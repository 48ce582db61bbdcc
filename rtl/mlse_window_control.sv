// ============================================================================
//  mlse_window_control.sv  Start-up, time base, drain and pair schedule
// ============================================================================

module mlse_window_control
  import mlse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,        // synchronous, registered
  input  logic               en,           // CTRL.ENABLE, registered
  input  logic               init_done,    // last table initialization write
  input  logic               start_done,   // last cycle of the start-up
  // State
  output logic               st_init,
  output logic               st_idle,
  output logic               st_start,
  output logic               tb_act,       // RUN or DRAIN: a time-base cycle
  output logic               tb_start,     // first time-base cycle (n = 0)
  output logic               accept,       // the beat on in_data is accepted
  output logic [11:0]        tb_n,
  output logic [7:0]         tb_ph,        // one-hot tb_n mod 8
  output logic               tb_ge16,
  // Window buffer read schedule (registered)
  output logic               ren,
  output logic [6:0]         raddr,
  output logic [7:0]         rd_w0,
  // Reader loads (registered), read data valid in that cycle
  output logic [GROUPS-1:0]  load,
  // Sample channel start (output register)
  output logic [GROUPS-1:0]  smp_start,
  // Status (output registers)
  output logic               sts_running,
  output logic               sts_starting,
  output logic               sts_draining,
  output logic               sts_table_ready
);

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  logic        st_run;
  logic        st_drain;
  logic        ready_q;
  logic [8:0]  dcnt_q;                 // drain cycles left
  logic        n_init, n_idle, n_start, n_run, n_drain, n_ready;
  logic [11:0] n_tb;

  always_comb begin
    n_init  = st_init;
    n_idle  = st_idle;
    n_start = st_start;
    n_run   = st_run;
    n_drain = st_drain;
    n_ready = ready_q;
    if (st_init && init_done) begin
      n_init  = 1'b0;
      n_idle  = 1'b1;
      n_ready = 1'b1;
    end
    if (st_idle && en) begin
      n_idle  = 1'b0;
      n_start = 1'b1;
    end
    if (st_start && start_done) begin
      n_start = 1'b0;
      n_run   = en;
      n_idle  = ~en;
    end
    if (st_run && !en) begin
      n_run   = 1'b0;
      n_drain = 1'b1;
    end
    if (st_drain && dcnt_q == 9'd1) begin
      n_drain = 1'b0;
      n_idle  = 1'b1;
    end
    if (n_run && !st_run) n_tb = '0;
    else if (tb_act)      n_tb = tb_n + 12'd1;
    else                  n_tb = tb_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_init         <= 1'b1;
      st_idle         <= 1'b0;
      st_start        <= 1'b0;
      st_run          <= 1'b0;
      st_drain        <= 1'b0;
      ready_q         <= 1'b0;
      dcnt_q          <= '0;
      tb_n            <= '0;
      tb_ph           <= 8'd1;
      tb_start        <= 1'b0;
      tb_ge16         <= 1'b0;
      sts_running     <= 1'b0;
      sts_starting    <= 1'b0;
      sts_draining    <= 1'b0;
      sts_table_ready <= 1'b0;
    end else begin
      st_init         <= n_init;
      st_idle         <= n_idle;
      st_start        <= n_start;
      st_run          <= n_run;
      st_drain        <= n_drain;
      ready_q         <= n_ready;
      sts_running     <= n_run;
      sts_starting    <= n_start;
      sts_draining    <= n_drain;
      sts_table_ready <= n_ready;
      // Drain: 319 more time-base cycles after the first drain cycle
      if (st_run && !en)  dcnt_q <= 9'(DRAIN_CYCLES - 1);
      else if (st_drain)  dcnt_q <= dcnt_q - 9'd1;
      // Time base
      tb_start <= n_run & ~st_run;
      tb_n     <= n_tb;
      tb_ph    <= 8'd1 << n_tb[2:0];
      if (!tb_act)                  tb_ge16 <= 1'b0;
      else if (tb_n[3:0] == 4'd15)  tb_ge16 <= 1'b1;
    end
  end

  // A RUN cycle with ENABLE low is already the first drain cycle, and its
  // beat is not accepted.
  assign tb_act = st_run | st_drain;
  assign accept = st_run & en;

  // --------------------------------------------------------------------------
  // Pair schedule
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0] flag_q;    // beat 128 k + 32 g accepted
  logic [GROUPS-1:0] act_q;     // pair of group g in progress
  logic [GROUPS-1:0] fetch;     // group g fetches in the next cycle
  logic [GROUPS-1:0] first;     // ... its word 0
  logic [11:0]       x   [GROUPS];
  logic [6:0]        ra_d;
  logic [7:0]        w0_d;

  always_comb begin
    ra_d = '0;
    w0_d = '0;
    for (int g = 0; g < GROUPS; g++) begin
      // x = 128 k + 8 i in the cycle before fetch i, which reads in S - 3 + 8 i
      x[g]     = tb_n - 12'(34 * g + PAIR_OFFSET - 4);
      first[g] = (x[g][6:3] == 4'd0);
      fetch[g] = tb_act && (x[g][2:0] == 3'd0) && (first[g] ? flag_q[g] : act_q[g]);
      if (fetch[g]) begin
        ra_d = {x[g][7], 2'(g), x[g][6:3]};
        w0_d = {x[g][11:7], 2'(g), 1'b0};
      end
    end
  end

  logic [GROUPS-1:0] fg_q;      // fetch in this cycle
  logic [GROUPS-1:0] ff_q;      // ... of word 0
  logic [GROUPS-1:0] lf_q;      // load of word 0

  always_ff @(posedge clk) begin
    raddr <= ra_d;
    rd_w0 <= w0_d;
    if (!rst_n) begin
      flag_q    <= '0;
      act_q     <= '0;
      ren       <= 1'b0;
      fg_q      <= '0;
      ff_q      <= '0;
      load      <= '0;
      lf_q      <= '0;
      smp_start <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (!tb_act)
          flag_q[g] <= 1'b0;
        else if (tb_n[6:0] == 7'(32 * g))
          flag_q[g] <= accept;
        if (!tb_act)
          act_q[g] <= 1'b0;
        else if (x[g][2:0] == 3'd0 && first[g])
          act_q[g] <= flag_q[g];
      end
      ren       <= |fetch;
      fg_q      <= fetch;
      ff_q      <= fetch & first;
      load      <= fg_q;
      lf_q      <= ff_q;
      smp_start <= lf_q;
    end
  end

`ifndef SYNTHESIS
  // Checks start once the reset has been seen, since a run may begin from
  // any state
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // A read port serves at most one fetch in a cycle
  a_one_fetch: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $onehot0(fetch));
  // Exactly one state
  a_onehot_state: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $onehot({st_init, st_idle, st_start, st_run, st_drain}));
  // Readers load only in the time base
  a_load_tb: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    ren |-> tb_act);
`endif

endmodule
