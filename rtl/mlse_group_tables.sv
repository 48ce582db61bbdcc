// ============================================================================
//  mlse_group_tables.sv  Table register set of a group
// ============================================================================

module mlse_group_tables
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,     // synchronous, active high
  input  logic                       scan_en,

  // Table channel, registered at the group boundary
  input  logic                       wr_valid,
  input  logic [1:0]                 wr_lane,
  input  logic [1:0]                 wr_table,
  input  logic [3:0]                 wr_entry,
  input  logic [7:0]                 wr_value,

  output logic [LANES-1:0][16*8-1:0] lvl_rd,    // lane l, L[e] at [8e +: 8], written a cycle late
  output logic [LANES-1:0][16*8-1:0] xtalk,     // lane l, X[e] at [8e +: 8]
  output logic [LANES-1:0][3*8-1:0]  thresh     // lane l, T[i] at [8i +: 8]
);

  // Default table
  function automatic logic [16*8-1:0] default_level();
    logic [16*8-1:0] v;
    for (int e = 0; e < 16; e++) v[8*e +: 8] = DEFAULT_LEVEL[e % 4];
    return v;
  endfunction

  function automatic logic [3*8-1:0] default_thresh();
    logic [3*8-1:0] v;
    for (int i = 0; i < 3; i++) v[8*i +: 8] = DEFAULT_THRESHOLD[i];
    return v;
  endfunction

  localparam logic [16*8-1:0] LEVEL_RESET  = default_level();
  localparam logic [3*8-1:0]  THRESH_RESET = default_thresh();

  // Level writes are applied one cycle late, because the trellis reads the
  // level entries one cycle after the crosstalk entries. A symbol then sees
  // exactly the writes that it would see if both were read together.
  logic       level_write;
  logic [1:0] level_lane;
  logic [3:0] level_entry;
  logic [7:0] level_value;

  always_ff @(posedge clk) begin
    level_write <= !reset && wr_valid && (wr_table == TABLE_LEVEL);
    level_lane  <= wr_lane;
    level_entry <= wr_entry;
    level_value <= wr_value;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic hit_level, hit_xtalk, hit_thresh;
    logic gclk_level, gclk_xtalk, gclk_thresh;
    logic [16*8-1:0] level_q, xtalk_q;
    logic [3*8-1:0]  thresh_q;

    assign lvl_rd[l] = level_q;
    assign xtalk[l]  = xtalk_q;
    assign thresh[l] = thresh_q;

    assign hit_level  = level_write && (level_lane == 2'(l));
    assign hit_xtalk  = wr_valid && (wr_lane == 2'(l)) && (wr_table == TABLE_CROSSTALK);
    assign hit_thresh = wr_valid && (wr_lane == 2'(l)) && (wr_table == TABLE_THRESHOLD)
                        && (wr_entry < 4'd3);

    // The gates are forced open in reset to load the default table. Writes
    // are qualified again behind the gate, because scan_en also opens it.
    mlse_clock_gate u_cg_level (
      .clk         (clk),
      .enable      (reset || hit_level),
      .test_enable (scan_en),
      .gated_clk   (gclk_level)
    );

    mlse_clock_gate u_cg_xtalk (
      .clk         (clk),
      .enable      (reset || hit_xtalk),
      .test_enable (scan_en),
      .gated_clk   (gclk_xtalk)
    );

    mlse_clock_gate u_cg_thresh (
      .clk         (clk),
      .enable      (reset || hit_thresh),
      .test_enable (scan_en),
      .gated_clk   (gclk_thresh)
    );

    always_ff @(posedge gclk_level) begin
      if (reset) begin
        level_q <= LEVEL_RESET;
      end else begin
        for (int e = 0; e < 16; e++) begin
          if (hit_level && (level_entry == 4'(e))) level_q[8*e +: 8] <= level_value;
        end
      end
    end

    always_ff @(posedge gclk_xtalk) begin
      if (reset) begin
        xtalk_q <= '0;
      end else begin
        for (int e = 0; e < 16; e++) begin
          if (hit_xtalk && (wr_entry == 4'(e))) xtalk_q[8*e +: 8] <= wr_value;
        end
      end
    end

    always_ff @(posedge gclk_thresh) begin
      if (reset) begin
        thresh_q <= THRESH_RESET;
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (hit_thresh && (wr_entry == 4'(i))) thresh_q[8*i +: 8] <= wr_value;
        end
      end
    end

  end

endmodule
