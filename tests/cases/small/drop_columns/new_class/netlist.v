// The released design with three rising flops on a new clock, clk_c, at the
// top of the last column
module drop_columns (clk_a, clk_c, scan_en, test_mode, scan_in, scan_out, din, dout,
                    dbg_in, dbg_out);
  input clk_a;
  input clk_c;
  input scan_en;
  input test_mode;
  input [4:0] scan_in;
  output [4:0] scan_out;
  input [19:0] din;
  output [19:0] dout;
  input [2:0] dbg_in;
  output [2:0] dbg_out;

  SDFHx1_ASAP7_75t_R a0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R a1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R a2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFHx1_ASAP7_75t_R a3_reg (.CLK(clk_a), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));

  SDFHx1_ASAP7_75t_R b0_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFHx1_ASAP7_75t_R b1_reg (.CLK(clk_a), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R b2_reg (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(), .QN(dout[6]));
  SDFHx1_ASAP7_75t_R b3_reg (.CLK(clk_a), .D(din[7]), .SE(scan_en), .SI(), .QN(dout[7]));

  SDFHx1_ASAP7_75t_R c0_reg (.CLK(clk_a), .D(din[8]), .SE(scan_en), .SI(), .QN(dout[8]));
  SDFHx1_ASAP7_75t_R c1_reg (.CLK(clk_a), .D(din[9]), .SE(scan_en), .SI(), .QN(dout[9]));
  SDFHx1_ASAP7_75t_R c2_reg (.CLK(clk_a), .D(din[10]), .SE(scan_en), .SI(), .QN(dout[10]));
  SDFHx1_ASAP7_75t_R c3_reg (.CLK(clk_a), .D(din[11]), .SE(scan_en), .SI(), .QN(dout[11]));

  SDFHx1_ASAP7_75t_R d0_reg (.CLK(clk_a), .D(din[12]), .SE(scan_en), .SI(), .QN(dout[12]));
  SDFHx1_ASAP7_75t_R d1_reg (.CLK(clk_a), .D(din[13]), .SE(scan_en), .SI(), .QN(dout[13]));
  SDFHx1_ASAP7_75t_R d2_reg (.CLK(clk_a), .D(din[14]), .SE(scan_en), .SI(), .QN(dout[14]));
  SDFHx1_ASAP7_75t_R d3_reg (.CLK(clk_a), .D(din[15]), .SE(scan_en), .SI(), .QN(dout[15]));

  SDFHx1_ASAP7_75t_R e0_reg (.CLK(clk_a), .D(din[16]), .SE(scan_en), .SI(), .QN(dout[16]));
  SDFHx1_ASAP7_75t_R e1_reg (.CLK(clk_a), .D(din[17]), .SE(scan_en), .SI(), .QN(dout[17]));
  SDFHx1_ASAP7_75t_R e2_reg (.CLK(clk_a), .D(din[18]), .SE(scan_en), .SI(), .QN(dout[18]));
  SDFHx1_ASAP7_75t_R e3_reg (.CLK(clk_a), .D(din[19]), .SE(scan_en), .SI(), .QN(dout[19]));

  // clk_c, rising edge
  SDFHx1_ASAP7_75t_R x0_reg (.CLK(clk_c), .D(dbg_in[0]), .SE(scan_en), .SI(), .QN(dbg_out[0]));
  SDFHx1_ASAP7_75t_R x1_reg (.CLK(clk_c), .D(dbg_in[1]), .SE(scan_en), .SI(), .QN(dbg_out[1]));
  SDFHx1_ASAP7_75t_R x2_reg (.CLK(clk_c), .D(dbg_in[2]), .SE(scan_en), .SI(), .QN(dbg_out[2]));
endmodule
