// Twiddle rotator after a radix-2**2 stage pair. Sample m of each block of 4*DELAY
// (DELAY being the delay of the second stage) is turned by W(N)**(e*j*N/(4*DELAY)),
// with j = m mod DELAY and e the bit-reversed quarter of the block (0, 2, 1, 3).
// Twiddles are unfolded from the octant table, rounded to TW bits at elaboration, and
// a pair with DELAY = 2 needs only powers of W8, so two constant multipliers do.

module fft_rotator
  import fft_twiddle_rom::*;
#(
  parameter int LOG2N = 9,
  parameter int STAGE = 1,
  parameter int DW = 16,
  parameter int TW = 14
) (
  input  logic             clk,
  input  logic             step,
  input  logic [LOG2N-1:0] position,
  input  logic [2*DW-1:0]  data_in,
  output logic [2*DW-1:0]  data_out
);

  localparam int LOG2D = LOG2N - 1 - STAGE;
  localparam int ENTRY = 2 * (TW - 1);
  localparam int ROM_ENTRY = 2 * (ROM_BITS - 1);

  // Twiddle table rounded to TW bits at elaboration
  localparam logic [OCTANT_SIZE*ENTRY-1:0] TABLE = narrow_table();

  function automatic logic [TW-2:0] narrow(input logic [ROM_BITS-2:0] code);
    int value;
    if (TW >= ROM_BITS) return (TW-1)'(code);
    value = (int'(code) + (1 << (ROM_BITS - TW - 1))) >>> (ROM_BITS - TW);
    if (value > (1 << (TW - 1)) - 1) value = (1 << (TW - 1)) - 1;
    return (TW-1)'(value);
  endfunction

  function automatic logic [OCTANT_SIZE*ENTRY-1:0] narrow_table();
    logic [OCTANT_SIZE*ENTRY-1:0] entries;
    for (int i = 0; i < OCTANT_SIZE; i++) begin
      entries[i*ENTRY +: ENTRY] = {narrow(OCTANT[i*ROM_ENTRY + ROM_BITS - 1 +: ROM_BITS - 1]),
                                   narrow(OCTANT[i*ROM_ENTRY +: ROM_BITS - 1])};
    end
    return entries;
  endfunction

  // W^index of a 2**LOG2N_MAX point transform, unfolded from the first octant
  function automatic logic [2*TW-1:0] twiddle(input logic [LOG2N_MAX-1:0] index);
    logic [LOG2N_MAX-3:0] rest, address;
    logic [TW-2:0]        cosine, sine;
    logic signed [TW-1:0] real_part, imag_part, swap;

    rest = index[LOG2N_MAX-3:0];
    address = (rest[LOG2N_MAX-3] && rest[LOG2N_MAX-4:0] != '0) ? -rest : rest;
    {cosine, sine} = TABLE[address * ENTRY +: ENTRY];
    if (address == rest) begin
      real_part = {1'b0, cosine};
      imag_part = -{1'b0, sine};
    end else begin
      real_part = {1'b0, sine};
      imag_part = -{1'b0, cosine};
    end

    // Each quarter turn multiplies by -j
    case (index[LOG2N_MAX-1:LOG2N_MAX-2])
      2'd1: begin swap = real_part; real_part = imag_part; imag_part = -swap; end
      2'd2: begin real_part = -real_part; imag_part = -imag_part; end
      2'd3: begin swap = real_part; real_part = -imag_part; imag_part = swap; end
      default: ;
    endcase
    return {imag_part, real_part};
  endfunction

  function automatic logic [DW-1:0] saturate(input logic signed [DW+1:0] value);
    if (value[DW+1:DW-1] == 3'b000 || value[DW+1:DW-1] == 3'b111) return value[DW-1:0];
    return value[DW+1] ? {1'b1, {(DW-1){1'b0}}} : {1'b0, {(DW-1){1'b1}}};
  endfunction

  logic signed [DW-1:0] in_re, in_im;
  logic [1:0]           quarter, power;
  logic [LOG2D-1:0]     index;
  logic [2*DW-1:0]      rotated;
  logic                 rotator_clk;

  assign {in_im, in_re} = data_in;
  assign quarter = position[LOG2D+1:LOG2D];
  assign power   = {quarter[0], quarter[1]};
  assign index   = position[LOG2D-1:0];

  if (LOG2D >= 2) begin : g_general
    logic [LOG2D+1:0]      exponent;
    logic [LOG2N_MAX-1:0]  rom_index;
    logic signed [TW-1:0]  twiddle_re, twiddle_im;
    logic signed [DW+TW:0] product_re, product_im;

    assign exponent  = (power[0] ? (LOG2D+2)'(index) : '0) + (power[1] ? (LOG2D+2)'(index) << 1 : '0);
    assign rom_index = LOG2N_MAX'(exponent) << (LOG2N_MAX - LOG2N + STAGE - 1);
    assign {twiddle_im, twiddle_re} = twiddle(rom_index);

    assign product_re = in_re * twiddle_re - in_im * twiddle_im + (DW+TW+1)'(1 << (TW - 2));
    assign product_im = in_re * twiddle_im + in_im * twiddle_re + (DW+TW+1)'(1 << (TW - 2));
    assign rotated = {saturate(product_im[DW+TW:TW-1]), saturate(product_re[DW+TW:TW-1])};
  end else begin : g_eighth
    // W8 and W8**3 need one constant, cos(pi/4), so two constant multipliers do
    localparam logic signed [TW:0] COSINE = {2'b00, TABLE[OCTANT_SIZE*ENTRY-1 -: TW-1]};

    logic [1:0]              eighth;
    logic signed [DW+1:0]    plus, minus, first, second;
    logic signed [DW+TW+2:0] product_first, product_second;
    logic [DW-1:0]           negated_re;

    assign eighth = index[0] ? power : 2'd0;
    assign plus   = (DW+2)'(in_re) + (DW+2)'(in_im);
    assign minus  = (DW+2)'(in_im) - (DW+2)'(in_re);
    assign first  = eighth[1] ? minus : plus;
    assign second = eighth[1] ? -plus : minus;

    assign product_first  = first * COSINE + (DW+TW+3)'(1 << (TW - 2));
    assign product_second = second * COSINE + (DW+TW+3)'(1 << (TW - 2));

    assign negated_re = (in_re == {1'b1, {(DW-1){1'b0}}}) ? {1'b0, {(DW-1){1'b1}}} : -in_re;

    always_comb begin
      case (eighth)
        2'd0:    rotated = data_in;
        2'd2:    rotated = {negated_re, in_im};
        default: rotated = {saturate(product_second[DW+TW:TW-1]), saturate(product_first[DW+TW:TW-1])};
      endcase
    end
  end

  fft_clock_gate u_gate (
    .clk       (clk),
    .enable    (step),
    .gated_clk (rotator_clk)
  );

  always_ff @(posedge rotator_clk) begin
    data_out <= rotated;
  end

endmodule
