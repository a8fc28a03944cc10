// Window multiply of one complex sample by an unsigned 16-bit coefficient, rounded half up

module fft_window_multiply #(
  parameter int DW = 16
) (
  input  logic [2*DW-1:0] sample,
  input  logic [15:0]     coefficient,
  output logic [2*DW-1:0] windowed
);

  logic signed [DW-1:0]  sample_re, sample_im;
  logic signed [DW+16:0] product_re, product_im;

  assign {sample_im, sample_re} = sample;
  assign product_re = sample_re * signed'({1'b0, coefficient}) + (DW+17)'(1 << 15);
  assign product_im = sample_im * signed'({1'b0, coefficient}) + (DW+17)'(1 << 15);
  assign windowed = {product_im[DW+15:16], product_re[DW+15:16]};

endmodule
