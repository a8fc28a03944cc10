// Flops behind an ICG whose SE is driven by functional logic, which the
// tool must refuse
module clock_gate_logic (clk_a, scan_en, test_mode, enable, scan_in, scan_out, din, dout);
  input clk_a;
  input scan_en;
  input test_mode;
  input enable;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [4:0] din;
  output [4:0] dout;
  wire gclk;
  wire gate_se;

  AND2x2_ASAP7_75t_R gate_se_and (.A(enable), .B(din[0]), .Y(gate_se));
  ICGx1_ASAP7_75t_R gate_icg (.CLK(clk_a), .ENA(enable), .SE(gate_se), .GCLK(gclk));

  // gated
  SDFHx1_ASAP7_75t_R g0_reg (.CLK(gclk), .D(din[0]), .SE(scan_en), .SI(), .QN(dout[0]));
  SDFHx1_ASAP7_75t_R g1_reg (.CLK(gclk), .D(din[1]), .SE(scan_en), .SI(), .QN(dout[1]));
  SDFHx1_ASAP7_75t_R g2_reg (.CLK(gclk), .D(din[2]), .SE(scan_en), .SI(), .QN(dout[2]));

  // ungated
  SDFHx1_ASAP7_75t_R u0_reg (.CLK(clk_a), .D(din[3]), .SE(scan_en), .SI(), .QN(dout[3]));
  SDFHx1_ASAP7_75t_R u1_reg (.CLK(clk_a), .D(din[4]), .SE(scan_en), .SI(), .QN(dout[4]));
endmodule
