// Seven rising-edge scan cells on one clock, for three chains
module balance (clk_a, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input [6:0] din;
  output [6:0] dout;

  SDFHx1_ASAP7_75t_R b0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R b1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R b2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFHx1_ASAP7_75t_R b3_reg (.CLK(clk_a), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));
  SDFHx1_ASAP7_75t_R b4_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFHx1_ASAP7_75t_R b5_reg (.CLK(clk_a), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R b6_reg (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(), .QN(dout[6]));
endmodule
