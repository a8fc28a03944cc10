// Self-checking testbench of fft_engine revision 2: the first revision's bench with the
// status port connected and checked against a model of its counts

`timescale 1ps / 1ps

// A reduced configuration sets every FFT_* size. Without them the DUT keeps its own
// defaults, which are the full configuration, and the bench takes the same values.
`ifdef FFT_LANES
  `define FFT_DUT fft_engine #( \
    .LANES          (`FFT_LANES), \
    .LOG2N          (`FFT_LOG2N), \
    .DW             (`FFT_DW), \
    .TW             (`FFT_TW), \
    .SRAM_MIN_DELAY (`FFT_SRAM_MIN_DELAY), \
    .SCAN_CHAINS    (`FFT_SCAN_CHAINS) \
  )
`else
  `define FFT_LANES 2
  `define FFT_LOG2N 9
  `define FFT_DW 16
  `define FFT_TW 14
  `define FFT_SCAN_CHAINS 24
  `define FFT_DUT fft_engine
`endif
`ifndef FFT_FRAMES
  `define FFT_FRAMES 16
`endif

module fft_r2_tb;

  localparam int LANES = `FFT_LANES;
  localparam int LOG2N = `FFT_LOG2N;
  localparam int DW = `FFT_DW;
  localparam int TW = `FFT_TW;
  localparam int SCAN_CHAINS = `FFT_SCAN_CHAINS;
  localparam int FRAMES = `FFT_FRAMES;
  localparam int N = 1 << LOG2N;
  localparam int WIDTH = LANES * 2 * DW;

  // CTRL tests: entries of the input FIFO, and writes in each test
  localparam int INPUT_FIFO_DEPTH = 8;
  localparam int CTRL_ROUNDS = 8;

  // Clocks, started once the main sequence has set their periods
  logic clk_adc = 1'b0, clk_fft = 1'b0, clk_host = 1'b0;
  int   adc_half, fft_half, host_half;
  bit   clocks_on = 1'b0;

  always begin
    wait (clocks_on);
    #(adc_half) clk_adc = !clk_adc;
  end

  always begin
    wait (clocks_on);
    #(fft_half) clk_fft = !clk_fft;
  end

  always begin
    wait (clocks_on);
    #(host_half) clk_host = !clk_host;
  end

  // Device under test
  logic                   rst_adc = 1'b1, rst_fft = 1'b1, rst_host = 1'b1;
  logic                   in_valid = 1'b0, in_ready, in_reset_active;
  logic [WIDTH-1:0]       in_data = '0;
  logic                   out_valid, out_ready = 1'b0, out_last, out_reset_active;
  logic [WIDTH-1:0]       out_data;
  logic [15:0]            status;
  logic                   cfg_valid = 1'b0, cfg_ready;
  logic [11:0]            cfg_addr = '0;
  logic [31:0]            cfg_data = '0;
  logic [SCAN_CHAINS-1:0] scan_in = '0, scan_out;

  `FFT_DUT dut (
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
    .status           (status),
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
    $display("fft_r2_tb: next frame %0d sample %0d, %0d frames queued, epochs in %0d out %0d, received sample %0d",
             next_frame, send_sample, sent_frames.size(), in_epoch, out_epoch, receive_sample);
    $display("BENCH FAIL: %s at %0t ps", message, $time);
    $fatal(1, "%s", message);
  endtask

  // Reference model: the arithmetic of model/fft_model.py, bit for bit, on one lane
  // of one frame in lane_re and lane_im
  localparam int     LOG2N_MAX = 9;
  localparam int     TABLE_SIZE = 1 << LOG2N_MAX;
  localparam int     QUARTER = TABLE_SIZE / 4;
  localparam int     EIGHTH = TABLE_SIZE / 8;
  localparam int     ROM_BITS = 16;
  localparam real    PI = 3.141592653589793;
  localparam longint HIGH = (longint'(1) << (DW - 1)) - 1;
  localparam longint LOW = -(longint'(1) << (DW - 1));

  longint           twiddle_re [TABLE_SIZE], twiddle_im [TABLE_SIZE];
  longint           eighth_cosine;
  longint           lane_re [N], lane_im [N];
  logic [WIDTH-1:0] model_plain [N], model_window [N], model_switched [N];

  // The model's loop bounds are variables set by the main sequence. Verilator
  // unrolls loops with constant bounds and inlines every task, and the unrolled
  // full-size transform did not compile in half an hour.
  int sample_count, stage_count, lane_count, frame_count;

  function automatic longint saturate(input longint value);
    return value > HIGH ? HIGH : value < LOW ? LOW : value;
  endfunction

  function automatic longint rounded(input longint product);
    return saturate((product + (longint'(1) << (TW - 2))) >>> (TW - 1));
  endfunction

  function automatic longint quantize(input real value);
    longint code;
    code = longint'($floor(value * real'(longint'(1) << (ROM_BITS - 1)) + 0.5));
    if (code > (longint'(1) << (ROM_BITS - 1)) - 1) return (longint'(1) << (ROM_BITS - 1)) - 1;
    if (code < -(longint'(1) << (ROM_BITS - 1))) return -(longint'(1) << (ROM_BITS - 1));
    return code;
  endfunction

  // A table code rounded down to TW bits, as the RTL does at elaboration
  function automatic longint narrow(input longint code);
    longint result;
    if (TW >= ROM_BITS) return code;
    result = (code + (longint'(1) << (ROM_BITS - TW - 1))) >>> (ROM_BITS - TW);
    return result < (longint'(1) << (TW - 1)) - 1 ? result : (longint'(1) << (TW - 1)) - 1;
  endfunction

  // W**index of a TABLE_SIZE point transform, unfolded from the first octant
  task automatic build_twiddles();
    longint octant_cosine [EIGHTH+1], octant_sine [EIGHTH+1];
    for (int index = 0; index <= EIGHTH; index++) begin
      real angle;
      angle = 2.0 * PI * index / TABLE_SIZE;
      octant_cosine[index] = quantize($cos(angle));
      octant_sine[index]   = quantize($sin(angle));
    end
    for (int index = 0; index < TABLE_SIZE; index++) begin
      int rest;
      longint real_part, imag_part, swap;
      rest = index % QUARTER;
      if (rest <= EIGHTH) begin
        real_part = narrow(octant_cosine[rest]);
        imag_part = -narrow(octant_sine[rest]);
      end else begin
        real_part = narrow(octant_sine[QUARTER-rest]);
        imag_part = -narrow(octant_cosine[QUARTER-rest]);
      end
      for (int turn = 0; turn < (index / QUARTER) % 4; turn++) begin
        swap = real_part;
        real_part = imag_part;
        imag_part = -swap;
      end
      twiddle_re[index] = real_part;
      twiddle_im[index] = imag_part;
    end
    eighth_cosine = narrow(octant_cosine[EIGHTH]);
  endtask

  // Rotation after the pair that ends with this stage; element m of each block of
  // 4*delay takes W(N)**(e*j*N/(4*delay)), with j = m mod delay and e = 0, 2, 1, 3
  task automatic rotate(input int stage);
    int delay, shift;
    delay = sample_count >> (stage + 1);
    shift = LOG2N_MAX - stage_count + stage - 1;
    for (int index = 0; index < sample_count; index++) begin
      int quarter, step;
      longint re, im, first, second;
      quarter = (index % (4 * delay)) / delay;
      step = (quarter == 1 ? 2 : quarter == 2 ? 1 : quarter) * (index % delay);
      re = lane_re[index];
      im = lane_im[index];
      if (delay == 2) begin
        // W8 powers: 1, W8, -j and W8**3 from one constant
        if (step == 2) begin
          lane_re[index] = im;
          lane_im[index] = saturate(-re);
        end else if (step != 0) begin
          first  = step == 3 ? im - re : re + im;
          second = step == 3 ? -(re + im) : im - re;
          lane_re[index] = rounded(first * eighth_cosine);
          lane_im[index] = rounded(second * eighth_cosine);
        end
      end else begin
        lane_re[index] = rounded(re * twiddle_re[step << shift] - im * twiddle_im[step << shift]);
        lane_im[index] = rounded(re * twiddle_im[step << shift] + im * twiddle_re[step << shift]);
      end
    end
  endtask

  // Halving butterflies of every stage and -j inside each pair; the result is left
  // in bit-reversed order
  task automatic transform();
    for (int stage = 0; stage < stage_count; stage++) begin
      int delay;
      delay = sample_count >> (stage + 1);
      for (int base = 0; base < sample_count; base += 2 * delay) begin
        for (int j = 0; j < delay; j++) begin
          longint a_re, a_im, b_re, b_im, diff_re, diff_im;
          a_re = lane_re[base+j];
          a_im = lane_im[base+j];
          b_re = lane_re[base+delay+j];
          b_im = lane_im[base+delay+j];
          diff_re = saturate((a_re - b_re + 1) >>> 1);
          diff_im = saturate((a_im - b_im + 1) >>> 1);
          lane_re[base+j] = (a_re + b_re + 1) >>> 1;
          lane_im[base+j] = (a_im + b_im + 1) >>> 1;
          if (stage % 2 == 0 && stage + 1 < stage_count && j >= delay / 2) begin
            lane_re[base+delay+j] = diff_im;
            lane_im[base+delay+j] = saturate(-diff_re);
          end else begin
            lane_re[base+delay+j] = diff_re;
            lane_im[base+delay+j] = diff_im;
          end
        end
      end
      if (stage % 2 == 1 && delay >= 2) rotate(stage);
    end
  endtask

  // One lane of one frame, transformed in lane_re and lane_im, with the window on
  // samples window_from to window_to - 1. The window is symmetric, so sample n takes
  // word n or N-1-n of the lane's N/2.
  task automatic model_lane(input int frame, input int lane, input int window_from, input int window_to);
    for (int n = 0; n < sample_count; n++) begin
      longint re, im, weight;
      bit     windowed;
      re = longint'($signed(stimulus[frame*N+n][lane*2*DW +: DW]));
      im = longint'($signed(stimulus[frame*N+n][lane*2*DW+DW +: DW]));
      weight = longint'(window_words[lane*N/2 + (n < N / 2 ? n : N - 1 - n)]);
      windowed = n >= window_from && n < window_to;
      lane_re[n] = windowed ? (re * weight + (longint'(1) << 15)) >>> 16 : re;
      lane_im[n] = windowed ? (im * weight + (longint'(1) << 15)) >>> 16 : im;
    end
    transform();
  endtask

  // Bin k of the lane just transformed, which sits at the bit-reversed index
  function automatic logic [2*DW-1:0] lane_bin(input int k);
    logic [LOG2N-1:0] position, reversed;
    position = LOG2N'(k);
    reversed = {<<{position}};
    return {lane_im[reversed][DW-1:0], lane_re[reversed][DW-1:0]};
  endfunction

  // Both results of one frame, with the window off and on, into model_plain and
  // model_window
  task automatic model_frame(input int frame);
    for (int pass = 0; pass < 2 * lane_count; pass++) begin
      int lane;
      lane = pass / 2;
      model_lane(frame, lane, pass % 2 ? 0 : sample_count, sample_count);
      for (int k = 0; k < sample_count; k++) begin
        if (pass % 2) model_window[k][lane*2*DW +: 2*DW] = lane_bin(k);
        else          model_plain[k][lane*2*DW +: 2*DW] = lane_bin(k);
      end
    end
  endtask

  // A frame whose samples from switch_sample on take the window setting window and
  // whose earlier samples take the other, in every lane, into model_switched
  task automatic model_switch(input int frame, input int switch_sample, input bit window);
    for (int lane = 0; lane < lane_count; lane++) begin
      model_lane(frame, lane, window ? switch_sample : 0, window ? sample_count : switch_sample);
      for (int k = 0; k < sample_count; k++) model_switched[k][lane*2*DW +: 2*DW] = lane_bin(k);
    end
  endtask

  // Stimulus from the seed, with the kinds of frame that model/gen_vectors.py makes:
  // full-scale random, quarter-scale, tone, impulse, constant, small and range edges
  task automatic make_lane(input int kind);
    longint full;
    full = longint'(1) << (DW - 1);
    for (int n = 0; n < sample_count; n++) begin
      lane_re[n] = 0;
      lane_im[n] = 0;
    end
    case (kind)
      0: for (int n = 0; n < sample_count; n++) begin
        lane_re[n] = longint'(random_below(int'(2 * full))) - full;
        lane_im[n] = longint'(random_below(int'(2 * full))) - full;
      end
      1: for (int n = 0; n < sample_count; n++) begin
        lane_re[n] = longint'(random_below(int'(full / 2))) - full / 4;
        lane_im[n] = longint'(random_below(int'(full / 2))) - full / 4;
      end
      2: begin
        int  tone_bin;
        real phase, angle;
        tone_bin = random_below(N);
        phase = 0.001 * random_below(6283);
        for (int n = 0; n < sample_count; n++) begin
          angle = 2.0 * PI * tone_bin * n / N + phase;
          lane_re[n] = longint'($floor(real'(full - 2) * $cos(angle) + 0.5));
          lane_im[n] = longint'($floor(real'(full - 2) * $sin(angle) + 0.5));
        end
      end
      3: begin
        int spot;
        spot = random_below(N);
        lane_re[spot] = longint'(random_below(int'(2 * full))) - full;
        lane_im[spot] = longint'(random_below(int'(2 * full))) - full;
      end
      4: begin
        longint level;
        level = random_below(2) ? -full : full - 1;
        for (int n = 0; n < sample_count; n++) begin
          lane_re[n] = level;
          lane_im[n] = -full;
        end
      end
      5: for (int n = 0; n < sample_count; n++) begin
        lane_re[n] = longint'(random_below(32)) - 16;
        lane_im[n] = longint'(random_below(32)) - 16;
      end
      // Largest value in the first half, smallest in the second, the one case in
      // which a halved difference would leave the range
      default: for (int n = 0; n < sample_count; n++) begin
        lane_re[n] = n < N / 2 ? full - 1 : -full;
        lane_im[n] = N - 1 - n < N / 2 ? full - 1 : -full;
      end
    endcase
  endtask

  // Window words (a Hann window on lane 0, random words on the others), then the
  // frames; frames 0 and 1 are full-scale random and range edges on every lane
  task automatic make_vectors();
    for (int word = 0; word < lane_count * N / 2; word++) begin
      window_words[word] = word < N / 2
        ? 16'($floor(65535.0 * (0.5 - 0.5 * $cos(2.0 * PI * (word + 0.5) / N)) + 0.5))
        : 16'(random_below(1 << 16));
    end
    make_frames(1'b0);
  endtask

  task automatic make_frames(input bit full_scale_only);
    for (int frame = 0; frame < frame_count; frame++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        make_lane(full_scale_only ? 0 : frame < 2 ? 6 * frame : int'(random_below(7)));
        for (int n = 0; n < sample_count; n++) stimulus[frame*N+n][lane*2*DW +: 2*DW] = {lane_im[n][DW-1:0], lane_re[n][DW-1:0]};
      end
    end
  endtask

  // Vectors written by model/gen_vectors.py
  task automatic read_vectors(input string folder);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected_window.hex"}, expected_window);
    $readmemh({folder, "/expected_plain.hex"}, expected_plain);
    $readmemh({folder, "/window.hex"}, window_words);
    if ($isunknown(stimulus[FRAMES*N-1]) || $isunknown(expected_plain[FRAMES*N-1]) ||
        $isunknown(window_words[LANES*N/2-1])) fail("vector files missing or short");
  endtask

  // Expected results of every frame; vectors that were read must agree with them
  task automatic expect_frames(input bit from_files);
    for (int frame = 0; frame < frame_count; frame++) begin
      model_frame(frame);
      for (int k = 0; k < sample_count; k++) begin
        if (!from_files) begin
          expected_plain[frame*N+k]  = model_plain[k];
          expected_window[frame*N+k] = model_window[k];
        end else if (model_plain[k] !== expected_plain[frame*N+k] || model_window[k] !== expected_window[frame*N+k]) begin
          $display("frame %0d sample %0d: bench model %h %h, vectors %h %h", frame, k, model_plain[k],
                   model_window[k], expected_plain[frame*N+k], expected_window[frame*N+k]);
          fail("the bench's model differs from the vectors");
        end
      end
    end
    if (from_files) $display("fft_r2_tb: the bench's model matches the vectors in %0d frames", frame_count);
  endtask

  // Test state shared by the domain processes
  // A frame is sent with the window setting of its last sample. When a CTRL write
  // fell inside it, its earlier samples have the other setting, and the first sample
  // with this one lies from switch_first to switch_last (both 0 otherwise).
  typedef struct {
    int epoch;
    int frame;
    bit window;
    int switch_first;
    int switch_last;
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
  int          hold_sample = -1;
  int          switch_earliest = 0, switch_latest = 0;
  int          switched_frames = 0;
  logic [WIDTH-1:0] received [N];

  // A sample number of the whole stream, counted in the frame being sent (0 to N)
  function automatic int frame_sample(input int sample);
    return sample < next_frame * N ? 0 : sample > next_frame * N + N ? N : sample - next_frame * N;
  endfunction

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
        sent_frames.push_back('{epoch: in_epoch, frame: next_frame, window: window_on,
                                switch_first: frame_sample(switch_earliest),
                                switch_last: frame_sample(switch_latest)});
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
    if (next_frame < FRAMES && next_frame * N + send_sample != hold_sample &&
        (sending || send_sample != 0 || attempt_in)) begin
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
`ifdef FFT_SCAN_OUT_TIED
    // Only the RTL and the netlist before stitching tie scan_out low; after it the
    // chains drive scan_out even with scan_en low
    if (scan_out !== '0) fail("scan_out is not tied low");
`endif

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
      if (sent_frames[0].switch_last > 0) begin
        received[receive_sample] = out_data;
      end else if (out_data !== expected) begin
        $display("frame %0d sample %0d window %0d: got %h expected %h", sent_frames[0].frame,
                 receive_sample, sent_frames[0].window, out_data, expected);
        fail("output data mismatch");
      end
      if (out_last !== (receive_sample == N - 1)) fail("out_last in the wrong place");
      samples_checked++;
      receive_sample++;
      if (receive_sample == N) begin
        if (sent_frames[0].switch_last > 0) check_switched(sent_frames[0]);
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

  // Status model. An event sampled at rising edge k of clk_host is counted at edge k+1
  // and launched on the falling edge after it, so status shows it at edge k+2. Only
  // rst_host clears the counts. The frame count wraps and the rejected count holds at 255.
  logic [7:0] frames_delivered, writes_rejected;
  bit         frame_pending = 1'b0, reject_pending = 1'b0;
  bit         status_known = 1'b0;
  bit         rejected_saturated = 1'b0;
  int         status_checks = 0, frames_counted = 0, rejects_counted = 0, status_clears = 0;

  function automatic bit mapped(input logic [11:0] address);
    return address == 12'h000 || (address[11] && int'(address[10:8]) < LANES && int'(address[7:0]) < N / 2);
  endfunction

  always @(posedge clk_host) begin
    if (status_known) begin
      if (status !== {writes_rejected, frames_delivered}) begin
        $display("status %h, expected %h", status, {writes_rejected, frames_delivered});
        fail("status mismatch");
      end
      status_checks++;
    end

    if (rst_host) begin
      if (status_known && (frames_delivered != 0 || writes_rejected != 0)) status_clears++;
      frames_delivered = '0;
      writes_rejected = '0;
      status_known = 1'b1;
    end else begin
      if (frame_pending) begin
        frames_delivered++;
        frames_counted++;
      end
      if (reject_pending) begin
        rejects_counted++;
        if (writes_rejected != 8'hff) writes_rejected++;
        if (writes_rejected == 8'hff) rejected_saturated = 1'b1;
      end
    end
    frame_pending = out_valid && out_ready && out_last;
    reject_pending = cfg_valid && cfg_ready && !mapped(cfg_addr);
  end

  // Unmapped writes fill the gaps between the sequence's own writes, from power-up to
  // the end of traffic, and none of them may change a result. They draw from their own
  // generator so that the stimulus of each seed stays that of the first revision.
  longint unsigned unmapped_state;
  bit              unmapped_writes_on = 1'b1;

  function automatic int unsigned unmapped_below(input int unsigned limit);
    unmapped_state ^= unmapped_state << 13;
    unmapped_state ^= unmapped_state >> 7;
    unmapped_state ^= unmapped_state << 17;
    return int'(unmapped_state % longint'(limit));
  endfunction

  // Beyond CTRL and below 0x800, a lane that does not exist, or a word past N/2
  function automatic logic [11:0] unmapped_address();
    int unsigned kind;
    kind = unmapped_below(3);
    if (kind == 1 && LANES < 8) return 12'h800 | 12'((LANES + unmapped_below(8 - LANES)) << 8) | 12'(unmapped_below(256));
    if (kind == 2 && N / 2 < 256) return 12'h800 | 12'(unmapped_below(LANES) << 8) | 12'(N / 2 + unmapped_below(256 - N / 2));
    return 12'(1 + unmapped_below(12'h7ff));
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    unmapped_state = 64'hc2b2ae3d27d4eb4f ^ longint'(seed);
    void'(unmapped_below(2));

    wait (rst_host);
    wait (!rst_host && !out_reset_active);
    forever begin
      @(posedge clk_host);
      if (unmapped_writes_on && !cfg_valid && !cfg_busy && cfg_queue.size() == 0 && unmapped_below(4) == 0)
        configure(unmapped_address(), 32'(unmapped_below(32'hffff)));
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

  // A frame with a CTRL write inside it must equal, bin by bin and lane by lane, the
  // model with one switch sample for every lane, from switch_first to switch_last
  task automatic check_switched(input sent_frame_t sent);
    string matching;
    matching = "";
    for (int switch_sample = sent.switch_first; switch_sample <= sent.switch_last; switch_sample++) begin
      int lanes_matched;
      lanes_matched = 0;
      model_switch(sent.frame, switch_sample, sent.window);
      for (int lane = 0; lane < lane_count; lane++) begin
        int wrong_bins, first_wrong;
        wrong_bins = 0;
        first_wrong = 0;
        for (int k = 0; k < sample_count; k++) begin
          if (received[k][lane*2*DW +: 2*DW] !== model_switched[k][lane*2*DW +: 2*DW]) begin
            if (wrong_bins == 0) first_wrong = k;
            wrong_bins++;
          end
        end
        if (wrong_bins == 0) begin
          lanes_matched++;
          matching = {matching, $sformatf(" lane %0d from sample %0d,", lane, switch_sample)};
        end else if (sent.switch_first == sent.switch_last) begin
          $display("frame %0d lane %0d, window %0d from sample %0d: %0d bins differ, bin %0d got %h expected %h",
                   sent.frame, lane, sent.window, switch_sample, wrong_bins, first_wrong,
                   received[first_wrong][lane*2*DW +: 2*DW], model_switched[first_wrong][lane*2*DW +: 2*DW]);
        end
      end
      if (lanes_matched == lane_count) begin
        $display("fft_r2_tb: frame %0d takes window %0d from sample %0d in every lane (allowed %0d to %0d)",
                 sent.frame, sent.window, switch_sample, sent.switch_first, sent.switch_last);
        switched_frames++;
        return;
      end
    end
    $display("frame %0d, window %0d from a sample in %0d..%0d, lanes matching one:%s", sent.frame,
             sent.window, sent.switch_first, sent.switch_last, matching == "" ? " none" : matching);
    fail("frame with a CTRL write differs from the model");
  endtask

  // Flip window_enable now. Of the samples accepted before the write is issued, all
  // but the last waiting ones have been taken and keep the old setting. Every
  // sample accepted after cfg_ready returns takes the new one.
  task automatic flip_window(input int waiting);
    int earliest;
    earliest = next_frame * N + send_sample - waiting;
    configure(12'h000, {31'h0, !window_on});
    wait_configured();
    switch_earliest = earliest;
    switch_latest = next_frame * N + send_sample;
    window_on = !window_on;
  endtask

  // Send the next frame whole, then hold the input
  task automatic send_frame();
    int frame;
    frame = next_frame;
    sending = 1'b1;
    while (next_frame == frame && send_sample == 0) @(posedge clk_adc);
    sending = 1'b0;
    while (next_frame == frame) @(posedge clk_adc);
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
    real   fft_period_ns;
    bit    ctrl_test;

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (test_name == "stalls") begin
      // Slow consumer, so both FIFOs fill and the pipeline stalls
      stall_percent = 10;
      out_stall_percent = 75;
    end
    random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    void'(random_below(2));

    ctrl_test = test_name == "ctrl_between" || test_name == "ctrl_paused" || test_name == "ctrl_streaming";
    if (test_name == "workload") begin
      // The block's own periods (clk_fft's may be given as period_ns), and neither
      // side stalls
      if (!$value$plusargs("period_ns=%f", fft_period_ns)) fft_period_ns = 2.5;
      adc_half  = 500;
      host_half = 550;
      fft_half  = int'(fft_period_ns * 500.0);
      stall_percent = 0;
      out_stall_percent = 0;
    end else if (ctrl_test) begin
      // clk_fft takes LANES lanes in less than one clk_adc period, so the input FIFO
      // empties soon after the input holds. The input still stalls at random, and
      // out_ready stays high.
      adc_half  = 2700;
      host_half = 1500;
      fft_half  = 1250;
      out_stall_percent = 0;
    end else begin
      // Unrelated periods, picked from the seed
      adc_half  = (10000 + int'(random_below(1500))) / 2;
      host_half = (7000 + int'(random_below(1500))) / 2;
      fft_half  = (7000 / LANES + int'(random_below(600))) / 2;
    end
    watchdog_limit = 40 * N * LANES;
    $display("fft_r2_tb: test %s seed %0d, LANES=%0d LOG2N=%0d DW=%0d TW=%0d FRAMES=%0d, periods adc %0d fft %0d host %0d ps",
             test_name, seed, LANES, LOG2N, DW, TW, FRAMES, 2 * adc_half, 2 * fft_half, 2 * host_half);

    sample_count = N;
    stage_count = LOG2N;
    lane_count = LANES;
    frame_count = FRAMES;
    build_twiddles();
    if ($value$plusargs("vectors=%s", vectors)) begin
      read_vectors(vectors);
      expect_frames(1'b1);
    end else begin
      make_vectors();
      expect_frames(1'b0);
    end
    if (ctrl_test) begin
      // Full-scale random frames on every lane, so that the window changes almost
      // every sample, and their results from the bench's model checked above
      make_frames(1'b1);
      expect_frames(1'b0);
    end

    // Power-up: all resets for 20 cycles of every clock, then released in their own domains
    clocks_on = 1'b1;
    fork
      repeat (20) @(posedge clk_adc);
      repeat (20) @(posedge clk_fft);
      repeat (20) @(posedge clk_host);
    join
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
      "workload": begin
        // Windowed frames back to back at full rate
        set_window(1'b1);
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
            $display("fft_r2_tb: %s in mid-traffic at %0t ps, %0d frames checked", which, $time, frames_checked);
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
      "ctrl_between": begin
        // The window flips between frames, 12 to 41 clk_fft cycles after a frame's
        // last sample, so the write lands inside the flush time-out while the core
        // waits for the next frame. That frame takes the new setting, and every
        // sample before it the old one.
        set_window(1'b1);
        for (int round = 0; round < CTRL_ROUNDS; round++) begin
          send_frame();
          repeat (12 + int'(random_below(30))) @(posedge clk_fft);
          flip_window(0);
        end
        finish_traffic();
      end
      "ctrl_paused": begin
        // The input holds inside a frame, at a sample picked from the seed, for one
        // to three frame times (2.6 to 7.7 us at the full size) while the window
        // flips. The samples before the hold keep the old setting in every lane, and
        // the rest of the frame takes the new one.
        set_window(1'b1);
        for (int round = 0; round < CTRL_ROUNDS; round++) begin
          hold_sample = next_frame * N + 1 + int'(random_below(N - 1));
          sending = 1'b1;
          while (next_frame * N + send_sample != hold_sample || in_valid) @(posedge clk_adc);
          sending = 1'b0;
          repeat (N * LANES + int'(random_below(2 * N * LANES))) @(posedge clk_fft);
          flip_window(0);
          hold_sample = -1;
          while (send_sample != 0) @(posedge clk_adc);
        end
        finish_traffic();
        if (switched_frames != CTRL_ROUNDS) fail("a frame with a CTRL write was not checked");
      end
      "ctrl_streaming": begin
        // The window flips while samples flow, early in each of several frames. Up
        // to INPUT_FIFO_DEPTH samples accepted before the write may still wait in
        // the input FIFO, so the first sample with the new setting is only known
        // to lie from there to the first sample accepted after the write. Every
        // lane must switch at that one sample.
        if (N < 64) fail("ctrl_streaming needs frames of 64 samples or more, so that a write ends in its frame");
        set_window(1'b1);
        sending = 1'b1;
        for (int round = 0; round < CTRL_ROUNDS; round++) begin
          int frame, position;
          frame = next_frame + 1;
          position = INPUT_FIFO_DEPTH + int'(random_below(N / 8));
          while (next_frame < frame || send_sample < position) @(posedge clk_adc);
          flip_window(INPUT_FIFO_DEPTH);
          if (next_frame != frame) fail("a CTRL write outlasted the frame it was issued in");
        end
        finish_traffic();
        if (switched_frames != CTRL_ROUNDS) fail("a frame with a CTRL write was not checked");
      end
      default: fail({"unknown test ", test_name});
    endcase

    // The last counts reach status two clk_host edges after their events
    unmapped_writes_on = 1'b0;
    wait_configured();
    repeat (3) @(posedge clk_host);
    if (sent_frames.size() != 0 || receive_sample != 0) fail("frames left over at the end");
    if (frames_checked == 0) fail("no frame was checked");
    if (status_checks == 0 || frames_counted == 0 || rejects_counted == 0) fail("a status count was never exercised");
    if (test_name == "resets" && status_clears == 0) fail("no rst_host cleared a status count");
    $display("fft_r2_tb: %0d frames checked (%0d samples), %0d cut by resets, %0d port accesses after resets",
             frames_checked, samples_checked, frames_cut, attempts_done);
    $display("fft_r2_tb: input held by a full FIFO for %0d clk_adc cycles", input_held);
    $display("fft_r2_tb: %0d status checks, %0d frames and %0d rejected writes counted, %0d clears by rst_host, rejected count %0s",
             status_checks, frames_counted, rejects_counted, status_clears, rejected_saturated ? "saturated" : "never saturated");
    if (ctrl_test) $display("fft_r2_tb: %0d CTRL writes, %0d frames with a CTRL write inside checked", CTRL_ROUNDS, switched_frames);
    $display("BENCH PASS");
    $finish;
  end

  // Overall limit on simulated time
  initial begin
    #(64'd200 * FRAMES * N * LANES * 10000);
    fail("simulation time limit");
  end

endmodule
