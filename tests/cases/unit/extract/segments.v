// Fixed segments and dont-touch cells on one clock: a0..a3 and the dont-touch
// cells capture on the rising edge, f0 and f1 on the falling edge. dt1 is
// hand-stitched behind a2, dt2 has its scan input tied and dt3 follows dt2.
module segments (clk, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input din;
  output dout;
  wire q_a0, q_a1, q_a2, q_a3, q_f0, q_f1, q_dt1, q_dt2, q_dt3, tie_lo, n1, n2, n3, n4;

  TIELOx1_ASAP7_75t_R u_tie (.L(tie_lo));
  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(din), .SE(scan_en), .SI(), .QN(q_a0));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(din), .SE(scan_en), .SI(), .QN(q_a1));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk), .D(din), .SE(scan_en), .SI(), .QN(q_a2));
  SDFHx1_ASAP7_75t_R a3 (.CLK(clk), .D(din), .SE(scan_en), .SI(), .QN(q_a3));
  SDFLx1_ASAP7_75t_R f0 (.CLK(clk), .D(din), .SE(scan_en), .SI(), .QN(q_f0));
  SDFLx1_ASAP7_75t_R f1 (.CLK(clk), .D(din), .SE(scan_en), .SI(), .QN(q_f1));
  SDFHx1_ASAP7_75t_R dt1 (.CLK(clk), .D(din), .SE(scan_en), .SI(q_a2), .QN(q_dt1));
  SDFHx1_ASAP7_75t_R dt2 (.CLK(clk), .D(din), .SE(scan_en), .SI(tie_lo), .QN(q_dt2));
  SDFHx1_ASAP7_75t_R dt3 (.CLK(clk), .D(din), .SE(scan_en), .SI(q_dt2), .QN(q_dt3));
  XOR2xp5_ASAP7_75t_R u_use1 (.A(q_a0), .B(q_a1), .Y(n1));
  XOR2xp5_ASAP7_75t_R u_use2 (.A(q_a3), .B(q_f0), .Y(n2));
  XOR2xp5_ASAP7_75t_R u_use3 (.A(q_f1), .B(q_dt1), .Y(n3));
  XOR2xp5_ASAP7_75t_R u_use4 (.A(q_dt3), .B(n1), .Y(n4));
  XOR2xp5_ASAP7_75t_R u_use5 (.A(n2), .B(n3), .Y(dout));
endmodule
