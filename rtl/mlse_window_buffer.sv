// ============================================================================
//  mlse_window_buffer.sv  Two 128x64 banks per lane
// ============================================================================

module mlse_window_buffer
  import mlse_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               tb_start,   // first time-base cycle
  // Write side (registered in the input stage)
  input  logic [LANES*WORD_BITS-1:0]         word_data,
  input  logic [SLOTS-1:0]                   word_wen,
  input  logic [SLOTS*7-1:0]                 word_waddr,
  input  logic [7:0]                         word_w,     // primary window mod 256
  // Read side (registered in the pair schedule)
  input  logic                               ren,
  input  logic [6:0]                         raddr,
  input  logic [7:0]                         rd_w0,      // slot-0 window mod 256
  // Read data, lane l and bank s at [(SLOTS l + s) 64 +: 64]
  output logic [LANES*SLOTS*WORD_BITS-1:0]   rdata
);

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar b = 0; b < SLOTS; b++) begin : g_bank
      mlse_ram_2p_128x64 u_ram (
        .clk           (clk),
        .test_enable   (scan_en),
        .write_enable  (word_wen[b]),
        .write_address (word_waddr[7*b +: 7]),
        .write_data    (word_data[l*WORD_BITS +: WORD_BITS]),
        .read_enable   (ren),
        .read_address  (raddr),
        .read_data     (rdata[(SLOTS*l + b)*WORD_BITS +: WORD_BITS])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Schedule assertions (simulation only)
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks start once the reset has been seen, since a run may begin from
  // any state
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // Window tag of every word, -1 until written in this run
  int tag [SLOTS][128];
  logic [7:0] w_sec;
  logic [SLOTS-1:0] rd_tag_ok;
  logic [SLOTS-1:0] rw_clash;
  assign w_sec = word_w - 8'd1;

  always_ff @(posedge clk) begin
    if (tb_start) begin
      for (int b = 0; b < SLOTS; b++)
        for (int a = 0; a < 128; a++)
          tag[b][a] <= -1;
    end else begin
      for (int b = 0; b < SLOTS; b++) begin
        if (word_wen[b]) begin
          if (word_w[0] == b[0]) tag[b][word_waddr[7*b +: 7]] <= int'(word_w);
          else                   tag[b][word_waddr[7*b +: 7]] <= int'(w_sec);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < SLOTS; b++) begin
      logic [7:0] w_rd;
      w_rd         = rd_w0 + 8'(b);
      rd_tag_ok[b] = (tag[b][raddr] == int'(w_rd));
      rw_clash[b]  = word_wen[b] && (word_waddr[7*b +: 7] == raddr);
    end
  end

  // No same-address read and write on a bank
  a_no_rw_clash: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    ren |-> (rw_clash == '0));

  // Every read finds the word of its window
  a_word_live: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    ren |-> (rd_tag_ok == '1));

  // Secondary write only with the primary
  a_sec_primary: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (word_wen != '0) |-> word_wen[word_w[0]]);
`endif

endmodule
