// ============================================================================
//  mlse_reader.sv  One reader (group, slot, lane): word in, one sample a cycle
// ============================================================================
//
//  The reader loads the 8-sample word that its bank returns at the end of the
//  cycle in which load is high (every 8 cycles during a pair) and then shifts
//  by one sample per cycle. Its lowest sample is the sample channel's output
//  register, so symbol 8 i + j of the window is on smp in the j-th cycle after
//  the load of word i. Zeros shift in behind the word.
// ============================================================================

module mlse_reader
  import mlse_pkg::*;
(
  input  logic                   clk,
  input  logic                   load,
  input  logic [WORD_BITS-1:0]   rdata,
  output logic [SAMPLE_BITS-1:0] smp
);

  logic [WORD_BITS-1:0] sr_q;

  always_ff @(posedge clk) begin
    if (load) sr_q <= rdata;
    else      sr_q <= {{SAMPLE_BITS{1'b0}}, sr_q[WORD_BITS-1:SAMPLE_BITS]};
  end

  assign smp = sr_q[SAMPLE_BITS-1:0];

endmodule
