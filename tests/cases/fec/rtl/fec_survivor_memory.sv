// Two banks of survivor decisions, each one word of 2**(K-1) bits per trellis step,
// built from fakeram7_256x32 macros side by side. One bank is written by the
// add-compare-select array while the other is read by the traceback.

module fec_survivor_memory #(
  parameter int STATES = 128,
  parameter int STEP_BITS = 8
) (
  input  logic                 clk,
  input  logic                 write_enable,
  input  logic                 write_bank,
  input  logic [STEP_BITS-1:0] write_step,
  input  logic [STATES-1:0]    write_data,
  input  logic                 read_enable,
  input  logic                 read_bank,
  input  logic [STEP_BITS-1:0] read_step,
  output logic [STATES-1:0]    read_data
);

  localparam int MACROS = (STATES + 31) / 32;

  logic [MACROS*32-1:0] padded;
  logic [MACROS*32-1:0] bank_data [2];

  assign padded = {{(MACROS * 32 - STATES){1'b0}}, write_data};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       writing;
    logic [7:0] address;

    // The two sides never own one bank at the same time
    assign writing = write_enable && write_bank == 1'(b);
    assign address = 8'(writing ? write_step : read_step);

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (writing || (read_enable && read_bank == 1'(b))),
        .we_in   (writing),
        .addr_in (address),
        .wd_in   (padded[m*32 +: 32]),
        .rd_out  (bank_data[b][m*32 +: 32])
      );
    end
  end

  assign read_data = bank_data[read_bank][STATES-1:0];

endmodule
