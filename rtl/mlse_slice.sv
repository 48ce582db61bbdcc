// ============================================================================
//  mlse_slice.sv  Top level of the crosstalk-aware MLSE detector slice
// ============================================================================

module mlse_slice
  import mlse_pkg::*;
(
  // Core
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [IN_BITS-1:0]     in_data,
  output logic                   out_valid,
  output logic [OUT_BITS-1:0]    out_data,

  // AXI4-Lite
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic [11:0]            s_axi_awaddr,
  input  logic [2:0]             s_axi_awprot,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic [2:0]             s_axi_arprot,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int WINDOW_SCAN = GROUPS * GROUP_CHAINS;          // 32
  localparam int TOP_SCAN    = WINDOW_SCAN + WINDOW_CHAINS;    // 40

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic       rst_window_n;
  logic [3:0] rst_group_n;
  logic       rst_regs, rst_stats, rst_merge, rst_axi;

  mlse_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_window_n (rst_window_n),
    .rst_group_n  (rst_group_n),
    .rst_regs     (rst_regs),
    .rst_stats    (rst_stats),
    .rst_merge    (rst_merge),
    .rst_axi      (rst_axi)
  );

  // --------------------------------------------------------------------------
  // AXI4-Lite slave
  // --------------------------------------------------------------------------

  logic        req, req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        core_busy, core_ack, core_err;
  logic [31:0] core_rdata;

  mlse_axi_slave u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .core_rst      (rst_axi),
    .core_busy     (core_busy),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_err      (core_err)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic        cfg_enable;
  logic [15:0] cfg_mu;
  logic [3:0]  cfg_adapt;
  logic [3:0]  cfg_gray;
  logic [95:0] cfg_threshold;
  logic        cfg_table_req, cfg_table_write;
  logic [7:0]  cfg_table_addr;
  logic [15:0] cfg_table_wdata;

  logic        sts_table_ack;
  logic [15:0] sts_table_rdata;
  logic        sts_running, sts_starting, sts_draining, sts_table_ready;
  logic        sts_erasure, sts_error_valid;
  logic [1:0]  sts_error_lane;
  logic [7:0]  sts_error_mag;

  logic        stat_clear, stat_rd_en;
  logic [1:0]  stat_rd_kind;
  logic [3:0]  stat_rd_index;
  logic [31:0] stat_rdata;

  mlse_register_file u_regs (
    .clk             (clk),
    .rst             (rst_regs),
    .scan_en         (scan_en),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .core_busy       (core_busy),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_err        (core_err),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_adapt       (cfg_adapt),
    .cfg_gray        (cfg_gray),
    .cfg_threshold   (cfg_threshold),
    .cfg_table_req   (cfg_table_req),
    .cfg_table_write (cfg_table_write),
    .cfg_table_addr  (cfg_table_addr),
    .cfg_table_wdata (cfg_table_wdata),
    .sts_table_ack   (sts_table_ack),
    .sts_table_rdata (sts_table_rdata),
    .sts_running     (sts_running),
    .sts_starting    (sts_starting),
    .sts_draining    (sts_draining),
    .sts_table_ready (sts_table_ready),
    .stat_clear      (stat_clear),
    .stat_rd_en      (stat_rd_en),
    .stat_rd_kind    (stat_rd_kind),
    .stat_rd_index   (stat_rd_index),
    .stat_rdata      (stat_rdata)
  );

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  mlse_statistics u_stats (
    .clk             (clk),
    .rst             (rst_stats),
    .scan_en         (scan_en),
    .clear           (stat_clear),
    .sts_erasure     (sts_erasure),
    .sts_error_valid (sts_error_valid),
    .sts_error_lane  (sts_error_lane),
    .sts_error_mag   (sts_error_mag),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .rd_en           (stat_rd_en),
    .rd_kind         (stat_rd_kind),
    .rd_index        (stat_rd_index),
    .rd_data         (stat_rdata)
  );

  // --------------------------------------------------------------------------
  // Window former
  // --------------------------------------------------------------------------

  // The sample and table channels run between the partitions without a top
  // register, and the west pins go straight to u_window.
  logic [GROUPS-1:0]           smp_start;
  logic [GROUPS*WORD_BITS-1:0] smp_data;
  logic                        tbl_valid;
  logic [1:0]                  tbl_lane;
  logic [1:0]                  tbl_table;
  logic [3:0]                  tbl_entry;
  logic [7:0]                  tbl_value;

  mlse_window u_window (
    .clk             (clk),
    .rst_n           (rst_window_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .smp_start       (smp_start),
    .smp_data        (smp_data),
    .tbl_valid       (tbl_valid),
    .tbl_lane        (tbl_lane),
    .tbl_table       (tbl_table),
    .tbl_entry       (tbl_entry),
    .tbl_value       (tbl_value),
    .cfg_enable      (cfg_enable),
    .cfg_mu          (cfg_mu),
    .cfg_adapt       (cfg_adapt),
    .cfg_threshold   (cfg_threshold),
    .cfg_table_req   (cfg_table_req),
    .cfg_table_write (cfg_table_write),
    .cfg_table_addr  (cfg_table_addr),
    .cfg_table_wdata (cfg_table_wdata),
    .sts_table_ack   (sts_table_ack),
    .sts_table_rdata (sts_table_rdata),
    .sts_running     (sts_running),
    .sts_starting    (sts_starting),
    .sts_draining    (sts_draining),
    .sts_table_ready (sts_table_ready),
    .sts_erasure     (sts_erasure),
    .sts_error_valid (sts_error_valid),
    .sts_error_lane  (sts_error_lane),
    .sts_error_mag   (sts_error_mag),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[WINDOW_SCAN +: WINDOW_CHAINS]),
    .scan_out        (scan_out[WINDOW_SCAN +: WINDOW_CHAINS])
  );

  // --------------------------------------------------------------------------
  // Groups
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0]          dec_valid;
  logic [GROUPS*OUT_BITS-1:0] dec_data;

  mlse_group u_group0 (
    .clk       (clk),
    .rst_n     (rst_group_n[0]),
    .cfg_group (2'd0),
    .smp_start (smp_start[0]),
    .smp_data  (smp_data[0*WORD_BITS +: WORD_BITS]),
    .tbl_valid (tbl_valid),
    .tbl_lane  (tbl_lane),
    .tbl_table (tbl_table),
    .tbl_entry (tbl_entry),
    .tbl_value (tbl_value),
    .dec_valid (dec_valid[0]),
    .dec_data  (dec_data[0*OUT_BITS +: OUT_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[0*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out  (scan_out[0*GROUP_CHAINS +: GROUP_CHAINS])
  );

  mlse_group u_group1 (
    .clk       (clk),
    .rst_n     (rst_group_n[1]),
    .cfg_group (2'd1),
    .smp_start (smp_start[1]),
    .smp_data  (smp_data[1*WORD_BITS +: WORD_BITS]),
    .tbl_valid (tbl_valid),
    .tbl_lane  (tbl_lane),
    .tbl_table (tbl_table),
    .tbl_entry (tbl_entry),
    .tbl_value (tbl_value),
    .dec_valid (dec_valid[1]),
    .dec_data  (dec_data[1*OUT_BITS +: OUT_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out  (scan_out[1*GROUP_CHAINS +: GROUP_CHAINS])
  );

  mlse_group u_group2 (
    .clk       (clk),
    .rst_n     (rst_group_n[2]),
    .cfg_group (2'd2),
    .smp_start (smp_start[2]),
    .smp_data  (smp_data[2*WORD_BITS +: WORD_BITS]),
    .tbl_valid (tbl_valid),
    .tbl_lane  (tbl_lane),
    .tbl_table (tbl_table),
    .tbl_entry (tbl_entry),
    .tbl_value (tbl_value),
    .dec_valid (dec_valid[2]),
    .dec_data  (dec_data[2*OUT_BITS +: OUT_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out  (scan_out[2*GROUP_CHAINS +: GROUP_CHAINS])
  );

  mlse_group u_group3 (
    .clk       (clk),
    .rst_n     (rst_group_n[3]),
    .cfg_group (2'd3),
    .smp_start (smp_start[3]),
    .smp_data  (smp_data[3*WORD_BITS +: WORD_BITS]),
    .tbl_valid (tbl_valid),
    .tbl_lane  (tbl_lane),
    .tbl_table (tbl_table),
    .tbl_entry (tbl_entry),
    .tbl_value (tbl_value),
    .dec_valid (dec_valid[3]),
    .dec_data  (dec_data[3*OUT_BITS +: OUT_BITS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out  (scan_out[3*GROUP_CHAINS +: GROUP_CHAINS])
  );

  // --------------------------------------------------------------------------
  // Decision merge and east output register
  // --------------------------------------------------------------------------

  mlse_merge u_merge (
    .clk       (clk),
    .rst       (rst_merge),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .gray      (cfg_gray),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // --------------------------------------------------------------------------
  // Top scan chains
  // --------------------------------------------------------------------------

  // Tied low until the scan chains are stitched after the floorplan
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[TOP_SCAN +: TOP_CHAINS];

endmodule
