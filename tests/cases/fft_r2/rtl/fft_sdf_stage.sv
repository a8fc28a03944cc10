// One radix-2 single-path delay feedback stage (decimation in frequency), shared by
// the lanes, each of which has its own delay line. The first half of every block of
// 2*DELAY samples fills the delay line while the previous block's differences leave
// it, and the second half sends the halved sums on and the halved differences back.
// The first stage of a radix-2**2 pair turns the upper half of its differences by -j.
// Without OUTPUT_REGISTER the result leaves in the cycle of its input.

module fft_sdf_stage #(
  parameter int LOG2N = 9,
  parameter int STAGE = 0,
  parameter int LANES = 2,
  parameter int LANE_W = 1,
  parameter int DW = 16,
  parameter int SRAM_MIN_DELAY = 64,
  parameter bit OUTPUT_REGISTER = 1
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              step,
  input  logic [LOG2N-1:0]  position,
  input  logic [LANE_W-1:0] lane,
  input  logic [2*DW-1:0]   data_in,
  output logic [2*DW-1:0]   data_out
);

  localparam int LOG2D = LOG2N - 1 - STAGE;
  localparam int DELAY = 1 << LOG2D;
  localparam bit PAIR_FIRST = STAGE % 2 == 0 && STAGE + 1 < LOG2N;

  logic                 butterfly;
  logic                 stage_clk;
  logic signed [DW-1:0] in_re, in_im, old_re, old_im;
  logic signed [DW:0]   sum_re, sum_im;
  logic signed [DW+1:0] diff_re, diff_im;
  logic [DW-1:0]        half_diff_re, half_diff_im;
  logic [2*DW-1:0]      delayed, fed_back, leaving, result, registered;
  logic [2*DW-1:0]      lane_delayed [LANES];

  assign butterfly = position[LOG2D];
  assign {in_im, in_re} = data_in;
  assign {old_im, old_re} = delayed;

  // Butterfly with a halving step, rounded half up
  assign sum_re  = (DW+1)'(old_re) + (DW+1)'(in_re) + 1'b1;
  assign sum_im  = (DW+1)'(old_im) + (DW+1)'(in_im) + 1'b1;
  assign diff_re = (DW+2)'(old_re) - (DW+2)'(in_re) + 1'b1;
  assign diff_im = (DW+2)'(old_im) - (DW+2)'(in_im) + 1'b1;

  // Only the largest minus the smallest value rounds up out of range
  assign half_diff_re = (diff_re[DW+1:DW] == 2'b01) ? {1'b0, {(DW-1){1'b1}}} : diff_re[DW:1];
  assign half_diff_im = (diff_im[DW+1:DW] == 2'b01) ? {1'b0, {(DW-1){1'b1}}} : diff_im[DW:1];

  assign fed_back = butterfly ? {half_diff_im, half_diff_re} : data_in;

  // Delay line of each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fft_delay_line #(
      .WIDTH          (2 * DW),
      .DELAY          (DELAY),
      .SRAM_MIN_DELAY (SRAM_MIN_DELAY)
    ) u_delay (
      .clk      (clk),
      .reset    (reset),
      .shift    (step && lane == LANE_W'(l)),
      .data_in  (fed_back),
      .data_out (lane_delayed[l])
    );
  end

  assign delayed = lane_delayed[lane];

  // Differences leaving the delay line
  if (PAIR_FIRST) begin : g_minus_j
    // Only -(-2**(DW-1)) saturates
    logic [DW-1:0] negated_re;

    assign negated_re = (old_re == {1'b1, {(DW-1){1'b0}}}) ? {1'b0, {(DW-1){1'b1}}} : -old_re;
    assign leaving = position[LOG2D-1] ? {negated_re, old_im} : delayed;
  end else begin : g_pass
    assign leaving = delayed;
  end

  assign result = butterfly ? {sum_im[DW:1], sum_re[DW:1]} : leaving;

  // Output register. The gate and the register stay outside a generate block, so that
  // the registered stages keep their revision 1 instance names. Without OUTPUT_REGISTER
  // nothing reads them, and synthesis removes both.
  fft_clock_gate u_gate (
    .clk       (clk),
    .enable    (step),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    registered <= result;
  end

  assign data_out = OUTPUT_REGISTER ? registered : result;

endmodule
