// ============================================================================
//  mlse_reader.sv  Window word reader, one sample per cycle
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
