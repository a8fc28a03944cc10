// The released design with one more free flop, f4_reg
module drop_keep (clk_a, scan_en, test_mode, scan_in, scan_out, din, dout, extra_in, extra_out);
  input clk_a;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [9:0] din;
  output [9:0] dout;
  input extra_in;
  output extra_out;
  wire bist_head_q;
  wire bist_d0_q;

  SDFHx1_ASAP7_75t_R f0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R cfg0_dffe_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R cfg1_dffe_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFHx1_ASAP7_75t_R cfg2_dffe_reg (.CLK(clk_a), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));
  SDFHx1_ASAP7_75t_R f1_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));

  SDFHx1_ASAP7_75t_R f2_reg (.CLK(clk_a), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R bist_head_reg (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(), .QN(bist_head_q));
  SDFHx1_ASAP7_75t_R bist_d0_reg (.CLK(clk_a), .D(din[7]), .SE(scan_en), .SI(bist_head_q), .QN(bist_d0_q));
  SDFHx1_ASAP7_75t_R bist_d1_reg (.CLK(clk_a), .D(din[8]), .SE(scan_en), .SI(bist_d0_q), .QN(dout[8]));
  SDFHx1_ASAP7_75t_R f3_reg (.CLK(clk_a), .D(din[9]), .SE(scan_en), .SI(), .QN(dout[9]));
  SDFHx1_ASAP7_75t_R f4_reg (.CLK(clk_a), .D(extra_in), .SE(scan_en), .SI(), .QN(extra_out));
  BUFx2_ASAP7_75t_R bist_head_out (.A(bist_head_q), .Y(dout[6]));
  BUFx2_ASAP7_75t_R bist_d0_out (.A(bist_d0_q), .Y(dout[7]));
endmodule
