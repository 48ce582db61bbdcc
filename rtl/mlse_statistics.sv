// ============================================================================
//  mlse_statistics.sv  ERASURES, LMS_ERROR and HISTOGRAM counters
// ============================================================================

module mlse_statistics
  import mlse_pkg::*;
(
  input  logic                clk,
  input  logic                rst,              // core reset, active high
  input  logic                scan_en,

  input  logic                clear,            // STAT_CLEAR pulse (register)

  // From the window former (registered here)
  input  logic                sts_erasure,
  input  logic                sts_error_valid,
  input  logic [1:0]          sts_error_lane,
  input  logic [7:0]          sts_error_mag,

  // East output register
  input  logic                out_valid,
  input  logic [OUT_BITS-1:0] out_data,

  // Read port
  input  logic                rd_en,
  input  logic [1:0]          rd_kind,          // 0 none, 1 ERASURES, 2 LMS_ERROR, 3 HISTOGRAM
  input  logic [3:0]          rd_index,         // lane, or 4 * lane + value
  output logic [31:0]         rd_data
);

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  logic       er_q;   // erasure
  logic       ev_q;   // LMS error valid
  logic [1:0] el_q;   // LMS error lane
  logic [7:0] em_q;   // LMS error magnitude

  always_ff @(posedge clk) begin
    if (rst) begin
      er_q <= 1'b0;
      ev_q <= 1'b0;
    end else begin
      er_q <= sts_erasure;
      ev_q <= sts_error_valid;
    end
  end

  always_ff @(posedge clk) begin
    el_q <= sts_error_lane;
    em_q <= sts_error_mag;
  end

  // --------------------------------------------------------------------------
  // Histogram counts of the delivered beat
  // --------------------------------------------------------------------------

  logic       h_valid;
  logic       h_clear;
  logic [2:0] h_count [LANES][STATES];
  logic [2:0] count   [LANES][STATES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int v = 0; v < STATES; v++) begin
        count[l][v] = '0;
        for (int i = 0; i < BEAT_SAMPLES; i++) begin
          count[l][v] += 3'(out_data[(BEAT_SAMPLES*l+i)*2 +: 2] == 2'(v));
        end
      end
    end
  end

  // The clear pulse is delayed along with the beat, which leaves out the
  // events of the clear cycle and counts every later one.
  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
      h_clear <= 1'b0;
    end else begin
      h_valid <= out_valid;
      h_clear <= clear;
    end
  end

  // Counts of the delivered beat, used only with h_valid
  always_ff @(posedge clk) begin
    h_count <= count;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // ERASURES
  logic [23:0] er_hi;
  logic        er_pend;
  logic [7:0]  er_lo;
  logic        gclk_erasures;

  mlse_clock_gate u_cg_erasures (
    .clk         (clk),
    .enable      (er_q | er_pend | clear | rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_erasures)
  );

  mlse_stat_counter #(.INC_BITS(1)) u_erasures (
    .clk   (gclk_erasures),
    .clear (rst | clear),
    .inc   (er_q),
    .hi    (er_hi),
    .pend  (er_pend),
    .lo    (er_lo)
  );

  // LMS_ERROR[l] and HISTOGRAM[l][v]
  logic [LANES-1:0][23:0]             lms_hi;
  logic [LANES-1:0]                   lms_pend;
  logic [LANES-1:0][7:0]              lms_lo;
  logic [LANES-1:0][STATES-1:0][23:0] hist_hi;
  logic [LANES-1:0][STATES-1:0]       hist_pend;
  logic [LANES-1:0][STATES-1:0][7:0]  hist_lo;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       gclk_lms, gclk_hist;
    logic       lms_event;
    logic [7:0] lms_inc;

    assign lms_event = ev_q & (el_q == 2'(l));
    assign lms_inc   = lms_event ? em_q : 8'd0;

    mlse_clock_gate u_cg_lms (
      .clk         (clk),
      .enable      (lms_event | lms_pend[l] | clear | rst),
      .test_enable (scan_en),
      .gated_clk   (gclk_lms)
    );

    mlse_stat_counter #(.INC_BITS(8)) u_lms (
      .clk   (gclk_lms),
      .clear (rst | clear),
      .inc   (lms_inc),
      .hi    (lms_hi[l]),
      .pend  (lms_pend[l]),
      .lo    (lms_lo[l])
    );

    mlse_clock_gate u_cg_hist (
      .clk         (clk),
      .enable      (h_valid | (|hist_pend[l]) | h_clear | rst),
      .test_enable (scan_en),
      .gated_clk   (gclk_hist)
    );

    for (genvar v = 0; v < STATES; v++) begin : g_value
      mlse_stat_counter #(.INC_BITS(3)) u_hist (
        .clk   (gclk_hist),
        .clear (rst | h_clear),
        .inc   (h_valid ? h_count[l][v] : 3'd0),
        .hi    (hist_hi[l][v]),
        .pend  (hist_pend[l][v]),
        .lo    (hist_lo[l][v])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // The parts of the selected counter are registered together at the end of
  // the EXEC cycle and added on the way to the response, which keeps a read
  // exact.

  logic [23:0] rd_hi_mux,  rd_hi_q;
  logic        rd_pend_mux, rd_pend_q;
  logic [7:0]  rd_lo_mux,  rd_lo_q;
  logic        gclk_rd;

  always_comb begin
    unique case (rd_kind)
      2'd1: begin
        rd_hi_mux   = er_hi;
        rd_pend_mux = er_pend;
        rd_lo_mux   = er_lo;
      end
      2'd2: begin
        rd_hi_mux   = lms_hi[rd_index[1:0]];
        rd_pend_mux = lms_pend[rd_index[1:0]];
        rd_lo_mux   = lms_lo[rd_index[1:0]];
      end
      2'd3: begin
        rd_hi_mux   = hist_hi[rd_index[3:2]][rd_index[1:0]];
        rd_pend_mux = hist_pend[rd_index[3:2]][rd_index[1:0]];
        rd_lo_mux   = hist_lo[rd_index[3:2]][rd_index[1:0]];
      end
      default: begin
        rd_hi_mux   = '0;
        rd_pend_mux = 1'b0;
        rd_lo_mux   = '0;
      end
    endcase
  end

  mlse_clock_gate u_cg_rd (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (gclk_rd)
  );

  always_ff @(posedge gclk_rd) begin
    rd_hi_q   <= rd_hi_mux;
    rd_pend_q <= rd_pend_mux;
    rd_lo_q   <= rd_lo_mux;
  end

  assign rd_data = {rd_hi_q + 24'(rd_pend_q), rd_lo_q};

endmodule
