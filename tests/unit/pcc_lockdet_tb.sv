// Lock detector unit test
module pcc_lockdet_tb;

  localparam int SLOTS   = 60000;
  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        restart = 1'b0;
  logic        e_valid = 1'b0;
  logic [11:0] e_i = '0;
  logic [11:0] e_q = '0;
  logic [9:0]  comp_i = '0;
  logic [9:0]  comp_q = '0;
  logic [3:0]  avg_shift = 4'd4;
  logic [7:0]  on_fraction = 8'd64;
  logic [7:0]  off_fraction = 8'd128;
  logic        lock;

  pcc_lockdet dut (
    .clk          (clk),
    .rst          (rst),
    .restart      (restart),
    .e_valid      (e_valid),
    .e_i          (e_i),
    .e_q          (e_q),
    .comp_i       (comp_i),
    .comp_q       (comp_q),
    .avg_shift    (avg_shift),
    .on_fraction  (on_fraction),
    .off_fraction (off_fraction),
    .lock         (lock)
  );

  always #5 clk = ~clk;

  // Reference model state
  longint average_residual;
  longint average_composite;
  int     settle;
  bit     model_restarted;
  bit     model_lock;
  bit     expected [LATENCY+1];
  bit     checked [LATENCY+1];

  int passed;
  int failed;
  int rises;
  int falls;
  int mismatches;
  bit previous_lock;

  function automatic int clamp(input int value, input int bits);
    int top;
    top = (1 << (bits - 1)) - 1;
    return value > top ? top : (value < -top - 1 ? -top - 1 : value);
  endfunction

  task automatic model_slot(input bit slot_restart, input bit slot_valid, input int residual_i,
                            input int residual_q, input int composite_i, input int composite_q);
    longint power_residual;
    longint power_composite;
    longint base_residual;
    longint base_composite;
    bit     rise;
    bit     fall;
    power_residual = longint'(residual_i) * residual_i + longint'(residual_q) * residual_q;
    power_composite = 16 * (longint'(composite_i) * composite_i + longint'(composite_q) * composite_q);
    base_residual = slot_restart ? 0 : average_residual;
    base_composite = slot_restart ? 0 : average_composite;
    if (slot_valid) begin
      average_residual = base_residual + ((power_residual - base_residual) >>> avg_shift);
      average_composite = base_composite + ((power_composite - base_composite) >>> avg_shift);
    end else begin
      average_residual = base_residual;
      average_composite = base_composite;
    end
    if (slot_restart) begin
      model_restarted = 1'b1;
    end
    settle = (slot_restart || !model_restarted) ? 0 : (settle < 32768 ? settle + 1 : settle);
    rise = 256 * average_residual < longint'(on_fraction) * average_composite;
    fall = 256 * average_residual > longint'(off_fraction) * average_composite;
    if (slot_restart) begin
      model_lock = 1'b0;
    end else if (model_lock) begin
      model_lock = !fall;
    end else begin
      model_lock = rise && (settle >> avg_shift) != 0;
    end
  endtask

  // Drive one slot into the detector and the model, then check the lock of the slot LATENCY earlier
  task automatic slot_step(input int t, input bit slot_restart, input bit slot_valid, input int ri, input int rq,
                           input int ci, input int cq, input bit check_slot);
    e_valid = slot_valid;
    restart = slot_restart;
    comp_i = 10'(ci);
    comp_q = 10'(cq);
    e_i = 12'(ri);
    e_q = 12'(rq);
    model_slot(slot_restart, slot_valid, ri, rq, ci, cq);
    if (slot_restart) begin
      $display("slot %0d: restart", t);
    end

    for (int d = LATENCY; d > 0; d--) begin
      expected[d] = expected[d-1];
      checked[d] = checked[d-1];
    end
    expected[0] = model_lock;
    checked[0] = check_slot;

    @(posedge clk);
    #1;
    if (checked[LATENCY]) begin
      if (lock == expected[LATENCY]) begin
        passed++;
      end else begin
        failed++;
        mismatches++;
        if (mismatches < 10) begin
          $display("FAIL lock of slot %0d: %0b expected %0b", t - LATENCY, lock, expected[LATENCY]);
        end
      end
    end
    if (lock && !previous_lock) begin
      rises++;
      $display("slot %0d: lock rises", t - LATENCY);
    end
    if (!lock && previous_lock) begin
      falls++;
      $display("slot %0d: lock falls", t - LATENCY);
    end
    previous_lock = lock;
  endtask

  // Reset the detector and the model, with no slot in flight checked across it
  task automatic reset_pulse();
    e_valid = 1'b0;
    restart = 1'b0;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    average_residual = 0;
    average_composite = 0;
    settle = 0;
    model_restarted = 1'b0;
    model_lock = 1'b0;
    for (int d = 0; d <= LATENCY; d++) begin
      checked[d] = 1'b0;
    end
    previous_lock = lock;
  endtask

  // Reset with a residual far below the composite, which would lock, then a restart. Lock must stay low from
  // the reset until the restart, and rise no earlier than 2^avg_shift slots after it.
  task automatic reset_without_restart(input int shift, input int on, input int off, input int quiet_slots,
                                       input int locked_slots);
    int high_slots;
    int restart_slot;
    int first_rise;
    int rises_before;
    int ci;
    int cq;
    $display("reset with average shift %0d, thresholds %0d and %0d: %0d slots without a restart",
             shift, on, off, quiet_slots);
    avg_shift = 4'(shift);
    on_fraction = 8'(on);
    off_fraction = 8'(off);
    reset_pulse();
    high_slots = 0;
    restart_slot = quiet_slots;
    first_rise = -1;
    for (int t = 0; t < quiet_slots + locked_slots; t++) begin
      ci = $urandom_range(1000) - 500;
      cq = $urandom_range(1000) - 500;
      rises_before = rises;
      slot_step(t, t == restart_slot, 1'b1, ci / 8, cq / 8, ci, cq, 1'b1);
      if (lock && t - LATENCY < restart_slot) begin
        high_slots++;
      end
      if (rises != rises_before && t - LATENCY >= restart_slot && first_rise < 0) begin
        first_rise = t - LATENCY;
      end
    end
    if (high_slots == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL lock high in %0d of the %0d slots between the reset and the restart", high_slots, quiet_slots);
    end
    if (first_rise >= restart_slot + (1 << shift)) begin
      passed++;
      $display("lock rises %0d slots after the restart", first_rise - restart_slot);
    end else begin
      failed++;
      $display("FAIL first lock rise after the restart at slot %0d, restart at %0d with average shift %0d",
               first_rise, restart_slot, shift);
    end
  endtask

  initial begin
    int phase_ratio;
    passed = 0;
    failed = 0;
    rises = 0;
    falls = 0;
    mismatches = 0;
    previous_lock = 1'b0;
    average_residual = 0;
    average_composite = 0;
    settle = 0;
    model_restarted = 1'b0;
    model_lock = 1'b0;
    for (int d = 0; d <= LATENCY; d++) begin
      checked[d] = 1'b0;
    end
    phase_ratio = 64;
    $display("pcc_lockdet_tb: %0d slots", SLOTS);

    repeat (3) @(posedge clk);
    #1 rst = 1'b0;

    for (int t = 0; t < SLOTS; t++) begin
      int ci;
      int cq;
      int ri;
      int rq;
      bit slot_restart;
      bit check_slot;

      // Settings change only in a quiet window before a restart
      check_slot = 1'b1;
      if (t == 30000) begin
        avg_shift = 4'd8;
        on_fraction = 8'd20;
        off_fraction = 8'd40;
        $display("slot %0d: average shift 8, thresholds 20 and 40", t);
      end
      if (t == 45000) begin
        avg_shift = 4'd0;
        on_fraction = 8'd255;
        off_fraction = 8'd255;
        $display("slot %0d: average shift 0, thresholds 255", t);
      end
      if ((t >= 29994 && t < 30008) || (t >= 44994 && t < 45008)) begin
        check_slot = 1'b0;
      end

      // Residual level follows a schedule of phases
      case (t / 2500)
        0, 1:   phase_ratio = 64;
        2, 3:   phase_ratio = 5;
        4:      phase_ratio = 12;
        5:      phase_ratio = 30;
        6, 7:   phase_ratio = 3;
        8:      phase_ratio = 64;
        default: phase_ratio = (t / 2500) % 3 == 0 ? 2 : ((t / 2500) % 3 == 1 ? 9 : 40);
      endcase
      slot_restart = t == 6000 || t == 17500 || t == 30008 || t == 45008 || t == 52000 || t == 52001;
      if (t >= 40000 && t < 40050) begin
        ci = -512;
        cq = -512;
        ri = -2048;
        rq = 2047;
      end else begin
        ci = $urandom_range(1000) - 500;
        cq = $urandom_range(1000) - 500;
        ri = clamp(ci * 4 * phase_ratio / 64 + int'($urandom_range(40)) - 20, 12);
        rq = clamp(cq * 4 * phase_ratio / 64 + int'($urandom_range(40)) - 20, 12);
      end
      slot_step(t, slot_restart, !(t % 997 < 7) && t >= 2, ri, rq, ci, cq, check_slot);
    end

    // The schedule must exercise both edges of the hysteresis
    if (rises >= 4 && falls >= 4) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL only %0d rises and %0d falls", rises, falls);
    end
    $display("%0d lock rises, %0d falls", rises, falls);

    // Run the resets at the test's shift and at the reset value of LOCK
    reset_without_restart(4, 64, 128, 2000, 400);
    reset_without_restart(10, 192, 218, 3000, 1600);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
