// Self-checking testbench of fec_decoder against a bit-exact copy of the reference model

`timescale 1ps / 1ps

// A reduced configuration sets every FEC_* size. Without them the DUT keeps its own
// defaults, which are the full configuration, and the bench takes the same values.
`ifdef FEC_K
  `define FEC_DUT fec_decoder #( \
    .K           (`FEC_K), \
    .G0          (`FEC_G0), \
    .G1          (`FEC_G1), \
    .SOFT_BITS   (`FEC_SOFT_BITS), \
    .MAX_STEPS   (`FEC_MAX_STEPS), \
    .WORD_BITS   (`FEC_WORD_BITS), \
    .SCAN_CHAINS (`FEC_SCAN_CHAINS) \
  )
`else
  `define FEC_K 8
  `define FEC_G0 'o247
  `define FEC_G1 'o371
  `define FEC_SOFT_BITS 4
  `define FEC_MAX_STEPS 256
  `define FEC_WORD_BITS 16
  `define FEC_SCAN_CHAINS 8
  `define FEC_DUT fec_decoder
`endif
`ifndef FEC_FRAMES
  `define FEC_FRAMES 24
`endif

module fec_tb;

  localparam int K = `FEC_K;
  localparam int G0 = `FEC_G0;
  localparam int G1 = `FEC_G1;
  localparam int SOFT_BITS = `FEC_SOFT_BITS;
  localparam int MAX_STEPS = `FEC_MAX_STEPS;
  localparam int WORD_BITS = `FEC_WORD_BITS;
  localparam int SCAN_CHAINS = `FEC_SCAN_CHAINS;
  localparam int FRAMES = `FEC_FRAMES;
  localparam int STATES = 1 << (K - 1);
  localparam int TOP = (1 << SOFT_BITS) - 1;
  localparam int SYMBOL_W = 2 * SOFT_BITS + 1;
  // The run at input frame 3 is split in two, and no input frame exceeds 1.5 MAX_STEPS
  localparam int FRAMES_MAX = FRAMES + 1;
  localparam int SYMBOLS_MAX = FRAMES_MAX * MAX_STEPS;
  localparam int WORDS_MAX = FRAMES_MAX * ((MAX_STEPS + WORD_BITS - 1) / WORD_BITS);

  // Clocks, started once the main sequence has set their periods
  logic clk_io = 1'b0, clk_core = 1'b0;
  int   io_half, core_half;
  bit   clocks_on = 1'b0;

  always begin
    wait (clocks_on);
    #(io_half) clk_io = !clk_io;
  end

  always begin
    wait (clocks_on);
    #(core_half) clk_core = !clk_core;
  end

  // Device under test
  logic                   rst_io = 1'b1, rst_core = 1'b1;
  logic                   in_valid = 1'b0, in_ready, in_last = 1'b0;
  logic [2*SOFT_BITS-1:0] in_data = '0;
  logic                   out_valid, out_ready = 1'b0, out_last, io_reset_active;
  logic [WORD_BITS-1:0]   out_data;
  logic [SCAN_CHAINS-1:0] scan_in = '0, scan_out;

  `FEC_DUT dut (
    .clk_io          (clk_io),
    .rst_io          (rst_io),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_last         (in_last),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last),
    .io_reset_active (io_reset_active),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // Vectors: symbols {last, r1, r0}, expected words {last, word}, and per decoder frame
  // {word count, first word, step count, first symbol}
  logic [SYMBOL_W-1:0]  symbols  [SYMBOLS_MAX];
  logic [WORD_BITS:0]   expected [WORDS_MAX];
  logic [127:0]         frames   [FRAMES_MAX];
  int                   frame_count, symbol_count, word_count;

  function automatic int frame_field(input int frame, input int field);
    return int'(frames[frame][32*field +: 32]);
  endfunction

  // Random numbers from the seed (xorshift64)
  longint unsigned random_state;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % longint'(limit));
  endfunction

  function automatic void fail(input string message);
    $display("fec_tb: next frame %0d step %0d, %0d frames queued, epoch %0d, received word %0d",
             next_frame, send_step, sent_frames.size(), epoch, receive_word);
    $display("BENCH FAIL: %s at %0t ps", message, $time);
    $fatal(1, "%s", message);
  endfunction

  // Reference model: the arithmetic of model/fec_model.py, bit for bit. Loop bounds are
  // variables, because Verilator unrolls loops with constant bounds.
  localparam int METRIC_BITS = $clog2(K * 2 * TOP + 1) + 1;

  int                state_count, tail_steps;
  int                metric [STATES], next_metric [STATES];
  logic [STATES-1:0] columns [MAX_STEPS];
  int                decoded [MAX_STEPS];

  function automatic int code_pair(input int register);
    return {30'd0, ^(register & G1), ^(register & G0)};
  endfunction

  function automatic int distance(input int received, input int bit_value);
    return bit_value != 0 ? TOP - received : received;
  endfunction

  // Decoded words of one decoder frame, written from index first_word on; returns their number
  function automatic int model_frame(input int first_symbol, input int steps, input int first_word,
                                     input bit check_only);
    int modulus, words, state;
    modulus = 1 << METRIC_BITS;
    for (int step = 0; step < steps; step++) begin
      int r0, r1;
      int branch [4];
      r0 = int'(symbols[first_symbol+step][SOFT_BITS-1:0]);
      r1 = int'(symbols[first_symbol+step][2*SOFT_BITS-1:SOFT_BITS]);
      for (int c = 0; c < 4; c++) branch[c] = distance(r0, c & 1) + distance(r1, c >> 1);
      for (int s = 0; s < state_count; s++) begin
        int zero, top_input, from_zero, from_one;
        bit take_one;
        zero = (s << 1) % state_count;
        top_input = (s >> (K - 2)) << (K - 1);
        from_zero = ((step == 0 ? 0 : metric[zero]) + branch[code_pair(top_input | zero)]) % modulus;
        from_one = (metric[zero+1] + branch[code_pair(top_input | zero | 1)]) % modulus;
        take_one = step >= tail_steps && (from_one - from_zero + modulus) % modulus >= modulus / 2;
        next_metric[s] = take_one ? from_one : from_zero;
        columns[step][s] = take_one;
      end
      for (int s = 0; s < state_count; s++) metric[s] = next_metric[s];
    end
    state = 0;
    for (int step = steps - 1; step >= 0; step--) begin
      decoded[step] = state >> (K - 2);
      state = ((state << 1) % state_count) | int'(columns[step][state]);
    end
    words = steps > tail_steps ? (steps - tail_steps + WORD_BITS - 1) / WORD_BITS : 0;
    for (int word = 0; word < words; word++) begin
      logic [WORD_BITS:0] value;
      value = '0;
      for (int b = 0; b < WORD_BITS; b++) begin
        if (word * WORD_BITS + b < steps - tail_steps) value[b] = decoded[word*WORD_BITS+b][0];
      end
      value[WORD_BITS] = word == words - 1;
      if (!check_only) expected[first_word+word] = value;
      else if (expected[first_word+word] !== value) begin
        $display("symbols %0d to %0d, word %0d: bench model %h, vectors %h", first_symbol,
                 first_symbol + steps - 1, word, value, expected[first_word+word]);
        fail("the bench's model differs from the vectors");
      end
    end
    return words;
  endfunction

  // Stimulus from the seed, with the kinds of frame that model/gen_vectors.py makes:
  // noiseless, noisy, random values, constant, next to the middle and flipped bits.
  // The noise here is uniform rather than Gaussian.
  function automatic int soft_value(input int kind, input int code_bit);
    int value;
    case (kind)
      0: return TOP * code_bit;
      1: begin
        value = TOP * code_bit + int'(random_below(TOP + 1)) - TOP / 2;
        return value < 0 ? 0 : value > TOP ? TOP : value;
      end
      2: return int'(random_below(TOP + 1));
      3: return TOP * code_bit ^ TOP * int'(random_below(8) == 0);
      default: return TOP / 2 + int'(random_below(2));
    endcase
  endfunction

  task automatic make_vectors();
    int longest;
    longest = MAX_STEPS - tail_steps;
    symbol_count = 0;
    for (int input_frame = 0; input_frame < FRAMES; input_frame++) begin
      int length, steps, kind, state, constant;
      kind = int'(random_below(6));
      constant = TOP * int'(random_below(2));
      case (input_frame)
        0: length = longest;
        1: length = 1;
        2: length = 0;
        3: length = longest + 1 + int'(random_below(MAX_STEPS / 2));
        default: length = 1 + int'(random_below(longest));
      endcase
      // Frame 2 is the K-1 steps of a tail alone
      steps = length + tail_steps;
      state = 0;
      for (int step = 0; step < steps; step++) begin
        int register, pair, r0, r1;
        register = ((step < length ? int'(random_below(2)) : 0) << (K - 1)) | state;
        pair = code_pair(register);
        state = register >> 1;
        r0 = kind == 5 ? constant : soft_value(kind, pair & 1);
        r1 = kind == 5 ? constant : soft_value(kind, pair >> 1);
        symbols[symbol_count] = {step == steps - 1, SOFT_BITS'(r1), SOFT_BITS'(r0)};
        symbol_count++;
      end
    end
  endtask

  // Decoder frames of the symbol stream: each ends at a last flag or after MAX_STEPS steps
  task automatic split_frames();
    int first, steps;
    first = 0;
    frame_count = 0;
    word_count = 0;
    for (int index = 0; index < symbol_count; index++) begin
      steps = index - first + 1;
      if (symbols[index][SYMBOL_W-1] || steps == MAX_STEPS || index == symbol_count - 1) begin
        int words;
        words = model_frame(first, steps, word_count, 1'b0);
        frames[frame_count] = {32'(words), 32'(word_count), 32'(steps), 32'(first)};
        frame_count++;
        word_count += words;
        first = index + 1;
      end
    end
  endtask

  // Vectors written by model/gen_vectors.py; the bench's model must give every expected word
  task automatic read_vectors(input string folder);
    int file, fields;
    file = $fopen({folder, "/counts.txt"}, "r");
    if (file == 0) fail("vector counts missing");
    fields = $fscanf(file, "%d %d %d", frame_count, symbol_count, word_count);
    $fclose(file);
    if (fields != 3 || frame_count > FRAMES_MAX || symbol_count > SYMBOLS_MAX || word_count > WORDS_MAX) begin
      fail("vector counts unreadable or too large for the bench");
    end
    $readmemh({folder, "/symbols.hex"}, symbols);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/frames.hex"}, frames);
    if ($isunknown(symbols[symbol_count-1]) || $isunknown(expected[word_count-1]) ||
        $isunknown(frames[frame_count-1])) fail("vector files missing or short");
    for (int frame = 0; frame < frame_count; frame++) begin
      if (model_frame(frame_field(frame, 0), frame_field(frame, 1), frame_field(frame, 2), 1'b1)
          != frame_field(frame, 3)) fail("the bench's model gives another word count than the vectors");
    end
    $display("fec_tb: the bench's model matches the vectors in %0d frames", frame_count);
  endtask

  // Test state shared by the processes
  typedef struct {
    int epoch;
    int frame;
  } sent_frame_t;

  sent_frame_t sent_frames [$];
  string       test_name;
  int          stall_percent = 30;
  int          out_stall_percent = 30;
  bit          sending = 1'b0;
  bit          counting = 1'b0;
  int          next_frame = 0;
  int          send_step = 0;
  int          epoch = 0;
  int          receive_word = 0;
  int          frames_checked = 0;
  int          frames_cut = 0;
  int          words_checked = 0;
  int          idle_io_cycles = 0;
  int          input_held = 0;
  int          io_reset_request = 0, core_reset_request = 0;
  bit          hold_access = 1'b0;
  int          first_cycle_accesses = 0;
  int          resets_released = 0;
  bit          reset_seen = 1'b0;

  // clk_io: reset pulses, both streams and their checks
  int io_reset_left = 0;

  always @(posedge clk_io) begin
    if ((rst_io || io_reset_active) && in_ready) fail("in_ready high while the interface is in reset");
    if ((rst_io || io_reset_active) && out_valid) fail("out_valid high while the interface is in reset");
`ifdef FEC_SCAN_OUT_TIED
    // Only the RTL and the netlist before stitching tie scan_out low
    if (scan_out !== '0) fail("scan_out is not tied low");
`endif

    // An epoch ends when the interface enters reset; partial frames on either side
    // are dropped, and so is every frame sent but not yet received
    if (io_reset_active && !reset_seen) begin
      epoch++;
      if (send_step != 0) begin
        next_frame++;
        send_step = 0;
      end
      if (receive_word != 0) begin
        frames_cut++;
        receive_word = 0;
      end
    end
    while (sent_frames.size() > 0 && sent_frames[0].epoch < epoch) void'(sent_frames.pop_front());

    // The first cycle after the interface leaves reset offers a symbol, which must be
    // taken, and is ready for a word, of which there can be none yet
    if (!io_reset_active && reset_seen && counting) begin
      if (!in_valid || !out_ready) fail("no access offered in the first cycle after reset");
      if (!in_ready) fail("symbol refused in the first cycle after reset");
      if (out_valid) fail("word offered in the first cycle after reset");
      first_cycle_accesses++;
      hold_access = 1'b0;
    end
    reset_seen = io_reset_active;

    // Input transfers
    if (in_valid && !in_ready && !io_reset_active) input_held++;
    if (in_valid && in_ready) begin
      send_step++;
      if (send_step == frame_field(next_frame, 1)) begin
        if (frame_field(next_frame, 3) > 0) sent_frames.push_back('{epoch: epoch, frame: next_frame});
        next_frame++;
        send_step = 0;
      end
    end

    // Output transfers
    idle_io_cycles++;
    if (out_valid && out_ready) begin
      int frame;
      logic [WORD_BITS:0] want;
      idle_io_cycles = 0;
      if (sent_frames.size() == 0 || sent_frames[0].epoch != epoch) fail("word with no frame sent");
      frame = sent_frames[0].frame;
      want = expected[frame_field(frame, 2) + receive_word];
      if ({out_last, out_data} !== want) begin
        $display("frame %0d word %0d: got %h expected %h", frame, receive_word, {out_last, out_data}, want);
        fail("output word mismatch");
      end
      words_checked++;
      receive_word++;
      if (receive_word == frame_field(frame, 3)) begin
        void'(sent_frames.pop_front());
        frames_checked++;
        receive_word = 0;
      end
    end

    // Reset pulse owned by this domain
    if (io_reset_left > 0) begin
      io_reset_left--;
      if (io_reset_left == 0) begin
        rst_io <= 1'b0;
        resets_released++;
      end
    end else if (io_reset_request > 0) begin
      rst_io <= 1'b1;
      io_reset_left = io_reset_request;
      io_reset_request = 0;
    end

    // Valid stays up until the transfer; around a reset both sides are offered
    if (next_frame < frame_count && (sending || send_step != 0 || hold_access)) begin
      if (!(in_valid && !in_ready)) in_valid <= hold_access || random_below(100) >= stall_percent;
      {in_last, in_data} <= symbols[frame_field(next_frame, 0) + send_step];
    end else if (!(in_valid && !in_ready)) begin
      in_valid <= 1'b0;
    end
    out_ready <= hold_access || random_below(100) >= out_stall_percent;
  end

  // clk_core: reset pulses only
  int core_reset_left = 0;

  always @(posedge clk_core) begin
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_core <= 1'b0;
        resets_released++;
      end
    end else if (core_reset_request > 0) begin
      rst_core <= 1'b1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end
  end

  // Watchdog
  int watchdog_limit;

  always @(posedge clk_io) begin
    if (sent_frames.size() > 0 && idle_io_cycles > watchdog_limit) fail("watchdog: no output for too long");
  end

  // Sequencing tasks
  task automatic wait_reset_done();
    while (!io_reset_active) @(posedge clk_io);
    while (io_reset_active || rst_io || rst_core || hold_access) @(posedge clk_io);
    repeat (8) @(posedge clk_io);
  endtask

  task automatic wait_words(input int count);
    int target;
    target = words_checked + count;
    while (words_checked < target && next_frame < frame_count) @(posedge clk_io);
  endtask

  task automatic finish_traffic();
    sending = 1'b1;
    while (next_frame < frame_count) @(posedge clk_io);
    while (in_valid) @(posedge clk_io);
    while (sent_frames.size() > 0) @(posedge clk_io);
    repeat (4 * MAX_STEPS) @(posedge clk_io);
  endtask

  // Main sequence
  initial begin
    string vectors;
    string which;
    int    seed;
    int    order [2];
    int    frames_with_words;
    real   io_period_ns, core_period_ns;

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (test_name == "stalls") begin
      // A slow consumer: the word stream is the bottleneck, so every stage fills
      stall_percent = 10;
      out_stall_percent = 97;
    end
    random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    void'(random_below(2));

    if (test_name == "workload") begin
      // Given periods, and neither side stalls
      if (!$value$plusargs("io_period_ns=%f", io_period_ns) ||
          !$value$plusargs("core_period_ns=%f", core_period_ns)) begin
        fail("the workload test needs +io_period_ns and +core_period_ns");
      end
      io_half   = int'(io_period_ns * 500.0);
      core_half = int'(core_period_ns * 500.0);
      stall_percent = 0;
      out_stall_percent = 0;
    end else begin
      // Unrelated periods picked from the seed; clk_core is slower than clk_io in some seeds
      io_half   = (1000 + int'(random_below(500))) / 2;
      core_half = (700 + int'(random_below(1000))) / 2;
    end
    watchdog_limit = 200 * MAX_STEPS;
    $display("fec_tb: test %s seed %0d, K=%0d G=(%0o, %0o) SOFT_BITS=%0d MAX_STEPS=%0d WORD_BITS=%0d, periods io %0d core %0d ps",
             test_name, seed, K, G0, G1, SOFT_BITS, MAX_STEPS, WORD_BITS, 2 * io_half, 2 * core_half);

    state_count = STATES;
    tail_steps = K - 1;
    if ($value$plusargs("vectors=%s", vectors)) begin
      read_vectors(vectors);
    end else begin
      make_vectors();
      split_frames();
      $display("fec_tb: %0d frames made from the seed", frame_count);
    end
    frames_with_words = 0;
    for (int frame = 0; frame < frame_count; frame++) frames_with_words += int'(frame_field(frame, 3) > 0);

    // Power-up: both resets for 20 cycles of each clock, then released in their own domains
    clocks_on = 1'b1;
    fork
      repeat (20) @(posedge clk_io);
      repeat (20) @(posedge clk_core);
    join
    fork
      begin @(posedge clk_io); rst_io <= 1'b0; end
      begin @(posedge clk_core); rst_core <= 1'b0; end
    join
    while (io_reset_active) @(posedge clk_io);
    @(posedge clk_io);
    epoch = 0;
    counting = 1'b1;
    resets_released = 0;

    case (test_name)
      "smoke", "stalls", "workload": begin
        finish_traffic();
        if (frames_checked != frames_with_words) fail("frames lost without a reset");
        if (test_name == "stalls" && input_held == 0) fail("the input was never held back");
      end
      "resets": begin
        sending = 1'b1;
        // Each domain reset alone in mid-traffic, three times, in a seeded order
        for (int round = 0; round < 3; round++) begin
          order[0] = int'(random_below(2));
          order[1] = 1 - order[0];
          for (int k = 0; k < 2; k++) begin
            wait_words(1 + int'(random_below(2 * MAX_STEPS / WORD_BITS)));
            if (next_frame + 2 >= frame_count) fail("frames ran out before the resets");
            hold_access = 1'b1;
            if (order[k] == 0) begin
              io_reset_request = 1 + int'(random_below(5));
              which = "rst_io";
            end else begin
              core_reset_request = 1 + int'(random_below(5));
              which = "rst_core";
            end
            $display("fec_tb: %s in mid-traffic at %0t ps, %0d frames checked", which, $time, frames_checked);
            wait_reset_done();
          end
        end
        finish_traffic();
        if (first_cycle_accesses != 6 || resets_released != 6) begin
          fail($sformatf("%0d resets released, %0d accesses in the first cycle after reset",
                         resets_released, first_cycle_accesses));
        end
      end
      default: fail({"unknown test ", test_name});
    endcase

    if (sent_frames.size() != 0 || receive_word != 0) fail("frames left over at the end");
    if (frames_checked == 0) fail("no frame was checked");
    $display("fec_tb: %0d frames checked (%0d words), %0d cut by resets, %0d first-cycle accesses after resets",
             frames_checked, words_checked, frames_cut, first_cycle_accesses);
    $display("fec_tb: input held by a full FIFO for %0d clk_io cycles", input_held);
    $display("BENCH PASS");
    $finish;
  end

  // Overall limit on simulated time
  initial begin
    #(64'd400 * FRAMES_MAX * MAX_STEPS * 2000);
    fail("simulation time limit");
  end

endmodule
