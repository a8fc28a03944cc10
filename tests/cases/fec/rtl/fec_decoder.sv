// Soft-decision Viterbi decoder used as a scan test block. Soft symbol pairs of a
// terminated rate-1/2 convolutional code arrive on clk_io and cross to clk_core through
// a Gray-pointer FIFO. The core decodes each frame by maximum likelihood, one trellis
// step per cycle, and its decoded words cross back to clk_io through a second FIFO.
// A reset of either domain resets the whole stream path through the reset hub.

module fec_decoder #(
  parameter int K = 8,
  parameter int G0 = 'o247,
  parameter int G1 = 'o371,
  parameter int SOFT_BITS = 4,
  parameter int MAX_STEPS = 256,
  parameter int WORD_BITS = 16,
  parameter int SCAN_CHAINS = 8
) (
  // Interface: symbols in, decoded words out
  input  logic                   clk_io,
  input  logic                   rst_io,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [2*SOFT_BITS-1:0] in_data,
  input  logic                   in_last,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [WORD_BITS-1:0]   out_data,
  output logic                   out_last,
  output logic                   io_reset_active,

  // Decoder core
  input  logic                   clk_core,
  input  logic                   rst_core,

  // Scan
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   scan_en,
  input  logic                   test_mode
);

  localparam int FIFO_DEPTH_BITS = 3;
  localparam int SYMBOL_W = 2 * SOFT_BITS + 1;

  assign scan_out = '0;

  // Resets
  logic io_reset, io_hub_reset_sync, io_request, io_acknowledge;
  logic hub_reset, core_reset, core_pointer_reset;

  fec_reset_agent u_io_reset (
    .clk            (clk_io),
    .rst            (rst_io),
    .hub_reset      (hub_reset),
    .request        (io_request),
    .acknowledge    (io_acknowledge),
    .domain_reset   (io_reset),
    .hub_reset_sync (io_hub_reset_sync)
  );

  fec_reset_hub u_reset_hub (
    .clk            (clk_core),
    .rst            (rst_core),
    .io_request     (io_request),
    .io_acknowledge (io_acknowledge),
    .hub_reset      (hub_reset),
    .core_reset     (core_reset),
    .pointer_reset  (core_pointer_reset)
  );

  assign io_reset_active = io_reset;

  // Input capture on the falling edge of clk_io
  logic [SYMBOL_W-1:0] in_capture;
  logic                in_full;

  always_ff @(negedge clk_io) begin
    in_capture <= {in_last, in_data};
  end

  assign in_ready = !io_reset && !in_full;

  // Input crossing
  logic                in_empty, in_pop;
  logic [SYMBOL_W-1:0] in_head;

  fec_async_fifo #(
    .WIDTH      (SYMBOL_W),
    .DEPTH_BITS (FIFO_DEPTH_BITS)
  ) u_in_fifo (
    .write_clk           (clk_io),
    .write_pointer_reset (io_hub_reset_sync),
    .write_enable        (in_valid && in_ready),
    .write_data          (in_capture),
    .write_full          (in_full),
    .read_clk            (clk_core),
    .read_pointer_reset  (core_pointer_reset),
    .read_enable         (in_pop),
    .read_data           (in_head),
    .read_empty          (in_empty)
  );

  // Decoder
  logic                 out_full, out_push;
  logic [WORD_BITS:0]   out_word;

  fec_core #(
    .K         (K),
    .G0        (G0),
    .G1        (G1),
    .SOFT_BITS (SOFT_BITS),
    .MAX_STEPS (MAX_STEPS),
    .WORD_BITS (WORD_BITS)
  ) u_core (
    .clk      (clk_core),
    .reset    (core_reset),
    .in_empty (in_empty),
    .in_head  (in_head),
    .in_pop   (in_pop),
    .out_full (out_full),
    .out_push (out_push),
    .out_word (out_word)
  );

  // Output crossing
  logic               out_empty;
  logic [WORD_BITS:0] out_head;

  fec_async_fifo #(
    .WIDTH      (WORD_BITS + 1),
    .DEPTH_BITS (FIFO_DEPTH_BITS)
  ) u_out_fifo (
    .write_clk           (clk_core),
    .write_pointer_reset (core_pointer_reset),
    .write_enable        (out_push),
    .write_data          (out_word),
    .write_full          (out_full),
    .read_clk            (clk_io),
    .read_pointer_reset  (io_hub_reset_sync),
    .read_enable         (out_valid && out_ready),
    .read_data           (out_head),
    .read_empty          (out_empty)
  );

  assign out_valid = !io_reset && !out_empty;

  // Output launch on the falling edge of clk_io
  always_ff @(negedge clk_io) begin
    {out_last, out_data} <= out_head;
  end

endmodule
