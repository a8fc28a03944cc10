// A hand-stitched run of twelve scan cells whose first SI is tied low, four
// free cells and one flop kept out of the chains
module dont_touch_run (clk_a, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [16:0] din;
  output [16:0] dout;
  wire run_tie_low;
  wire [11:1] run_q;

  SDFHx1_ASAP7_75t_R f0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R f1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R f2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFHx1_ASAP7_75t_R f3_reg (.CLK(clk_a), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));
  SDFHx1_ASAP7_75t_R kept_out_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));

  TIELOx1_ASAP7_75t_R run_tie (.L(run_tie_low));
  SDFHx1_ASAP7_75t_R \run_q[1]_reg  (.CLK(clk_a), .D(din[5]), .SE(scan_en), .SI(run_tie_low), .QN(run_q[1]));
  SDFHx1_ASAP7_75t_R \run_q[2]_reg  (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(run_q[1]), .QN(run_q[2]));
  SDFHx1_ASAP7_75t_R \run_q[3]_reg  (.CLK(clk_a), .D(din[7]), .SE(scan_en), .SI(run_q[2]), .QN(run_q[3]));
  SDFHx1_ASAP7_75t_R \run_q[4]_reg  (.CLK(clk_a), .D(din[8]), .SE(scan_en), .SI(run_q[3]), .QN(run_q[4]));
  SDFHx1_ASAP7_75t_R \run_q[5]_reg  (.CLK(clk_a), .D(din[9]), .SE(scan_en), .SI(run_q[4]), .QN(run_q[5]));
  SDFHx1_ASAP7_75t_R \run_q[6]_reg  (.CLK(clk_a), .D(din[10]), .SE(scan_en), .SI(run_q[5]), .QN(run_q[6]));
  SDFHx1_ASAP7_75t_R \run_q[7]_reg  (.CLK(clk_a), .D(din[11]), .SE(scan_en), .SI(run_q[6]), .QN(run_q[7]));
  SDFHx1_ASAP7_75t_R \run_q[8]_reg  (.CLK(clk_a), .D(din[12]), .SE(scan_en), .SI(run_q[7]), .QN(run_q[8]));
  SDFHx1_ASAP7_75t_R \run_q[9]_reg  (.CLK(clk_a), .D(din[13]), .SE(scan_en), .SI(run_q[8]), .QN(run_q[9]));
  SDFHx1_ASAP7_75t_R \run_q[10]_reg  (.CLK(clk_a), .D(din[14]), .SE(scan_en), .SI(run_q[9]), .QN(run_q[10]));
  SDFHx1_ASAP7_75t_R \run_q[11]_reg  (.CLK(clk_a), .D(din[15]), .SE(scan_en), .SI(run_q[10]), .QN(run_q[11]));
  SDFHx1_ASAP7_75t_R \run_q[12]_reg  (.CLK(clk_a), .D(din[16]), .SE(scan_en), .SI(run_q[11]), .QN(dout[16]));

  BUFx2_ASAP7_75t_R run_out_5 (.A(run_q[5]), .Y(dout[5]));
  BUFx2_ASAP7_75t_R run_out_11 (.A(run_q[11]), .Y(dout[11]));
endmodule
