// The new netlist: a1_reg renamed, a2_reg and a3_reg with swapped names,
// a5_reg and h1_reg gone, e0_reg and e1_reg new, a two-stage synchronizer
// from a0_reg into clk_b, b2_reg moved to clk_a, and the SI pin of the
// dont-touch pair's head tied low. The flops of each clock form functional
// rings, so that every output drives a load nearby and the reorder can fit
// its hop delays.
module drop_block (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [0:0] din;

  wire gclk;
  wire gate_se;
  wire so_tie;
  wire bist_si;
  wire f0_q;
  wire f1_q;
  wire h0_q;
  wire a0_q;
  wire a1_q;
  wire a3_q;
  wire a2_q;
  wire a4_q;
  wire e0_q;
  wire e1_q;
  wire shadow0_q;
  wire shadow1_q;
  wire b2_q;
  wire g0_q;
  wire g1_q;
  wire b0_q;
  wire b1_q;
  wire b3_q;
  wire bist0_q;
  wire bist1_q;
  wire s0_q;

  TIELOx1_ASAP7_75t_R u_gate_tie (.L(gate_se));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_a), .ENA(din[0]), .SE(gate_se), .GCLK(gclk));
  TIELOx1_ASAP7_75t_R u_so_tie (.L(so_tie));
  BUFx2_ASAP7_75t_R u_so_buf (.A(so_tie), .Y(scan_out[1]));
  TIELOx1_ASAP7_75t_R u_bist_tie (.L(bist_si));

  // falling edges
  SDFLx1_ASAP7_75t_R f0_reg (.CLK(clk_a), .D(f1_q), .SE(scan_en), .SI(), .QN(f0_q));
  SDFLx1_ASAP7_75t_R f1_reg (.CLK(clk_a), .D(f0_q), .SE(scan_en), .SI(), .QN(f1_q));
  SDFLx1_ASAP7_75t_R h0_reg (.CLK(clk_b), .D(h0_q), .SE(scan_en), .SI(), .QN(h0_q));

  // clk_a, rising edge
  SDFHx1_ASAP7_75t_R a0_reg (.CLK(clk_a), .D(b2_q), .SE(scan_en), .SI(), .QN(a0_q));
  SDFHx1_ASAP7_75t_R a1_new_reg (.CLK(clk_a), .D(a0_q), .SE(scan_en), .SI(), .QN(a1_q));
  SDFHx1_ASAP7_75t_R a3_reg (.CLK(clk_a), .D(a1_q), .SE(scan_en), .SI(), .QN(a3_q));
  SDFHx1_ASAP7_75t_R a2_reg (.CLK(clk_a), .D(a3_q), .SE(scan_en), .SI(), .QN(a2_q));
  SDFHx1_ASAP7_75t_R a4_reg (.CLK(clk_a), .D(a2_q), .SE(scan_en), .SI(), .QN(a4_q));
  SDFHx1_ASAP7_75t_R e0_reg (.CLK(clk_a), .D(a4_q), .SE(scan_en), .SI(), .QN(e0_q));
  SDFHx1_ASAP7_75t_R e1_reg (.CLK(clk_a), .D(e0_q), .SE(scan_en), .SI(), .QN(e1_q));
  SDFHx1_ASAP7_75t_R shadow0_reg (.CLK(clk_a), .D(e1_q), .SE(scan_en), .SI(), .QN(shadow0_q));
  SDFHx1_ASAP7_75t_R shadow1_reg (.CLK(clk_a), .D(shadow0_q), .SE(scan_en), .SI(), .QN(shadow1_q));
  SDFHx1_ASAP7_75t_R b2_reg (.CLK(clk_a), .D(shadow1_q), .SE(scan_en), .SI(), .QN(b2_q));
  SDFHx1_ASAP7_75t_R g0_reg (.CLK(gclk), .D(g1_q), .SE(scan_en), .SI(), .QN(g0_q));
  SDFHx1_ASAP7_75t_R g1_reg (.CLK(gclk), .D(g0_q), .SE(scan_en), .SI(), .QN(g1_q));

  // clk_b, rising edge
  SDFHx1_ASAP7_75t_R b0_reg (.CLK(clk_b), .D(b3_q), .SE(scan_en), .SI(), .QN(b0_q));
  SDFHx1_ASAP7_75t_R b1_reg (.CLK(clk_b), .D(b0_q), .SE(scan_en), .SI(), .QN(b1_q));
  SDFHx1_ASAP7_75t_R b3_reg (.CLK(clk_b), .D(b1_q), .SE(scan_en), .SI(), .QN(b3_q));
  SDFHx1_ASAP7_75t_R bist0_reg (.CLK(clk_b), .D(bist1_q), .SE(scan_en), .SI(bist_si), .QN(bist0_q));
  SDFHx1_ASAP7_75t_R bist1_reg (.CLK(clk_b), .D(bist0_q), .SE(scan_en), .SI(bist0_q), .QN(bist1_q));
  SDFHx1_ASAP7_75t_R s0_reg (.CLK(clk_b), .D(a0_q), .SE(scan_en), .SI(), .QN(s0_q));
  SDFHx1_ASAP7_75t_R s1_reg (.CLK(clk_b), .D(s0_q), .SE(scan_en), .SI(), .QN());
endmodule
