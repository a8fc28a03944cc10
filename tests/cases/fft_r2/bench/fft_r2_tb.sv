// Testbench of fft_engine revision 2: the first revision's testbench, unchanged, plus a
// check of the status port and writes to configuration addresses that match no register

`timescale 1ps / 1ps

module fft_r2_tb;

  localparam int LANES = `FFT_LANES;
  localparam int N = 1 << `FFT_LOG2N;

  fft_tb bench ();

  // Random numbers from the seed, apart from the bench's own (xorshift64)
  longint unsigned random_state;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % longint'(limit));
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: %s at %0t ps", message, $time);
    $fatal(1, "%s", message);
  endtask

  function automatic bit mapped(input logic [11:0] address);
    return address == 12'h000 || (address[11] && int'(address[10:8]) < LANES && int'(address[7:0]) < N / 2);
  endfunction

  // Beyond CTRL and below 0x800, a lane that does not exist, or a word past N/2
  function automatic logic [11:0] unmapped_address();
    int unsigned kind;
    kind = random_below(3);
    if (kind == 1 && LANES < 8) return 12'h800 | 12'((LANES + random_below(8 - LANES)) << 8) | 12'(random_below(256));
    if (kind == 2 && N / 2 < 256) return 12'h800 | 12'(random_below(LANES) << 8) | 12'(N / 2 + random_below(256 - N / 2));
    return 12'(1 + random_below(12'h7ff));
  endfunction

  // Expected status, from the ports as the DUT samples them at each rising edge. An
  // event is counted at the next rising edge, and the falling-edge bank shows the
  // counts of the rising edge before.
  logic [7:0]  frames_delivered, writes_rejected;
  bit          frame_pending = 1'b0, reject_pending = 1'b0;
  bit          known = 1'b0;
  int          status_checks = 0, frames_seen = 0, rejects_seen = 0, clears_seen = 0;
  bit          saturated_seen = 1'b0;

  // The first revision's bench leaves status unconnected, so it is read on the DUT's port
  always @(posedge bench.clk_host) begin
    if (known) begin
      if (bench.dut.status !== {writes_rejected, frames_delivered}) begin
        $display("status %h, expected %h", bench.dut.status, {writes_rejected, frames_delivered});
        fail("status mismatch");
      end
      status_checks++;
    end

    if (bench.rst_host) begin
      if (known && (frames_delivered != 0 || writes_rejected != 0)) clears_seen++;
      frames_delivered = '0;
      writes_rejected = '0;
      known = 1'b1;
    end else begin
      if (frame_pending) begin
        frames_delivered++;
        frames_seen++;
      end
      if (reject_pending) begin
        rejects_seen++;
        if (writes_rejected != 8'hff) writes_rejected++;
        if (writes_rejected == 8'hff) saturated_seen = 1'b1;
      end
    end
    frame_pending = bench.out_valid && bench.out_ready && bench.out_last;
    reject_pending = bench.cfg_valid && bench.cfg_ready && !mapped(bench.cfg_addr);
  end

  // Unmapped writes fill the gaps between the bench's own writes from power-up to the
  // end. None of them may change the results, which the first revision's checks
  // compare with the model. A long test saturates the rejected count.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'hc2b2ae3d27d4eb4f ^ longint'(seed);
    void'(random_below(2));

    wait (bench.rst_host);
    wait (!bench.rst_host && !bench.out_reset_active);
    forever begin
      @(posedge bench.clk_host);
      if (!bench.cfg_valid && !bench.cfg_busy && bench.cfg_queue.size() == 0 && random_below(4) == 0)
        bench.configure(unmapped_address(), 32'(random_below(32'hffff)));
    end
  end

  final begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    $display("fft_r2_tb: %0d status checks, %0d frames and %0d rejected writes counted, %0d clears by rst_host, rejected count %0s",
             status_checks, frames_seen, rejects_seen, clears_seen, saturated_seen ? "saturated" : "never saturated");
    if (status_checks == 0 || frames_seen == 0 || rejects_seen == 0)
      $display("STATUS FAIL: a count was never exercised");
    else if (test_name == "resets" && clears_seen == 0)
      $display("STATUS FAIL: no rst_host cleared a count");
    else
      $display("STATUS PASS");
  end

endmodule
