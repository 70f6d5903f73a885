`timescale 1ps/1ps

// Dwell sequencer unit test
module pcc_sequencer_tb;

  localparam int NUM_TAPS = 8;
  localparam int HALF_PERIOD = 463;

  // Clock, reset and slot counter
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] now;

  always #(HALF_PERIOD) clk = ~clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 64'd1;
    end
  end

  // Unit under test
  logic                     hop_valid = 1'b0;
  logic [5:0]               hop_context = '0;
  logic [15:0]              hop_lead = '0;
  logic [23:0]              hop_length = '0;
  logic                     switch_event;
  logic                     start_event;
  logic                     start_restore;
  logic                     freeze_event;
  logic                     load_next;
  logic [NUM_TAPS*32-1:0]   next_taps;
  logic signed [4:0]        next_shift;
  logic [12:0]              next_delay;
  logic [15:0]              next_phase;
  logic [31:0]              next_doppler;
  logic                     frozen_ready = 1'b0;
  logic [NUM_TAPS*32-1:0]   frozen_taps = '0;
  logic [15:0]              frozen_phase = '0;
  logic [31:0]              frozen_doppler = '0;
  logic                     frozen_lock = 1'b0;
  logic                     eval_request;
  logic [5:0]               eval_context;
  logic [63:0]              eval_time;
  logic [255:0]             eval_record;
  logic                     eval_done = 1'b0;
  logic [12:0]              eval_delay = '0;
  logic signed [4:0]        eval_shift = '0;
  logic [15:0]              eval_phase = '0;
  logic [31:0]              eval_doppler = '0;
  logic                     fit_request;
  logic [5:0]               fit_context;
  logic [63:0]              fit_time;
  logic [12:0]              fit_delay;
  logic [15:0]              fit_phase;
  logic [31:0]              fit_doppler;
  logic                     fit_lock;
  logic [191:0]             fit_state_old;
  logic                     fit_done = 1'b0;
  logic [191:0]             fit_state_new = '0;
  logic                     fit_busy = 1'b0;
  logic                     window_request = 1'b0;
  logic                     window_write = 1'b0;
  logic [5:0]               window_context = '0;
  logic [511:0]             window_wdata = '0;
  logic                     window_done;
  logic [511:0]             window_rdata;
  logic [63:0]              valid_clear = '0;
  logic [63:0]              context_valid;
  logic [12:0]              default_delay = 13'd1234;
  logic [23:0]              default_doppler = 24'h0badc0;
  logic [15:0]              default_phase = 16'h4321;
  logic                     dwell_live;
  logic [5:0]               live_context;
  logic [4:0]               queue_count;
  logic                     error_full;
  logic                     error_lead;
  logic                     error_overlap;
  logic                     error_cold;

  pcc_sequencer dut (.scan_en(1'b0), .*);

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at slot %0d: %s", now, what);
    end
  endfunction

  // Stand-in predictor and datapath, simple functions of their inputs
  function automatic logic [12:0] model_delay(input logic [255:0] record, input logic [63:0] slot);
    return record[12:0] + 13'(slot[3:0]);
  endfunction

  function automatic logic [4:0] model_shift(input logic [255:0] record);
    return 5'(record[18:16]) - 5'd3;
  endfunction

  function automatic logic [15:0] model_phase(input logic [255:0] record, input logic [63:0] slot);
    return record[31:16] + slot[15:0];
  endfunction

  function automatic logic [31:0] model_doppler(input logic [255:0] record);
    return {record[55:32], record[63:56]} ^ 32'h00f0_f0a5;
  endfunction

  function automatic logic [191:0] model_fit(input logic [191:0] old, input logic [63:0] slot,
                                             input logic [12:0] delay, input logic lock,
                                             input logic [5:0] context_id);
    return {old[131:0], slot[31:0], delay, lock, context_id, 8'ha5};
  endfunction

  function automatic logic [255:0] model_taps(input int context_id, input logic [63:0] slot);
    logic [255:0] taps;
    for (int tap = 0; tap < 8; tap++) begin
      taps[32*tap +: 32] = {slot[15:0] + 16'(3 * tap), 16'(context_id * 256 + tap)};
    end
    return taps;
  endfunction

  // Expected memory contents
  logic [255:0] model_a [64];
  logic [255:0] model_b [64];
  logic [63:0]  model_valid = '0;
  bit           window_since_freeze [64];
  logic [191:0] last_fit_new;

  // Expected dwells, in order of start
  typedef struct {
    int           context_id;
    logic [63:0]  notice_slot;
    logic [63:0]  start;
    logic [63:0]  stop;
    logic [63:0]  switch_slot;
    bit           bypass;
    bit           cold;
    bit           evaluated;
    logic [63:0]  eval_slot;
    bit           loaded;
    bit           switched;
    logic [63:0]  load_slot;
    logic [255:0] record_a;
    logic [255:0] record_b;
    logic [12:0]  delay;
    logic [191:0] state_old;
  } dwell_t;

  dwell_t      dwells [$];
  bit          have_last = 1'b0;
  logic [63:0] last_stop;
  int          starts_seen = 0;
  int          freezes_seen = 0;
  int          fits_seen = 0;
  int          fits_done = 0;
  int          full_seen = 0;
  int          lead_seen = 0;
  int          overlap_seen = 0;
  int          cold_seen = 0;

  // Stand-in timing, changed by the tests
  int eval_latency = 20;
  int frozen_latency = 30;
  int fit_latency = 200;

  bit           eval_armed = 1'b0;
  logic [63:0]  eval_due;
  logic [255:0] eval_saved_record;
  logic [63:0]  eval_saved_time;
  logic [12:0]  expect_delay;
  logic [4:0]   expect_shift;
  logic [15:0]  expect_phase;
  logic [31:0]  expect_doppler;

  bit           frozen_armed = 1'b0;
  logic [63:0]  frozen_due;
  int           frozen_index;

  bit           fit_armed = 1'b0;
  logic [63:0]  fit_due;
  int           fit_index;
  logic [63:0]  busy_until = '0;

  // Check every cycle against the expected dwells and drive the stand-ins
  always @(negedge clk) begin
    if (!rst) begin
      dwell_t dwell;
      int     index;
      bit     live_expected;
      int     live_expected_context;

      if (error_full) begin
        full_seen++;
      end
      if (error_lead) begin
        lead_seen++;
      end
      if (error_overlap) begin
        overlap_seen++;
      end
      if (error_cold) begin
        cold_seen++;
      end

      if (eval_request) begin
        index = starts_seen;
        if (index >= dwells.size()) begin
          check(1'b0, "eval_request with no dwell queued");
        end else begin
          dwell = dwells[index];
          check(!dwell.bypass && !dwell.cold, $sformatf("eval_request only for a read (dwell %0d)", index));
          check(eval_context == 6'(dwell.context_id), $sformatf("eval_context of dwell %0d", index));
          check(eval_time == dwell.switch_slot, $sformatf("eval_time %0d is W %0d", eval_time, dwell.switch_slot));
          check(eval_record == model_b[dwell.context_id], $sformatf("eval_record of dwell %0d", index));
          dwells[index].evaluated = 1'b1;
          dwells[index].eval_slot = now;
          dwells[index].record_a = model_a[dwell.context_id];
          dwells[index].record_b = model_b[dwell.context_id];
          dwells[index].state_old = model_b[dwell.context_id][255:64];
          eval_armed = 1'b1;
          eval_due = now + 64'(eval_latency);
          eval_saved_record = eval_record;
          eval_saved_time = eval_time;
        end
      end

      if (load_next) begin
        index = starts_seen;
        if (index >= dwells.size()) begin
          check(1'b0, "load_next with no dwell queued");
        end else begin
          dwell = dwells[index];
          check(!dwell.bypass, $sformatf("load_next only without bypass (dwell %0d)", index));
          check(now + 64'd24 <= dwell.start, $sformatf("load_next at %0d within 40 cycles of S - 64 = %0d",
                                                       now, dwell.start - 64'd64));
          if (dwell.cold) begin
            check(next_taps == '0 && next_shift == '0, "cold restore has zero taps and shift");
            check(next_delay == default_delay && next_phase == default_phase
                  && next_doppler == {default_doppler, 8'd0}, "cold restore has the defaults");
          end else begin
            check(dwell.evaluated, "load_next after an evaluation");
            check(next_taps == dwell.record_a, $sformatf("next_taps of dwell %0d", index));
            check(next_delay == expect_delay && next_shift == expect_shift
                  && next_phase == expect_phase && next_doppler == expect_doppler,
                  $sformatf("next state of dwell %0d is the evaluation: %0d %0d %h %h, expected %0d %0d %h %h", index,
                            next_delay, next_shift, next_phase, next_doppler, expect_delay, expect_shift, expect_phase,
                            expect_doppler));
          end
          dwells[index].loaded = 1'b1;
          dwells[index].load_slot = now;
          dwells[index].delay = next_delay;
        end
      end

      if (switch_event) begin
        index = starts_seen;
        if (index >= dwells.size()) begin
          check(1'b0, "switch_event with no dwell queued");
        end else begin
          dwell = dwells[index];
          check(!dwell.bypass, $sformatf("no switch for a same-context dwell (dwell %0d)", index));
          check(now == dwell.switch_slot, $sformatf("switch at %0d, W = %0d", now, dwell.switch_slot));
          check(dwell.loaded, "switch after load_next");
          dwells[index].switched = 1'b1;
        end
      end

      if (start_event) begin
        index = starts_seen;
        if (index >= dwells.size()) begin
          check(1'b0, "start_event with no dwell queued");
        end else begin
          dwell = dwells[index];
          check(now == dwell.start, $sformatf("start at %0d, S = %0d", now, dwell.start));
          check(start_restore == !dwell.bypass, $sformatf("start_restore of dwell %0d", index));
          check(dwell.bypass || dwell.switched, $sformatf("switch before start (dwell %0d)", index));
          if (dwell.bypass) begin
            check(index > 0, "a same-context dwell follows a dwell");
            if (index > 0) begin
              dwells[index].delay = dwells[index-1].delay;
            end
          end
          starts_seen++;
        end
      end

      if (freeze_event) begin
        index = freezes_seen;
        if (index >= starts_seen) begin
          check(1'b0, "freeze_event with no live dwell");
        end else begin
          dwell = dwells[index];
          check(now == dwell.stop, $sformatf("freeze at %0d, F = %0d", now, dwell.stop));
          check(!frozen_armed, "one freeze at a time");
          frozen_armed = 1'b1;
          frozen_due = now + 64'(frozen_latency);
          frozen_index = index;
          freezes_seen++;
        end
      end

      if (fit_request) begin
        index = fits_seen;
        if (index >= freezes_seen) begin
          check(1'b0, "fit_request with no frozen dwell");
        end else begin
          dwell = dwells[index];
          check(!fit_armed, "fit_request waits for the previous fit_done");
          check(!fit_busy, "fit_request waits while fit_busy is high");
          check(fit_context == 6'(dwell.context_id) && fit_time == dwell.stop && fit_delay == dwell.delay,
                $sformatf("fit context, time and delay of dwell %0d", index));
          check(fit_phase == dwell.stop[31:16]
                && fit_doppler == {dwell.stop[23:0] ^ 24'h5a5a5a, dwell.stop[39:32]} && fit_lock == dwell.stop[5],
                $sformatf("fit frozen values of dwell %0d", index));
          check(fit_state_old == dwell.state_old, $sformatf("fit_state_old of dwell %0d", index));
          fit_armed = 1'b1;
          fit_due = now + 64'(fit_latency);
          fit_index = index;
          fits_seen++;
        end
      end

      // Track the live dwell
      live_expected = 1'b0;
      live_expected_context = 0;
      for (int i = (freezes_seen > 0 ? freezes_seen - 1 : 0); i < dwells.size(); i++) begin
        if (now >= dwells[i].start && now < dwells[i].stop) begin
          live_expected = 1'b1;
          live_expected_context = dwells[i].context_id;
        end
      end
      if (dwell_live != live_expected || (live_expected && live_context != 6'(live_expected_context))) begin
        check(1'b0, $sformatf("dwell_live %0d context %0d", dwell_live, live_context));
      end

      // Answer an evaluation
      eval_done = 1'b0;
      if (eval_armed && now == eval_due) begin
        eval_armed = 1'b0;
        eval_done = 1'b1;
        eval_delay = model_delay(eval_saved_record, eval_saved_time);
        eval_shift = model_shift(eval_saved_record);
        eval_phase = model_phase(eval_saved_record, eval_saved_time);
        eval_doppler = model_doppler(eval_saved_record);
        expect_delay = eval_delay;
        expect_shift = eval_shift;
        expect_phase = eval_phase;
        expect_doppler = eval_doppler;
      end

      // Give the frozen state, and expect it in the record
      frozen_ready = 1'b0;
      if (frozen_armed && now == frozen_due) begin
        logic [191:0] old_state;
        frozen_armed = 1'b0;
        dwell = dwells[frozen_index];
        frozen_ready = 1'b1;
        frozen_taps = model_taps(dwell.context_id, dwell.stop);
        frozen_phase = dwell.stop[31:16];
        frozen_doppler = {dwell.stop[23:0] ^ 24'h5a5a5a, dwell.stop[39:32]};
        frozen_lock = dwell.stop[5];
        if (dwell.bypass) begin
          old_state = last_fit_new;
        end else if (dwell.cold) begin
          old_state = '0;
        end else begin
          old_state = dwell.state_old;
        end
        dwells[frozen_index].state_old = old_state;
        model_a[dwell.context_id] = frozen_taps;
        model_b[dwell.context_id] = {old_state, frozen_doppler[7:0], frozen_doppler[31:8], frozen_phase, 3'b000,
                                     dwell.delay};
        model_valid[dwell.context_id] = 1'b1;
        window_since_freeze[dwell.context_id] = 1'b0;
      end

      // Run a fit
      fit_done = 1'b0;
      if (fit_armed || now < busy_until) begin
        fit_busy = 1'b1;
      end else begin
        fit_busy = 1'b0;
      end
      if (fit_armed) begin
        if (now == fit_due) begin
          fit_armed = 1'b0;
          fit_done = 1'b1;
          dwell = dwells[fit_index];
          fit_state_new = model_fit(fit_state_old, fit_time, fit_delay, fit_lock, fit_context);
          last_fit_new = fit_state_new;
          if (!window_since_freeze[dwell.context_id]) begin
            model_b[dwell.context_id][255:64] = fit_state_new;
          end
          fits_done++;
        end
      end
    end
  end

  // Start one slot
  task automatic next_slot();
    @(negedge clk);
  endtask

  task automatic wait_slots(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until(input logic [63:0] slot);
    while (now < slot) begin
      @(negedge clk);
    end
  endtask

  // Send a notice in the current slot
  task automatic notice(input int context_id, input int lead, input int length, input bit accepted,
                        input bit bypass = 1'b0, input bit cold = 1'b0);
    hop_valid = 1'b1;
    hop_context = 6'(context_id);
    hop_lead = 16'(lead);
    hop_length = 24'(length);
    if (accepted) begin
      dwell_t dwell;
      dwell = '{default: '0};
      dwell.context_id = context_id;
      dwell.notice_slot = now;
      dwell.start = now + 64'(lead);
      dwell.stop = dwell.start + 64'(length);
      dwell.switch_slot = dwell.start - 64'(NUM_TAPS - 1);
      if (have_last && last_stop > dwell.switch_slot) begin
        dwell.switch_slot = last_stop;
      end
      dwell.bypass = bypass;
      dwell.cold = cold;
      dwells.push_back(dwell);
      have_last = 1'b1;
      last_stop = dwell.stop;
    end
    next_slot();
    hop_valid = 1'b0;
  endtask

  // Access the record window and wait for its answer
  task automatic window_access(input bit write, input int context_id, input logic [511:0] data,
                               output logic [511:0] rdata, output int waited);
    logic [63:0] requested;
    requested = now;
    window_request = 1'b1;
    window_write = write;
    window_context = 6'(context_id);
    window_wdata = data;
    next_slot();
    window_request = 1'b0;
    while (!window_done && now < requested + 64'd400) begin
      next_slot();
    end
    waited = int'(now - requested);
    check(window_done, $sformatf("window access to context %0d answered", context_id));
    check(waited < 200, $sformatf("window access waited %0d cycles", waited));
    rdata = window_rdata;
    if (write) begin
      model_a[context_id] = data[255:0];
      model_b[context_id] = data[511:256];
      model_valid[context_id] = 1'b1;
      window_since_freeze[context_id] = 1'b1;
    end
    next_slot();
  endtask

  task automatic write_record(input int context_id, input logic [511:0] data);
    logic [511:0] rdata;
    int           waited;
    window_access(1'b1, context_id, data, rdata, waited);
  endtask

  task automatic check_record(input int context_id);
    logic [511:0] rdata;
    int           waited;
    window_access(1'b0, context_id, '0, rdata, waited);
    check(rdata == {model_b[context_id], model_a[context_id]}, $sformatf("record of context %0d", context_id));
  endtask

  function automatic logic [511:0] random_record();
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = $urandom;
    end
    return data;
  endfunction

  // Wait until every expected dwell has run and its fit is stored
  task automatic wait_idle();
    logic [63:0] limit;
    limit = now + 64'd300000;
    if (have_last && last_stop + 64'd20000 > limit) begin
      limit = last_stop + 64'd20000;
    end
    while ((fits_done < dwells.size() || frozen_armed || fit_armed) && now < limit) begin
      next_slot();
    end
    check(fits_done == dwells.size(), $sformatf("all %0d dwells ran to their fit", dwells.size()));
    wait_slots(8);
    check(context_valid == model_valid, "context_valid");
  endtask

  task automatic report(input string name);
    $display("%-44s slot %0d, %0d passed, %0d failed", name, now, passed, failed);
  endtask

  task automatic reset(input int cycles);
    rst = 1'b1;
    hop_valid = 1'b0;
    window_request = 1'b0;
    valid_clear = '0;
    wait_slots(cycles);
    rst = 1'b0;
    dwells.delete();
    have_last = 1'b0;
    starts_seen = 0;
    freezes_seen = 0;
    fits_seen = 0;
    fits_done = 0;
    eval_armed = 1'b0;
    frozen_armed = 1'b0;
    fit_armed = 1'b0;
    eval_done = 1'b0;
    frozen_ready = 1'b0;
    fit_done = 1'b0;
    fit_busy = 1'b0;
    busy_until = '0;
    model_valid = '0;
    next_slot();
  endtask

  // Tests
  task automatic test_reset_and_window();
    logic [511:0] rdata;
    int           waited;
    check(context_valid == '0 && queue_count == '0 && !dwell_live, "state after reset");
    for (int context_id = 1; context_id <= 8; context_id++) begin
      write_record(context_id, random_record());
    end
    for (int context_id = 1; context_id <= 8; context_id++) begin
      check_record(context_id);
    end
    check(context_valid == 64'h1fe, "window writes set the valid bits");

    // Clear a valid bit, then meet a clear with a set in one cycle
    write_record(40, random_record());
    valid_clear = 64'd1 << 40;
    next_slot();
    valid_clear = '0;
    model_valid[40] = 1'b0;
    next_slot();
    check(!context_valid[40], "valid_clear clears the bit");
    window_request = 1'b1;
    window_write = 1'b1;
    window_context = 6'd40;
    window_wdata = random_record();
    next_slot();
    window_request = 1'b0;
    valid_clear = 64'd1 << 40;
    next_slot();
    valid_clear = '0;
    check(window_done, "an idle window write ends one cycle after its request");
    model_a[40] = window_wdata[255:0];
    model_b[40] = window_wdata[511:256];
    model_valid[40] = 1'b1;
    next_slot();
    check(context_valid[40], "a set wins over a clear in the same cycle");
    window_access(1'b0, 40, '0, rdata, waited);
    check(rdata == {model_b[40], model_a[40]}, "record written with the clear");
    check(waited == 3, $sformatf("an idle window read answers in 3 cycles (%0d)", waited));
    report("record window and valid bits");
  endtask

  task automatic test_notice_errors();
    int lead_before;
    lead_before = lead_seen;
    notice(3, 63, 4096, 1'b0);
    notice(3, 0, 4096, 1'b0);
    wait_slots(4);
    check(lead_seen == lead_before + 2, "notices with lead 63 and 0 raise error_lead");
    check(queue_count == '0, "short-lead notices are dropped");
    report("short lead");
  endtask

  task automatic test_minimum_lead();
    int          overlap_before;
    logic [63:0] first;
    eval_latency = 32;
    overlap_before = overlap_seen;
    first = now;
    notice(1, 64, 4096, 1'b1);
    wait_slots(3);
    check(queue_count == 5'd1, "one dwell queued");

    // Start inside the dwell, then exactly at its end
    notice(2, int'(dwells[dwells.size()-1].stop - now) - 1, 4096, 1'b0);
    wait_slots(3);
    check(overlap_seen == overlap_before + 1, "an overlapping notice raises error_overlap");
    wait_until(first + 64'd30);
    notice(2, int'(dwells[dwells.size()-1].stop - now), 4096, 1'b1);
    wait_idle();
    check(dwells[dwells.size()-2].load_slot <= dwells[dwells.size()-2].start - 64'd24,
          "lead 64 with a 32-cycle evaluation still loads by S - 24");
    $display("  lead 64: eval_request at S - %0d, load_next at S - %0d, switch at S - %0d",
             dwells[dwells.size()-2].start - dwells[dwells.size()-2].eval_slot,
             dwells[dwells.size()-2].start - dwells[dwells.size()-2].load_slot,
             dwells[dwells.size()-2].start - dwells[dwells.size()-2].switch_slot);
    $display("  lead 4,130: eval_request at S - %0d, load_next at S - %0d, switch at S - %0d",
             dwells[dwells.size()-1].start - dwells[dwells.size()-1].eval_slot,
             dwells[dwells.size()-1].start - dwells[dwells.size()-1].load_slot,
             dwells[dwells.size()-1].start - dwells[dwells.size()-1].switch_slot);
    check_record(1);
    check_record(2);
    eval_latency = 20;
    report("lead 64 and overlap");
  endtask

  task automatic test_gaps();
    int gaps [3] = '{0, 8, 56};
    fit_latency = 500;
    foreach (gaps[i]) begin
      notice(2, 300, 4096, 1'b1);
      notice(3, 300 + 4096 + gaps[i] - 1, 4096, 1'b1);
      wait_idle();
      check_record(2);
      check_record(3);
      report($sformatf("different contexts, gap %0d", gaps[i]));
    end
    foreach (gaps[i]) begin
      notice(4, 300, 4096, 1'b1);
      notice(4, 300 + 4096 + gaps[i] - 1, 4096, 1'b1, 1'b1);
      wait_idle();
      check_record(4);
      report($sformatf("same context, gap %0d", gaps[i]));
    end
    fit_latency = 200;
  endtask

  task automatic test_fit_running();
    // The fit of the first dwell runs 1,500 cycles, past the next start 300 slots on
    fit_latency = 1500;
    notice(5, 200, 4096, 1'b1);
    notice(5, 200 + 4096 + 300 - 1, 4096, 1'b1, 1'b1);
    wait_slots(200 + 4096 + 300 + 100);
    check(fits_done == dwells.size() - 2, "the first fit still runs when the second dwell starts");
    wait_idle();
    check_record(5);
    report("same context 300 slots on, fit running");

    // With the fit stored before its prefetch, the same context reads its record
    fit_latency = 100;
    notice(5, 200, 4096, 1'b1);
    notice(5, 200 + 4096 + 300 - 1, 4096, 1'b1);
    wait_idle();
    check_record(5);
    fit_latency = 200;
    report("same context 300 slots on, fit stored");
  endtask

  task automatic test_cold();
    int cold_before;
    cold_before = cold_seen;
    write_record(10, random_record());
    valid_clear = 64'd1 << 10;
    next_slot();
    valid_clear = '0;
    model_valid[10] = 1'b0;
    notice(9, 200, 4096, 1'b1, 1'b0, 1'b1);
    notice(10, 200 + 4096 - 1, 4096, 1'b1, 1'b0, 1'b1);
    wait_idle();
    check(cold_seen == cold_before + 2, "each cold dwell raises error_cold");
    check(context_valid[9] && context_valid[10], "the freeze write-back sets the valid bit");
    check_record(9);
    check_record(10);
    notice(9, 200, 4096, 1'b1);
    wait_idle();
    check(cold_seen == cold_before + 2, "a written-back context is warm");
    check_record(9);
    report("cold contexts");
  endtask

  task automatic test_queue_full();
    int          full_before;
    logic [63:0] first;
    for (int context_id = 16; context_id < 32; context_id += 2) begin
      write_record(context_id, random_record());
    end
    full_before = full_seen;
    first = now;
    for (int index = 0; index < 16; index++) begin
      wait_until(first + 64'(4096 * index));
      notice(16 + index, 65535, 4096, 1'b1, 1'b0, index % 2 == 1);
    end
    wait_slots(4);
    check(queue_count == 5'd16, $sformatf("16 dwells queued (%0d)", queue_count));
    check(full_seen == full_before, "no notice of the 16 is dropped");
    notice(40, 65535, 4096, 1'b0);
    wait_slots(4);
    check(full_seen == full_before + 1, "the 17th notice raises error_full");
    check(queue_count == 5'd16, "the 17th notice is dropped");
    wait_idle();
    for (int context_id = 16; context_id < 32; context_id++) begin
      check_record(context_id);
    end
    report("16 notices with lead 65,535, then a 17th");
  endtask

  task automatic test_window_collisions();
    logic [511:0] rdata;
    int           waited;
    int           seen_count;
    logic [63:0]  start;

    // Write the record before its prefetch, then while the dwell is live
    start = now + 64'd1000;
    notice(6, 1000, 4096, 1'b1);
    wait_until(start - 64'd200);
    write_record(6, random_record());
    wait_until(start + 64'd100);
    write_record(6, random_record());
    wait_idle();
    check_record(6);
    report("window write before prefetch and while live");

    // Write the record between the freeze write-back and the fit store
    fit_latency = 800;
    start = now + 64'd200;
    notice(6, 200, 4096, 1'b1);
    wait_until(start + 64'd4096 + 64'(frozen_latency) + 64'd100);
    write_record(6, random_record());
    wait_idle();
    check_record(6);
    fit_latency = 200;
    report("window write while the fit runs");

    // Write the record in the cycle of fit_done: an idle write runs one cycle after its request
    fit_latency = 800;
    start = now + 64'd200;
    notice(6, 200, 4096, 1'b1);
    while (!fit_armed) begin
      next_slot();
    end
    wait_until(fit_due - 64'd1);
    write_record(6, random_record());
    wait_idle();
    check_record(6);
    fit_latency = 200;
    report("window write in the cycle of fit_done");

    // Hold fit_busy high past frozen_ready, as a predictor still busy would
    start = now + 64'd200;
    notice(6, 200, 4096, 1'b1);
    busy_until = start + 64'd4096 + 64'd100;
    wait_idle();
    check(fits_done == dwells.size(), "fit issued after fit_busy falls");
    check_record(6);
    report("fit request held by fit_busy");

    // Read the window from the prefetch slot on
    start = now + 64'd500;
    notice(7, 500, 4096, 1'b1);
    wait_until(start - 64'd65);
    window_access(1'b0, 7, '0, rdata, waited);
    check(rdata == {model_b[7], model_a[7]}, "window read beside a prefetch");
    check(waited > 20, $sformatf("window read waited %0d cycles for the prefetch", waited));
    wait_idle();
    report("window read during a prefetch");

    // Sweep a window write across the prefetch read: it is seen by the prefetch when it
    // ends before eval_request, else it ends after load_next and the freeze overwrites it
    seen_count = 0;
    for (int offset = -4; offset <= 4; offset++) begin
      int          index;
      logic [63:0] requested;
      start = now + 64'd500;
      index = dwells.size();
      notice(7, 500, 4096, 1'b1);
      wait_until(start - 64'd64 + 64'(offset));
      requested = now;
      window_access(1'b1, 7, random_record(), rdata, waited);
      wait_idle();
      if (requested + 64'(waited) < dwells[index].eval_slot) begin
        seen_count++;
      end else begin
        check(requested + 64'(waited) > dwells[index].load_slot,
              $sformatf("window write at offset %0d ends after load_next", offset));
      end
      check_record(7);
    end
    check(seen_count > 0 && seen_count < 9, $sformatf("both outcomes swept (%0d of 9 seen)", seen_count));
    report("window write swept across the prefetch");
  endtask

  task automatic test_long_dwell();
    int overlap_before;
    overlap_before = overlap_seen;

    // Its end lies 2^19 + 100 slots ahead, so the low bits of the distance alone would wrap
    notice(3, 100, 524288, 1'b1);
    notice(4, 1000, 4096, 1'b0);
    wait_slots(4);
    check(overlap_seen == overlap_before + 1, "a notice inside a dwell of 524,288 slots overlaps");
    check(queue_count == 5'd1, "one long dwell queued");
    wait_idle();
    check_record(3);
    report("dwell of 524,288 slots");
  endtask

  task automatic test_reset_in_traffic();
    logic [511:0] rdata;
    int           waited;
    logic [63:0]  start;

    // Reset while the predictor evaluates the head
    start = now + 64'd100;
    notice(1, 100, 4096, 1'b1);
    notice(2, 100 + 4096, 4096, 1'b1);
    wait_until(start - 64'd50);
    check(eval_armed, "reset lands during an evaluation");
    reset(4);
    wait_slots(5000);
    check(starts_seen == 0 && freezes_seen == 0, "no event from notices queued before the reset");
    check(context_valid == '0 && queue_count == '0 && !dwell_live, "state after a reset in traffic");
    notice(3, 64, 4096, 1'b1, 1'b0, 1'b1);
    wait_idle();
    window_access(1'b0, 3, '0, rdata, waited);
    check(rdata == {model_b[3], model_a[3]}, "record of the first dwell after the reset");
    report("reset in traffic");
  endtask

  // Stop a run that hangs
  initial begin
    #(64'd2000000000);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    $display("dwell sequencer unit test, NUM_TAPS = %0d", NUM_TAPS);
    reset(4);
    test_reset_and_window();
    test_notice_errors();
    test_minimum_lead();
    test_gaps();
    test_fit_running();
    test_cold();
    test_queue_full();
    test_window_collisions();
    test_long_dwell();
    test_reset_in_traffic();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
