// Clock gate built from the kit's integrated clock gate cell

module fec_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // SE is tied low here and connected to test mode by the scan tool
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
