// Add-compare-select array of a rate-1/2 code with 2**(K-1) states, one radix-2 unit
// per state. Path metrics wrap modulo 2**METRIC_BITS and are compared by the sign of
// their difference, which is exact because the candidates of a state never differ by
// K times the largest branch metric or more. The first K-1 steps of a frame take the
// predecessor whose oldest bit is 0, so every metric descends from state 0.

module fec_acs_array #(
  parameter int K = 8,
  parameter int G0 = 'o247,
  parameter int G1 = 'o371,
  parameter int SOFT_BITS = 4,
  parameter int METRIC_BITS = 9,
  parameter int GATE_STATES = 16
) (
  input  logic                    clk,
  input  logic                    advance,
  input  logic                    first_step,
  input  logic                    forced,
  input  logic [SOFT_BITS-1:0]    soft0,
  input  logic [SOFT_BITS-1:0]    soft1,
  output logic [2**(K-1)-1:0]     decisions
);

  localparam int STATES = 2 ** (K - 1);
  localparam int GATES = (STATES + GATE_STATES - 1) / GATE_STATES;

  // Branch metrics, indexed by the code bits {c1, c0}; the distance of a soft value
  // from a 1 is its complement
  logic [SOFT_BITS:0] branch [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      branch[c] = (c[0] ? {1'b0, ~soft0} : {1'b0, soft0}) + (c[1] ? {1'b0, ~soft1} : {1'b0, soft1});
    end
  end

  function automatic int code_bits(input int register);
    return {30'd0, ^(register & G1), ^(register & G0)};
  endfunction

  // Path metrics, one clock gate for every GATE_STATES states
  logic [METRIC_BITS-1:0] metric [STATES];
  logic [GATES-1:0]       metric_clk;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    fec_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance),
      .gated_clk (metric_clk[g])
    );
  end

  // State s holds the last K-1 inputs, newest in the top bit. Its predecessors are
  // (s << 1) and (s << 1) | 1 without the top bit, and the decision is the oldest bit.
  for (genvar s = 0; s < STATES; s++) begin : g_state
    localparam int INPUT = s >> (K - 2);
    localparam int ZERO = (s << 1) % STATES;
    localparam int ONE = ZERO + 1;
    localparam int ZERO_CODE = code_bits((INPUT << (K - 1)) | ZERO);
    localparam int ONE_CODE = code_bits((INPUT << (K - 1)) | ONE);

    logic [METRIC_BITS-1:0] from_zero, from_one, difference, metric_q;

    assign from_zero  = (first_step ? '0 : metric[ZERO]) + METRIC_BITS'(branch[ZERO_CODE]);
    assign from_one   = metric[ONE] + METRIC_BITS'(branch[ONE_CODE]);
    assign difference = from_one - from_zero;
    assign decisions[s] = !forced && difference[METRIC_BITS-1];

    always_ff @(posedge metric_clk[s / GATE_STATES]) begin
      metric_q <= decisions[s] ? from_one : from_zero;
    end

    assign metric[s] = metric_q;
  end

endmodule
