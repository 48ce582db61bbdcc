// ============================================================================
//  mlse_merge.sv  Decision merge and east output register
// ============================================================================

module mlse_merge
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,          // core reset, active high

  input  logic [GROUPS-1:0]          dec_valid,    // group g at bit g
  input  logic [GROUPS*OUT_BITS-1:0] dec_data,     // group g at [OUT_BITS*g +: OUT_BITS]
  input  logic [LANES-1:0]           gray,         // lane l at bit l, register

  output logic                       out_valid,
  output logic [OUT_BITS-1:0]        out_data
);

  // Boundary registers (cycle n + 289)
  logic [GROUPS-1:0]   valid_q;
  logic [OUT_BITS-1:0] data_q [GROUPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      data_q[g] <= dec_data[OUT_BITS*g +: OUT_BITS];
    end
  end

  // Merge, Gray mapping and east output register (cycle n + 290)
  logic [OUT_BITS-1:0] merged;
  logic [OUT_BITS-1:0] mapped;

  always_comb begin
    merged = '0;
    for (int g = 0; g < GROUPS; g++) begin
      merged |= data_q[g] & {OUT_BITS{valid_q[g]}};
    end
  end

  // Symbol i of lane l at [(6l+i)*2 +: 2]. Gray code keeps the high bit
  // and replaces the low one by the XOR of both.
  always_comb begin
    mapped = merged;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < BEAT_SAMPLES; i++) begin
        mapped[(BEAT_SAMPLES*l+i)*2] = merged[(BEAT_SAMPLES*l+i)*2] ^ (gray[l] & merged[(BEAT_SAMPLES*l+i)*2+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= |valid_q;
      out_data  <= mapped;
    end
  end

endmodule
