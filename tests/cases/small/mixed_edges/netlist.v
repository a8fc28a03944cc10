// Four edge classes on one chain: both clocks, both edges
module mixed_edges (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [11:0] din;
  output [11:0] dout;

  // clk_a, falling edge
  SDFLx1_ASAP7_75t_R fa0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFLx1_ASAP7_75t_R fa1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFLx1_ASAP7_75t_R fa2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));

  // clk_b, falling edge
  SDFLx1_ASAP7_75t_R fb0_reg (.CLK(clk_b), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));
  SDFLx1_ASAP7_75t_R fb1_reg (.CLK(clk_b), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFLx1_ASAP7_75t_R fb2_reg (.CLK(clk_b), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));

  // clk_a, rising edge
  SDFHx1_ASAP7_75t_R ra0_reg (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(), .QN(dout[6]));
  SDFHx1_ASAP7_75t_R ra1_reg (.CLK(clk_a), .D(din[7]), .SE(scan_en), .SI(), .QN(dout[7]));
  SDFHx1_ASAP7_75t_R ra2_reg (.CLK(clk_a), .D(din[8]), .SE(scan_en), .SI(), .QN(dout[8]));

  // clk_b, rising edge
  SDFHx1_ASAP7_75t_R rb0_reg (.CLK(clk_b), .D(din[9]), .SE(scan_en), .SI(), .QN(dout[9]));
  SDFHx1_ASAP7_75t_R rb1_reg (.CLK(clk_b), .D(din[10]), .SE(scan_en), .SI(), .QN(dout[10]));
  SDFHx1_ASAP7_75t_R rb2_reg (.CLK(clk_b), .D(din[11]), .SE(scan_en), .SI(), .QN(dout[11]));
endmodule
