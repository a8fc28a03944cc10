// The released design without the clk_b flops, so its falling clk_b class
// vanishes
module drop_vanish (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input [11:0] din;
  output [11:0] dout;

  // falling edge
  SDFLx1_ASAP7_75t_R fa0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));

  // clk_a, rising edge
  SDFHx1_ASAP7_75t_R ra0_reg (.CLK(clk_a), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));
  SDFHx1_ASAP7_75t_R p0_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFHx1_ASAP7_75t_R p1_reg (.CLK(clk_a), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R p2_reg (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(), .QN(dout[6]));
  SDFHx1_ASAP7_75t_R p3_reg (.CLK(clk_a), .D(din[7]), .SE(scan_en), .SI(), .QN(dout[7]));
  SDFHx1_ASAP7_75t_R q0_reg (.CLK(clk_a), .D(din[8]), .SE(scan_en), .SI(), .QN(dout[8]));
  SDFHx1_ASAP7_75t_R q1_reg (.CLK(clk_a), .D(din[9]), .SE(scan_en), .SI(), .QN(dout[9]));
  SDFHx1_ASAP7_75t_R q2_reg (.CLK(clk_a), .D(din[10]), .SE(scan_en), .SI(), .QN(dout[10]));
  SDFHx1_ASAP7_75t_R q3_reg (.CLK(clk_a), .D(din[11]), .SE(scan_en), .SI(), .QN(dout[11]));
endmodule
