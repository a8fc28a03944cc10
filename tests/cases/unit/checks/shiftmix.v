// Two stitched chains across two clocks and both edges, with lockups, an
// inverted leaf clock net, an inverter on a scan path and a clock gate
module shiftmix (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, d_in, q_out);
  input clk_a, clk_b, scan_en, test_mode, d_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q_out;
  wire a0_q, b0_q, b1_q, a2_q, l00, l01, l02;
  wire clk_b_n, c0_q, c1_q, c1_n, c2_q, l10, gclk, lo;

  // chain_0: clk_a:fall, clk_b:fall, clk_b:rise, clk_a:rise
  SDFLx1_ASAP7_75t_R a0 (.CLK(clk_a), .D(d_in), .SE(scan_en), .SI(scan_in[0]), .QN(a0_q));
  DHLx1_ASAP7_75t_R bsk_lockup_0_0 (.CLK(clk_a), .D(a0_q), .Q(l00));
  SDFLx1_ASAP7_75t_R \u_b/b0_reg[0]  (.CLK(clk_b), .D(a0_q), .SE(scan_en), .SI(l00), .QN(b0_q));
  DLLx1_ASAP7_75t_R bsk_lockup_0_1 (.CLK(clk_b), .D(b0_q), .Q(l01));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clk_b), .D(b0_q), .SE(scan_en), .SI(l01), .QN(b1_q));
  DLLx1_ASAP7_75t_R bsk_lockup_0_2 (.CLK(clk_b), .D(b1_q), .Q(l02));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk_a), .D(b1_q), .SE(scan_en), .SI(l02), .QN(a2_q));
  BUFx2_ASAP7_75t_R so0 (.A(a2_q), .Y(scan_out[0]));

  // chain_1: c0 is an SDFH behind a clock inverter, so it shifts on the fall
  INVx1_ASAP7_75t_R ck_inv (.A(clk_b), .Y(clk_b_n));
  SDFHx1_ASAP7_75t_R c0 (.CLK(clk_b_n), .D(d_in), .SE(scan_en), .SI(scan_in[1]), .QN(c0_q));
  DHLx1_ASAP7_75t_R bsk_lockup_1_0 (.CLK(clk_b_n), .D(c0_q), .Q(l10));
  SDFHx1_ASAP7_75t_R c1 (.CLK(clk_b), .D(c0_q), .SE(scan_en), .SI(l10), .QN(c1_q));
  INVx1_ASAP7_75t_R si_inv (.A(c1_q), .Y(c1_n));
  TIELOx1_ASAP7_75t_R tie (.L(lo));
  ICGx1_ASAP7_75t_R gate (.CLK(clk_b), .ENA(lo), .SE(test_mode), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R c2 (.CLK(gclk), .D(c1_q), .SE(scan_en), .SI(c1_n), .QN(c2_q));
  BUFx2_ASAP7_75t_R so1 (.A(c2_q), .Y(scan_out[1]));

  AND2x2_ASAP7_75t_R func (.A(a2_q), .B(c2_q), .Y(q_out));
endmodule
