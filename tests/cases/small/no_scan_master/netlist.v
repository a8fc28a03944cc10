// Falling-edge scan cells and one DFFHQNx1 that the swap left in
module no_scan_master (clk_a, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [3:0] din;
  output [3:0] dout;

  SDFLx1_ASAP7_75t_R f0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFLx1_ASAP7_75t_R f1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFLx1_ASAP7_75t_R f2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  DFFHQNx1_ASAP7_75t_R left_reg (.CLK(clk_a), .D(din[3]), .QN(dout[3]));
endmodule
