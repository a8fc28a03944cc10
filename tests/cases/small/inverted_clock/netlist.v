// A falling-edge class made of SDFL cells on clk_a and SDFH cells behind a
// clock inverter, followed by a rising class on clk_b
module inverted_clock (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [5:0] din;
  output [5:0] dout;
  wire clk_a_n;

  INVx1_ASAP7_75t_R clk_a_inv (.A(clk_a), .Y(clk_a_n));

  // clk_a, falling edge at the clock pin
  SDFLx1_ASAP7_75t_R fa0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFLx1_ASAP7_75t_R fa1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));

  // clk_a, rising-edge cells on the inverted net, so falling at the source
  SDFHx1_ASAP7_75t_R fi0_reg (.CLK(clk_a_n), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  SDFHx1_ASAP7_75t_R fi1_reg (.CLK(clk_a_n), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));

  // clk_b, rising edge
  SDFHx1_ASAP7_75t_R rb0_reg (.CLK(clk_b), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
  SDFHx1_ASAP7_75t_R rb1_reg (.CLK(clk_b), .D(din[5]), .SE(scan_en), .SI(), .QN(dout[5]));
endmodule
