// Rising-edge scan cells and a flop with asynchronous set and reset, which
// has no scan master in the kit
module async_flop (clk_a, scan_en, test_mode, reset_n, scan_in, scan_out, din, dout);
  input clk_a;
  input scan_en;
  input test_mode;
  input reset_n;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [3:0] din;
  output [3:0] dout;
  wire set_n;

  TIEHIx1_ASAP7_75t_R set_tie (.H(set_n));
  SDFHx1_ASAP7_75t_R r0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R r1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R r2_reg (.CLK(clk_a), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));
  DFFASRHQNx1_ASAP7_75t_R status_reg (.CLK(clk_a), .D(din[3]), .RESETN(reset_n), .SETN(set_n), .QN(dout[3]));
endmodule
