// Delay line of DELAY samples that moves only on shift, in a RAM or in gated flops

module fft_delay_line #(
  parameter int WIDTH = 32,
  parameter int DELAY = 1,
  parameter int SRAM_MIN_DELAY = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             shift,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (DELAY >= SRAM_MIN_DELAY) begin : g_sram
    localparam int ADDR_BITS = (DELAY > 256) ? 9 : 8;
    localparam int LAST = DELAY - 2;

    logic [ADDR_BITS-1:0] address;
    logic [31:0]          read_data;

    // The RAM holds DELAY-1 words and its output register is the last stage
    always_ff @(posedge clk) begin
      if (reset) address <= '0;
      else if (shift) address <= (address == ADDR_BITS'(LAST)) ? '0 : address + 1'b1;
    end

    fft_sram #(.ADDR_BITS(ADDR_BITS)) u_sram (
      .clk        (clk),
      .enable     (shift),
      .write      (shift),
      .address    (address),
      .write_data (32'(data_in)),
      .read_data  (read_data)
    );

    assign data_out = read_data[WIDTH-1:0];
  end else begin : g_flops
    logic                        gated_clk;
    logic [DELAY-1:0][WIDTH-1:0] taps;

    fft_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      taps[0] <= data_in;
      for (int i = 1; i < DELAY; i++) taps[i] <= taps[i-1];
    end

    assign data_out = taps[DELAY-1];
  end

endmodule
