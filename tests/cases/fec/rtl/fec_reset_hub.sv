// Reset hub in the clk_core domain. A reset of either domain freezes clk_core and
// raises hub_reset, which the clk_io agent obeys and acknowledges. Once it has
// answered, both domains are in reset and the clk_core side clears its FIFO pointers.
// The hub drops hub_reset when no request is left and returns to run only after the
// agent has left reset, so both FIFOs restart empty on both sides.

module fec_reset_hub (
  input  logic clk,
  input  logic rst,
  input  logic io_request,
  input  logic io_acknowledge,
  output logic hub_reset,
  output logic core_reset,
  output logic pointer_reset
);

  typedef enum logic [1:0] {
    RUN     = 2'd0,
    HOLD    = 2'd1,
    CLEAR   = 2'd2,
    RELEASE = 2'd3
  } state_t;

  state_t state, state_next;
  logic   io_request_meta, io_request_sync;
  logic   io_acknowledge_meta, io_acknowledge_sync;
  logic   local_request;
  logic   any_request;

  always_ff @(posedge clk) begin
    io_request_meta     <= io_request;
    io_request_sync     <= io_request_meta;
    io_acknowledge_meta <= io_acknowledge;
    io_acknowledge_sync <= io_acknowledge_meta;
  end

  // Remember a clk_core reset that arrives while the hub is releasing
  always_ff @(posedge clk) begin
    local_request <= rst || (local_request && (state == RUN || state == RELEASE));
  end

  assign any_request = rst || local_request || io_request_sync;

  always_comb begin
    state_next = state;
    case (state)
      RUN:     if (any_request) state_next = HOLD;
      HOLD:    if (io_acknowledge_sync) state_next = CLEAR;
      CLEAR:   if (!any_request) state_next = RELEASE;
      RELEASE: if (!io_acknowledge_sync) state_next = RUN;
      default: state_next = HOLD;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst && state == RELEASE && io_acknowledge_sync) begin
      // Let the agent finish leaving reset first, since its acknowledge is still stale
      state     <= RELEASE;
      hub_reset <= 1'b0;
    end else if (rst) begin
      state     <= HOLD;
      hub_reset <= 1'b1;
    end else begin
      state     <= state_next;
      hub_reset <= state_next == HOLD || state_next == CLEAR;
    end
  end

  assign core_reset    = rst || state != RUN;
  assign pointer_reset = state == CLEAR || (state == HOLD && io_acknowledge_sync);

endmodule
