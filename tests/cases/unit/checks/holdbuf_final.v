// The stitched chain after hold repair
module holdbuf (clk, scan_en, test_mode, scan_in_0, scan_out_0, d_in, q_out);
  input clk, scan_en, test_mode, scan_in_0, d_in;
  output scan_out_0, q_out;
  wire n0, n1, n2, n3, f1, lq, lqb, lo;
  wire h1, h2, h3, s1, d1, h4, hp;

  TIELOx1_ASAP7_75t_R tie (.L(lo));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(d_in), .SE(scan_en), .SI(scan_in_0), .QN(n0));

  // three hold buffers in series before one SI
  BUFx2_ASAP7_75t_R hold1 (.A(n0), .Y(h1));
  BUFx2_ASAP7_75t_R hold2 (.A(h1), .Y(h2));
  HB1xp67_ASAP7_75t_R hold3 (.A(h2), .Y(h3));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(n0), .SE(scan_en), .SI(h3), .QN(n1));

  // a buffer shared with a functional load
  BUFx2_ASAP7_75t_R split1 (.A(n1), .Y(s1));
  AND2x2_ASAP7_75t_R g0 (.A(s1), .B(d_in), .Y(f1));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(f1), .SE(scan_en), .SI(s1), .QN(n2));

  // a delay cell before the lockup D, and a hold buffer before a stitched buffer
  HB1xp67_ASAP7_75t_R hold4 (.A(n2), .Y(d1));
  DLLx1_ASAP7_75t_R lk (.CLK(clk), .D(d1), .Q(lq));
  BUFx2_ASAP7_75t_R hold5 (.A(lq), .Y(h4));
  BUFx2_ASAP7_75t_R keep (.A(h4), .Y(lqb));
  SDFHx1_ASAP7_75t_R r3 (.CLK(clk), .D(n2), .SE(scan_en), .SI(lqb), .QN(n3));
  SDFHx1_ASAP7_75t_R r4 (.CLK(clk), .D(n3), .SE(scan_en), .SI(lo), .QN());

  // a hold buffer before the port buffer
  BUFx2_ASAP7_75t_R hold6 (.A(n3), .Y(hp));
  BUFx2_ASAP7_75t_R pbuf (.A(hp), .Y(scan_out_0));
  BUFx2_ASAP7_75t_R qb (.A(n3), .Y(q_out));
endmodule
