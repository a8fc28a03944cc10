// Three scan flops with SI tied low, as the scan swap leaves them
module chain3 (clk, scan_en, test_mode, scan_in_0, scan_out_0, d_in, q_out);
  input clk, scan_en, test_mode, scan_in_0, d_in;
  output scan_out_0, q_out;
  wire n1, n2, n3, lo, so_lo;

  TIELOx1_ASAP7_75t_R tie_si (.L(lo));
  TIELOx1_ASAP7_75t_R tie_so (.L(so_lo));
  SDFHx1_ASAP7_75t_R \u_a/r_reg[0]  (.CLK(clk), .D(d_in), .SE(scan_en), .SI(lo), .QN(n1));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(n1), .SE(scan_en), .SI(lo), .QN(n2));
  SDFLx1_ASAP7_75t_R r2 (.CLK(clk), .D(n2), .SE(scan_en), .SI(lo), .QN(n3));
  BUFx2_ASAP7_75t_R out_buf (.A(so_lo), .Y(scan_out_0));
  BUFx2_ASAP7_75t_R q_buf (.A(n3), .Y(q_out));
  BUFx2_ASAP7_75t_R spare ();
endmodule
