// The released design without fa1_reg, the falling cell that launched the
// lockup latch
module drop_lockup (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input [13:0] din;
  output [13:0] dout;

  // clk_a, falling edge
  SDFLx1_ASAP7_75t_R fa0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));

  // clk_b, rising edge
  SDFHx1_ASAP7_75t_R rm0_reg (.CLK(clk_b), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFHx1_ASAP7_75t_R rm1_reg (.CLK(clk_b), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));
  SDFHx1_ASAP7_75t_R p0_reg (.CLK(clk_b), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFHx1_ASAP7_75t_R p1_reg (.CLK(clk_b), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R p2_reg (.CLK(clk_b), .D(din[6]), .SE(scan_en), .SI(), .QN(dout[6]));
  SDFHx1_ASAP7_75t_R p3_reg (.CLK(clk_b), .D(din[7]), .SE(scan_en), .SI(), .QN(dout[7]));
  SDFHx1_ASAP7_75t_R p4_reg (.CLK(clk_b), .D(din[8]), .SE(scan_en), .SI(), .QN(dout[8]));
  SDFHx1_ASAP7_75t_R q0_reg (.CLK(clk_b), .D(din[9]), .SE(scan_en), .SI(), .QN(dout[9]));
  SDFHx1_ASAP7_75t_R q1_reg (.CLK(clk_b), .D(din[10]), .SE(scan_en), .SI(), .QN(dout[10]));
  SDFHx1_ASAP7_75t_R q2_reg (.CLK(clk_b), .D(din[11]), .SE(scan_en), .SI(), .QN(dout[11]));
  SDFHx1_ASAP7_75t_R q3_reg (.CLK(clk_b), .D(din[12]), .SE(scan_en), .SI(), .QN(dout[12]));
  SDFHx1_ASAP7_75t_R q4_reg (.CLK(clk_b), .D(din[13]), .SE(scan_en), .SI(), .QN(dout[13]));
endmodule
