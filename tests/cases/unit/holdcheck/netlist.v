// A stitched chain through a lockup and a gated bank whose ICG has SE on test_mode, and one functional flop
module holdchain (clk_a, scan_en, test_mode, enable, scan_in, scan_out, din, dout);
  input clk_a;
  input scan_en;
  input test_mode;
  input enable;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [6:0] din;
  output [0:0] dout;
  wire f0_qn, f1_qn, lk_q, r0_qn, g0_qn, g1_qn, g2_qn, r1_qn, gclk;

  SDFLx1_ASAP7_75t_R f0 (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(scan_in[0]), .QN(f0_qn));
  SDFLx1_ASAP7_75t_R f1 (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(f0_qn), .QN(f1_qn));
  DLLx1_ASAP7_75t_R lk (.CLK(clk_a), .D(f1_qn), .Q(lk_q));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(lk_q), .QN(r0_qn));

  ICGx1_ASAP7_75t_R gate (.CLK(clk_a), .ENA(enable), .SE(test_mode), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R g0 (.CLK(gclk), .D(din[3]), .SE(scan_en), .SI(r0_qn), .QN(g0_qn));
  SDFHx1_ASAP7_75t_R g1 (.CLK(gclk), .D(din[4]), .SE(scan_en), .SI(g0_qn), .QN(g1_qn));
  SDFHx1_ASAP7_75t_R g2 (.CLK(gclk), .D(din[5]), .SE(scan_en), .SI(g1_qn), .QN(g2_qn));

  SDFHx1_ASAP7_75t_R r1 (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(g2_qn), .QN(r1_qn));
  BUFx2_ASAP7_75t_R out_buf (.A(r1_qn), .Y(scan_out[0]));

  DFFHQNx1_ASAP7_75t_R n0 (.CLK(clk_a), .D(r0_qn), .QN(dout[0]));
endmodule
