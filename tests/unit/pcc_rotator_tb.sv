// Rotator unit test
module pcc_rotator_tb;
  import pcc_pkg::*;

  localparam int PERIOD        = 926;
  localparam int SLOTS         = 200000;
  localparam int TRACK_LATENCY = 18;
  localparam real PI           = 3.14159265358979323846;

  logic        clk;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_epoch = 1'b0;
  logic [9:0]  in_i = '0;
  logic [9:0]  in_q = '0;
  logic        load = 1'b0;
  logic [15:0] phase_next = '0;
  logic [31:0] doppler_next = '0;
  logic        track_enable = 1'b0;
  logic [15:0] track_step = '0;
  logic [3:0]  main_index = '0;
  logic [15:0] main_i = '0;
  logic [15:0] main_q = '0;
  logic        out_valid;
  logic        out_epoch;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [15:0] phase;
  logic [31:0] doppler;

  pcc_rotator dut (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_epoch     (in_epoch),
    .in_i         (in_i),
    .in_q         (in_q),
    .load         (load),
    .phase_next   (phase_next),
    .doppler_next (doppler_next),
    .track_enable (track_enable),
    .track_step   (track_step),
    .main_index   (main_index),
    .main_i       (main_i),
    .main_q       (main_q),
    .out_valid    (out_valid),
    .out_epoch    (out_epoch),
    .out_i        (out_i),
    .out_q        (out_q),
    .phase        (phase),
    .doppler      (doppler)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // Table of the arithmetic
  int cosine_table [1024];
  int sine_table [1024];

  function automatic int round_real(input real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(-value + 0.5);
  endfunction

  // Expected outputs, one entry per edge
  logic [25:0] expected [SLOTS];
  logic        reset_edge [SLOTS];

  // Model state
  int          slot = 0;
  logic [31:0] model_phase = '0;
  logic [31:0] model_doppler = '0;
  int          model_count = 0;
  logic        model_old_valid = 1'b0;
  logic [3:0]  model_old_index = '0;
  logic [15:0] model_old_i = '0;
  logic [15:0] model_old_q = '0;
  int          step_due = -1;
  int          step_sign = 0;
  logic [15:0] step_taken [SLOTS];

  int passed = 0;
  int failed = 0;
  int steps_up = 0;
  int steps_down = 0;
  int steps_zero = 0;
  int steps_skipped = 0;
  int steps_cancelled = 0;

  task automatic check(input logic good, input string what, input int at);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("  FAIL %s at slot %0d: phase %h doppler %h out %b %b %0d %0d", what, at, phase,
                 doppler, out_valid, out_epoch, $signed(out_i), $signed(out_q));
      end
    end
  endtask

  // Apply one edge to the model
  task automatic model_edge();
    logic [9:0]  index;
    int          sample_i;
    int          sample_q;
    logic [11:0] rotated_i;
    logic [11:0] rotated_q;
    longint      turn;
    step_taken[slot] = track_step;
    if (rst) begin
      model_phase = '0;
      model_doppler = '0;
      model_count = 0;
      model_old_valid = 1'b0;
      if (step_due >= 0) begin
        steps_cancelled++;
      end
      step_due = -1;
    end else if (load) begin
      model_phase = {phase_next, 16'd0};
      model_doppler = doppler_next;
      model_count = 0;
      model_old_valid = 1'b0;
      if (step_due >= 0) begin
        steps_cancelled++;
      end
      step_due = -1;
    end else begin
      model_phase = model_phase + model_doppler;
      if (step_due == slot) begin
        if (step_sign > 0) begin
          model_doppler = model_doppler + {{8{step_taken[slot - 1][15]}}, step_taken[slot - 1], 8'd0};
        end else if (step_sign < 0) begin
          model_doppler = model_doppler - {{8{step_taken[slot - 1][15]}}, step_taken[slot - 1], 8'd0};
        end
        step_due = -1;
      end
      if (track_enable) begin
        model_count++;
        if (model_count == 256) begin
          model_count = 0;
          if (model_old_valid && model_old_index == main_index) begin
            turn = longint'($signed(model_old_i)) * longint'($signed(main_q))
                  - longint'($signed(model_old_q)) * longint'($signed(main_i));
            step_sign = (turn > 0) ? 1 : (turn < 0) ? -1 : 0;
            if (step_sign > 0) begin
              steps_up++;
            end else if (step_sign < 0) begin
              steps_down++;
            end else begin
              steps_zero++;
            end
          end else begin
            step_sign = 0;
            if (model_old_valid) begin
              steps_skipped++;
            end
          end
          step_due = slot + TRACK_LATENCY;
          model_old_valid = 1'b1;
          model_old_index = main_index;
          model_old_i = main_i;
          model_old_q = main_q;
        end
      end
    end

    // Rotate the sample by the phase of this edge
    index = model_phase[31:22];
    sample_i = int'($signed(in_i));
    sample_q = int'($signed(in_q));
    rotated_i = 12'((sample_i * cosine_table[index] - sample_q * sine_table[index] + 512) >>> 10);
    rotated_q = 12'((sample_i * sine_table[index] + sample_q * cosine_table[index] + 512) >>> 10);
    expected[slot] = {rst ? 1'b0 : in_valid, rst ? 1'b0 : in_epoch, rotated_q, rotated_i};
    reset_edge[slot] = rst;
  endtask

  // Drive one edge and check what it gives
  task automatic tick();
    int reported;
    logic affected;
    @(posedge clk);
    model_edge();
    #1;
    check(phase == model_phase[31:16] && doppler == model_doppler, "phase and doppler", slot);
    reported = slot - ROTATOR_LATENCY;
    if (reported >= 0) begin
      affected = 1'b0;
      for (int k = reported; k <= slot; k++) begin
        affected = affected || reset_edge[k];
      end
      if (affected) begin
        check(!out_valid && !out_epoch, "reset", reported);
      end else begin
        check({out_valid, out_epoch, out_q, out_i} == expected[reported], "sample", reported);
      end
    end
    slot++;
    load = 1'b0;
    rst = 1'b0;
  endtask

  // Draw a sample, often at full scale
  task automatic random_sample();
    in_valid = ($urandom_range(7) != 0);
    in_epoch = 1'($urandom);
    if ($urandom_range(3) == 0) begin
      in_i = ($urandom_range(1) == 0) ? 10'h200 : 10'h1ff;
      in_q = 10'($urandom);
    end else begin
      in_i = 10'($urandom);
      in_q = ($urandom_range(1) == 0) ? 10'h200 : 10'($urandom);
    end
  endtask

  // Draw a tap component, often at an extreme or tiny
  function automatic logic [15:0] random_tap(input logic tiny);
    if (tiny) begin
      return 16'($urandom_range(6)) - 16'd3;
    end
    case ($urandom_range(5))
      0: return 16'h8000;
      1: return 16'h7fff;
      2: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  // Turn the main tap by a fixed angle per slot
  task automatic turning_tap(input real radians_per_slot);
    real angle;
    angle = radians_per_slot * real'(slot);
    main_i = 16'(round_real(20000.0 * $cos(angle)));
    main_q = 16'(round_real(20000.0 * $sin(angle)));
  endtask

  initial begin
    $display("pcc_rotator: latency %0d, tracker latency %0d", ROTATOR_LATENCY, TRACK_LATENCY);
    for (int k = 0; k < 1024; k++) begin
      cosine_table[k] = round_real(2047.0 * $cos(2.0 * PI * real'(k) / 1024.0));
      sine_table[k] = round_real(2047.0 * $sin(2.0 * PI * real'(k) / 1024.0));
    end

    // Reset
    repeat (8) begin
      rst = 1'b1;
      random_sample();
      tick();
    end

    // Sweep every table index, one per slot, in both directions
    $display("table sweeps from slot %0d", slot);
    for (int sweep = 0; sweep < 48; sweep++) begin
      load = 1'b1;
      phase_next = 16'($urandom);
      doppler_next = (sweep % 2 == 0) ? 32'h0040_0000 : 32'hffc0_0000;
      repeat (1024) begin
        random_sample();
        tick();
      end
    end

    // Random phase and Doppler, loads at random
    $display("random loads from slot %0d", slot);
    repeat (20000) begin
      random_sample();
      if ($urandom_range(40) == 0) begin
        load = 1'b1;
        phase_next = 16'($urandom);
        doppler_next = 32'($urandom);
      end
      tick();
    end

    // Track a tap turning counterclockwise, then clockwise, then standing still
    $display("tracking a turning tap from slot %0d", slot);
    load = 1'b1;
    phase_next = '0;
    doppler_next = 32'h0010_0000;
    track_step = 16'd64;
    main_index = 4'd4;
    track_enable = 1'b1;
    repeat (12 * 256) begin
      random_sample();
      turning_tap(0.0005);
      tick();
    end
    track_step = 16'hffd0;
    repeat (12 * 256) begin
      random_sample();
      turning_tap(-0.0007);
      tick();
    end
    repeat (6 * 256) begin
      random_sample();
      tick();
    end

    // Random taps, gaps in tracking, index changes, loads while a product is in flight
    $display("random taps and loads from slot %0d", slot);
    repeat (90000) begin
      random_sample();
      main_i = random_tap(slot % 20000 < 5000);
      main_q = random_tap(slot % 20000 < 5000);
      if ($urandom_range(1500) == 0) begin
        main_index = 4'($urandom);
      end
      if ($urandom_range(300) == 0) begin
        track_enable = !track_enable;
      end
      if ($urandom_range(200) == 0) begin
        track_step = 16'($urandom);
      end
      if ($urandom_range(3000) == 0) begin
        load = 1'b1;
        phase_next = 16'($urandom);
        doppler_next = 32'($urandom);
      end
      if ($urandom_range(20000) == 0) begin
        rst = 1'b1;
      end
      tick();
    end

    // Reset in mid-stream with a product in flight
    $display("reset during tracking from slot %0d", slot);
    track_enable = 1'b1;
    repeat (600) begin
      random_sample();
      tick();
    end
    rst = 1'b1;
    tick();
    repeat (300) begin
      random_sample();
      tick();
    end

    $display("tracker steps up %0d, down %0d, zero product %0d, skipped on index %0d, cancelled %0d",
             steps_up, steps_down, steps_zero, steps_skipped, steps_cancelled);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(longint'(SLOTS) * PERIOD);
    $display("timeout at slot %0d", slot);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
