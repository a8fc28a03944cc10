// Self-checking testbench of fft_engine against the reference model's vectors

`timescale 1ps / 1ps

`ifndef FFT_LANES
  `define FFT_LANES 2
`endif
`ifndef FFT_LOG2N
  `define FFT_LOG2N 9
`endif
`ifndef FFT_DW
  `define FFT_DW 16
`endif
`ifndef FFT_TW
  `define FFT_TW 14
`endif
`ifndef FFT_SRAM_MIN_DELAY
  `define FFT_SRAM_MIN_DELAY 64
`endif
`ifndef FFT_SCAN_CHAINS
  `define FFT_SCAN_CHAINS 24
`endif
`ifndef FFT_FRAMES
  `define FFT_FRAMES 16
`endif

module fft_tb;

  localparam int LANES = `FFT_LANES;
  localparam int LOG2N = `FFT_LOG2N;
  localparam int DW = `FFT_DW;
  localparam int TW = `FFT_TW;
  localparam int SCAN_CHAINS = `FFT_SCAN_CHAINS;
  localparam int FRAMES = `FFT_FRAMES;
  localparam int N = 1 << LOG2N;
  localparam int WIDTH = LANES * 2 * DW;

  // Clocks at unrelated periods, picked from the seed
  logic clk_adc = 1'b0, clk_fft = 1'b0, clk_host = 1'b0;
  int   adc_half, fft_half, host_half;

  always #(adc_half) clk_adc = !clk_adc;
  always #(fft_half) clk_fft = !clk_fft;
  always #(host_half) clk_host = !clk_host;

  // Device under test
  logic                   rst_adc = 1'b1, rst_fft = 1'b1, rst_host = 1'b1;
  logic                   in_valid = 1'b0, in_ready, in_reset_active;
  logic [WIDTH-1:0]       in_data = '0;
  logic                   out_valid, out_ready = 1'b0, out_last, out_reset_active;
  logic [WIDTH-1:0]       out_data;
  logic                   cfg_valid = 1'b0, cfg_ready;
  logic [11:0]            cfg_addr = '0;
  logic [31:0]            cfg_data = '0;
  logic [SCAN_CHAINS-1:0] scan_in = '0, scan_out;

  fft_engine #(
    .LANES          (LANES),
    .LOG2N          (LOG2N),
    .DW             (DW),
    .TW             (TW),
    .SRAM_MIN_DELAY (`FFT_SRAM_MIN_DELAY),
    .SCAN_CHAINS    (SCAN_CHAINS)
  ) dut (
    .clk_adc          (clk_adc),
    .rst_adc          (rst_adc),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_reset_active  (in_reset_active),
    .clk_fft          (clk_fft),
    .rst_fft          (rst_fft),
    .clk_host         (clk_host),
    .rst_host         (rst_host),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_reset_active (out_reset_active),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (1'b0),
    .test_mode        (1'b0)
  );

  // Vectors
  logic [WIDTH-1:0] stimulus        [FRAMES*N];
  logic [WIDTH-1:0] expected_window [FRAMES*N];
  logic [WIDTH-1:0] expected_plain  [FRAMES*N];
  logic [15:0]      window_words    [LANES*N/2];

  // Random numbers from the seed (xorshift64)
  longint unsigned random_state;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % longint'(limit));
  endfunction

  task automatic fail(input string message);
    $display("fft_tb: next frame %0d sample %0d, %0d frames queued, epochs in %0d out %0d, received sample %0d",
             next_frame, send_sample, sent_frames.size(), in_epoch, out_epoch, receive_sample);
    $display("BENCH FAIL: %s at %0t ps", message, $time);
    $fatal(1, "%s", message);
  endtask

  // Test state shared by the domain processes
  typedef struct {
    int epoch;
    int frame;
    bit window;
  } sent_frame_t;

  sent_frame_t sent_frames [$];
  string       test_name;
  int          stall_percent = 30;
  int          out_stall_percent = 30;
  bit          sending = 1'b0;
  bit          window_on = 1'b0;
  int          next_frame = 0;
  int          frames_checked = 0;
  int          frames_cut = 0;
  int          samples_checked = 0;
  int          in_epoch = 0, out_epoch = 0;
  int          idle_host_cycles = 0;
  int          input_held = 0;
  int          adc_reset_request = 0, fft_reset_request = 0, host_reset_request = 0;
  bit          attempt_in = 1'b0, attempt_out = 1'b0, attempt_cfg = 1'b0;
  int          attempts_done = 0;
  logic [43:0] cfg_queue [$];
  bit          cfg_busy = 1'b0;

  // clk_adc: reset pulses, input stream, input-side checks
  int adc_reset_left = 0;
  int send_sample = 0;
  bit in_reset_seen = 1'b0;

  always @(posedge clk_adc) begin
    if ((rst_adc || in_reset_active) && in_ready) fail("in_ready high while the input side is in reset");

    // Input epoch ends when the input side enters reset; a partial frame is dropped
    if (in_reset_active && !in_reset_seen) begin
      in_epoch++;
      if (send_sample != 0) begin
        next_frame++;
        send_sample = 0;
      end
    end
    in_reset_seen = in_reset_active;

    if (in_valid && !in_ready && !in_reset_active) input_held++;
    if (in_valid && in_ready) begin
      send_sample++;
      if (send_sample == N) begin
        sent_frames.push_back('{epoch: in_epoch, frame: next_frame, window: window_on});
        next_frame++;
        send_sample = 0;
      end
    end

    // Reset pulse owned by this domain
    if (adc_reset_left > 0) begin
      adc_reset_left--;
      if (adc_reset_left == 0) begin
        rst_adc <= 1'b0;
        attempt_in = 1'b1;
        attempt_out = 1'b1;
        attempt_cfg = 1'b1;
      end
    end else if (adc_reset_request > 0) begin
      rst_adc <= 1'b1;
      adc_reset_left = adc_reset_request;
      adc_reset_request = 0;
    end

    // Valid stays up until the transfer; the attempt after a reset is forced
    if (next_frame < FRAMES && (sending || send_sample != 0 || attempt_in)) begin
      if (!(in_valid && !in_ready)) begin
        in_valid <= attempt_in || random_below(100) >= stall_percent;
      end
      in_data <= stimulus[next_frame*N + send_sample];
      if (attempt_in && adc_reset_left == 0) begin
        in_valid   <= 1'b1;
        attempt_in = 1'b0;
        attempts_done++;
      end
    end else if (next_frame >= FRAMES || !(in_valid && !in_ready)) begin
      in_valid <= 1'b0;
    end
  end

  // clk_fft: reset pulses only
  int fft_reset_left = 0;

  always @(posedge clk_fft) begin
    if (fft_reset_left > 0) begin
      fft_reset_left--;
      if (fft_reset_left == 0) begin
        rst_fft <= 1'b0;
        attempt_in = 1'b1;
        attempt_out = 1'b1;
        attempt_cfg = 1'b1;
      end
    end else if (fft_reset_request > 0) begin
      rst_fft <= 1'b1;
      window_on = 1'b0;
      fft_reset_left = fft_reset_request;
      fft_reset_request = 0;
    end
  end

  // clk_host: reset pulses, output checks, configuration writes
  int host_reset_left = 0;
  int receive_sample = 0;
  bit out_reset_seen = 1'b0;

  always @(posedge clk_host) begin
    if ((rst_host || out_reset_active) && out_valid) fail("out_valid high while the output side is in reset");
    if ((rst_host || out_reset_active) && cfg_ready) fail("cfg_ready high while the host side is in reset");
    if (scan_out !== '0) fail("scan_out is not tied low");

    // Output epoch ends when the output side enters reset; a partial frame is cut
    if (out_reset_active && !out_reset_seen) begin
      out_epoch++;
      if (receive_sample != 0) begin
        frames_cut++;
        void'(sent_frames.pop_front());
        receive_sample = 0;
      end
    end
    out_reset_seen = out_reset_active;
    while (sent_frames.size() > 0 && sent_frames[0].epoch < out_epoch) void'(sent_frames.pop_front());

    idle_host_cycles++;
    if (out_valid && out_ready) begin
      logic [WIDTH-1:0] expected;
      idle_host_cycles = 0;
      if (sent_frames.size() == 0 || sent_frames[0].epoch != out_epoch) fail("output sample with no frame sent");
      expected = sent_frames[0].window ? expected_window[sent_frames[0].frame*N + receive_sample]
                                       : expected_plain[sent_frames[0].frame*N + receive_sample];
      if (out_data !== expected) begin
        $display("frame %0d sample %0d window %0d: got %h expected %h", sent_frames[0].frame,
                 receive_sample, sent_frames[0].window, out_data, expected);
        fail("output data mismatch");
      end
      if (out_last !== (receive_sample == N - 1)) fail("out_last in the wrong place");
      samples_checked++;
      receive_sample++;
      if (receive_sample == N) begin
        void'(sent_frames.pop_front());
        frames_checked++;
        receive_sample = 0;
      end
    end

    // Reset pulse owned by this domain
    if (host_reset_left > 0) begin
      host_reset_left--;
      if (host_reset_left == 0) begin
        rst_host <= 1'b0;
        attempt_in = 1'b1;
        attempt_out = 1'b1;
        attempt_cfg = 1'b1;
      end
    end else if (host_reset_request > 0) begin
      rst_host <= 1'b1;
      host_reset_left = host_reset_request;
      host_reset_request = 0;
    end

    if (attempt_out && host_reset_left == 0) begin
      out_ready <= 1'b1;
      attempt_out = 1'b0;
      attempts_done++;
    end else begin
      out_ready <= random_below(100) >= out_stall_percent;
    end

    // Configuration writes, one at a time; the attempt after a reset rewrites a
    // window word with the value it already holds
    if (cfg_valid && cfg_ready) begin
      cfg_valid <= 1'b0;
      cfg_busy = 1'b0;
    end else if (!cfg_valid && host_reset_left == 0) begin
      if (attempt_cfg) begin
        int word;
        word = random_below(LANES * N / 2);
        cfg_valid <= 1'b1;
        cfg_addr  <= 12'h800 | 12'((word / (N / 2)) << 8) | 12'(word % (N / 2));
        cfg_data  <= {16'h0, window_words[word]};
        attempt_cfg = 1'b0;
        attempts_done++;
      end else if (cfg_queue.size() > 0) begin
        logic [43:0] entry;
        entry = cfg_queue.pop_front();
        cfg_valid <= 1'b1;
        {cfg_addr, cfg_data} <= entry;
        cfg_busy = 1'b1;
      end
    end
  end

  // Watchdog
  int watchdog_limit;

  always @(posedge clk_host) begin
    if (idle_host_cycles > watchdog_limit) fail("watchdog: no output for too long");
  end

  // Sequencing tasks
  task automatic configure(input logic [11:0] address, input logic [31:0] data);
    cfg_queue.push_back({address, data});
    cfg_busy = 1'b1;
  endtask

  task automatic wait_configured();
    while (cfg_busy || cfg_queue.size() > 0 || cfg_valid) @(posedge clk_host);
    // The write must also be done in clk_fft, which cfg_ready returning high shows
    while (!cfg_ready) @(posedge clk_host);
  endtask

  task automatic load_window();
    for (int word = 0; word < LANES * N / 2; word++) begin
      configure(12'h800 | 12'((word / (N / 2)) << 8) | 12'(word % (N / 2)), {16'h0, window_words[word]});
    end
    wait_configured();
  endtask

  task automatic set_window(input bit enable);
    configure(12'h000, {31'h0, enable});
    wait_configured();
    window_on = enable;
  endtask

  // Let every frame sent so far come out, then hold the input
  task automatic drain();
    sending = 1'b0;
    while (send_sample != 0 || in_valid) @(posedge clk_adc);
    while (sent_frames.size() > 0) @(posedge clk_host);
  endtask

  task automatic wait_reset_done();
    while (!in_reset_active || !out_reset_active) @(posedge clk_fft);
    while (in_reset_active || out_reset_active || rst_adc || rst_fft || rst_host) @(posedge clk_fft);
    repeat (8) @(posedge clk_fft);
  endtask

  task automatic wait_samples(input int count);
    int target;
    target = samples_checked + count;
    while (samples_checked < target && next_frame < FRAMES) @(posedge clk_host);
  endtask

  task automatic finish_traffic();
    sending = 1'b1;
    while (next_frame < FRAMES) @(posedge clk_adc);
    while (in_valid) @(posedge clk_adc);
    while (sent_frames.size() > 0) @(posedge clk_host);
    repeat (4 * N) @(posedge clk_host);
  endtask

  // Main sequence
  initial begin
    string vectors;
    string which;
    int    seed;
    int    order [3];

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    if (test_name == "stalls") begin
      // Slow consumer, so both FIFOs fill and the pipeline stalls
      stall_percent = 10;
      out_stall_percent = 75;
    end
    random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    void'(random_below(2));

    adc_half  = (10000 + int'(random_below(1500))) / 2;
    host_half = (7000 + int'(random_below(1500))) / 2;
    fft_half  = (7000 / LANES + int'(random_below(600))) / 2;
    watchdog_limit = 40 * N * LANES;
    $display("fft_tb: test %s seed %0d, LANES=%0d LOG2N=%0d DW=%0d TW=%0d FRAMES=%0d, periods adc %0d fft %0d host %0d ps",
             test_name, seed, LANES, LOG2N, DW, TW, FRAMES, 2 * adc_half, 2 * fft_half, 2 * host_half);

    $readmemh({vectors, "/stimulus.hex"}, stimulus);
    $readmemh({vectors, "/expected_window.hex"}, expected_window);
    $readmemh({vectors, "/expected_plain.hex"}, expected_plain);
    $readmemh({vectors, "/window.hex"}, window_words);
    if ($isunknown(stimulus[FRAMES*N-1]) || $isunknown(expected_plain[FRAMES*N-1]) ||
        $isunknown(window_words[LANES*N/2-1])) fail("vector files missing or short");

    // Power-up: all resets together, then released in their own domains
    repeat (20) @(posedge clk_adc);
    fork
      begin @(posedge clk_adc); rst_adc <= 1'b0; end
      begin @(posedge clk_fft); rst_fft <= 1'b0; end
      begin @(posedge clk_host); rst_host <= 1'b0; end
    join
    while (in_reset_active || out_reset_active) @(posedge clk_fft);
    in_epoch = 0;
    out_epoch = 0;
    attempt_in = 1'b0;
    attempt_out = 1'b0;
    attempt_cfg = 1'b0;

    load_window();

    case (test_name)
      "smoke", "stalls": begin
        // Plain frames, then windowed frames, then plain again
        sending = 1'b1;
        while (next_frame < FRAMES / 3) @(posedge clk_adc);
        drain();
        set_window(1'b1);
        sending = 1'b1;
        while (next_frame < 2 * FRAMES / 3) @(posedge clk_adc);
        drain();
        set_window(1'b0);
        finish_traffic();
      end
      "resets": begin
        set_window(1'b1);
        sending = 1'b1;
        // Each domain reset alone in mid-traffic, twice, in a seeded order
        order = '{0, 1, 2};
        for (int round = 0; round < 2; round++) begin
          for (int i = 2; i > 0; i--) begin
            int j, swap;
            j = random_below(i + 1);
            swap = order[i]; order[i] = order[j]; order[j] = swap;
          end
          for (int k = 0; k < 3; k++) begin
            wait_samples(N / 2 + int'(random_below(2 * N)));
            case (order[k])
              0: begin adc_reset_request = 1 + int'(random_below(5)); which = "rst_adc"; end
              1: begin fft_reset_request = 1 + int'(random_below(5)); which = "rst_fft"; end
              default: begin host_reset_request = 1 + int'(random_below(5)); which = "rst_host"; end
            endcase
            $display("fft_tb: %s in mid-traffic at %0t ps, %0d frames checked", which, $time, frames_checked);
            wait_reset_done();
            if (order[k] == 1) begin
              // Control was cleared, so turn the window back on between frames
              drain();
              set_window(1'b1);
              sending = 1'b1;
            end
          end
        end
        finish_traffic();
        if (attempts_done < 18) fail($sformatf("only %0d port accesses after resets", attempts_done));
      end
      default: fail({"unknown test ", test_name});
    endcase

    wait_configured();
    if (sent_frames.size() != 0 || receive_sample != 0) fail("frames left over at the end");
    if (frames_checked == 0) fail("no frame was checked");
    $display("fft_tb: %0d frames checked (%0d samples), %0d cut by resets, %0d port accesses after resets",
             frames_checked, samples_checked, frames_cut, attempts_done);
    $display("fft_tb: input held by a full FIFO for %0d clk_adc cycles", input_held);
    $display("BENCH PASS");
    $finish;
  end

  // Overall limit on simulated time
  initial begin
    #(64'd200 * FRAMES * N * LANES * 10000);
    fail("simulation time limit");
  end

endmodule
