// Two rising classes with a two-stage synchronizer from clk_a into clk_b
// (found by structure) and a second pair that only the plan names
module synchronizer (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [6:0] din;
  output [6:0] dout;
  wire a0_q;
  wire sync_meta_q;
  wire pair_first_q;

  // clk_a
  SDFHx1_ASAP7_75t_R a0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(a0_q));
  SDFHx1_ASAP7_75t_R a1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R a2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  BUFx2_ASAP7_75t_R a0_out (.A(a0_q), .Y(dout[0]));

  // clk_b synchronizer, a0_reg to sync_meta_reg to sync_out_reg
  SDFHx1_ASAP7_75t_R sync_meta_reg (.CLK(clk_b), .D(a0_q), .SE(scan_en), .SI(), .QN(sync_meta_q));
  SDFHx1_ASAP7_75t_R sync_out_reg (.CLK(clk_b), .D(sync_meta_q), .SE(scan_en), .SI(), .QN(dout[3]));

  // clk_b pair named by the plan
  SDFHx1_ASAP7_75t_R pair_first_reg (.CLK(clk_b), .D(din[3]), .SE(scan_en), .SI(), .QN(pair_first_q));
  SDFHx1_ASAP7_75t_R pair_second_reg (.CLK(clk_b), .D(pair_first_q), .SE(scan_en), .SI(), .QN(dout[4]));

  // clk_b
  SDFHx1_ASAP7_75t_R b0_reg (.CLK(clk_b), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R b1_reg (.CLK(clk_b), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[6]));
endmodule
