// ============================================================================
//  mlse_group.sv  Group partition with two window slots
// ============================================================================

module mlse_group
  import mlse_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [1:0]                       cfg_group,

  // Sample channel
  input  logic                             smp_start,
  input  logic [TRELLISES*SAMPLE_BITS-1:0] smp_data,

  // Table channel
  input  logic                             tbl_valid,
  input  logic [1:0]                       tbl_lane,
  input  logic [1:0]                       tbl_table,
  input  logic [3:0]                       tbl_entry,
  input  logic [7:0]                       tbl_value,

  // Decision channel
  output logic                             dec_valid,
  output logic [OUT_BITS-1:0]              dec_data,

  // Test
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [GROUP_CHAINS-1:0]          scan_in,
  output logic [GROUP_CHAINS-1:0]          scan_out
);

  if (SLOTS != 2) begin : g_slots_check
    $error("mlse_group is written for SLOTS = 2");
  end

  // Stages after S + j, the cycle in which symbol j is in the input register
  localparam int ACS_STAGE   = 3;            // add-compare-select
  localparam int WR_STAGE    = 4;            // survivor write

  // Read-out counter base. The traceback hands over in T0 + 120, where
  // T0 = S + WR_STAGE + 127, and beat 0 is read in S + 261 - 2g.
  localparam int RO_LOAD     = 3 + WR_STAGE;

  // --------------------------------------------------------------------------
  //  Boundary registers
  // --------------------------------------------------------------------------

  logic                              reset;   // synchronous, active high
  logic [1:0]                        group_q;
  logic                              start_q;
  logic [TRELLISES*SAMPLE_BITS-1:0]  data_q;
  logic                              tbl_valid_q;
  logic [1:0]                        tbl_lane_q;
  logic [1:0]                        tbl_table_q;
  logic [3:0]                        tbl_entry_q;
  logic [7:0]                        tbl_value_q;

  // rst_n is registered like every other port and delays the reset by a
  // cycle. This is harmless because no pair starts within hundreds of cycles
  // of a reset.
  always_ff @(posedge clk) begin
    reset       <= !rst_n;
    group_q     <= cfg_group;
    start_q     <= smp_start;
    data_q      <= smp_data;
    tbl_valid_q <= tbl_valid;
    tbl_lane_q  <= tbl_lane;
    tbl_table_q <= tbl_table;
    tbl_entry_q <= tbl_entry;
    tbl_value_q <= tbl_value;
  end

  // Tied low until the scan chains are stitched after the floorplan
  assign scan_out = '0;

  logic unused_ok;
  assign unused_ok = &{1'b0, test_mode, scan_in};

  // --------------------------------------------------------------------------
  //  Forward-pass control
  // --------------------------------------------------------------------------

  // The pair schedule follows smp_start alone and holds after an idle gap
  // too.

  // Stage 0: symbol j0 of the pair is in the input register
  logic       f_busy;       // symbols 1 to 127
  logic [6:0] f_cnt;
  logic       f_bank;       // survivor and reorder bank of the latest pair

  logic       act0;
  logic [6:0] j0;
  logic       bank0;

  assign act0  = start_q || f_busy;
  assign j0    = start_q ? 7'd0 : f_cnt;
  assign bank0 = start_q ? !f_bank : f_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      f_busy <= 1'b0;
      f_cnt  <= '0;
      f_bank <= 1'b0;
    end else begin
      f_bank <= bank0;
      if (start_q) begin
        f_busy <= 1'b1;
        f_cnt  <= 7'd1;
      end else if (f_busy) begin
        f_cnt <= f_cnt + 7'd1;
        if (f_cnt == 7'd127) f_busy <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // Checks start once the reset has been seen, since a run may begin from
  // any state
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) reset_seen <= 1'b1;
  end

  // Pairs start at least 128 cycles apart
  a_pair_spacing: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    start_q |-> !f_busy)
    else $error("group: pair start less than 128 cycles after the previous one");
