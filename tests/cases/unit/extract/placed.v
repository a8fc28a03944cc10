module placed (clk, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input din;
  output dout;
  wire clk_n, gclk, tie_lo, q_a, q_b, \u_core/q[1] ;
  wire [31:0] rd;
  TIELOx1_ASAP7_75t_R u_tie (.L(tie_lo));
  INVx1_ASAP7_75t_R u_clk_inv (.A(clk), .Y(clk_n));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(din), .SE(tie_lo), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R \u_core/a_reg[0]  (.CLK(gclk), .D(din), .SE(scan_en), .SI(1'b0), .QN(q_a));
  SDFLx1_ASAP7_75t_R \u_core/b_reg[1]  (.CLK(clk_n), .D(q_a), .SE(scan_en), .SI(), .QN(\u_core/q[1] ));
  SDFHx1_ASAP7_75t_R u_keep_reg (.CLK(clk), .D(\u_core/q[1] ), .SE(scan_en), .SI(q_a), .QN(q_b));
  BUFx2_ASAP7_75t_R u_out (.A(q_b), .Y(dout));
  fakeram7_256x32 u_ram (.clk(clk), .ce_in(din), .we_in(din), .addr_in({q_a, q_b, din, din, din, din, din, din}),
    .rd_out(rd));
  assign scan_out[0] = 1'b0;
endmodule
