// Test case of scripts/scan_shift.py (make scan-shift-bad): the good case
// with a spare flop beside the chains, its D, SE and SI on a tie-low cell.
// It holds no state, so the check passes with it off every chain.
module scan_case (clk,
    axi_clk,
    rst_n,
    scan_en,
    test_mode,
    d_in,
    q_out,
    scan_in,
    scan_out);
 input clk;
 input axi_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input d_in;
 output q_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gclk;
 wire se_b;
 wire q0;
 wire q0b;
 wire q1;
 wire q1n;
 wire q2;
 wire q3;
 wire n1;
 wire r0;
 wire r1;
 wire r2;
 wire lo;
 wire spare_low;
 wire spare_q;

 ICGx1_ASAP7_75t_R cg (.CLK(clk),
    .ENA(rst_n),
    .SE(test_mode),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R se_buf (.A(scan_en),
    .Y(se_b));
 TIELOx1_ASAP7_75t_R tie (.L(lo));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(d_in),
    .SE(se_b),
    .SI(scan_in[0]),
    .QN(q0));
 BUFx2_ASAP7_75t_R b0 (.A(q0),
    .Y(q0b));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk),
    .D(n1),
    .SE(se_b),
    .SI(q0b),
    .QN(q1));
 INVx1_ASAP7_75t_SL i1 (.A(q1),
    .Y(q1n));
 SDFHx2_ASAP7_75t_R f2 (.CLK(clk),
    .D(q1),
    .SE(se_b),
    .SI(q1n),
    .QN(q2));
 SDFHx1_ASAP7_75t_R f3 (.CLK(gclk),
    .D(lo),
    .SE(se_b),
    .SI(q2),
    .QN(q3));
 NAND2x1_ASAP7_75t_R g0 (.A(q0),
    .B(q3),
    .Y(n1));
 SDFHx1_ASAP7_75t_R a0 (.CLK(axi_clk),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(r0));
 SDFHx1_ASAP7_75t_R a1 (.CLK(axi_clk),
    .D(r0),
    .SE(scan_en),
    .SI(r0),
    .QN(r1));
 SDFHx1_ASAP7_75t_R a2 (.CLK(axi_clk),
    .D(r1),
    .SE(scan_en),
    .SI(r1),
    .QN(r2));
 BUFx2_ASAP7_75t_R ob (.A(r2),
    .Y(scan_out[1]));
 TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_low));
 SDFHx1_ASAP7_75t_R spare_0_flop (.CLK(clk),
    .D(spare_low),
    .SE(spare_low),
    .SI(spare_low),
    .QN(spare_q));
 TAPCELL_ASAP7_75t_R tap_0 ();
 assign scan_out[0] = q3;
 assign q_out = q3;
endmodule
