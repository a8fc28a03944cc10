// Clock paths: inverters, a buffer, two clock gates in series and a second clock.
module clocks (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input din;
  output dout;
  wire clk_a_n, clk_a_nn, clk_a_b, gclk_outer, gclk_inner, tie_lo;
  wire q_r1, q_f1, q_i1, q_i2, q_i3, q_g1, q_g2, q_b1;

  INVx1_ASAP7_75t_R u_inv1 (.A(clk_a), .Y(clk_a_n));
  INVx2_ASAP7_75t_R u_inv2 (.A(clk_a_n), .Y(clk_a_nn));
  BUFx2_ASAP7_75t_R u_cbuf (.A(clk_a_nn), .Y(clk_a_b));
  TIELOx1_ASAP7_75t_R u_tie (.L(tie_lo));
  ICGx1_ASAP7_75t_R u_icg_outer (.CLK(clk_a), .ENA(din), .SE(tie_lo), .GCLK(gclk_outer));
  ICGx1_ASAP7_75t_R u_icg_inner (.CLK(gclk_outer), .ENA(din), .SE(test_mode), .GCLK(gclk_inner));

  SDFHx1_ASAP7_75t_R r1 (.CLK(clk_a), .D(din), .SE(scan_en), .SI(1'b0), .QN(q_r1));
  SDFLx1_ASAP7_75t_R f1 (.CLK(clk_a), .D(din), .SE(scan_en), .SI(), .QN(q_f1));
  SDFHx1_ASAP7_75t_R i1 (.CLK(clk_a_n), .D(din), .SE(scan_en), .SI(), .QN(q_i1));
  SDFLx1_ASAP7_75t_R i2 (.CLK(clk_a_b), .D(din), .SE(scan_en), .SI(), .QN(q_i2));
  SDFLx1_ASAP7_75t_R i3 (.CLK(clk_a_n), .D(din), .SE(scan_en), .SI(), .QN(q_i3));
  SDFHx1_ASAP7_75t_R g1 (.CLK(gclk_outer), .D(din), .SE(scan_en), .SI(), .QN(q_g1));
  SDFHx1_ASAP7_75t_R g2 (.CLK(gclk_inner), .D(din), .SE(scan_en), .SI(), .QN(q_g2));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clk_b), .D(din), .SE(scan_en), .SI(), .QN(q_b1));
  XOR2xp5_ASAP7_75t_R u_mix (.A(q_r1), .B(q_b1), .Y(dout));
endmodule
