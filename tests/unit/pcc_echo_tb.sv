// Echo measure testbench
`timescale 1ns/1ps
module pcc_echo_tb;

  localparam int NUM_TAPS = 6;
  localparam int CENTRE = NUM_TAPS / 2;
  localparam real TURN = 6.283185307179586;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   start = 1'b0;
  logic [NUM_TAPS*32-1:0] taps = '0;
  logic                   done;
  logic [15:0]            angle;
  logic signed [11:0]     offset;

  pcc_echo #(.NUM_TAPS(NUM_TAPS)) dut (.*);

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int longest = 0;
  real angle_error_max = 0.0;
  real offset_error_max = 0.0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Measure one tap set and compare with the real-number sums
  task automatic measure(input int tap_i[NUM_TAPS], input int tap_q[NUM_TAPS], input string what);
    real sum_i;
    real sum_q;
    real first_i;
    real first_q;
    real want_angle;
    real want_offset;
    real error;
    int cycles;
    sum_i = 0.0;
    sum_q = 0.0;
    first_i = 0.0;
    first_q = 0.0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      taps[32*k +: 16] = 16'(tap_i[k]);
      taps[32*k + 16 +: 16] = 16'(tap_q[k]);
      sum_i += tap_i[k];
      sum_q += tap_q[k];
      first_i += (k - CENTRE) * tap_i[k];
      first_q += (k - CENTRE) * tap_q[k];
    end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    check(!done, {what, ": done falls at start"});
    while (!done && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > longest) longest = cycles;
    check(done, {what, ": done"});
    if (sum_i == 0.0 && sum_q == 0.0) begin
      check(offset == 0, $sformatf("%s: offset %0d for a zero sum", what, offset));
      return;
    end
    want_angle = $atan2(sum_q, sum_i) / TURN * 65536.0;
    error = real'(angle) - want_angle;
    error = error - 65536.0 * $floor(error / 65536.0 + 0.5);
    if (error < 0.0) error = -error;
    if (error > angle_error_max) angle_error_max = error;
    check(error <= 4.0, $sformatf("%s: angle %0d, expected %f", what, angle, want_angle));
    want_offset = (first_i * sum_i + first_q * sum_q) / (sum_i * sum_i + sum_q * sum_q) * 256.0;
    if (want_offset > 2047.0) want_offset = 2047.0;
    if (want_offset < -2047.0) want_offset = -2047.0;
    error = real'(offset) - want_offset;
    if (error < 0.0) error = -error;
    if (error > offset_error_max) offset_error_max = error;
    check(error <= 2.0, $sformatf("%s: offset %0d, expected %f", what, offset, want_offset));
  endtask

  int tap_i[NUM_TAPS];
  int tap_q[NUM_TAPS];

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Zero taps and single taps on every position and quadrant
    $display("single taps");
    for (int k = 0; k < NUM_TAPS; k++) begin
      tap_i[k] = 0;
      tap_q[k] = 0;
    end
    measure(tap_i, tap_q, "zero taps");
    for (int k = 0; k < NUM_TAPS; k++) begin
      for (int quadrant = 0; quadrant < 8; quadrant++) begin
        for (int j = 0; j < NUM_TAPS; j++) begin
          tap_i[j] = 0;
          tap_q[j] = 0;
        end
        tap_i[k] = $rtoi(12000.0 * $cos(TURN * (quadrant + 0.5) / 8.0));
        tap_q[k] = $rtoi(12000.0 * $sin(TURN * (quadrant + 0.5) / 8.0));
        measure(tap_i, tap_q, $sformatf("tap %0d octant %0d", k, quadrant));
      end
    end

    // Echo shapes at fractional delays, full-scale taps, and random taps
    $display("echo shapes and random taps");
    for (int trial = 0; trial < 3000; trial++) begin
      real phase;
      real fraction;
      real weight;
      phase = TURN * $urandom_range(1000000, 0) / 1000000.0;
      fraction = $urandom_range(1000, 0) / 1000.0;
      for (int k = 0; k < NUM_TAPS; k++) begin
        if (trial % 3 == 0) begin
          tap_i[k] = int'($urandom_range(65535, 0)) - 32768;
          tap_q[k] = int'($urandom_range(65535, 0)) - 32768;
        end else begin
          weight = (k == CENTRE - 1) ? 1.0 - fraction : (k == CENTRE) ? fraction : 0.05;
          tap_i[k] = $rtoi(10000.0 * weight * $cos(phase + 0.3 * k)) + int'($urandom_range(40, 0)) - 20;
          tap_q[k] = $rtoi(10000.0 * weight * $sin(phase + 0.3 * k)) + int'($urandom_range(40, 0)) - 20;
        end
      end
      measure(tap_i, tap_q, $sformatf("trial %0d", trial));
    end

    // A start while a measure runs begins a new one
    $display("restart in flight");
    for (int k = 0; k < NUM_TAPS; k++) begin
      tap_i[k] = 1000 * k;
      tap_q[k] = -700 * k;
    end
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (10) @(negedge clk);
    measure(tap_i, tap_q, "restarted");

    $display("longest measure %0d cycles, worst angle error %f LSB, worst offset error %f LSB", longest,
             angle_error_max, offset_error_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
