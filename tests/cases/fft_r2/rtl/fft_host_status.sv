// Status bank of the clk_host side: frames delivered and configuration writes that
// matched no register. Only rst_host clears the counts, so they survive a reset of
// another domain. The counters sit behind a clock gate that opens on an event or a
// reset, and status is launched on the falling edge, as out_data is.

module fft_host_status #(
  parameter int LANES = 2,
  parameter int LOG2N = 9
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_taken,
  input  logic        cfg_taken,
  input  logic [11:0] cfg_addr,
  output logic [15:0] status
);

  logic       window_word, rejected, count_clk;
  logic       frame_event, reject_event;
  logic [7:0] frames_delivered, writes_rejected;

  // The core's decode: CTRL, or a window word of an existing lane
  assign window_word = cfg_addr[11] && 32'(cfg_addr[10:8]) < LANES && 32'(cfg_addr[7:0]) < (1 << LOG2N) / 2;
  assign rejected    = cfg_taken && cfg_addr != 12'h000 && !window_word;

  // Events are counted a cycle late, so that the ports' input delay and the
  // counters' carry chains are not in one clk_host cycle
  always_ff @(posedge clk) begin
    frame_event  <= frame_taken;
    reject_event <= rejected;
  end

  fft_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst || frame_event || reject_event),
    .gated_clk (count_clk)
  );

  // The frame count wraps, the rejected count saturates
  always_ff @(posedge count_clk) begin
    if (rst) begin
      frames_delivered <= '0;
      writes_rejected  <= '0;
    end else begin
      if (frame_event) frames_delivered <= frames_delivered + 1'b1;
      if (reject_event && writes_rejected != 8'hff) writes_rejected <= writes_rejected + 1'b1;
    end
  end

  always_ff @(negedge clk) begin
    status <= {writes_rejected, frames_delivered};
  end

endmodule
