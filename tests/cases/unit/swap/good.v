// Scan swap case: one rising and one falling flop, both with scan masters
module swap_good (input clk, input d, input scan_en, input test_mode, input scan_in_0,
                  output q, output scan_out_0);
  wire n1;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(n1));
  DFFLQNx1_ASAP7_75t_R f1 (.CLK(clk), .D(n1), .QN(q));
  TIELOx1_ASAP7_75t_R tie (.L(scan_out_0));
endmodule
