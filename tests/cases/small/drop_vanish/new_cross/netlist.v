// The released design with a falling and a rising clk_a flop that the new
// plan makes one fixed segment, placed beside fa0_reg
module drop_vanish (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout, cross_in, cross_out);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input [11:0] din;
  output [11:0] dout;
  input cross_in;
  output cross_out;
  wire xf_q;

  // falling edge
  SDFLx1_ASAP7_75t_R fa0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFLx1_ASAP7_75t_R fb0_reg (.CLK(clk_b), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFLx1_ASAP7_75t_R fb1_reg (.CLK(clk_b), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));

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

  // new segment
  SDFLx1_ASAP7_75t_R xf_reg (.CLK(clk_a), .D(cross_in), .SE(scan_en), .SI(), .QN(xf_q));
  SDFHx1_ASAP7_75t_R xr_reg (.CLK(clk_a), .D(xf_q), .SE(scan_en), .SI(), .QN(cross_out));
endmodule
