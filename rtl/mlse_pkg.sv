// ============================================================================
//  mlse_pkg.sv  Sizes, codes and register map of the slice
// ============================================================================

package mlse_pkg;

  // Sizing
  localparam int SLOTS          = 2;
  localparam int LANES          = 4;
  localparam int GROUPS         = 4;
  localparam int TRELLISES      = SLOTS * LANES;
  localparam int STATES         = 4;

  // Stream format
  localparam int SAMPLE_BITS    = 8;
  localparam int BEAT_SAMPLES   = 6;
  localparam int WORD_SAMPLES   = 8;
  localparam int IN_BITS        = LANES * BEAT_SAMPLES * SAMPLE_BITS;
  localparam int OUT_BITS       = LANES * BEAT_SAMPLES * 2;
  localparam int WORD_BITS      = WORD_SAMPLES * SAMPLE_BITS;
  localparam logic signed [7:0] ERASURE = -8'sd128;

  // Window arithmetic
  localparam int WINDOW_SYMBOLS = 128;
  localparam int WINDOW_STEP    = 96;
  localparam int WARMUP_SYMBOLS = 12;
  localparam int KEPT_SYMBOLS   = 96;
  localparam int WINDOW_WORDS   = WINDOW_SYMBOLS / WORD_SAMPLES;
  localparam int WINDOW_BEATS   = WINDOW_STEP / BEAT_SAMPLES;
  localparam int PAIR_PERIOD    = WINDOW_BEATS * SLOTS * GROUPS;

  // Fixed schedule, in time-base cycles
  localparam int LATENCY        = 290;
  localparam int PAIR_OFFSET    = 26;
  localparam int GROUP_STAGGER  = 2;
  localparam int FRAME_OFFSET   = 4;
  localparam int TABLE_DELAY    = 3;
  localparam int DRAIN_CYCLES   = 320;

  // Trellis arithmetic
  localparam int BM_BITS        = 8;
  localparam int PM_BITS        = 10;

  // Table channel codes
  localparam logic [1:0] TABLE_LEVEL     = 2'd0;
  localparam logic [1:0] TABLE_CROSSTALK = 2'd1;
  localparam logic [1:0] TABLE_THRESHOLD = 2'd2;

  // Default table
  localparam logic signed [7:0] DEFAULT_LEVEL [4] = '{-8'sd96, -8'sd32, 8'sd32, 8'sd96};
  localparam logic signed [7:0] DEFAULT_THRESHOLD [3] = '{-8'sd64, 8'sd0, 8'sd64};
  localparam logic [3:0] DEFAULT_MU = 4'd6;

  // Scan chains per level
  localparam int GROUP_CHAINS   = 8;
  localparam int WINDOW_CHAINS  = 8;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int TOP_AXI_CHAINS = 1;
  localparam int TOP_CHAINS     = TOP_CLK_CHAINS + TOP_AXI_CHAINS;
  localparam int SCAN_CHAINS    = GROUPS * GROUP_CHAINS + WINDOW_CHAINS + TOP_CHAINS;

  // Register map (byte addresses)
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_ID          = 12'h008;
  localparam logic [11:0] REG_ERASURES    = 12'h00C;
  localparam logic [11:0] REG_STAT_CLEAR  = 12'h010;
  localparam logic [11:0] REG_LATENCY     = 12'h014;
  localparam logic [11:0] REG_LANE_CFG    = 12'h020;
  localparam logic [11:0] REG_LANE_THR    = 12'h030;
  localparam logic [11:0] REG_LMS_ERROR   = 12'h040;
  localparam logic [11:0] REG_HISTOGRAM   = 12'h100;
  localparam logic [11:0] REG_TABLE       = 12'h400;
  localparam logic [31:0] ID_VALUE        = 32'h4D4C_0104;

endpackage
