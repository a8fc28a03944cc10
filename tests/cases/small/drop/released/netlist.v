// The released netlist: both edges of two clocks, a gated group, a fixed
// segment, a hand-stitched dont-touch pair behind b3_reg, and scan_out[1]
// driven by the flow's buffer from a tie cell.
module drop_block (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [20:0] din;
  output [19:0] dout;

  wire gclk;
  wire gate_se;
  wire so_tie;

  TIELOx1_ASAP7_75t_R u_gate_tie (.L(gate_se));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_a), .ENA(din[20]), .SE(gate_se), .GCLK(gclk));
  TIELOx1_ASAP7_75t_R u_so_tie (.L(so_tie));
  BUFx2_ASAP7_75t_R u_so_buf (.A(so_tie), .Y(scan_out[1]));

  // falling edges
  SDFLx1_ASAP7_75t_R f0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFLx1_ASAP7_75t_R f1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFLx1_ASAP7_75t_R h0_reg (.CLK(clk_b), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFLx1_ASAP7_75t_R h1_reg (.CLK(clk_b), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));

  // clk_a, rising edge
  SDFHx1_ASAP7_75t_R a0_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFHx1_ASAP7_75t_R a1_reg (.CLK(clk_a), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R a2_reg (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(), .QN(dout[6]));
  SDFHx1_ASAP7_75t_R a3_reg (.CLK(clk_a), .D(din[7]), .SE(scan_en), .SI(), .QN(dout[7]));
  SDFHx1_ASAP7_75t_R a4_reg (.CLK(clk_a), .D(din[8]), .SE(scan_en), .SI(), .QN(dout[8]));
  SDFHx1_ASAP7_75t_R a5_reg (.CLK(clk_a), .D(din[9]), .SE(scan_en), .SI(), .QN(dout[9]));
  SDFHx1_ASAP7_75t_R shadow0_reg (.CLK(clk_a), .D(din[10]), .SE(scan_en), .SI(), .QN(dout[10]));
  SDFHx1_ASAP7_75t_R shadow1_reg (.CLK(clk_a), .D(din[11]), .SE(scan_en), .SI(), .QN(dout[11]));
  SDFHx1_ASAP7_75t_R g0_reg (.CLK(gclk), .D(din[12]), .SE(scan_en), .SI(), .QN(dout[12]));
  SDFHx1_ASAP7_75t_R g1_reg (.CLK(gclk), .D(din[13]), .SE(scan_en), .SI(), .QN(dout[13]));

  // clk_b, rising edge
  SDFHx1_ASAP7_75t_R b0_reg (.CLK(clk_b), .D(din[14]), .SE(scan_en), .SI(), .QN(dout[14]));
  SDFHx1_ASAP7_75t_R b1_reg (.CLK(clk_b), .D(din[15]), .SE(scan_en), .SI(), .QN(dout[15]));
  SDFHx1_ASAP7_75t_R b2_reg (.CLK(clk_b), .D(din[16]), .SE(scan_en), .SI(), .QN(dout[16]));
  SDFHx1_ASAP7_75t_R b3_reg (.CLK(clk_b), .D(din[17]), .SE(scan_en), .SI(), .QN(dout[17]));
  SDFHx1_ASAP7_75t_R bist0_reg (.CLK(clk_b), .D(din[18]), .SE(scan_en), .SI(dout[17]), .QN(dout[18]));
  SDFHx1_ASAP7_75t_R bist1_reg (.CLK(clk_b), .D(din[19]), .SE(scan_en), .SI(dout[18]), .QN(dout[19]));
endmodule
