// Streaming FFT engine used as a scan test block. Samples of LANES lanes arrive on
// clk_adc, cross to clk_fft through a Gray-pointer FIFO, are windowed and transformed
// by a radix-2**2 SDF pipeline that the lanes share in turn, reordered to natural
// order and cross to clk_host through a second FIFO. Window coefficients and the
// control register are written from clk_host. A reset of any one domain resets the
// whole stream path through the reset hub in clk_fft. Revision 2 adds a status bank
// on clk_host, with its own output port.

module fft_engine #(
  parameter int LANES = 2,
  parameter int LOG2N = 9,
  parameter int DW = 16,
  parameter int TW = 14,
  parameter int SRAM_MIN_DELAY = 64,
  parameter int SCAN_CHAINS = 24
) (
  // Sample input
  input  logic                   clk_adc,
  input  logic                   rst_adc,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [LANES*2*DW-1:0]  in_data,
  output logic                   in_reset_active,

  // Transform core
  input  logic                   clk_fft,
  input  logic                   rst_fft,

  // Result output and configuration
  input  logic                   clk_host,
  input  logic                   rst_host,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [LANES*2*DW-1:0]  out_data,
  output logic                   out_last,
  output logic                   out_reset_active,
  output logic [15:0]            status,
  input  logic                   cfg_valid,
  output logic                   cfg_ready,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_data,

  // Scan
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   scan_en,
  input  logic                   test_mode
);

  localparam int WIDTH = LANES * 2 * DW;
  localparam int FIFO_DEPTH_BITS = 3;

  assign scan_out = '0;

  // Resets
  logic adc_reset, adc_hub_reset_sync, adc_request, adc_acknowledge;
  logic host_reset, host_hub_reset_sync, host_request, host_acknowledge;
  logic hub_reset, fft_reset, fft_pointer_reset;

  fft_reset_agent u_adc_agent (
    .clk            (clk_adc),
    .rst            (rst_adc),
    .hub_reset      (hub_reset),
    .request        (adc_request),
    .acknowledge    (adc_acknowledge),
    .domain_reset   (adc_reset),
    .hub_reset_sync (adc_hub_reset_sync)
  );

  fft_reset_agent u_host_agent (
    .clk            (clk_host),
    .rst            (rst_host),
    .hub_reset      (hub_reset),
    .request        (host_request),
    .acknowledge    (host_acknowledge),
    .domain_reset   (host_reset),
    .hub_reset_sync (host_hub_reset_sync)
  );

  fft_reset_hub u_reset_hub (
    .clk              (clk_fft),
    .rst              (rst_fft),
    .adc_request      (adc_request),
    .adc_acknowledge  (adc_acknowledge),
    .host_request     (host_request),
    .host_acknowledge (host_acknowledge),
    .hub_reset        (hub_reset),
    .core_reset       (fft_reset),
    .pointer_reset    (fft_pointer_reset)
  );

  assign in_reset_active  = adc_reset;
  assign out_reset_active = host_reset;

  // Input capture on the falling edge of clk_adc
  logic [WIDTH-1:0] in_capture;
  logic             in_full;

  always_ff @(negedge clk_adc) begin
    in_capture <= in_data;
  end

  assign in_ready = !adc_reset && !in_full;

  // Input crossing
  logic             in_empty, in_pop;
  logic [WIDTH-1:0] in_head;

  fft_async_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_BITS (FIFO_DEPTH_BITS)
  ) u_in_fifo (
    .write_clk           (clk_adc),
    .write_pointer_reset (adc_hub_reset_sync),
    .write_enable        (in_valid && in_ready),
    .write_data          (in_capture),
    .write_full          (in_full),
    .write_level         (),
    .read_clk            (clk_fft),
    .read_pointer_reset  (fft_pointer_reset),
    .read_enable         (in_pop),
    .read_data           (in_head),
    .read_empty          (in_empty)
  );

  // Configuration crossing
  logic        cfg_write;
  logic [11:0] cfg_write_address;
  logic [31:0] cfg_write_data;

  fft_cfg_bridge u_cfg_bridge (
    .host_clk      (clk_host),
    .host_rst      (rst_host),
    .host_reset    (host_reset),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .fft_clk       (clk_fft),
    .fft_rst       (rst_fft),
    .fft_reset     (fft_reset),
    .write         (cfg_write),
    .write_address (cfg_write_address),
    .write_data    (cfg_write_data)
  );

  // Transform
  logic [FIFO_DEPTH_BITS:0] out_level;
  logic                     out_push;
  logic [WIDTH:0]           out_word;

  fft_core #(
    .LANES          (LANES),
    .LOG2N          (LOG2N),
    .DW             (DW),
    .TW             (TW),
    .SRAM_MIN_DELAY (SRAM_MIN_DELAY),
    .OUT_DEPTH_BITS (FIFO_DEPTH_BITS)
  ) u_core (
    .clk           (clk_fft),
    .reset         (fft_reset),
    .control_reset (rst_fft),
    .in_empty      (in_empty),
    .in_head       (in_head),
    .in_pop        (in_pop),
    .out_level     (out_level),
    .out_push      (out_push),
    .out_word      (out_word),
    .cfg_write     (cfg_write),
    .cfg_address   (cfg_write_address),
    .cfg_data      (cfg_write_data)
  );

  // Output crossing
  logic           out_empty;
  logic [WIDTH:0] out_head;

  fft_async_fifo #(
    .WIDTH      (WIDTH + 1),
    .DEPTH_BITS (FIFO_DEPTH_BITS)
  ) u_out_fifo (
    .write_clk           (clk_fft),
    .write_pointer_reset (fft_pointer_reset),
    .write_enable        (out_push),
    .write_data          (out_word),
    .write_full          (),
    .write_level         (out_level),
    .read_clk            (clk_host),
    .read_pointer_reset  (host_hub_reset_sync),
    .read_enable         (out_valid && out_ready),
    .read_data           (out_head),
    .read_empty          (out_empty)
  );

  assign out_valid = !host_reset && !out_empty;

  // Output launch on the falling edge of clk_host
  always_ff @(negedge clk_host) begin
    {out_last, out_data} <= out_head;
  end

  // Status
  fft_host_status #(
    .LANES (LANES),
    .LOG2N (LOG2N)
  ) u_host_status (
    .clk         (clk_host),
    .rst         (rst_host),
    .frame_taken (out_valid && out_ready && out_last),
    .cfg_taken   (cfg_valid && cfg_ready),
    .cfg_addr    (cfg_addr),
    .status      (status)
  );

endmodule
