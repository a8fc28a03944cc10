// A falling run on clk_b, a rising run on clk_a whose odd cells the tests
// move behind a delay chain once the tree is built, and a line on clk_c.
// Each group's flops form a functional ring, so every output has a setup path.
module reorder_skew (clk_a, clk_b, clk_c, scan_en, test_mode, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input clk_c;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire f0_q;
  wire f1_q;
  wire f2_q;
  wire f3_q;
  wire r0_q;
  wire r2_q;
  wire r4_q;
  wire r6_q;
  wire r8_q;
  wire r1_q;
  wire r3_q;
  wire r5_q;
  wire r7_q;
  wire r9_q;
  wire c0_q;
  wire c1_q;
  wire c2_q;
  wire c3_q;
  wire c4_q;
  wire c5_q;
  wire c6_q;
  wire c7_q;
  wire c8_q;
  wire c9_q;
  wire c10_q;
  wire c11_q;
  wire c12_q;
  wire c13_q;

  // clk_b, falling edge
  SDFLx1_ASAP7_75t_R f0_reg (.CLK(clk_b), .D(f3_q), .SE(scan_en), .SI(), .QN(f0_q));
  SDFLx1_ASAP7_75t_R f1_reg (.CLK(clk_b), .D(f0_q), .SE(scan_en), .SI(), .QN(f1_q));
  SDFLx1_ASAP7_75t_R f2_reg (.CLK(clk_b), .D(f1_q), .SE(scan_en), .SI(), .QN(f2_q));
  SDFLx1_ASAP7_75t_R f3_reg (.CLK(clk_b), .D(f2_q), .SE(scan_en), .SI(), .QN(f3_q));

  // clk_a, rising edge: the even cells stay on the tree
  SDFHx1_ASAP7_75t_R r0_reg (.CLK(clk_a), .D(r8_q), .SE(scan_en), .SI(), .QN(r0_q));
  SDFHx1_ASAP7_75t_R r2_reg (.CLK(clk_a), .D(r0_q), .SE(scan_en), .SI(), .QN(r2_q));
  SDFHx1_ASAP7_75t_R r4_reg (.CLK(clk_a), .D(r2_q), .SE(scan_en), .SI(), .QN(r4_q));
  SDFHx1_ASAP7_75t_R r6_reg (.CLK(clk_a), .D(r4_q), .SE(scan_en), .SI(), .QN(r6_q));
  SDFHx1_ASAP7_75t_R r8_reg (.CLK(clk_a), .D(r6_q), .SE(scan_en), .SI(), .QN(r8_q));

  // clk_a, rising edge: the odd cells get the late clock
  SDFHx1_ASAP7_75t_R r1_reg (.CLK(clk_a), .D(r9_q), .SE(scan_en), .SI(), .QN(r1_q));
  SDFHx1_ASAP7_75t_R r3_reg (.CLK(clk_a), .D(r1_q), .SE(scan_en), .SI(), .QN(r3_q));
  SDFHx1_ASAP7_75t_R r5_reg (.CLK(clk_a), .D(r3_q), .SE(scan_en), .SI(), .QN(r5_q));
  SDFHx1_ASAP7_75t_R r7_reg (.CLK(clk_a), .D(r5_q), .SE(scan_en), .SI(), .QN(r7_q));
  SDFHx1_ASAP7_75t_R r9_reg (.CLK(clk_a), .D(r7_q), .SE(scan_en), .SI(), .QN(r9_q));

  // clk_c, rising edge
  SDFHx1_ASAP7_75t_R c0_reg (.CLK(clk_c), .D(c13_q), .SE(scan_en), .SI(), .QN(c0_q));
  SDFHx1_ASAP7_75t_R c1_reg (.CLK(clk_c), .D(c0_q), .SE(scan_en), .SI(), .QN(c1_q));
  SDFHx1_ASAP7_75t_R c2_reg (.CLK(clk_c), .D(c1_q), .SE(scan_en), .SI(), .QN(c2_q));
  SDFHx1_ASAP7_75t_R c3_reg (.CLK(clk_c), .D(c2_q), .SE(scan_en), .SI(), .QN(c3_q));
  SDFHx1_ASAP7_75t_R c4_reg (.CLK(clk_c), .D(c3_q), .SE(scan_en), .SI(), .QN(c4_q));
  SDFHx1_ASAP7_75t_R c5_reg (.CLK(clk_c), .D(c4_q), .SE(scan_en), .SI(), .QN(c5_q));
  SDFHx1_ASAP7_75t_R c6_reg (.CLK(clk_c), .D(c5_q), .SE(scan_en), .SI(), .QN(c6_q));
  SDFHx1_ASAP7_75t_R c7_reg (.CLK(clk_c), .D(c6_q), .SE(scan_en), .SI(), .QN(c7_q));
  SDFHx1_ASAP7_75t_R c8_reg (.CLK(clk_c), .D(c7_q), .SE(scan_en), .SI(), .QN(c8_q));
  SDFHx1_ASAP7_75t_R c9_reg (.CLK(clk_c), .D(c8_q), .SE(scan_en), .SI(), .QN(c9_q));
  SDFHx1_ASAP7_75t_R c10_reg (.CLK(clk_c), .D(c9_q), .SE(scan_en), .SI(), .QN(c10_q));
  SDFHx1_ASAP7_75t_R c11_reg (.CLK(clk_c), .D(c10_q), .SE(scan_en), .SI(), .QN(c11_q));
  SDFHx1_ASAP7_75t_R c12_reg (.CLK(clk_c), .D(c11_q), .SE(scan_en), .SI(), .QN(c12_q));
  SDFHx1_ASAP7_75t_R c13_reg (.CLK(clk_c), .D(c12_q), .SE(scan_en), .SI(), .QN(c13_q));
endmodule
