// ============================================================================
//  mlse_window_buffer.sv  Two 128x64 banks per lane
// ============================================================================
//
//  Window w lives in bank w mod 2 at addresses 16 ((w / 2) mod 8) + 0 .. 15.
//  A gathered word is word i of window w (primary write) and, for i < 4 and
//  w >= 1, also word i + 12 of window w - 1, which lies in the other bank (both
//  writes in the same cycle, one per bank; the input stage registers the
//  enables and addresses of both). All eight banks read the same
//  address in the same cycle: the pair of group g reads word i of both its
//  windows at address 16 ((4 k + g) mod 8) + i.
//
//  Read data appears in the cycle after the address and holds while the read
//  port is idle (fakeregfile_128x64).
// ============================================================================

module mlse_window_buffer
  import mlse_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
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
  // Read data: lane l, bank (slot) s at [(SLOTS l + s) 64 +: 64]
  output logic [LANES*SLOTS*WORD_BITS-1:0]   rdata
);

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar b = 0; b < SLOTS; b++) begin : g_bank
      mlse_ram_2p_128x64 u_ram (
        .clk           (clk),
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
  // Tag of every word: the window whose word it is, or -1 if not written in
  // this run. A read must find the tag of the window it reads, so a word that
  // was overwritten before its last read, or read before its write, fails.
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

  // A read port serves one address per cycle: no same-address read and write
  // in one cycle on a bank
  a_no_rw_clash: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ren |-> (rw_clash == '0));

  // Every read finds the word of the window it reads: written in this run and
  // not overwritten before this read
  a_word_live: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ren |-> (rd_tag_ok == '1));

  // A shared word goes to both banks in the same cycle: the secondary write
  // (window w - 1) never comes without the primary one
  a_sec_primary: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (word_wen != '0) |-> word_wen[word_w[0]]);
`endif

endmodule
