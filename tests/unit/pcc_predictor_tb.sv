// Motion predictor testbench
`timescale 1ns/1ps
module pcc_predictor_tb;

  localparam int NUM_TAPS = 8;
  localparam int CENTRE = NUM_TAPS / 2;
  localparam longint WINDOW = 64'd1 << 30;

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
  logic [23:0]  eval_doppler;
  logic         fit_request = 1'b0;
  logic [5:0]   fit_context = '0;
  logic [63:0]  fit_time = '0;
  logic [12:0]  fit_delay = '0;
  logic [3:0]   fit_main_index = '0;
  logic [15:0]  fit_phase = '0;
  logic [23:0]  fit_doppler = '0;
  logic         fit_lock = 1'b0;
  logic [199:0] fit_state_old = '0;
  logic         fit_done;
  logic [199:0] fit_state_new;
  logic         fit_busy;

  pcc_predictor #(.NUM_TAPS(NUM_TAPS)) dut (.*);

  always #0.5 clk = ~clk;

  // Watch the fit handshake in the background
  int           fit_elapsed = 0;
  bit           fit_seen = 1'b0;
  bit           busy_dropped = 1'b0;
  logic [199:0] fit_result;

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
  logic [199:0] record_state [64];
  logic [12:0]  record_delay [64];
  logic [15:0]  record_phase [64];
  logic [23:0]  record_doppler [64];

  // Own history of every context
  longint history_time [64][16];
  int     history_measured [64][16];
  int     history_doppler [64][16];
  int     history_head [64];
  int     history_count [64];
  longint last_freeze [64];
  bit     frozen [64];
  int     last_main [64];

  // Trajectory of every context
  real    delay_start [64];
  real    delay_rate [64];
  real    delay_accel [64];
  real    doppler_start [64];
  real    doppler_rate [64];
  real    doppler_accel [64];
  longint origin [64];

  int passed = 0;
  int failed = 0;
  int fit_cycles_max = 0;
  int eval_cycles_max = 0;
  real delay_error_max = 0.0;
  real doppler_error_max = 0.0;
  real phase_error_max = 0.0;
  real truth_delay_error_max = 0.0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Least-squares fit by orthogonal polynomials, evaluated at an offset from the freeze
  function automatic void reference_fit(input int ctx, input longint freeze, input longint at,
                                        output real delay, output real doppler, output real turns,
                                        output int count);
    real t [16];
    real y [16];
    real z [16];
    real p1 [16];
    real p2 [16];
    real scale;
    real mean_t;
    real alpha2;
    real beta1;
    real q1;
    real q2;
    real cy [3];
    real cz [3];
    real x;
    real e1;
    real e2;
    real integral;
    longint newest;
    int n;
    int index;
    int degree;
    newest = history_time[ctx][(history_head[ctx] + 15) % 16];
    n = 0;
    for (int i = 0; i < history_count[ctx]; i++) begin
      index = (history_head[ctx] + 15 - i) % 16;
      if (newest - history_time[ctx][index] <= WINDOW) begin
        t[n] = real'(history_time[ctx][index] - freeze);
        y[n] = real'(history_measured[ctx][index]);
        z[n] = real'(history_doppler[ctx][index]);
        n++;
      end
    end
    count = n;
    scale = 1.0e6;
    mean_t = 0.0;
    for (int i = 0; i < n; i++) begin
      t[i] = t[i] / scale;
      mean_t += t[i];
    end
    mean_t = mean_t / n;
    degree = (n >= 3) ? 2 : n - 1;
    cy = '{0.0, 0.0, 0.0};
    cz = '{0.0, 0.0, 0.0};
    for (int i = 0; i < n; i++) begin
      cy[0] += y[i] / n;
      cz[0] += z[i] / n;
      p1[i] = t[i] - mean_t;
    end
    q1 = 0.0;
    alpha2 = 0.0;
    for (int i = 0; i < n; i++) begin
      q1 += p1[i] * p1[i];
      alpha2 += t[i] * p1[i] * p1[i];
    end
    if (degree >= 1) begin
      for (int i = 0; i < n; i++) begin
        cy[1] += (y[i] - cy[0]) * p1[i] / q1;
        cz[1] += (z[i] - cz[0]) * p1[i] / q1;
      end
    end
    if (degree >= 2) begin
      alpha2 = alpha2 / q1;
      beta1 = q1 / n;
      q2 = 0.0;
      for (int i = 0; i < n; i++) begin
        p2[i] = (t[i] - alpha2) * p1[i] - beta1;
        q2 += p2[i] * p2[i];
      end
      for (int i = 0; i < n; i++) begin
        cy[2] += (y[i] - cy[0] - cy[1] * p1[i]) * p2[i] / q2;
        cz[2] += (z[i] - cz[0] - cz[1] * p1[i]) * p2[i] / q2;
      end
    end else begin
      alpha2 = 0.0;
      beta1 = 0.0;
    end
    x = real'(at - freeze) / scale;
    e1 = x - mean_t;
    e2 = (x - alpha2) * e1 - beta1;
    delay = cy[0] + cy[1] * e1 + cy[2] * e2;
    doppler = cz[0] + cz[1] * e1 + cz[2] * e2;
    // Integrate the Doppler polynomial from the freeze (x = 0) to x
    integral = cz[0] * x
             + cz[1] * (x * x / 2.0 - mean_t * x)
             + cz[2] * (x * x * x / 3.0 - (alpha2 + mean_t) * x * x / 2.0 + (alpha2 * mean_t - beta1) * x);
    turns = integral * scale / 16777216.0;
  endfunction

  function automatic real true_delay(input int ctx, input longint at);
    real dt;
    dt = real'(at - origin[ctx]);
    return delay_start[ctx] + delay_rate[ctx] * dt + delay_accel[ctx] * dt * dt;
  endfunction

  function automatic real true_doppler(input int ctx, input longint at);
    real dt;
    dt = real'(at - origin[ctx]);
    return doppler_start[ctx] + doppler_rate[ctx] * dt + doppler_accel[ctx] * dt * dt;
  endfunction

  // Freeze a context and run its fit
  task automatic freeze_and_fit(input int ctx, input longint at, input int measured, input int main,
                                input int doppler, input bit lock, input int eval_after, input int eval_ctx,
                                input longint eval_at);
    int cycles;
    int delay;
    logic [15:0] phase;
    delay = measured - main + CENTRE;
    phase = 16'($urandom);
    @(negedge clk);
    fit_request = 1'b1;
    fit_context = 6'(ctx);
    fit_time = at;
    fit_delay = 13'(delay);
    fit_main_index = 4'(main);
    fit_phase = phase;
    fit_doppler = 24'(doppler);
    fit_lock = lock;
    fit_state_old = record_state[ctx];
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
      end
      evaluate(eval_ctx, eval_at, cycles);
    end
    while (!fit_seen && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    check(fit_seen, $sformatf("fit_done of context %0d", ctx));
    check(!busy_dropped, $sformatf("fit_busy held until fit_done for context %0d", ctx));
    check(fit_elapsed <= 1024, $sformatf("fit of context %0d took %0d cycles", ctx, fit_elapsed));
    if (fit_elapsed > fit_cycles_max) fit_cycles_max = fit_elapsed;
    record_state[ctx] = fit_result;
    record_delay[ctx] = 13'(delay);
    record_phase[ctx] = phase;
    record_doppler[ctx] = 24'(doppler);
    last_freeze[ctx] = at;
    last_main[ctx] = main;
    frozen[ctx] = 1'b1;
    if (lock) begin
      history_time[ctx][history_head[ctx]] = at;
      history_measured[ctx][history_head[ctx]] = measured;
      history_doppler[ctx][history_head[ctx]] = doppler;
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
    real delay;
    real doppler;
    real turns;
    real error;
    real change;
    int count;
    int expected_delay;
    int low;
    int high;
    int shift_low;
    int shift_high;
    logic [15:0] expected_phase;
    longint product;
    @(negedge clk);
    eval_request = 1'b1;
    eval_context = 6'(ctx);
    eval_time = at;
    eval_record = '0;
    eval_record[12:0] = record_delay[ctx];
    eval_record[31:16] = record_phase[ctx];
    eval_record[55:32] = record_doppler[ctx];
    eval_record[255:56] = record_state[ctx];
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
    use_fit = predict_enable && recent && history_recent;
    if (!use_fit) begin
      product = (predict_enable && recent) ? (longint'($signed(record_doppler[ctx])) * gap) >>> 8 : 0;
      expected_phase = record_phase[ctx] + 16'(product);
      check(eval_delay == record_delay[ctx] && eval_shift == 0 && eval_doppler == record_doppler[ctx]
            && eval_phase == expected_phase,
            $sformatf("frozen restore of context %0d: delay %0d shift %0d doppler %0d phase %0d, expected %0d 0 %0d %0d",
                      ctx, eval_delay, eval_shift, eval_doppler, eval_phase, record_delay[ctx],
                      record_doppler[ctx], expected_phase));
      return;
    end

    reference_fit(ctx, last_freeze[ctx], at, delay, doppler, turns, count);

    // Delay within half a sample of the fit, clamped to the ring
    low = $rtoi($floor(delay));
    high = low + 1;
    expected_delay = (delay - low < 0.5) ? low : high;
    if (expected_delay < 0) expected_delay = 0;
    if (expected_delay > 4607) expected_delay = 4607;
    error = (delay < 0.0) ? real'(eval_delay) : (delay > 4607.0) ? real'(eval_delay) - 4607.0 : real'(eval_delay) - delay;
    if (delay >= 0.0 && delay <= 4607.0) begin
      if (error < 0.0) error = -error;
      if (error > delay_error_max) delay_error_max = error;
      check(error <= 0.52, $sformatf("delay of context %0d: %0d against fit %f", ctx, eval_delay, delay));
      error = real'(eval_delay) - true_delay(ctx, at);
      if (error < 0.0) error = -error;
      if (error > truth_delay_error_max) truth_delay_error_max = error;
    end else begin
      check(eval_delay == 13'(expected_delay), $sformatf("clamped delay of context %0d: %0d against fit %f", ctx, eval_delay, delay));
    end

    // Shift keeps the main tap offset and takes up the clamp
    shift_low = int'(eval_delay) - high + last_main[ctx] - CENTRE;
    shift_high = int'(eval_delay) - low + last_main[ctx] - CENTRE;
    if (shift_low > NUM_TAPS - 1) shift_low = NUM_TAPS - 1;
    if (shift_low < -(NUM_TAPS - 1)) shift_low = -(NUM_TAPS - 1);
    if (shift_high > NUM_TAPS - 1) shift_high = NUM_TAPS - 1;
    if (shift_high < -(NUM_TAPS - 1)) shift_high = -(NUM_TAPS - 1);
    check(int'(eval_shift) >= shift_low && int'(eval_shift) <= shift_high,
          $sformatf("shift of context %0d: %0d, expected %0d to %0d", ctx, eval_shift, shift_low, shift_high));

    // Doppler within 1% of its change plus 2 LSB
    change = doppler - real'(history_doppler[ctx][(history_head[ctx] + 15) % 16]);
    if (change < 0.0) change = -change;
    error = real'($signed(eval_doppler)) - doppler;
    if (error < 0.0) error = -error;
    if (error - 0.01 * change > doppler_error_max) doppler_error_max = error - 0.01 * change;
    check(error <= 2.0 + 0.01 * change, $sformatf("doppler of context %0d: %0d against fit %f", ctx, $signed(eval_doppler), doppler));

    // Phase within one degree of the integral
    error = real'(eval_phase - record_phase[ctx]) / 65536.0 - turns;
    error = error - $floor(error + 0.5);
    error = (error < 0.0 ? -error : error) * 360.0;
    if (error > phase_error_max && gap <= 100000) phase_error_max = error;
    check(error <= 1.0 || gap > 100000, $sformatf("phase of context %0d: error %f degrees over %0d slots", ctx, error, gap));
  endtask

  // Reset one context to an empty record
  task automatic start_context(input int ctx, input longint at, input real rate, input real accel,
                               input real frate, input real faccel);
    record_state[ctx] = '0;
    record_delay[ctx] = 13'($urandom_range(4000, 300));
    record_phase[ctx] = 16'($urandom);
    record_doppler[ctx] = 24'($urandom_range(2000000, 0) - 1000000);
    history_head[ctx] = 0;
    history_count[ctx] = 0;
    frozen[ctx] = 1'b0;
    origin[ctx] = at;
    delay_start[ctx] = real'(record_delay[ctx]);
    delay_rate[ctx] = rate;
    delay_accel[ctx] = accel;
    doppler_start[ctx] = real'($signed(record_doppler[ctx]));
    doppler_rate[ctx] = frate;
    doppler_accel[ctx] = faccel;
  endtask

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'($urandom_range(1000000, 0)) / 1000000.0;
  endfunction

  // Run dwells of one context along its trajectory
  task automatic run_dwells(input int ctx, input int dwells, inout longint now, input int spacing_low,
                            input int spacing_high, input int lock_percent);
    int measured;
    int doppler;
    int main;
    int cycles;
    bit lock;
    longint next;
    longint spacing;
    for (int d = 0; d < dwells; d++) begin
      measured = $rtoi($floor(true_delay(ctx, now) + 0.5));
      if (measured < 0) measured = 0;
      if (measured > 4610) measured = 4610;
      doppler = $rtoi($floor(true_doppler(ctx, now) + 0.5));
      main = CENTRE + int'($urandom_range(4, 0)) - 2;
      if (measured - main + CENTRE < 0) main = measured + CENTRE;
      if (measured - main + CENTRE > 4607) main = measured + CENTRE - 4607;
      lock = int'($urandom_range(99, 0)) < lock_percent;
      freeze_and_fit(ctx, now, measured, main, doppler, lock, -1, 0, 0);
      spacing = longint'($urandom_range(spacing_high, spacing_low));
      next = now + spacing;
      cycles = 0;
      evaluate(ctx, (spacing > 100000) ? now + 64'd99997 : next - 3, cycles);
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
    start_context(1, now, 0.0, 0.0, 0.0, 0.0);
    dummy = 0;
    evaluate(1, now, dummy);
    $display("  %0s", failed == scenario_failed ? "ok" : "failed");

    $display("scenario 2: quadratic motion, records 5,000 to 100,000 slots apart");
    scenario_failed = failed;
    for (int c = 0; c < 24; c++) begin
      now = (64'd1 << 40) + longint'(c) * 64'd1000003;
      start_context(c, now, uniform(-5.0e-6, 5.0e-6), uniform(-4.0e-12, 4.0e-12),
                    uniform(-2.0e-3, 2.0e-3), uniform(-4.0e-9, 4.0e-9));
      run_dwells(c, 22, now, 5000, 100000, 100);
    end
    $display("  %0s, worst delay error %f, doppler %f, phase %f degrees, against truth %f",
             failed == scenario_failed ? "ok" : "failed", delay_error_max, doppler_error_max,
             phase_error_max, truth_delay_error_max);

    $display("scenario 3: unlocked freezes and prediction disabled");
    scenario_failed = failed;
    for (int c = 24; c < 32; c++) begin
      now = (64'd1 << 41) + longint'(c) * 64'd777;
      start_context(c, now, uniform(-3.0e-6, 3.0e-6), uniform(-2.0e-12, 2.0e-12),
                    uniform(-1.0e-3, 1.0e-3), uniform(-2.0e-9, 2.0e-9));
      run_dwells(c, 6, now, 5000, 60000, 30);
      run_dwells(c, 10, now, 5000, 60000, 80);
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
    start_context(40, now, 1.0e-6, 0.0, 5.0e-4, 0.0);
    run_dwells(40, 5, now, 20000, 40000, 100);
    now = now + (64'd1 << 32) + 64'd1000;
    dummy = 0;
    evaluate(40, now, dummy);
    freeze_and_fit(40, now, 2000, CENTRE, 1000, 1'b0, -1, 0, 0);
    dummy = 0;
    evaluate(40, now + 64'd5000, dummy);
    now = now + (64'd1 << 30) + 64'd70000;
    dummy = 0;
    evaluate(40, now, dummy);
    run_dwells(40, 5, now, 20000, 40000, 100);
    start_context(41, now, 2.0e-6, 0.0, 1.0e-3, 0.0);
    run_dwells(41, 4, now, 20000, 40000, 100);
    now = now + WINDOW - 64'd30000;
    run_dwells(41, 4, now, 20000, 40000, 100);
    $display("  %0s", failed == scenario_failed ? "ok" : "failed");

    $display("scenario 5: records far apart and a cluster after a pause");
    scenario_failed = failed;
    now = (64'd1 << 43);
    start_context(42, now, 1.0e-8, 1.0e-17, 2.0e-6, 1.0e-15);
    run_dwells(42, 6, now, 20000000, 150000000, 100);
    now = now + 64'd300000000;
    run_dwells(42, 12, now, 5000, 100000, 100);
    $display("  %0s, worst delay error %f, doppler %f, phase %f degrees",
             failed == scenario_failed ? "ok" : "failed", delay_error_max, doppler_error_max, phase_error_max);

    $display("scenario 6: delay clamped at both ends of the ring");
    scenario_failed = failed;
    now = (64'd1 << 44);
    start_context(43, now, -6.0e-5, 0.0, 0.0, 0.0);
    record_delay[43] = 13'd6;
    delay_start[43] = 6.0;
    run_dwells(43, 5, now, 40000, 60000, 100);
    start_context(44, now, 6.0e-5, 0.0, 0.0, 0.0);
    record_delay[44] = 13'd4602;
    delay_start[44] = 4602.0;
    run_dwells(44, 5, now, 40000, 60000, 100);
    $display("  %0s", failed == scenario_failed ? "ok" : "failed");

    $display("scenario 7: evaluation preempts a running fit");
    scenario_failed = failed;
    for (int k = 0; k < 40; k++) begin
      int fit_ctx;
      int other_ctx;
      int measured;
      longint at;
      fit_ctx = k % 8;
      other_ctx = 8 + (k % 8);
      at = last_freeze[fit_ctx] + 64'd40000;
      measured = $rtoi($floor(true_delay(fit_ctx, at) + 0.5));
      freeze_and_fit(fit_ctx, at, measured, CENTRE, $rtoi($floor(true_doppler(fit_ctx, at) + 0.5)), 1'b1,
                     int'($urandom_range(900, 0)), other_ctx, last_freeze[other_ctx] + 64'd30000);
      dummy = 0;
      evaluate(fit_ctx, at + 64'd50000, dummy);
    end
    $display("  %0s", failed == scenario_failed ? "ok" : "failed");

    $display("worst fit %0d cycles, worst evaluation %0d cycles", fit_cycles_max, eval_cycles_max);
    $display("worst delay error %f, doppler error beyond 1%% %f, phase error %f degrees, delay against truth %f",
             delay_error_max, doppler_error_max, phase_error_max, truth_delay_error_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
