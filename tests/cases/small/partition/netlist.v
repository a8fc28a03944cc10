// Two clusters of one class on either side of an SRAM, for two chains
module partition (clk_a, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [7:0] din;
  output [7:0] dout;

  SDFHx1_ASAP7_75t_R left0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R left1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R left2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFHx1_ASAP7_75t_R left3_reg (.CLK(clk_a), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));

  SDFHx1_ASAP7_75t_R right0_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFHx1_ASAP7_75t_R right1_reg (.CLK(clk_a), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R right2_reg (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(), .QN(dout[6]));
  SDFHx1_ASAP7_75t_R right3_reg (.CLK(clk_a), .D(din[7]), .SE(scan_en), .SI(), .QN(dout[7]));

  fakeram7_256x32 u_ram (.clk(clk_a));
endmodule
