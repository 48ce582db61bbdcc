// ============================================================================
//  mlse_reorder.sv  Reorder macro, gearbox and decision register
// ============================================================================

module mlse_reorder
  import mlse_pkg::*;
#(
  parameter int LOAD_BASE = 6
)(
  input  logic                      clk,
  input  logic                      reset,        // synchronous, active high
  input  logic                      scan_en,
  input  logic [1:0]                group,        // cfg_group, registered

  // Write port (traceback)
  input  logic                      wr_en,
  input  logic [5:0]                wr_addr,
  input  logic [63:0]               wr_data,

  // Hand-over of a pair from the traceback
  input  logic                      start,
  input  logic                      bank,
  input  logic [2*WINDOW_BEATS-1:0] beat_valid,   // beat m not erased

  // Decision register
  output logic                      dec_valid,
  output logic [OUT_BITS-1:0]       dec_data
);

  localparam int C_FIRST = 16;                               // read of beat 0
  localparam int C_LAST  = C_FIRST + 2*WINDOW_BEATS - 1;     // 47

  // --------------------------------------------------------------------------
  //  Read-out counter
  // --------------------------------------------------------------------------

  logic                      busy;
  logic [5:0]                c;
  logic                      obank;
  logic [2*WINDOW_BEATS-1:0] ovalid;

  // The counter starts at LOAD_BASE + 2g, which takes the 2-cycle group
  // stagger out of the output timing.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      c    <= '0;
    end else if (start) begin
      busy <= 1'b1;
      c    <= 6'(LOAD_BASE) + {3'b000, group, 1'b0};
    end else if (busy) begin
      c <= c + 6'd1;
      if (c == 6'(C_LAST)) busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      obank  <= bank;
      ovalid <= beat_valid;
    end
  end

  logic       beat0;        // beat m's read cycle
  logic [4:0] m0;
  logic       rd_en;
  logic [5:0] rd_addr;
  logic [3:0] q0;

  // Word q = 3r + u for beat m = 4r + u, none for u = 3
  assign beat0   = busy && (c >= 6'(C_FIRST)) && (c <= 6'(C_LAST));
  assign m0      = 5'(c - 6'(C_FIRST));
  assign q0      = {1'b0, m0[3:2], 1'b0} + {2'b00, m0[3:2]} + {2'b00, m0[1:0]};
  assign rd_en   = beat0 && (m0[1:0] != 2'd3);
  assign rd_addr = {obank, m0[4], q0};

  // --------------------------------------------------------------------------
  //  Macro
  // --------------------------------------------------------------------------

  logic [63:0] rd_data;

  mlse_ram_2p_64x64 u_ram (
    .clk           (clk),
    .test_enable   (scan_en),
    .write_enable  (wr_en),
    .write_address (wr_addr),
    .write_data    (wr_data),
    .read_enable   (rd_en),
    .read_address  (rd_addr),
    .read_data     (rd_data)
  );

  // --------------------------------------------------------------------------
  //  Read pipeline and gearbox
  // --------------------------------------------------------------------------

  logic        beat1, beat2, rd1;
  logic [4:0]  m1, m2;
  logic [63:0] cur, prev;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat1 <= 1'b0;
      beat2 <= 1'b0;
      rd1   <= 1'b0;
    end else begin
      beat1 <= beat0;
      beat2 <= beat1;
      rd1   <= rd_en;
    end
    m1 <= m0;
    m2 <= m1;
    if (rd1) begin
      cur  <= rd_data;
      prev <= cur;
    end
  end

  // Gearbox, three 8-symbol words into four 6-symbol beats
  logic [OUT_BITS-1:0] beat;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] cw;
      logic [7:0]  pw;            // symbols 4..7 of the previous word
      cw = cur[16*l +: 16];
      pw = prev[16*l + 8 +: 8];
      unique case (m2[1:0])
        2'd0:    beat[12*l +: 12] = cw[11:0];
        2'd1:    beat[12*l +: 12] = {cw[7:0], pw[7:4]};
        2'd2:    beat[12*l +: 12] = {cw[3:0], pw[7:0]};
        default: beat[12*l +: 12] = cw[15:4];
      endcase
    end
  end

  logic beat_ok;
  assign beat_ok = beat2 && ovalid[m2];

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      dec_data  <= '0;
    end else begin
      dec_valid <= beat_ok;
      dec_data  <= beat_ok ? beat : '0;
    end
  end

  // --------------------------------------------------------------------------
  //  Assertions
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start once the reset has been seen, since a run may begin from
  // any state
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1) reset_seen <= 1'b1;
  end

  a_same_addr: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    !(wr_en && rd_en && (wr_addr == rd_addr)))
    else $error("reorder: read and write of one address in the same cycle");

  a_no_restart: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    start |-> !busy)
    else $error("reorder: a new pair arrives while the read-out is busy");
`endif

endmodule
