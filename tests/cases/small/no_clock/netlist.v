// One scan cell on a clock that the shift SDC leaves out
module no_clock (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [3:0] din;
  output [3:0] dout;

  SDFHx1_ASAP7_75t_R a0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R a1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R a2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFHx1_ASAP7_75t_R orphan_reg (.CLK(clk_b), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));
endmodule
