// Motion predictor testbench
`timescale 1ns/1ps
module pcc_predictor_tb;

  localparam int NUM_TAPS = 6;
  localparam int CENTRE = NUM_TAPS / 2;
  localparam longint WINDOW = 64'd1 << 30;
  localparam real SLOPE_WEIGHT = 34359738368.0;
  localparam real CURVE_WEIGHT = 37778931862957161709568.0;
  localparam real TWO16 = 65536.0;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         predict_enable = 1'b1;
  logic         eval_request = 1'b0;
  logic [5:0]   eval_context = '0;
  logic [63:0]  eval_time = '0;
  logic [255:0] eval_record = '0;
  logic         eval_done;
  logic [12:0]  eval_delay;
  logic signed [4:0] eval_shift;
  logic [15:0]  eval_phase;
  logic [31:0]  eval_doppler;
  logic         echo_done = 1'b1;
  logic [15:0]  echo_angle = '0;
  logic signed [11:0] echo_offset = '0;
  logic         fit_request = 1'b0;
  logic [5:0]   fit_context = '0;
  logic [63:0]  fit_time = '0;
  logic [12:0]  fit_delay = '0;
  logic [15:0]  fit_phase = '0;
  logic [31:0]  fit_doppler = '0;
  logic         fit_lock = 1'b0;
  logic [191:0] fit_state_old = '0;
  logic         fit_done;
  logic [191:0] fit_state_new;
  logic         fit_busy;

  pcc_predictor #(.NUM_TAPS(NUM_TAPS)) dut (.scan_en(1'b0), .*);

  always #0.5 clk = ~clk;

  // Watch the fit handshake in the background
  int           fit_elapsed = 0;
  bit           fit_seen = 1'b0;
  bit           busy_dropped = 1'b0;
  logic [191:0] fit_result;

  always @(posedge clk) begin
    if (fit_request) begin
      fit_elapsed <= 1;
      fit_seen <= 1'b0;
      busy_dropped <= 1'b0;
    end else if (!fit_seen) begin
      fit_elapsed <= fit_elapsed + 1;
      if (!fit_busy && !fit_done) busy_dropped <= 1'b1;
    end
    if (fit_done && !fit_seen) begin
      fit_seen <= 1'b1;
      fit_result <= fit_state_new;
    end
  end

  // Context records as the sequencer keeps them
  logic [191:0] record_state [64];
  logic [12:0]  record_delay [64];
  logic [15:0]  record_phase [64];
  logic [31:0]  record_doppler [64];

  // Own history of every context: time, measured delay (1/256 sample) and total phase (turns)
  longint history_time [64][16];
  int     history_measured [64][16];
  real    history_phase [64][16];
  int     history_head [64];
  int     history_count [64];
  longint last_freeze [64];
  bit     frozen [64];

  // Trajectory of every context: delay in samples, total phase in turns
  real    delay_start [64];
  real    delay_rate [64];
  real    delay_accel [64];
  real    phase_start [64];
  real    phase_rate [64];
  real    phase_accel [64];
  longint origin [64];

  int passed = 0;
  int failed = 0;
  int fit_cycles_max = 0;
  int eval_cycles_max = 0;
  real delay_error_max = 0.0;
  real doppler_error_max = 0.0;
  real phase_error_max = 0.0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic real true_delay(input int ctx, input longint at);
    real dt;
    dt = real'(at - origin[ctx]);
    return delay_start[ctx] + delay_rate[ctx] * dt + delay_accel[ctx] * dt * dt;
  endfunction

  function automatic real true_phase(input int ctx, input longint at);
    real dt;
    dt = real'(at - origin[ctx]);
    return phase_start[ctx] + phase_rate[ctx] * dt + phase_accel[ctx] * dt * dt;
  endfunction

  function automatic real true_doppler(input int ctx, input longint at);
    real dt;
    dt = real'(at - origin[ctx]);
    return phase_rate[ctx] + 2.0 * phase_accel[ctx] * dt;
  endfunction

  function automatic int bit_length(input longint value);
    int length;
    length = 0;
    while (length < 63 && (longint'(1) <<< length) <= value) length++;
    return length;
  endfunction

  // Quadratic by orthogonal polynomials with the slope held towards a prior and the curvature
  // towards zero, as the specification defines it; coefficients at x = 0
  function automatic void ridge_fit(input real x[16], input real v[16], input int n, input real prior,
                                    input bit square, output real a0, output real a1, output real a2);
    real mean_x;
    real mean_v;
    real p1[16];
    real p2[16];
    real q1;
    real q2;
    real cube;
    real alpha2;
    real beta1;
    real c1;
    real c2;
    mean_x = 0.0;
    mean_v = 0.0;
    for (int i = 0; i < n; i++) begin
      mean_x += x[i] / n;
      mean_v += v[i] / n;
    end
    q1 = 0.0;
    cube = 0.0;
    c1 = SLOPE_WEIGHT * prior;
    for (int i = 0; i < n; i++) begin
      p1[i] = x[i] - mean_x;
      q1 += p1[i] * p1[i];
      cube += p1[i] * p1[i] * p1[i];
      c1 += (v[i] - mean_v) * p1[i];
    end
    c1 = c1 / (q1 + SLOPE_WEIGHT);
    c2 = 0.0;
    alpha2 = mean_x + cube / (q1 + SLOPE_WEIGHT);
    beta1 = q1 / n;
    if (square) begin
      q2 = CURVE_WEIGHT;
      for (int i = 0; i < n; i++) begin
        p2[i] = (x[i] - alpha2) * p1[i] - beta1;
        q2 += p2[i] * p2[i];
      end
      for (int i = 0; i < n; i++) begin
        c2 += (v[i] - mean_v - c1 * p1[i]) * p2[i] / q2;
      end
    end
    a2 = c2;
    a1 = c1 - c2 * (mean_x + alpha2);
    a0 = mean_v - c1 * mean_x + c2 * (mean_x * alpha2 - beta1);
  endfunction

  // Reference fit of a context's history at its last freeze, in samples and turns per slot
  function automatic bit reference_fit(input int ctx, input real doppler, output real d0, output real d1,
                                       output real d2, output real f0, output real f1, output real f2);
    real x[16];
    real y[16];
    real z[16];
    longint newest;
    longint oldest_age;
    int n;
    int index;
    int newest_index;
    int scale;
    if (history_count[ctx] == 0) return 1'b0;
    newest_index = (history_head[ctx] + 15) % 16;
    newest = history_time[ctx][newest_index];
    if (last_freeze[ctx] - newest > WINDOW) return 1'b0;
    n = 0;
    oldest_age = 0;
    for (int i = 0; i < history_count[ctx]; i++) begin
      index = (history_head[ctx] + 15 - i) % 16;
      if (newest - history_time[ctx][index] <= WINDOW) begin
        x[n] = real'(history_time[ctx][index] - last_freeze[ctx]);
        y[n] = real'(history_measured[ctx][index] - history_measured[ctx][newest_index]) / 256.0;
        z[n] = history_phase[ctx][index] - history_phase[ctx][newest_index];
        if (last_freeze[ctx] - history_time[ctx][index] > oldest_age) begin
          oldest_age = last_freeze[ctx] - history_time[ctx][index];
        end
        n++;
      end
    end
    scale = bit_length(oldest_age);
    if (scale < 16) scale = 16;
    ridge_fit(x, y, n, 0.0, n >= 3 && scale >= 18, d0, d1, d2);
    ridge_fit(x, z, n, doppler, n >= 3 && scale >= 18, f0, f1, f2);
    return 1'b1;
  endfunction

  // Freeze a context and run its fit, with an optional evaluation of another context inside it
  task automatic freeze_and_fit(input int ctx, input longint at, input bit lock, input int echo_wait,
                                input int eval_after, input int eval_ctx, input longint eval_at);
    int cycles;
    int delay;
    int offset;
    int measured;
    real phase_true;
    logic [15:0] phase;
    logic [15:0] angle;
    logic [31:0] doppler;
    delay = $rtoi($floor(true_delay(ctx, at) + 1.0));
    if (delay < 0) delay = 0;
    if (delay > 4607) delay = 4607;
    offset = $rtoi($floor((true_delay(ctx, at) - real'(delay)) * 256.0 + 0.5)) + int'($urandom_range(4, 0)) - 2;
    if (offset > 2047) offset = 2047;
    if (offset < -2047) offset = -2047;
    measured = delay * 256 + offset;
    phase_true = true_phase(ctx, at);
    phase = 16'($urandom);
    angle = 16'($rtoi($floor((phase_true - $floor(phase_true)) * TWO16 + 0.5)) - int'(phase));
    doppler = 32'(longint'($floor(true_doppler(ctx, at) * 4294967296.0 + 0.5)));
    @(negedge clk);
    fit_request = 1'b1;
    fit_context = 6'(ctx);
    fit_time = at;
    fit_delay = 13'(delay);
    fit_phase = phase;
    fit_doppler = doppler;
    fit_lock = lock;
    fit_state_old = record_state[ctx];
    echo_done = echo_wait == 0;
    echo_angle = angle;
    echo_offset = 12'(offset);
    @(negedge clk);
    fit_request = 1'b0;
    fit_state_old = 'x;
    fit_delay = 'x;
    fit_time = 'x;
    cycles = 1;
    check(fit_busy, "fit_busy after fit_request");
    if (eval_after >= 0) begin
      repeat (eval_after) begin
        @(negedge clk);
        cycles++;
        if (cycles >= echo_wait) echo_done = 1'b1;
      end
      evaluate(eval_ctx, eval_at, cycles);
    end
    while (!fit_seen && cycles < 2000) begin
      @(negedge clk);
      cycles++;
      if (cycles >= echo_wait) echo_done = 1'b1;
    end
    echo_done = 1'b1;
    check(fit_seen, $sformatf("fit_done of context %0d", ctx));
    check(!busy_dropped, $sformatf("fit_busy held until fit_done for context %0d", ctx));
    check(fit_elapsed <= 1024, $sformatf("fit of context %0d took %0d cycles", ctx, fit_elapsed));
    if (fit_elapsed > fit_cycles_max) fit_cycles_max = fit_elapsed;
    record_state[ctx] = fit_result;
    record_delay[ctx] = 13'(delay);
    record_phase[ctx] = phase;
    record_doppler[ctx] = doppler;
    last_freeze[ctx] = at;
    frozen[ctx] = 1'b1;
    if (lock) begin
      history_time[ctx][history_head[ctx]] = at;
      history_measured[ctx][history_head[ctx]] = measured;
      history_phase[ctx][history_head[ctx]] = $floor(phase_true * TWO16 + 0.5) / TWO16;
      history_head[ctx] = (history_head[ctx] + 1) % 16;
      if (history_count[ctx] < 16) history_count[ctx]++;
    end
  endtask

  // Evaluate a context and compare with the reference
  task automatic evaluate(input int ctx, input longint at, inout int outer_cycles);
    int cycles;
    longint gap;
    bit recent;
    bit history_recent;
    bit use_fit;
    real d0;
    real d1;
    real d2;
    real f0;
    real f1;
    real f2;
    real u;
    real w;
    real predicted;
    real doppler;
    real turns;
    real error;
    real newest_measured;
    int low;
    int high;
    int shift;
    logic [15:0] expected_phase;
    longint product;
    @(negedge clk);
    eval_request = 1'b1;
    eval_context = 6'(ctx);
    eval_time = at;
    eval_record = '0;
    eval_record[12:0] = record_delay[ctx];
    eval_record[31:16] = record_phase[ctx];
    eval_record[55:32] = record_doppler[ctx][31:8];
    eval_record[63:56] = record_doppler[ctx][7:0];
    eval_record[255:64] = record_state[ctx];
    @(negedge clk);
    eval_request = 1'b0;
    eval_record = 'x;
    eval_time = 'x;
    cycles = 1;
    while (!eval_done && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    outer_cycles += cycles + 1;
    check(eval_done && cycles <= 30, $sformatf("eval of context %0d answered in %0d cycles", ctx, cycles));
    if (cycles > eval_cycles_max) eval_cycles_max = cycles;

    gap = at - last_freeze[ctx];
    recent = frozen[ctx] && gap >= 0 && gap <= WINDOW;
    history_recent = history_count[ctx] > 0
                  && at - history_time[ctx][(history_head[ctx] + 15) % 16] <= WINDOW;
    use_fit = predict_enable && recent && history_recent
           && reference_fit(ctx, real'($signed(record_doppler[ctx])) / 4294967296.0, d0, d1, d2, f0, f1, f2);
    if (!use_fit) begin
      product = (predict_enable && recent) ? (longint'($signed(record_doppler[ctx])) * gap) >>> 16 : 0;
      expected_phase = record_phase[ctx] + 16'(product);
      check(eval_delay == record_delay[ctx] && eval_shift == 0 && eval_doppler == record_doppler[ctx]
            && eval_phase == expected_phase,
            $sformatf("frozen restore of context %0d: delay %0d shift %0d doppler %0d phase %0d, expected %0d 0 %0d %0d",
                      ctx, eval_delay, eval_shift, eval_doppler, eval_phase, record_delay[ctx],
                      record_doppler[ctx], expected_phase));
      return;
    end

    // Delay centres the window on the predicted echo, within a sixty-fourth of a sample of the fit
    u = real'(gap);
    newest_measured = real'(history_measured[ctx][(history_head[ctx] + 15) % 16]) / 256.0;
    predicted = newest_measured + d0 + d1 * u + d2 * u * u;
    low = $rtoi($floor(predicted + 1.0 - 0.016));
    high = $rtoi($floor(predicted + 1.0 + 0.016));
    if (low < 0) low = 0;
    if (high < 0) high = 0;
    if (low > 4607) low = 4607;
    if (high > 4607) high = 4607;
    check(int'(eval_delay) >= low && int'(eval_delay) <= high,
          $sformatf("delay of context %0d: %0d against fit %f", ctx, eval_delay, predicted));
    if (predicted + 1.0 >= 0.0 && predicted + 1.0 < 4608.0) begin
      error = real'(eval_delay) - $floor(predicted + 1.0);
      if (error < 0.0) error = -error;
      if (error > delay_error_max) delay_error_max = error;
    end
    shift = int'(eval_delay) - int'(record_delay[ctx]);
    if (shift > NUM_TAPS - 1) shift = NUM_TAPS - 1;
    if (shift < 1 - NUM_TAPS) shift = 1 - NUM_TAPS;
    check(int'(eval_shift) == shift, $sformatf("shift of context %0d: %0d, expected %0d", ctx, eval_shift, shift));

    // Doppler within 2^-29 cycles per slot of the fit's slope
    doppler = (f1 + 2.0 * f2 * u) * 4294967296.0;
    error = real'($signed(eval_doppler)) - doppler;
    if (error < 0.0) error = -error;
    if (error > doppler_error_max) doppler_error_max = error;
    check(error <= 8.0, $sformatf("doppler of context %0d: %0d against fit %f", ctx, $signed(eval_doppler), doppler));

    // Phase advance from the freeze within 2^-10 turn of the fit
    turns = f1 * u + f2 * u * u;
    error = real'(16'(eval_phase - record_phase[ctx])) / TWO16 - turns;
    error = error - $floor(error + 0.5);
    error = error < 0.0 ? -error : error;
    if (error > phase_error_max) phase_error_max = error;
    check(error <= 1.0 / 1024.0, $sformatf("phase of context %0d: error %f turns over %0d slots", ctx, error, gap));
  endtask

  // Reset one context to an empty record
  task automatic start_context(input int ctx, input longint at, input real rate, input real accel,
                               input real frequency, input real chirp);
    record_state[ctx] = '0;
    record_delay[ctx] = 13'($urandom_range(4000, 300));
    record_phase[ctx] = 16'($urandom);
    record_doppler[ctx] = 32'(longint'($floor(frequency * 4294967296.0 + 0.5)));
    history_head[ctx] = 0;
    history_count[ctx] = 0;
    frozen[ctx] = 1'b0;
    origin[ctx] = at;
    delay_start[ctx] = real'(record_delay[ctx]) - 0.5;
    delay_rate[ctx] = rate;
    delay_accel[ctx] = accel;
    phase_start[ctx] = real'($urandom_range(1000000, 0)) / 1000000.0;
    phase_rate[ctx] = frequency;
    phase_accel[ctx] = chirp;
  endtask

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'($urandom_range(1000000, 0)) / 1000000.0;
  endfunction

  // Run dwells of one context along its trajectory
  task automatic run_dwells(input int ctx, input int dwells, inout longint now, input int spacing_low,
                            input int spacing_high, input int lock_percent);
    int cycles;
    bit lock;
    longint next;
    longint spacing;
    for (int d = 0; d < dwells; d++) begin
      lock = int'($urandom_range(99, 0)) < lock_percent;
      freeze_and_fit(ctx, now, lock, int'($urandom_range(60, 0)), -1, 0, 0);
      spacing = longint'($urandom_range(spacing_high, spacing_low));
      next = now + spacing;
      cycles = 0;
      evaluate(ctx, next - 3, cycles);
      now = next;
    end
  endtask

  longint now;
  int scenario_failed;
  int dummy;

  initial begin
    for (int c = 0; c < 64; c++) begin
      start_context(c, 0, 0.0, 0.0, 0.0, 0.0);
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    $display("scenario 1: empty context restores the frozen values");
    scenario_failed = failed;
    now = 64'd1 << 40;
    start_context(1, now, 0.0, 0.0, 1.0e-5, 0.0);
    dummy = 0;
    evaluate(1, now, dummy);
    $display("  %0s", failed == scenario_failed ? "ok" : "failed");

    $display("scenario 2: service revisits of 4,096 to 1,300,000 slots, Doppler up to 600 LSB");
    scenario_failed = failed;
    for (int c = 0; c < 24; c++) begin
      now = (64'd1 << 40) + longint'(c) * 64'd1000003;
      start_context(c, now, uniform(-4.0e-8, 4.0e-8), uniform(-1.0e-15, 1.0e-15),
                    uniform(-3.6e-5, 3.6e-5), uniform(-1.2e-14, 1.2e-14));
      run_dwells(c, 20, now, 4096, (c % 2 == 0) ? 150000 : 1300000, 100);
    end
    $display("  %0s, worst delay error %f, doppler %f, phase %f turns",
             failed == scenario_failed ? "ok" : "failed", delay_error_max, doppler_error_max, phase_error_max);

    $display("scenario 3: unlocked freezes and prediction disabled");
    scenario_failed = failed;
    for (int c = 24; c < 32; c++) begin
      now = (64'd1 << 41) + longint'(c) * 64'd777;
      start_context(c, now, uniform(-4.0e-8, 4.0e-8), uniform(-1.0e-16, 1.0e-16),
                    uniform(-3.0e-5, 3.0e-5), uniform(-1.0e-15, 1.0e-15));
      run_dwells(c, 6, now, 5000, 60000, 30);
      run_dwells(c, 10, now, 5000, 600000, 80);
    end
    predict_enable = 1'b0;
    for (int c = 24; c < 28; c++) begin
      run_dwells(c, 3, now, 5000, 60000, 100);
    end
    predict_enable = 1'b1;
    $display("  %0s", failed == scenario_failed ? "ok" : "failed");

    $display("scenario 4: stale history and 64-bit time");
    scenario_failed = failed;
    now = (64'd1 << 42) + 64'd12345;
    start_context(40, now, 1.0e-8, 0.0, 5.0e-6, 0.0);
    run_dwells(40, 5, now, 20000, 40000, 100);
    now = now + (64'd1 << 32) + 64'd1000;
    dummy = 0;
    evaluate(40, now, dummy);
    freeze_and_fit(40, now, 1'b0, 0, -1, 0, 0);
    dummy = 0;
    evaluate(40, now + 64'd5000, dummy);
    now = now + (64'd1 << 30) + 64'd70000;
    dummy = 0;
    evaluate(40, now, dummy);
    run_dwells(40, 5, now, 20000, 40000, 100);
    start_context(41, now, 2.0e-8, 0.0, -2.0e-5, 0.0);
    run_dwells(41, 4, now, 20000, 40000, 100);
    now = now + WINDOW - 64'd30000;
    run_dwells(41, 4, now, 20000, 40000, 100);
    $display("  %0s", failed == scenario_failed ? "ok" : "failed");

    $display("scenario 5: records far apart and a cluster after a pause");
    scenario_failed = failed;
    now = (64'd1 << 43);
    start_context(42, now, 1.0e-8, 1.0e-17, 2.0e-6, 1.0e-16);
    run_dwells(42, 6, now, 2000000, 20000000, 100);
    now = now + 64'd30000000;
    run_dwells(42, 12, now, 5000, 100000, 100);
    $display("  %0s, worst delay error %f, doppler %f, phase %f turns",
             failed == scenario_failed ? "ok" : "failed", delay_error_max, doppler_error_max, phase_error_max);

    $display("scenario 6: delay clamped at both ends of the ring");
    scenario_failed = failed;
    now = (64'd1 << 44);
    start_context(43, now, -6.0e-5, 0.0, 0.0, 0.0);
    record_delay[43] = 13'd6;
    delay_start[43] = 5.5;
    run_dwells(43, 5, now, 40000, 60000, 100);
    start_context(44, now, 6.0e-5, 0.0, 0.0, 0.0);
    record_delay[44] = 13'd4602;
    delay_start[44] = 4601.5;
    run_dwells(44, 5, now, 40000, 60000, 100);
    $display("  %0s", failed == scenario_failed ? "ok" : "failed");

    $display("scenario 7: evaluation preempts a running fit");
    scenario_failed = failed;
    for (int k = 0; k < 40; k++) begin
      int fit_ctx;
      int other_ctx;
      longint at;
      fit_ctx = k % 8;
      other_ctx = 8 + (k % 8);
      at = last_freeze[fit_ctx] + 64'd40000;
      freeze_and_fit(fit_ctx, at, 1'b1, int'($urandom_range(60, 0)), int'($urandom_range(900, 0)), other_ctx,
                     last_freeze[other_ctx] + 64'd30000);
      dummy = 0;
      evaluate(fit_ctx, at + 64'd50000, dummy);
    end
    $display("  %0s", failed == scenario_failed ? "ok" : "failed");

    $display("worst fit %0d cycles, worst evaluation %0d cycles", fit_cycles_max, eval_cycles_max);
    $display("worst delay step error %f samples, doppler error %f (2^-32 cycles per slot), phase error %f turns",
             delay_error_max, doppler_error_max, phase_error_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
