// Crossings from clk_a into clk_b: a two-stage and a three-stage synchronizer,
// one whose stages are joined by inverters as synthesis leaves them with the
// kit's QN-only flops, a crossing flop with two loads (no synchronizer), and
// a pair that only the plan can name because its first stage is fed by logic.
module sync (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input din;
  output dout;
  wire q_src, q_src2, q_src3, q_src3_n, q_w1, q_w1_n, q_w2, q_s1, q_s2, q_t1, q_t1_b, q_t2, q_t3, q_x1, q_x2, q_v1, q_v2, mix, n1, n2, n3, n4;

  SDFHx1_ASAP7_75t_R src (.CLK(clk_a), .D(din), .SE(scan_en), .SI(), .QN(q_src));
  SDFHx1_ASAP7_75t_R src2 (.CLK(clk_a), .D(din), .SE(scan_en), .SI(), .QN(q_src2));

  SDFHx1_ASAP7_75t_R s1 (.CLK(clk_b), .D(q_src), .SE(scan_en), .SI(), .QN(q_s1));
  SDFHx1_ASAP7_75t_R s2 (.CLK(clk_b), .D(q_s1), .SE(scan_en), .SI(), .QN(q_s2));

  SDFHx1_ASAP7_75t_R t1 (.CLK(clk_b), .D(q_src2), .SE(scan_en), .SI(), .QN(q_t1));
  BUFx2_ASAP7_75t_R u_t1_buf (.A(q_t1), .Y(q_t1_b));
  SDFHx1_ASAP7_75t_R t2 (.CLK(clk_b), .D(q_t1_b), .SE(scan_en), .SI(), .QN(q_t2));
  SDFHx1_ASAP7_75t_R t3 (.CLK(clk_b), .D(q_t2), .SE(scan_en), .SI(), .QN(q_t3));

  SDFHx1_ASAP7_75t_R src3 (.CLK(clk_a), .D(din), .SE(scan_en), .SI(), .QN(q_src3));
  INVx1_ASAP7_75t_R u_src3_inv (.A(q_src3), .Y(q_src3_n));
  SDFHx1_ASAP7_75t_R w1 (.CLK(clk_b), .D(q_src3_n), .SE(scan_en), .SI(), .QN(q_w1));
  INVx1_ASAP7_75t_R u_w1_inv (.A(q_w1), .Y(q_w1_n));
  SDFHx1_ASAP7_75t_R w2 (.CLK(clk_b), .D(q_w1_n), .SE(scan_en), .SI(), .QN(q_w2));

  SDFHx1_ASAP7_75t_R x1 (.CLK(clk_b), .D(q_src), .SE(scan_en), .SI(), .QN(q_x1));
  SDFHx1_ASAP7_75t_R x2 (.CLK(clk_b), .D(q_x1), .SE(scan_en), .SI(), .QN(q_x2));

  AND2x2_ASAP7_75t_R u_and (.A(q_src), .B(din), .Y(mix));
  SDFHx1_ASAP7_75t_R v1 (.CLK(clk_b), .D(mix), .SE(scan_en), .SI(), .QN(q_v1));
  SDFHx1_ASAP7_75t_R v2 (.CLK(clk_b), .D(q_v1), .SE(scan_en), .SI(), .QN(q_v2));

  XOR2xp5_ASAP7_75t_R u_use1 (.A(q_s2), .B(q_t3), .Y(n1));
  XOR2xp5_ASAP7_75t_R u_use2 (.A(q_x1), .B(q_x2), .Y(n2));
  XOR2xp5_ASAP7_75t_R u_use3 (.A(q_v2), .B(n1), .Y(n3));
  XOR2xp5_ASAP7_75t_R u_use4 (.A(n2), .B(n3), .Y(n4));
  XOR2xp5_ASAP7_75t_R u_use5 (.A(n4), .B(q_w2), .Y(dout));
endmodule
