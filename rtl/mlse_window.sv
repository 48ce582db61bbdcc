// ============================================================================
//  mlse_window.sv  Window former partition
// ============================================================================

module mlse_window
  import mlse_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  // West input
  input  logic                                    in_valid,
  input  logic [IN_BITS-1:0]                      in_data,
  // Sample channels to the groups
  output logic [GROUPS-1:0]                       smp_start,
  output logic [GROUPS*TRELLISES*SAMPLE_BITS-1:0] smp_data,
  // Table channel to the groups
  output logic                                    tbl_valid,
  output logic [1:0]                              tbl_lane,
  output logic [1:0]                              tbl_table,
  output logic [3:0]                              tbl_entry,
  output logic [7:0]                              tbl_value,
  // Configuration from the top
  input  logic                                    cfg_enable,
  input  logic [4*LANES-1:0]                      cfg_mu,
  input  logic [LANES-1:0]                        cfg_adapt,
  input  logic [24*LANES-1:0]                     cfg_threshold,
  input  logic                                    cfg_table_req,
  input  logic                                    cfg_table_write,
  input  logic [7:0]                              cfg_table_addr,
  input  logic [15:0]                             cfg_table_wdata,
  // Status to the top
  output logic                                    sts_table_ack,
  output logic [15:0]                             sts_table_rdata,
  output logic                                    sts_running,
  output logic                                    sts_starting,
  output logic                                    sts_draining,
  output logic                                    sts_table_ready,
  output logic                                    sts_erasure,
  output logic                                    sts_error_valid,
  output logic [1:0]                              sts_error_lane,
  output logic [7:0]                              sts_error_mag,
  // Test
  input  logic                                    scan_en,
  input  logic                                    test_mode,
  input  logic [WINDOW_CHAINS-1:0]                scan_in,
  output logic [WINDOW_CHAINS-1:0]                scan_out
);

  if (SLOTS != 2) begin : g_slots_check
    $error("mlse_window is written for SLOTS = 2");
  end

  // Tied low until the scan chains are stitched after the floorplan
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);

  // --------------------------------------------------------------------------
  // Reset and configuration input registers
  // --------------------------------------------------------------------------

  logic                rst_q;
  logic                en_q;
  logic [4*LANES-1:0]  mu_q;
  logic [LANES-1:0]    adapt_q;
  logic [24*LANES-1:0] thr_q;
  logic                req_q;
  logic                wr_q;
  logic [7:0]          addr_q;
  logic [15:0]         wdata_q;

  always_ff @(posedge clk) begin
    rst_q   <= rst_n;
    mu_q    <= cfg_mu;
    adapt_q <= cfg_adapt;
    thr_q   <= cfg_threshold;
    wr_q    <= cfg_table_write;
    addr_q  <= cfg_table_addr;
    wdata_q <= cfg_table_wdata;
    en_q    <= cfg_enable;
    req_q   <= cfg_table_req;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic              st_init, st_idle, st_start;
  logic              tb_act, tb_start, accept, tb_ge16;
  logic [11:0]       tb_n;
  logic [7:0]        tb_ph;
  logic              init_done, start_done;
  logic              ren;
  logic [6:0]        raddr;
  logic [7:0]        rd_w0;
  logic [GROUPS-1:0] load;

  mlse_window_control u_control (
    .clk             (clk),
    .rst_n           (rst_q),
    .en              (en_q),
    .init_done       (init_done),
    .start_done      (start_done),
    .st_init         (st_init),
    .st_idle         (st_idle),
    .st_start        (st_start),
    .tb_act          (tb_act),
    .tb_start        (tb_start),
    .accept          (accept),
    .tb_n            (tb_n),
    .tb_ph           (tb_ph),
    .tb_ge16         (tb_ge16),
    .ren             (ren),
    .raddr           (raddr),
    .rd_w0           (rd_w0),
    .load            (load),
    .smp_start       (smp_start),
    .sts_running     (sts_running),
    .sts_starting    (sts_starting),
    .sts_draining    (sts_draining),
    .sts_table_ready (sts_table_ready)
  );

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------

  logic [IN_BITS-1:0]         beat_smp;
  logic                       beat_tb, beat_ok;
  logic                       beat_fb;
  logic [LANES-1:0]           beat_fl;
  logic [LANES*WORD_BITS-1:0] word_data;
  logic [SLOTS-1:0]           word_wen;
  logic [SLOTS*7-1:0]         word_waddr;
  logic [7:0]                 word_w;

  mlse_input_stage u_input (
    .clk         (clk),
    .rst_n       (rst_q),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .accept      (accept),
    .tb_act      (tb_act),
    .tb_n        (tb_n),
    .tb_ge16     (tb_ge16),
    .beat_smp    (beat_smp),
    .beat_tb     (beat_tb),
    .beat_ok     (beat_ok),
    .beat_fb     (beat_fb),
    .beat_fl     (beat_fl),
    .word_data   (word_data),
    .word_wen    (word_wen),
    .word_waddr  (word_waddr),
    .word_w      (word_w),
    .sts_erasure (sts_erasure)
  );

  // --------------------------------------------------------------------------
  // Window buffer
  // --------------------------------------------------------------------------

  logic [LANES*SLOTS*WORD_BITS-1:0] rdata;

  mlse_window_buffer u_buffer (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .tb_start   (tb_start),
    .word_data  (word_data),
    .word_wen   (word_wen),
    .word_waddr (word_waddr),
    .word_w     (word_w),
    .ren        (ren),
    .raddr      (raddr),
    .rd_w0      (rd_w0),
    .rdata      (rdata)
  );

  // --------------------------------------------------------------------------
  // Readers: group g, slot s, lane l from bank s of lane l
  // --------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        mlse_reader u_reader (
          .clk   (clk),
          .load  (load[g]),
          .rdata (rdata[(SLOTS*l + s)*WORD_BITS +: WORD_BITS]),
          .smp   (smp_data[TRELLISES*SAMPLE_BITS*g + (LANES*s + l)*SAMPLE_BITS +: SAMPLE_BITS])
        );
      end
    end
  end

  // --------------------------------------------------------------------------
  // LMS estimator and table port
  // --------------------------------------------------------------------------

  mlse_lms u_lms (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .st_init         (st_init),
    .st_idle         (st_idle),
    .st_start        (st_start),
    .tb_act          (tb_act),
    .tb_ph           (tb_ph),
    .init_done       (init_done),
    .start_done      (start_done),
    .beat_smp        (beat_smp),
    .beat_tb         (beat_tb),
    .beat_ok         (beat_ok),
    .beat_fb         (beat_fb),
    .beat_fl         (beat_fl),
    .cfg_mu          (mu_q),
    .cfg_adapt       (adapt_q),
    .cfg_threshold   (thr_q),
    .cfg_table_req   (req_q),
    .cfg_table_write (wr_q),
    .cfg_table_addr  (addr_q),
    .cfg_table_wdata (wdata_q),
    .sts_table_ack   (sts_table_ack),
    .sts_table_rdata (sts_table_rdata),
    .sts_error_valid (sts_error_valid),
    .sts_error_lane  (sts_error_lane),
    .sts_error_mag   (sts_error_mag),
    .tbl_valid       (tbl_valid),
    .tbl_lane        (tbl_lane),
    .tbl_table       (tbl_table),
    .tbl_entry       (tbl_entry),
    .tbl_value       (tbl_value)
  );

endmodule
