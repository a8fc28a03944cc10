// The swapped design, with scan_out[1] driven by the flow's port buffer from
// a tie cell
module drop_swap (clk_a, scan_en, test_mode, scan_in, scan_out, spare_en, spare_tm, spare_si,
                  spare_so, din, dout);
  input clk_a;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input spare_en;
  input spare_tm;
  input [1:0] spare_si;
  output [1:0] spare_so;
  input [7:0] din;
  output [7:0] dout;
  wire scan_out_tie;

  SDFHx1_ASAP7_75t_R s0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R s2_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R s1_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFHx1_ASAP7_75t_R s3_reg (.CLK(clk_a), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));

  SDFHx1_ASAP7_75t_R t0_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFHx1_ASAP7_75t_R t1_reg (.CLK(clk_a), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
  SDFHx1_ASAP7_75t_R t2_reg (.CLK(clk_a), .D(din[6]), .SE(scan_en), .SI(), .QN(dout[6]));
  SDFHx1_ASAP7_75t_R t3_reg (.CLK(clk_a), .D(din[7]), .SE(scan_en), .SI(), .QN(dout[7]));

  TIELOx1_ASAP7_75t_R scan_out_tie_cell (.L(scan_out_tie));
  BUFx2_ASAP7_75t_R port_buffer_1 (.A(scan_out_tie), .Y(scan_out[1]));
endmodule
