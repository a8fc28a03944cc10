// A column of rising clk_a flops and two columns of rising clk_b flops
module drop_added (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input [8:0] din;
  output [8:0] dout;

  // clk_a
  SDFHx1_ASAP7_75t_R a0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R a1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R a2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));

  // clk_b
  SDFHx1_ASAP7_75t_R m0_reg (.CLK(clk_b), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));
  SDFHx1_ASAP7_75t_R m1_reg (.CLK(clk_b), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFHx1_ASAP7_75t_R m2_reg (.CLK(clk_b), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R n0_reg (.CLK(clk_b), .D(din[6]), .SE(scan_en), .SI(), .QN(dout[6]));
  SDFHx1_ASAP7_75t_R n1_reg (.CLK(clk_b), .D(din[7]), .SE(scan_en), .SI(), .QN(dout[7]));
  SDFHx1_ASAP7_75t_R n2_reg (.CLK(clk_b), .D(din[8]), .SE(scan_en), .SI(), .QN(dout[8]));
endmodule
