// Final netlist: a hold buffer before the lockup latch D pin
// Written by make_files.py
module holdbuf (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, din, dout);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [3:0] din;
  output [3:0] dout;
  wire f0_q;
  wire f1_q;
  wire lockup_q;
  wire f2_q;
  wire keep_q;
  wire lockup_hold_y;

  SDFHx1_ASAP7_75t_R f0_reg (.CLK(clk_a), .D(din[0]), .SE(scan_en), .SI(scan_in[0]), .QN(f0_q));
  SDFHx1_ASAP7_75t_R f1_reg (.CLK(clk_a), .D(din[1]), .SE(scan_en), .SI(f0_q), .QN(f1_q));
  DLLx1_ASAP7_75t_R lockup_0 (.CLK(clk_a), .D(lockup_hold_y), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R f2_reg (.CLK(clk_b), .D(din[2]), .SE(scan_en), .SI(lockup_q), .QN(f2_q));
  BUFx2_ASAP7_75t_R keep_buf (.A(f2_q), .Y(keep_q));
  SDFHx1_ASAP7_75t_R f3_reg (.CLK(clk_b), .D(din[3]), .SE(scan_en), .SI(keep_q), .QN(scan_out[0]));
  AND2x2_ASAP7_75t_R use0 (.A(f0_q), .B(din[1]), .Y(dout[0]));
  AND2x2_ASAP7_75t_R use1 (.A(f1_q), .B(din[2]), .Y(dout[1]));
  AND2x2_ASAP7_75t_R use2 (.A(f2_q), .B(din[3]), .Y(dout[2]));
  AND2x2_ASAP7_75t_R use3 (.A(scan_out[0]), .B(din[0]), .Y(dout[3]));
  HB1xp67_ASAP7_75t_R hold_lockup (.A(f1_q), .Y(lockup_hold_y));
endmodule
