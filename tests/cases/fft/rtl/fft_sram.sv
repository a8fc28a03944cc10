// Single-port RAM of 2**ADDR_BITS words built from fakeram7_256x32 macros

module fft_sram #(
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] address,
  input  logic [31:0]          write_data,
  output logic [31:0]          read_data
);

  localparam int MACRO_BITS = (ADDR_BITS > 8) ? ADDR_BITS - 8 : 0;
  localparam int MACROS = 1 << MACRO_BITS;

  logic [7:0]  word_address;
  logic [31:0] macro_data [MACROS];

  if (ADDR_BITS >= 8) begin : g_full_address
    assign word_address = address[7:0];
  end else begin : g_short_address
    assign word_address = {{(8 - ADDR_BITS){1'b0}}, address};
  end

  if (MACROS == 1) begin : g_single
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (word_address),
      .wd_in   (write_data),
      .rd_out  (macro_data[0])
    );
    assign read_data = macro_data[0];
  end else begin : g_banked
    logic [MACRO_BITS-1:0] select, read_select;

    assign select = address[ADDR_BITS-1:8];

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (enable && select == m),
        .we_in   (write),
        .addr_in (word_address),
        .wd_in   (write_data),
        .rd_out  (macro_data[m])
      );
    end

    // Follow the macro that was read last, because the others hold stale words
    always_ff @(posedge clk) begin
      if (enable) read_select <= select;
    end

    assign read_data = macro_data[read_select];
  end

endmodule
