// Viterbi decoder core in the clk_core domain. The add-compare-select array takes one
// trellis step per cycle and writes its decisions into one survivor bank, while the
// traceback walks the other bank back from state 0 and writes the decoded bits of the
// previous frame into one half of the word buffer. The other half is read out in
// natural order into the output FIFO, so all three stages overlap.

module fec_core #(
  parameter int K = 8,
  parameter int G0 = 'o247,
  parameter int G1 = 'o371,
  parameter int SOFT_BITS = 4,
  parameter int MAX_STEPS = 256,
  parameter int WORD_BITS = 16
) (
  input  logic                   clk,
  input  logic                   reset,

  // Input FIFO read side: {last, soft1, soft0}
  input  logic                   in_empty,
  input  logic [2*SOFT_BITS:0]   in_head,
  output logic                   in_pop,

  // Output FIFO write side: {last, word}
  input  logic                   out_full,
  output logic                   out_push,
  output logic [WORD_BITS:0]     out_word
);

  localparam int STATES = 2 ** (K - 1);
  localparam int STEP_BITS = $clog2(MAX_STEPS);
  localparam int BRANCH_MAX = 2 * (2 ** SOFT_BITS - 1);
  localparam int METRIC_BITS = $clog2(K * BRANCH_MAX + 1) + 1;
  localparam int BUFFER_WORDS = (MAX_STEPS - K + WORD_BITS) / WORD_BITS;
  localparam int WORD_INDEX_BITS = (BUFFER_WORDS > 1) ? $clog2(BUFFER_WORDS) : 1;
  localparam int BIT_INDEX_BITS = $clog2(WORD_BITS);

  // Symbol register
  logic                 symbol_valid;
  logic                 symbol_last;
  logic [SOFT_BITS-1:0] soft0, soft1;
  logic                 symbol_clk;
  logic                 acs_step;
  logic                 frame_end;

  assign in_pop = !reset && !in_empty && (!symbol_valid || acs_step);

  fec_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (in_pop),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    {symbol_last, soft1, soft0} <= in_head;
  end

  always_ff @(posedge clk) begin
    if (reset) symbol_valid <= 1'b0;
    else if (in_pop) symbol_valid <= 1'b1;
    else if (acs_step) symbol_valid <= 1'b0;
  end

  // Forward pass
  logic [STEP_BITS-1:0] step;
  logic                 write_bank;
  logic [1:0]           bank_full;
  logic [STEP_BITS-1:0] bank_last [2];
  logic [STATES-1:0]    decisions;

  assign acs_step  = !reset && symbol_valid && !bank_full[write_bank];
  assign frame_end = symbol_last || step == STEP_BITS'(MAX_STEPS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      step       <= '0;
      write_bank <= 1'b0;
    end else if (acs_step) begin
      step <= frame_end ? '0 : step + 1'b1;
      if (frame_end) write_bank <= !write_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (acs_step && frame_end) bank_last[write_bank] <= step;
  end

  fec_acs_array #(
    .K           (K),
    .G0          (G0),
    .G1          (G1),
    .SOFT_BITS   (SOFT_BITS),
    .METRIC_BITS (METRIC_BITS)
  ) u_acs (
    .clk        (clk),
    .advance    (acs_step),
    .first_step (step == '0),
    .forced     (32'(step) < K - 1),
    .soft0      (soft0),
    .soft1      (soft1),
    .decisions  (decisions)
  );

  // Traceback
  logic                       trace_bank;
  logic                       trace_busy;
  logic                       trace_start;
  logic                       trace_done;
  logic [STEP_BITS-1:0]       trace_step;
  logic [STEP_BITS-1:0]       trace_last;
  logic [K-2:0]               trace_state;
  logic [STATES-1:0]          column;
  logic                       decoded;
  logic                       info_step;
  logic [WORD_BITS-1:0]       assembly;
  logic                       word_write;
  logic [WORD_INDEX_BITS-1:0] word_index;
  logic [BIT_INDEX_BITS-1:0]  bit_index;
  logic                       trace_half;
  logic                       read_half;
  logic [1:0]                 buffer_full;
  logic [WORD_INDEX_BITS-1:0] buffer_last_word [2];

  assign trace_start = !reset && !trace_busy && bank_full[trace_bank] && !buffer_full[trace_half];
  assign trace_done  = trace_busy && trace_step == '0;

  fec_survivor_memory #(
    .STATES    (STATES),
    .STEP_BITS (STEP_BITS)
  ) u_survivors (
    .clk          (clk),
    .write_enable (acs_step),
    .write_bank   (write_bank),
    .write_step   (step),
    .write_data   (decisions),
    .read_enable  (trace_start || (trace_busy && trace_step != '0)),
    .read_bank    (trace_bank),
    .read_step    (trace_start ? bank_last[trace_bank] : trace_step - 1'b1),
    .read_data    (column)
  );

  // The state register holds the state after trace_step, whose top bit is the input
  // of that step. Steps of the K-1 tail inputs are walked but not written.
  assign decoded    = trace_state[K-2];
  assign info_step  = 32'(trace_step) + K - 1 <= 32'(trace_last);
  assign bit_index  = BIT_INDEX_BITS'(trace_step % WORD_BITS);
  assign word_index = WORD_INDEX_BITS'(trace_step / WORD_BITS);
  assign word_write = trace_busy && info_step && bit_index == '0;

  always_ff @(posedge clk) begin
    if (reset) trace_busy <= 1'b0;
    else if (trace_start) trace_busy <= 1'b1;
    else if (trace_done) trace_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (trace_start) begin
      trace_step  <= bank_last[trace_bank];
      trace_last  <= bank_last[trace_bank];
      trace_state <= '0;
      assembly    <= '0;
    end else if (trace_busy) begin
      trace_step  <= trace_step - 1'b1;
      trace_state <= {trace_state[K-3:0], column[trace_state]};
      if (word_write) assembly <= '0;
      else if (info_step) assembly[bit_index] <= decoded;
    end
  end

  // Bank and buffer ownership
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_full   <= '0;
      trace_bank  <= 1'b0;
      buffer_full <= '0;
      trace_half  <= 1'b0;
      read_half   <= 1'b0;
    end else begin
      if (acs_step && frame_end) bank_full[write_bank] <= 1'b1;
      if (trace_done) begin
        bank_full[trace_bank] <= 1'b0;
        trace_bank            <= !trace_bank;
        // A frame shorter than K steps has no information bits and no output
        if (32'(trace_last) >= K - 1) begin
          buffer_full[trace_half] <= 1'b1;
          trace_half              <= !trace_half;
        end
      end
      if (out_push && out_word[WORD_BITS]) begin
        buffer_full[read_half] <= 1'b0;
        read_half              <= !read_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trace_done) buffer_last_word[trace_half] <= WORD_INDEX_BITS'((32'(trace_last) - K + 1) / WORD_BITS);
  end

  // Word buffer, one clock gate per word
  logic [WORD_BITS-1:0] buffer [2][BUFFER_WORDS];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar w = 0; w < BUFFER_WORDS; w++) begin : g_word
      logic                 word_clk;
      logic [WORD_BITS-1:0] word_q;

      fec_clock_gate u_gate (
        .clk       (clk),
        .enable    (word_write && trace_half == 1'(h) && word_index == WORD_INDEX_BITS'(w)),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= assembly | WORD_BITS'(decoded);
      end

      assign buffer[h][w] = word_q;
    end
  end

  // Read-out in natural order
  logic [WORD_INDEX_BITS-1:0] read_word;

  assign out_push = !reset && buffer_full[read_half] && !out_full;
  assign out_word = {read_word == buffer_last_word[read_half], buffer[read_half][read_word]};

  always_ff @(posedge clk) begin
    if (reset) read_word <= '0;
    else if (out_push) read_word <= out_word[WORD_BITS] ? '0 : read_word + 1'b1;
  end

endmodule
