// The released design with a1_reg renamed a1_q_reg
module drop_move (clk_a, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input [11:0] din;
  output [11:0] dout;

  SDFHx1_ASAP7_75t_R a0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R a1_q_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R a2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFHx1_ASAP7_75t_R a3_reg (.CLK(clk_a), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));

  SDFHx1_ASAP7_75t_R m0_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFHx1_ASAP7_75t_R m1_reg (.CLK(clk_a), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R m2_reg (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(), .QN(dout[6]));
  SDFHx1_ASAP7_75t_R m3_reg (.CLK(clk_a), .D(din[7]), .SE(scan_en), .SI(), .QN(dout[7]));

  SDFHx1_ASAP7_75t_R b0_reg (.CLK(clk_a), .D(din[8]), .SE(scan_en), .SI(), .QN(dout[8]));
  SDFHx1_ASAP7_75t_R b1_reg (.CLK(clk_a), .D(din[9]), .SE(scan_en), .SI(), .QN(dout[9]));
  SDFHx1_ASAP7_75t_R b2_reg (.CLK(clk_a), .D(din[10]), .SE(scan_en), .SI(), .QN(dout[10]));
  SDFHx1_ASAP7_75t_R b3_reg (.CLK(clk_a), .D(din[11]), .SE(scan_en), .SI(), .QN(dout[11]));
endmodule
