// Behavioural model of the ASAP7 integrated clock gate, for simulation only

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // verilator lint_off LATCH
  always @(*) begin
    if (!CLK) enable_latch = ENA | SE;
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latch;

endmodule