`endif

  // Stages 1 to WR_STAGE
  logic       act_q  [1:WR_STAGE];
  logic [6:0] j_q    [1:WR_STAGE];
  logic       bank_q [1:WR_STAGE];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 1; k <= WR_STAGE; k++) act_q[k] <= 1'b0;
    end else begin
      act_q[1] <= act0;
      for (int k = 2; k <= WR_STAGE; k++) act_q[k] <= act_q[k-1];
    end
    j_q[1]    <= j0;
    bank_q[1] <= bank0;
    for (int k = 2; k <= WR_STAGE; k++) begin
      j_q[k]    <= j_q[k-1];
      bank_q[k] <= bank_q[k-1];
    end
  end

  // First symbol of a window, one stage before the ACS
  logic first_pre;
  assign first_pre = act_q[ACS_STAGE-1] && (j_q[ACS_STAGE-1] == 7'd0);

  // --------------------------------------------------------------------------
  //  Beat erasures: beat b of slot s covers window symbols 12 + 6b to 17 + 6b
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]               era0;
  logic [2*WINDOW_BEATS-1:0]      beat_coll;     // beat m = 16s + b not erased
  logic [2*WINDOW_BEATS-1:0]      beat_valid;    // of the latest completed pair

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      era0[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (data_q[(4*s + l)*SAMPLE_BITS +: SAMPLE_BITS] == ERASURE) era0[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (act0) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int b = 0; b < WINDOW_BEATS; b++) begin
          if (j0 == 7'd0) begin
            beat_coll[WINDOW_BEATS*s + b] <= 1'b1;
          end else if ((j0 >= 7'(WARMUP_SYMBOLS + BEAT_SAMPLES*b))
                    && (j0 <  7'(WARMUP_SYMBOLS + BEAT_SAMPLES*(b+1)))
                    && era0[s]) begin
            beat_coll[WINDOW_BEATS*s + b] <= 1'b0;
          end
        end
      end
      if (j0 == 7'd127) beat_valid <= beat_coll;
    end
  end

  // --------------------------------------------------------------------------
  //  Tables
  // --------------------------------------------------------------------------

  logic [LANES-1:0][16*8-1:0] lvl_rd;
  logic [LANES-1:0][16*8-1:0] xtalk;
  logic [LANES-1:0][3*8-1:0]  thresh;

  mlse_group_tables u_tables (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .wr_valid (tbl_valid_q),
    .wr_lane  (tbl_lane_q),
    .wr_table (tbl_table_q),
    .wr_entry (tbl_entry_q),
    .wr_value (tbl_value_q),
    .lvl_rd   (lvl_rd),
    .xtalk    (xtalk),
    .thresh   (thresh)
  );

  // --------------------------------------------------------------------------
  //  Trellises: t = 4s + l
  // --------------------------------------------------------------------------

  logic [1:0]                     d1 [TRELLISES];
  logic [TRELLISES*4*PM_BITS-1:0] pm_all;
  logic [63:0]                    surv_word;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam int T = LANES*s + l;
      logic [1:0] a1, b1;
      if (l == 0) begin : g_left_edge
        assign a1 = 2'd0;
      end else begin : g_left
        assign a1 = d1[T-1];
      end
      if (l == LANES-1) begin : g_right_edge
        assign b1 = 2'd0;
      end else begin : g_right
        assign b1 = d1[T+1];
      end

      mlse_trellis u_trellis (
        .clk       (clk),
        .x0        (data_q[T*SAMPLE_BITS +: SAMPLE_BITS]),
        .thr       (thresh[l]),
        .d1        (d1[T]),
        .a1        (a1),
        .b1        (b1),
        .xtab      (xtalk[l]),
        .lvl_rd    (lvl_rd[l]),
        .first2    (first_pre),
        .pm        (pm_all[4*PM_BITS*T +: 4*PM_BITS]),
        .surv      (surv_word[8*T +: 8])
      );
    end
  end

  // --------------------------------------------------------------------------
  //  Survivor store
  // --------------------------------------------------------------------------

  logic        sv_rd_en, sv_rd_bank;
  logic [6:0]  sv_rd_addr;
  logic [63:0] sv_rd_data;

  mlse_survivor_store u_survivors (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .wr_en    (act_q[WR_STAGE]),
    .wr_bank  (bank_q[WR_STAGE]),
    .wr_addr  (j_q[WR_STAGE]),
    .wr_data  (surv_word),
    .rd_en    (sv_rd_en),
    .rd_bank  (sv_rd_bank),
    .rd_addr  (sv_rd_addr),
    .rd_data  (sv_rd_data)
  );

  // --------------------------------------------------------------------------
  //  Traceback: T0 is the write cycle of survivor word 127
  // --------------------------------------------------------------------------

  logic        tb_start;
  logic        ro_wr_en;
  logic [5:0]  ro_wr_addr;
  logic [63:0] ro_wr_data;
  logic        tb_done, tb_done_bank;

  assign tb_start = act_q[WR_STAGE] && (j_q[WR_STAGE] == 7'd127);

  mlse_traceback u_traceback (
    .clk        (clk),
    .reset      (reset),
    .start      (tb_start),
    .bank       (bank_q[WR_STAGE]),
    .pm         (pm_all),
    .sv_rd_en   (sv_rd_en),
    .sv_rd_bank (sv_rd_bank),
    .sv_rd_addr (sv_rd_addr),
    .sv_rd_data (sv_rd_data),
    .ro_wr_en   (ro_wr_en),
    .ro_wr_addr (ro_wr_addr),
    .ro_wr_data (ro_wr_data),
    .done       (tb_done),
    .done_bank  (tb_done_bank)
  );

  // --------------------------------------------------------------------------
  //  Reorder, gearbox and decision register
  // --------------------------------------------------------------------------

  mlse_reorder #(
    .LOAD_BASE (RO_LOAD)
  ) u_reorder (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .group      (group_q),
    .wr_en      (ro_wr_en),
    .wr_addr    (ro_wr_addr),
    .wr_data    (ro_wr_data),
    .start      (tb_done),
    .bank       (tb_done_bank),
    .beat_valid (beat_valid),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data)
  );

endmodule
