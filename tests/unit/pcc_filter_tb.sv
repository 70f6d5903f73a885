// Replica filter unit test
module pcc_filter_tb;

  parameter int NUM_TAPS = 8;
  localparam int LEVELS   = $clog2(NUM_TAPS);
  localparam int SLOTS    = 42000;
  localparam int HISTORY  = 64;
  localparam int LOOP     = 7;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   x_valid = 1'b0;
  logic                   x_epoch = 1'b0;
  logic [11:0]            x_i = '0;
  logic [11:0]            x_q = '0;
  logic                   r_valid = 1'b0;
  logic [9:0]             r_i = '0;
  logic [9:0]             r_q = '0;
  logic                   load_next = 1'b0;
  logic [NUM_TAPS*32-1:0] next_taps = '0;
  logic signed [4:0]      next_shift = '0;
  logic                   dwell_start = 1'b0;
  logic                   dwell_restore = 1'b0;
  logic                   freeze = 1'b0;
  logic                   adapt_enable = 1'b1;
  logic [3:0]             acq_shift = 4'd6;
  logic [3:0]             track_shift = 4'd9;
  logic [15:0]            acq_length = 16'd3000;
  logic                   e_valid;
  logic [11:0]            e_i;
  logic [11:0]            e_q;
  logic [9:0]             comp_i;
  logic [9:0]             comp_q;
  logic                   adapting;
  logic                   frozen_ready;
  logic [NUM_TAPS*32-1:0] frozen_taps;
  logic [3:0]             main_index;
  logic [15:0]            main_i;
  logic [15:0]            main_q;

  pcc_filter #(
    .NUM_TAPS (NUM_TAPS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .x_valid       (x_valid),
    .x_epoch       (x_epoch),
    .x_i           (x_i),
    .x_q           (x_q),
    .r_valid       (r_valid),
    .r_i           (r_i),
    .r_q           (r_q),
    .load_next     (load_next),
    .next_taps     (next_taps),
    .next_shift    (next_shift),
    .dwell_start   (dwell_start),
    .dwell_restore (dwell_restore),
    .freeze        (freeze),
    .adapt_enable  (adapt_enable),
    .acq_shift     (acq_shift),
    .track_shift   (track_shift),
    .acq_length    (acq_length),
    .e_valid       (e_valid),
    .e_i           (e_i),
    .e_q           (e_q),
    .comp_i        (comp_i),
    .comp_q        (comp_q),
    .adapting      (adapting),
    .frozen_ready  (frozen_ready),
    .frozen_taps   (frozen_taps),
    .main_index    (main_index),
    .main_i        (main_i),
    .main_q        (main_q)
  );

  always #5 clk = ~clk;

  //--------------------------------------------------------------------------
  // Reference model, one slot at a time
  //--------------------------------------------------------------------------

  int          history_i [HISTORY];
  int          history_q [HISTORY];
  bit          history_valid [HISTORY];
  bit          history_epoch [HISTORY];
  int          history_r_i [HISTORY];
  int          history_r_q [HISTORY];
  bit          history_r_valid [HISTORY];
  int          history_e_i [HISTORY];
  int          history_e_q [HISTORY];
  bit          history_allow [HISTORY];
  bit          history_restore [HISTORY];
  bit          history_freeze [HISTORY];
  int          history_shift [HISTORY];
  int          model_live_i [NUM_TAPS];
  int          model_live_q [NUM_TAPS];
  int          model_next_i [NUM_TAPS];
  int          model_next_q [NUM_TAPS];
  int          model_frozen_i [NUM_TAPS];
  int          model_frozen_q [NUM_TAPS];
  int          model_frozen_main;
  int          frozen_due;
  bit          model_active;
  bit          model_epoch;
  int          model_count;

  int          passed;
  int          failed;
  int          error_slots;
  int          error_misses;
  bit          error_check_on;

  function automatic int wrap(input int slot);
    return ((slot % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic int saturate(input longint value, input int bits);
    longint top;
    top = (longint'(1) << (bits - 1)) - 1;
    if (value > top) begin
      return int'(top);
    end
    if (value < -top - 1) begin
      return int'(-top - 1);
    end
    return int'(value);
  endfunction

  function automatic int to_signed(input int value, input int bits);
    int shifted;
    shifted = value << (32 - bits);
    return shifted >>> (32 - bits);
  endfunction

  function automatic int main_of(input int taps_i [NUM_TAPS], input int taps_q [NUM_TAPS]);
    int best;
    int best_magnitude;
    best = 0;
    best_magnitude = -1;
    for (int k = 0; k < NUM_TAPS; k++) begin
      int magnitude;
      magnitude = (taps_i[k] < 0 ? -taps_i[k] : taps_i[k]) + (taps_q[k] < 0 ? -taps_q[k] : taps_q[k]);
      if (magnitude > best_magnitude) begin
        best = k;
        best_magnitude = magnitude;
      end
    end
    return best;
  endfunction

  // Land the update of slot t - LOOP, then compute slot t
  task automatic model_slot(input int t, input bit start, input bit restore, input bit stop);
    int  landing;
    bit  window;
    bit  line_ok;
    bit  active;
    bit  epoch_reference;
    longint y_i;
    longint y_q;
    landing = t - LOOP;
    if (landing >= 0 && history_allow[wrap(landing)]) begin
      int slot;
      int sign_i;
      int sign_q;
      slot = wrap(landing);
      sign_i = history_e_i[slot] >= 0 ? 1 : -1;
      sign_q = history_e_q[slot] >= 0 ? 1 : -1;
      for (int k = 0; k < NUM_TAPS; k++) begin
        int tap_slot;
        int u_i;
        int u_q;
        tap_slot = wrap(landing - k);
        u_i = sign_i * history_i[tap_slot] + sign_q * history_q[tap_slot];
        u_q = sign_q * history_i[tap_slot] - sign_i * history_q[tap_slot];
        model_live_i[k] = saturate(longint'(model_live_i[k]) + ((u_i * 256) >>> history_shift[slot]), 24);
        model_live_q[k] = saturate(longint'(model_live_q[k]) + ((u_q * 256) >>> history_shift[slot]), 24);
      end
    end

    // Freeze copy and restore one edge before the first slot of a dwell lands
    if (t - LOOP + 1 >= 0 && history_freeze[wrap(t - LOOP + 1)]) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        model_frozen_i[k] = model_live_i[k] >>> 8;
        model_frozen_q[k] = model_live_q[k] >>> 8;
      end
      model_frozen_main = main_of(model_frozen_i, model_frozen_q);
      frozen_due = t + 1 + LEVELS;
    end
    if (t - LOOP + 1 >= 0 && history_restore[wrap(t - LOOP + 1)]) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        model_live_i[k] = model_next_i[k] * 256;
        model_live_q[k] = model_next_q[k] * 256;
      end
    end

    // Dwell state of the slot
    active = start | (model_active & ~stop);
    epoch_reference = start ? history_epoch[wrap(t)] : model_epoch;
    model_count = start ? 0 : (model_count < 65535 ? model_count + 1 : 65535);
    model_active = active;
    model_epoch = epoch_reference;

    // Taps of the slot
    window = 1'b0;
    for (int d = 0; d < LOOP - 1; d++) begin
      if (t - d >= 0 && history_restore[wrap(t - d)] && d > 0) begin
        window = 1'b1;
      end
    end
    if (restore) begin
      window = 1'b1;
    end
    y_i = 0;
    y_q = 0;
    line_ok = 1'b1;
    for (int k = 0; k < NUM_TAPS; k++) begin
      int tap_slot;
      int h_i;
      int h_q;
      tap_slot = wrap(t - k);
      h_i = window ? model_next_i[k] : (model_live_i[k] >>> 8);
      h_q = window ? model_next_q[k] : (model_live_q[k] >>> 8);
      y_i += longint'(h_i) * history_i[tap_slot] - longint'(h_q) * history_q[tap_slot];
      y_q += longint'(h_i) * history_q[tap_slot] + longint'(h_q) * history_i[tap_slot];
      if (!history_valid[tap_slot] || history_epoch[tap_slot] != epoch_reference) begin
        line_ok = 1'b0;
      end
    end
    history_e_i[wrap(t)] = saturate((longint'(history_r_i[wrap(t)]) * 32768 - y_i + 4096) >>> 13, 12);
    history_e_q[wrap(t)] = saturate((longint'(history_r_q[wrap(t)]) * 32768 - y_q + 4096) >>> 13, 12);
    history_allow[wrap(t)] = active & adapt_enable & history_r_valid[wrap(t)] & line_ok;
    history_restore[wrap(t)] = restore;
    history_freeze[wrap(t)] = stop;
    history_shift[wrap(t)] = model_count < int'(acq_length) ? int'(acq_shift) : int'(track_shift);
  endtask

  //--------------------------------------------------------------------------
  // Stimulus helpers
  //--------------------------------------------------------------------------

  int echo_i [NUM_TAPS];
  int echo_q [NUM_TAPS];
  int target_i [NUM_TAPS];
  int target_q [NUM_TAPS];

  task automatic set_echo(input int seed_offset);
    for (int k = 0; k < NUM_TAPS; k++) begin
      echo_i[k] = 200 + 130 * ((k * 5 + seed_offset) % NUM_TAPS);
      echo_q[k] = -700 + 170 * ((k * 3 + seed_offset + 1) % NUM_TAPS);
      if (k % 2 == 1) begin
        echo_i[k] = -echo_i[k];
      end
    end
  endtask

  function automatic int echo_sample(input int t, input bit quadrature);
    longint acc;
    acc = 0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      int tap_slot;
      tap_slot = wrap(t - k);
      if (!quadrature) begin
        acc += longint'(echo_i[k]) * history_i[tap_slot] - longint'(echo_q[k]) * history_q[tap_slot];
      end else begin
        acc += longint'(echo_i[k]) * history_q[tap_slot] + longint'(echo_q[k]) * history_i[tap_slot];
      end
    end
    return saturate((acc + 16384) >>> 15, 10);
  endfunction

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at cycle %0d", name, cycle);
    end
  endtask

  task automatic load_bank(input int pattern, input int shift);
    for (int k = 0; k < NUM_TAPS; k++) begin
      int value_i;
      int value_q;
      value_i = pattern == 0 ? 0 : (pattern * (k + 3) * 977) % 6000 - 3000;
      value_q = pattern == 0 ? 0 : (pattern * (k + 7) * 1231) % 6000 - 3000;
      next_taps[32*k +: 32] = {16'(value_q), 16'(value_i)};
    end
    next_shift = 5'(shift);
    load_next = 1'b1;
    for (int k = 0; k < NUM_TAPS; k++) begin
      int source;
      source = k + shift;
      if (source >= 0 && source < NUM_TAPS) begin
        model_next_i[k] = to_signed(int'(next_taps[32*source +: 16]), 16);
        model_next_q[k] = to_signed(int'(next_taps[32*source+16 +: 16]), 16);
      end else begin
        model_next_i[k] = 0;
        model_next_q[k] = 0;
      end
    end
  endtask

  task automatic check_convergence(input string name);
    int worst;
    worst = 0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      int tap_i;
      int tap_q;
      int miss;
      tap_i = to_signed(int'(frozen_taps[32*k +: 16]), 16);
      tap_q = to_signed(int'(frozen_taps[32*k+16 +: 16]), 16);
      miss = (tap_i > target_i[k] ? tap_i - target_i[k] : target_i[k] - tap_i)
           + (tap_q > target_q[k] ? tap_q - target_q[k] : target_q[k] - tap_q);
      $display("  tap %0d: (%0d, %0d) against echo (%0d, %0d)", k, tap_i, tap_q, target_i[k], target_q[k]);
      check({name, " tap converged"}, miss <= 48);
      if (miss > worst) begin
        worst = miss;
      end
    end
    $display("  %s: largest tap miss %0d LSB", name, worst);
  endtask

  //--------------------------------------------------------------------------
  // Output checks, once per edge
  //--------------------------------------------------------------------------

  int cycle;
  bit frozen_seen;

  task automatic check_outputs();
    int slot;
    slot = wrap(cycle - 6);
    if (cycle >= 6) begin
      check("e_valid", e_valid == history_r_valid[slot]);
      check("adapting", adapting == history_allow[wrap(cycle - LOOP)]);
      if (error_check_on) begin
        error_slots++;
        if (to_signed(int'(e_i), 12) != history_e_i[slot] || to_signed(int'(e_q), 12) != history_e_q[slot]
            || to_signed(int'(comp_i), 10) != history_r_i[slot]
            || to_signed(int'(comp_q), 10) != history_r_q[slot]) begin
          error_misses++;
          if (error_misses < 10) begin
            $display("FAIL residual of slot %0d: (%0d, %0d) expected (%0d, %0d)", cycle - 6,
                     to_signed(int'(e_i), 12), to_signed(int'(e_q), 12), history_e_i[slot], history_e_q[slot]);
          end
        end
      end
    end
    if (frozen_ready) begin
      bit same;
      frozen_seen = 1'b1;
      same = 1'b1;
      for (int k = 0; k < NUM_TAPS; k++) begin
        if (to_signed(int'(frozen_taps[32*k +: 16]), 16) != model_frozen_i[k]
            || to_signed(int'(frozen_taps[32*k+16 +: 16]), 16) != model_frozen_q[k]) begin
          same = 1'b0;
        end
      end
      check("frozen_ready timing", cycle == frozen_due);
      check("frozen taps exact", same);
      check("main index of the frozen bank", int'(main_index) == model_frozen_main);
      $display("  frozen_ready at cycle %0d, main tap %0d", cycle, main_index);
    end
  endtask

  //--------------------------------------------------------------------------
  // Sequence
  //--------------------------------------------------------------------------

  localparam int START_1  = 24;
  localparam int SWITCH_2 = 15998;
  localparam int FREEZE_1 = 16000;
  localparam int FREEZE_2 = 30000;
  localparam int START_3  = 30003;
  localparam int FREEZE_3 = 36000;
  localparam int START_4  = 36100;
  localparam int FREEZE_4 = 38000;

  initial begin
    passed = 0;
    failed = 0;
    error_slots = 0;
    error_misses = 0;
    error_check_on = 1'b0;
    model_active = 1'b0;
    model_epoch = 1'b0;
    model_count = 65535;
    frozen_due = -1;
    frozen_seen = 1'b0;
    for (int j = 0; j < HISTORY; j++) begin
      history_allow[j] = 1'b0;
      history_restore[j] = 1'b0;
      history_freeze[j] = 1'b0;
      history_valid[j] = 1'b0;
      history_r_valid[j] = 1'b0;
    end
    set_echo(0);
    $display("pcc_filter_tb: %0d taps, %0d slots", NUM_TAPS, SLOTS);

    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    cycle = -1;

    for (int t = 0; t < SLOTS; t++) begin
      bit start;
      bit restore;
      bit stop;
      int slot;
      slot = wrap(t);

      // Drive slot t
      load_next = 1'b0;
      start = 1'b0;
      restore = 1'b0;
      stop = 1'b0;
      if (t == 2) begin
        load_bank(0, 0);
      end
      if (t == 15000) begin
        load_bank(5, 2);
      end
      if (t == 35000) begin
        load_bank(3, -3);
      end
      if (t == START_1) begin
        start = 1'b1;
        restore = 1'b1;
        $display("slot %0d: restored dwell from zero taps, white reference", t);
      end
      if (t == FREEZE_1 || t == FREEZE_2) begin
        target_i = echo_i;
        target_q = echo_q;
      end
      if (t == FREEZE_1) begin
        stop = 1'b1;
        start = 1'b1;
        restore = 1'b1;
        set_echo(3);
        $display("slot %0d: freeze and restored dwell on the same slot, new echo", t);
      end
      if (t == FREEZE_2) begin
        stop = 1'b1;
        $display("slot %0d: freeze", t);
      end
      if (t == START_3) begin
        start = 1'b1;
        $display("slot %0d: same-context dwell after a gap of 3", t);
      end
      if (t == FREEZE_3) begin
        stop = 1'b1;
        $display("slot %0d: freeze", t);
      end
      if (t == START_4) begin
        start = 1'b1;
        restore = 1'b1;
        $display("slot %0d: restored dwell with taps shifted by -3", t);
      end
      if (t == FREEZE_4) begin
        stop = 1'b1;
        $display("slot %0d: freeze", t);
      end
      if (t == SWITCH_2) begin
        x_epoch = ~x_epoch;
      end
      if (t == 36050) begin
        x_epoch = ~x_epoch;
      end
      adapt_enable = !(t >= 20000 && t < 20100);
      x_valid = !(t >= 21000 && t < 21005) && t >= 8;
      r_valid = !(t >= 22000 && t < 22003) && t >= 8;
      x_i = 12'($urandom_range(2400) - 1200);
      x_q = 12'($urandom_range(2400) - 1200);
      history_i[slot] = to_signed(int'(x_i), 12);
      history_q[slot] = to_signed(int'(x_q), 12);
      history_valid[slot] = x_valid;
      history_epoch[slot] = x_epoch;
      r_i = 10'(saturate(longint'(echo_sample(t, 1'b0) + int'($urandom_range(4)) - 2), 10));
      r_q = 10'(saturate(longint'(echo_sample(t, 1'b1) + int'($urandom_range(4)) - 2), 10));
      history_r_i[slot] = to_signed(int'(r_i), 10);
      history_r_q[slot] = to_signed(int'(r_q), 10);
      history_r_valid[slot] = r_valid;
      dwell_start = start;
      dwell_restore = restore;
      freeze = stop;
      model_slot(t, start, restore, stop);

      @(posedge clk);
      cycle = t;
      #1;
      if (t == START_1 + 6) begin
        error_check_on = 1'b1;
      end
      check_outputs();

      if (t == FREEZE_1 + 20) begin
        $display("dwell 1 frozen: residuals checked on %0d slots, %0d misses", error_slots, error_misses);
        check_convergence("dwell 1");
      end
      if (t == FREEZE_2 + 20) begin
        $display("dwell 2 frozen: residuals checked on %0d slots, %0d misses", error_slots, error_misses);
        check_convergence("dwell 2");
      end
      if (t == FREEZE_3 + 60) begin
        int expected;
        int live_i [NUM_TAPS];
        int live_q [NUM_TAPS];
        for (int k = 0; k < NUM_TAPS; k++) begin
          live_i[k] = model_live_i[k] >>> 8;
          live_q[k] = model_live_q[k] >>> 8;
        end
        expected = main_of(live_i, live_q);
        check("main tap index at rest", int'(main_index) == expected);
        check("main tap value at rest", to_signed(int'(main_i), 16) == live_i[expected]
              && to_signed(int'(main_q), 16) == live_q[expected]);
        $display("slot %0d: main tap at rest %0d (%0d, %0d)", t, main_index,
                 to_signed(int'(main_i), 16), to_signed(int'(main_q), 16));
      end
    end

    check("residual and composite exact on every slot", error_misses == 0);
    check("four frozen copies seen", frozen_seen);
    $display("residuals checked on %0d slots, %0d misses", error_slots, error_misses);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
