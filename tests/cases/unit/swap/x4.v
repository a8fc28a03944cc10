// Scan swap case: a DFFLQx4, which has no scan twin, must stop the swap
module swap_x4 (input clk, input d, input scan_en, input test_mode, input scan_in_0,
                output q, output scan_out_0);
  wire n1;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(n1));
  DFFLQx4_ASAP7_75t_R f1 (.CLK(clk), .D(n1), .Q(q));
  TIELOx1_ASAP7_75t_R tie (.L(scan_out_0));
endmodule
