// Window, radix-2**2 SDF pipeline and output reorder in the clk_fft domain. The lanes
// share one arithmetic pipeline in turn, and every step moves one lane of one sample,
// with each pipeline point keeping its own frame position, lane and real-frame flag.
// When the input has been idle at a frame boundary for FLUSH_WAIT cycles while real
// frames are still inside, flush frames push them out and are never written out.
// The last stage has no output register and writes the reorder RAM directly.

module fft_core #(
  parameter int LANES = 2,
  parameter int LOG2N = 9,
  parameter int DW = 16,
  parameter int TW = 14,
  parameter int SRAM_MIN_DELAY = 64,
  parameter int OUT_DEPTH_BITS = 3
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    control_reset,

  // Input FIFO read side
  input  logic                    in_empty,
  input  logic [LANES*2*DW-1:0]   in_head,
  output logic                    in_pop,

  // Output FIFO write side
  input  logic [OUT_DEPTH_BITS:0] out_level,
  output logic                    out_push,
  output logic [LANES*2*DW:0]     out_word,

  // Configuration writes
  input  logic                    cfg_write,
  input  logic [11:0]             cfg_address,
  input  logic [31:0]             cfg_data
);

  localparam int N = 1 << LOG2N;
  localparam int LANE_W = (LANES > 4) ? 3 : (LANES > 2) ? 2 : 1;
  localparam int ROTATORS = (LOG2N - 1) / 2;
  localparam int POINTS = LOG2N + ROTATORS + 3;
  localparam int REORDER = POINTS - 1;
  localparam int FLUSH_WAIT = 64;

  // Pipeline points: 0 input FIFO head, 1 sample register, 2 window register, then the
  // input of every stage and rotator in order, and last the reorder input. A rotator
  // follows every odd stage that has a delay of 2 or more.
  function automatic bit has_rotator(input int stage);
    return stage % 2 == 1 && stage < LOG2N - 1;
  endfunction

  function automatic int stage_point(input int stage);
    return 2 + stage + stage / 2;
  endfunction

  function automatic bit stage_registered(input int stage);
    return stage < LOG2N - 1;
  endfunction

  // Steps by which each point trails point 0
  function automatic int point_lag(input int point);
    int lag;
    lag = (point < 2) ? point : 2;
    for (int s = 0; s < LOG2N; s++) begin
      if (stage_point(s) < point) lag += int'(stage_registered(s)) + LANES * (N >> (s + 1));
      if (has_rotator(s) && stage_point(s) + 1 < point) lag += 1;
    end
    return lag;
  endfunction

  logic [LOG2N-1:0]  position [POINTS];
  logic [LANE_W-1:0] lane [POINTS];
  logic [POINTS-1:1] frame_flag;
  logic              output_flag;
  logic              frame_real;
  logic              parity;
  logic              step;
  logic              take_real;
  logic              take_flush;
  logic              frame_start;
  logic              in_flight;
  logic              out_room;
  logic [6:0]        idle_count;
  logic              window_enable;
  logic              window_write;

  // Configuration decode
  logic [7:0] cfg_index;
  logic [2:0] cfg_lane;

  assign cfg_index    = cfg_address[7:0];
  assign cfg_lane     = cfg_address[10:8];
  assign window_write = cfg_write && cfg_address[11] && 32'(cfg_lane) < LANES && 32'(cfg_index) < N / 2;

  always_ff @(posedge clk) begin
    if (control_reset) window_enable <= 1'b0;
    else if (cfg_write && cfg_address == 12'h000) window_enable <= cfg_data[0];
  end

  // Step control
  assign frame_start = position[0] == '0 && lane[0] == '0;
  assign in_flight   = |frame_flag || output_flag;
  assign out_room    = out_level <= (OUT_DEPTH_BITS+1)'((1 << OUT_DEPTH_BITS) - 2);

  always_comb begin
    if (frame_start) begin
      take_real  = !in_empty;
      take_flush = in_empty && in_flight && idle_count == 7'(FLUSH_WAIT);
    end else begin
      take_real  = frame_real && !in_empty;
      take_flush = !frame_real;
    end
  end

  // A configuration write to a window RAM takes the cycle, because the RAMs have one port
  assign step   = !reset && !window_write && out_room && (take_real || take_flush);
  assign in_pop = step && take_real && lane[0] == LANE_W'(LANES - 1);

  always_ff @(posedge clk) begin
    if (reset || !frame_start || !in_empty || !in_flight) idle_count <= '0;
    else if (idle_count != 7'(FLUSH_WAIT)) idle_count <= idle_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) frame_real <= 1'b0;
    else if (step && frame_start) frame_real <= take_real;
  end

  // Frame positions, lanes and flags of every point
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < POINTS; p++) begin
        position[p] <= LOG2N'(((N * LANES) - point_lag(p) % (N * LANES)) / LANES);
        lane[p]     <= LANE_W'(((N * LANES) - point_lag(p) % (N * LANES)) % LANES);
      end
      frame_flag  <= '0;
      output_flag <= 1'b0;
      parity      <= 1'b0;
    end else if (step) begin
      for (int p = 0; p < POINTS; p++) begin
        if (lane[p] == LANE_W'(LANES - 1)) begin
          lane[p]     <= '0;
          position[p] <= position[p] + 1'b1;
        end else begin
          lane[p] <= lane[p] + 1'b1;
        end
      end
      if (last_element(1)) frame_flag[1] <= take_real;
      for (int p = 2; p < POINTS; p++) begin
        if (last_element(p)) frame_flag[p] <= frame_flag[p-1];
      end
      if (last_element(REORDER)) begin
        output_flag <= frame_flag[REORDER];
        parity      <= !parity;
      end
    end
  end

  function automatic logic last_element(input int point);
    return position[point] == LOG2N'(N - 1) && lane[point] == LANE_W'(LANES - 1);
  endfunction

  // Sample and window registers
  logic [2*DW-1:0]  sample_q, windowed_q, windowed, head_lane;
  logic             sample_window_q;
  logic [LOG2N-2:0] window_address;
  logic [15:0]      coefficient, coefficient_q;
  logic [31:0]      window_data [LANES];
  logic             window_read_q;
  logic             sample_clk;

  assign head_lane = in_head[lane[0]*2*DW +: 2*DW];

  fft_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (step),
    .gated_clk (sample_clk)
  );

  // window_enable is taken once per sample, at the step that takes its first
  // lane, and goes with the sample, so that a CTRL write while the input
  // waits reaches no lane of a sample taken before it
  always_ff @(posedge sample_clk) begin
    sample_q   <= take_real ? head_lane : '0;
    if (lane[0] == '0) sample_window_q <= window_enable;
    windowed_q <= sample_window_q ? windowed : sample_q;
  end

  // The window is symmetric, so samples n and N-1-n share one word
  assign window_address = position[0][LOG2N-1] ? ~position[0][LOG2N-2:0] : position[0][LOG2N-2:0];

  for (genvar l = 0; l < LANES; l++) begin : g_window
    logic lane_write;

    assign lane_write = window_write && cfg_lane == 3'(l);

    fft_sram #(.ADDR_BITS(LOG2N - 1)) u_window_ram (
      .clk        (clk),
      .enable     ((step && lane[0] == LANE_W'(l)) || lane_write),
      .write      (lane_write),
      .address    (lane_write ? cfg_index[LOG2N-2:0] : window_address),
      .write_data (cfg_data),
      .read_data  (window_data[l])
    );
  end

  // Keep the coefficient read at the last step, since a later write replaces the RAM output
  always_ff @(posedge clk) begin
    window_read_q <= step;
    if (window_read_q) coefficient_q <= window_data[lane[1]][15:0];
  end

  assign coefficient = window_read_q ? window_data[lane[1]][15:0] : coefficient_q;

  fft_window_multiply #(.DW(DW)) u_window_multiply (
    .sample      (sample_q),
    .coefficient (coefficient),
    .windowed    (windowed)
  );

  // Transform stages and rotators
  logic [2*DW-1:0] point_data [2:POINTS-1];

  assign point_data[2] = windowed_q;

  for (genvar s = 0; s < LOG2N; s++) begin : g_stage
    localparam int P = stage_point(s);

    fft_sdf_stage #(
      .LOG2N           (LOG2N),
      .STAGE           (s),
      .LANES           (LANES),
      .LANE_W          (LANE_W),
      .DW              (DW),
      .SRAM_MIN_DELAY  (SRAM_MIN_DELAY),
      .OUTPUT_REGISTER (stage_registered(s))
    ) u_stage (
      .clk      (clk),
      .reset    (reset),
      .step     (step),
      .position (position[P]),
      .lane     (lane[P]),
      .data_in  (point_data[P]),
      .data_out (point_data[P + 1])
    );

    if (has_rotator(s)) begin : g_rotator
      fft_rotator #(
        .LOG2N (LOG2N),
        .STAGE (s),
        .DW    (DW),
        .TW    (TW)
      ) u_rotator (
        .clk      (clk),
        .step     (step),
        .position (position[P + 1]),
        .data_in  (point_data[P + 1]),
        .data_out (point_data[P + 2])
      );
    end
  end

  // Reorder from bit-reversed to natural order. Frames alternate between natural and
  // bit-reversed addresses, so each read returns the previous frame in natural order
  // just before the word is overwritten.
  logic [LOG2N-1:0]  reversed, reorder_address;
  logic [31:0]       reorder_data [LANES];
  logic              read_q, last_q, flag_q;
  logic [LANE_W-1:0] read_lane_q;

  for (genvar b = 0; b < LOG2N; b++) begin : g_reverse
    assign reversed[b] = position[REORDER][LOG2N-1-b];
  end

  assign reorder_address = parity ? reversed : position[REORDER];

  for (genvar l = 0; l < LANES; l++) begin : g_reorder
    fft_sram #(.ADDR_BITS(LOG2N)) u_reorder_ram (
      .clk        (clk),
      .enable     (step && lane[REORDER] == LANE_W'(l)),
      .write      (1'b1),
      .address    (reorder_address),
      .write_data (32'(point_data[REORDER])),
      .read_data  (reorder_data[l])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
    end else begin
      read_q <= step;
    end
    if (step) begin
      read_lane_q <= lane[REORDER];
      last_q      <= position[REORDER] == LOG2N'(N - 1);
      flag_q      <= output_flag;
    end
  end

  // Collect the lanes of one sample; the last lane goes straight from its RAM
  logic [LANES*2*DW-1:0] gathered;

  for (genvar l = 0; l < LANES - 1; l++) begin : g_gather
    logic            gather_clk;
    logic [2*DW-1:0] lane_result;

    fft_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_q && read_lane_q == LANE_W'(l)),
      .gated_clk (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      lane_result <= reorder_data[l][2*DW-1:0];
    end

    assign gathered[l*2*DW +: 2*DW] = lane_result;
  end

  assign gathered[(LANES-1)*2*DW +: 2*DW] = reorder_data[LANES-1][2*DW-1:0];

  assign out_push = read_q && flag_q && read_lane_q == LANE_W'(LANES - 1);
  assign out_word = {last_q, gathered};

endmodule
