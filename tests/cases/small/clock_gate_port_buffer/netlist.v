// A tied-low ICG next to one whose SE already sits behind the flow's own
// buffer on the test-mode port (named as the flow's port buffering names it)
module clock_gate_port_buffer (clk_a, scan_en, test_mode, enable, scan_in, scan_out, din, dout);
  input clk_a;
  input scan_en;
  input test_mode;
  input enable;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [4:0] din;
  output [4:0] dout;
  wire net1;
  wire gclk;
  wire kclk;
  wire gate_se;

  BUFx2_ASAP7_75t_R input1 (.A(test_mode), .Y(net1));

  TIELOx1_ASAP7_75t_R gate_tie (.L(gate_se));
  ICGx1_ASAP7_75t_R gate_icg (.CLK(clk_a), .ENA(enable), .SE(gate_se), .GCLK(gclk));
  ICGx1_ASAP7_75t_R kept_icg (.CLK(clk_a), .ENA(enable), .SE(net1), .GCLK(kclk));

  // behind the tied gate
  SDFHx1_ASAP7_75t_R g0_reg (.CLK(gclk), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R g1_reg (.CLK(gclk), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R g2_reg (.CLK(gclk), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));

  // behind the gate already in test mode
  SDFHx1_ASAP7_75t_R k0_reg (.CLK(kclk), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));

  // ungated
  SDFHx1_ASAP7_75t_R u0_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
endmodule
