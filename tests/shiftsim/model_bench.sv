// Self-checking bench of the cell models that the shift bench uses
`timescale 1ps/1ps
module model_bench;
  logic clk = 1'b0, d = 1'b0, si = 1'b0, se = 1'b0, ena = 1'b0, test = 1'b0;
  logic ce = 1'b0, we = 1'b0;
  logic [7:0] addr = '0;
  logic [31:0] wd = '0;
  wire qh, ql, lh, ll, gclk, held_h, held_l, took_h, took_l;
  wire [31:0] rd;

  SDFHx1_ASAP7_75t_R rise_flop (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(qh));
  SDFLx1_ASAP7_75t_R fall_flop (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(ql));
  DHLx1_ASAP7_75t_R high_latch (.CLK(clk), .D(d), .Q(lh));
  DLLx1_ASAP7_75t_R low_latch (.CLK(clk), .D(d), .Q(ll));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(ena), .SE(test), .GCLK(gclk));
  fakeram7_256x32 ram (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wd), .rd_out(rd));

  // a flop clocked on the edge that opens the latch in front of it
  DHLx1_ASAP7_75t_R opens_on_rise (.CLK(clk), .D(d), .Q(held_h));
  SDFHx1_ASAP7_75t_R after_rise (.CLK(clk), .D(held_h), .SE(1'b0), .SI(1'b0), .QN(took_h));
  DLLx1_ASAP7_75t_R opens_on_fall (.CLK(clk), .D(d), .Q(held_l));
  SDFLx1_ASAP7_75t_R after_fall (.CLK(clk), .D(held_l), .SE(1'b0), .SI(1'b0), .QN(took_l));

  int gated_pulses = 0;
  always @(posedge gclk) gated_pulses++;

  task automatic expect_bit(input logic actual, input logic wanted, input string what);
    if (actual !== wanted) begin
      $display("MODELS FAIL %s: %b, expected %b", what, actual, wanted);
      $fatal(1, "model check failed");
    end
  endtask

  task automatic rise; #50 clk = 1'b1; #10; endtask
  task automatic fall; #50 clk = 1'b0; #10; endtask

  initial begin
    // settle every storage element to 0
    repeat (2) begin rise(); fall(); end
    expect_bit(qh, 1'b1, "SDFH QN after D = 0");
    expect_bit(held_h, 1'b0, "DHL after D = 0");

    // latches follow D only while open
    d = 1'b1; #10;
    expect_bit(ll, 1'b1, "DLL transparent while CLK is low");
    expect_bit(lh, 1'b0, "DHL closed while CLK is low");
    rise();
    expect_bit(qh, 1'b0, "SDFH takes D on the rising edge (QN inverts)");
    expect_bit(ql, 1'b1, "SDFL holds on the rising edge");
    expect_bit(lh, 1'b1, "DHL transparent while CLK is high");
    expect_bit(took_h, 1'b1, "SDFH takes the old value of a DHL that opens on its edge");

    d = 1'b0; #10;
    expect_bit(lh, 1'b0, "DHL follows D while CLK is high");
    expect_bit(ll, 1'b1, "DLL holds while CLK is high");
    fall();
    expect_bit(ql, 1'b1, "SDFL takes D = 0 on the falling edge (QN inverts)");
    expect_bit(took_l, 1'b0, "SDFL takes the old value of a DLL that opens on its edge");
    expect_bit(ll, 1'b0, "DLL transparent again while CLK is low");

    // scan enable selects SI
    se = 1'b1; si = 1'b1; d = 1'b0; #10;
    rise();
    expect_bit(qh, 1'b0, "SDFH takes SI with SE = 1");
    fall();
    expect_bit(ql, 1'b0, "SDFL takes SI with SE = 1");

    // the clock gate passes pulses when ENA or SE was high while the clock was low
    gated_pulses = 0;
    rise(); fall();
    expect_bit(gated_pulses == 0, 1'b1, "ICG blocks with ENA = SE = 0");
    test = 1'b1; #10;
    rise(); fall();
    expect_bit(gated_pulses == 1, 1'b1, "ICG passes with SE = 1");
    rise();
    test = 1'b0; #10;
    expect_bit(gclk, 1'b1, "ICG keeps the pulse while the clock is high");
    fall(); rise(); fall();
    expect_bit(gated_pulses == 2, 1'b1, "ICG latches SE while the clock is low");
    ena = 1'b1; #10;
    rise(); fall();
    expect_bit(gated_pulses == 3, 1'b1, "ICG passes with ENA = 1");

    // the SRAM reads back what it wrote
    ce = 1'b1; we = 1'b1; addr = 8'd5; wd = 32'hdeadbeef;
    rise(); fall();
    we = 1'b0; wd = '0;
    rise(); fall();
    expect_bit(rd == 32'hdeadbeef, 1'b1, "SRAM reads back a written word");

    $display("MODELS PASS");
    $finish;
  end
endmodule
