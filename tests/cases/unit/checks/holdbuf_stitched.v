// One stitched chain: scan_in_0 -> r0 -> r1 -> r2 -> lk -> keep -> r3 -> pbuf -> scan_out_0
module holdbuf (clk, scan_en, test_mode, scan_in_0, scan_out_0, d_in, q_out);
  input clk, scan_en, test_mode, scan_in_0, d_in;
  output scan_out_0, q_out;
  wire n0, n1, n2, n3, f1, lq, lqb, lo;

  TIELOx1_ASAP7_75t_R tie (.L(lo));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(scan_in_0), .QN(n0));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(n0), .SE(scan_en), .SI(n0), .QN(n1));
  AND2x2_ASAP7_75t_R g0 (.A(n1), .B(d_in), .Y(f1));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(f1), .SE(scan_en), .SI(n1), .QN(n2));
  DLLx1_ASAP7_75t_R lk (.CLK(clk), .D(n2), .Q(lq));
  BUFx2_ASAP7_75t_R keep (.A(lq), .Y(lqb));
  SDFHx1_ASAP7_75t_R r3 (.CLK(clk), .D(n2), .SE(scan_en), .SI(lqb), .QN(n3));
  SDFHx1_ASAP7_75t_R r4 (.CLK(clk), .D(n3), .SE(scan_en), .SI(lo), .QN());
  BUFx2_ASAP7_75t_R pbuf (.A(n3), .Y(scan_out_0));
  BUFx2_ASAP7_75t_R qb (.A(n3), .Y(q_out));
endmodule
