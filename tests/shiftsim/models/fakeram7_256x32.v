// Behavioural model of the kit's fakeram7_256x32 SRAM macro (one port, read or write per cycle)
`timescale 1ps/1ps
module fakeram7_256x32 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk, ce_in, we_in;
  input [7:0] addr_in;
  input [31:0] wd_in;
  output reg [31:0] rd_out;

  reg [31:0] memory [0:255];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
endmodule
