// ============================================================================
//  mlse_survivor_store.sv  Two 128x64 survivor macros, ping-pong by pair
// ============================================================================

module mlse_survivor_store
  import mlse_pkg::*;
(
  input  logic        clk,
  input  logic        reset,       // synchronous, active high (assertions)
  input  logic        scan_en,

  // Forward pass
  input  logic        wr_en,
  input  logic        wr_bank,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,

  // Traceback
  input  logic        rd_en,
  input  logic        rd_bank,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [1:0]  we, re;
  logic [63:0] rdata [2];
  logic        rd_bank_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign we[b] = wr_en && (wr_bank == 1'(b));
    assign re[b] = rd_en && (rd_bank == 1'(b));

    mlse_ram_2p_128x64 u_ram (
      .clk           (clk),
      .test_enable   (scan_en),
      .write_enable  (we[b]),
      .write_address (wr_addr),
      .write_data    (wr_data),
      .read_enable   (re[b]),
      .read_address  (rd_addr),
      .read_data     (rdata[b])
    );
  end

  // Bank of the previous read, whose word leaves the macro now
  always_ff @(posedge clk) begin
    if (rd_en) rd_bank_q <= rd_bank;
  end

  assign rd_data = rd_bank_q ? rdata[1] : rdata[0];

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

  // Bank of the last pair whose forward pass has completed (address 127)
  logic done_bank, done_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_any <= 1'b0;
    end else if (wr_en && (wr_addr == 7'd127)) begin
      done_any  <= 1'b1;
      done_bank <= wr_bank;
    end
  end

  // Traceback and forward pass on different macros
  a_pingpong: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    (wr_en && rd_en) |-> (wr_bank != rd_bank))
    else $error("survivor store: traceback reads the bank that the forward pass writes");

  // Traceback reads the previous pair's macro
  a_prev_pair: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
    rd_en |-> (done_any && (rd_bank == done_bank)))
    else $error("survivor store: traceback reads a bank other than the previous pair's");

  // No same-address read and write
  for (genvar b = 0; b < 2; b++) begin : g_chk
    a_same_addr: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0)
      !(we[b] && re[b] && (wr_addr == rd_addr)))
      else $error("survivor store: read and write of one address of macro %0d", b);
  end
`endif

endmodule
