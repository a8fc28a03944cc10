// Reset hub in the clk_fft domain. Any domain reset freezes clk_fft and raises
// hub_reset, which the agents in clk_adc and clk_host obey and acknowledge. Once both
// have answered, every domain is in reset and the clk_fft side clears its crossing
// pointers. The hub drops hub_reset when no request is left and returns to run only
// after both agents have left reset, so the FIFOs always restart empty on both sides.

module fft_reset_hub (
  input  logic clk,
  input  logic rst,
  input  logic adc_request,
  input  logic adc_acknowledge,
  input  logic host_request,
  input  logic host_acknowledge,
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
  logic   adc_request_meta, adc_request_sync;
  logic   host_request_meta, host_request_sync;
  logic   adc_acknowledge_meta, adc_acknowledge_sync;
  logic   host_acknowledge_meta, host_acknowledge_sync;
  logic   local_request;
  logic   any_request, all_acknowledged, none_acknowledged;

  always_ff @(posedge clk) begin
    adc_request_meta      <= adc_request;
    adc_request_sync      <= adc_request_meta;
    host_request_meta     <= host_request;
    host_request_sync     <= host_request_meta;
    adc_acknowledge_meta  <= adc_acknowledge;
    adc_acknowledge_sync  <= adc_acknowledge_meta;
    host_acknowledge_meta <= host_acknowledge;
    host_acknowledge_sync <= host_acknowledge_meta;
  end

  // Remember a clk_fft reset that arrives while the hub is releasing
  always_ff @(posedge clk) begin
    local_request <= rst || (local_request && (state == RUN || state == RELEASE));
  end

  assign any_request       = rst || local_request || adc_request_sync || host_request_sync;
  assign all_acknowledged  = adc_acknowledge_sync && host_acknowledge_sync;
  assign none_acknowledged = !adc_acknowledge_sync && !host_acknowledge_sync;

  always_comb begin
    state_next = state;
    case (state)
      RUN:     if (any_request) state_next = HOLD;
      HOLD:    if (all_acknowledged) state_next = CLEAR;
      CLEAR:   if (!any_request) state_next = RELEASE;
      RELEASE: if (none_acknowledged) state_next = RUN;
      default: state_next = HOLD;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst && state == RELEASE && !none_acknowledged) begin
      // Let the agents finish leaving reset first, since their acknowledges are still stale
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
  assign pointer_reset = state == CLEAR || (state == HOLD && all_acknowledged);

endmodule
