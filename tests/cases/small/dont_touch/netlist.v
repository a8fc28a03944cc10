// Dont-touch scan cells: keep_second_reg already shifts from keep_first_reg,
// and keep_alone_reg has its SI tied low
module dont_touch (clk_a, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [6:0] din;
  output [6:0] dout;
  wire keep_first_q;
  wire tie_low;

  SDFHx1_ASAP7_75t_R c0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R c1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R c2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFHx1_ASAP7_75t_R c3_reg (.CLK(clk_a), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));

  SDFHx1_ASAP7_75t_R keep_first_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(keep_first_q));
  SDFHx1_ASAP7_75t_R keep_second_reg (.CLK(clk_a), .D(din[5]), .SE(scan_en), .SI(keep_first_q), .QN(dout[5]));
  BUFx2_ASAP7_75t_R keep_first_out (.A(keep_first_q), .Y(dout[4]));

  TIELOx1_ASAP7_75t_R alone_tie (.L(tie_low));
  SDFHx1_ASAP7_75t_R keep_alone_reg (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(tie_low), .QN(dout[6]));
endmodule
