// Configuration writes from clk_host to clk_fft over a four-phase request and
// acknowledge. The write is idempotent, so a clk_fft reset in the middle only makes
// the clk_fft side perform it again once it is out of reset.

module fft_cfg_bridge (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        host_reset,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_data,

  input  logic        fft_clk,
  input  logic        fft_rst,
  input  logic        fft_reset,
  output logic        write,
  output logic [11:0] write_address,
  output logic [31:0] write_data
);

  logic        host_request;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic        fft_acknowledge;
  logic        acknowledge_meta, acknowledge_sync;
  logic        request_meta, request_sync;

  // Host side
  always_ff @(posedge host_clk) begin
    acknowledge_meta <= fft_acknowledge;
    acknowledge_sync <= acknowledge_meta;
  end

  assign cfg_ready = !host_reset && !host_request && !acknowledge_sync;

  always_ff @(posedge host_clk) begin
    if (host_rst) host_request <= 1'b0;
    else if (cfg_valid && cfg_ready) host_request <= 1'b1;
    else if (acknowledge_sync) host_request <= 1'b0;
  end

  always_ff @(posedge host_clk) begin
    if (cfg_valid && cfg_ready) begin
      held_address <= cfg_addr;
      held_data    <= cfg_data;
    end
  end

  // FFT side; the held words are stable while the request is up
  always_ff @(posedge fft_clk) begin
    request_meta <= host_request;
    request_sync <= request_meta;
  end

  assign write         = request_sync && !fft_acknowledge && !fft_reset;
  assign write_address = held_address;
  assign write_data    = held_data;

  always_ff @(posedge fft_clk) begin
    if (fft_rst) fft_acknowledge <= 1'b0;
    else if (write) fft_acknowledge <= 1'b1;
    else if (!request_sync) fft_acknowledge <= 1'b0;
  end

endmodule
