// Reference buffer unit test
module pcc_refbuf_tb;
  import pcc_pkg::*;

  localparam int PERIOD = 926;
  localparam int SLOTS  = 60000;

  logic        clk;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [9:0]  in_i = '0;
  logic [9:0]  in_q = '0;
  logic [12:0] delay_next = '0;
  logic        delay_switch = 1'b0;
  logic        out_valid;
  logic        out_epoch;
  logic [9:0]  out_i;
  logic [9:0]  out_q;

  pcc_refbuf dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_i         (in_i),
    .in_q         (in_q),
    .delay_next   (delay_next),
    .delay_switch (delay_switch),
    .out_valid    (out_valid),
    .out_epoch    (out_epoch),
    .out_i        (out_i),
    .out_q        (out_q)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // Reference history, one entry per edge
  logic [20:0] captured [SLOTS];
  logic [20:0] expected [SLOTS];
  logic        expected_epoch [SLOTS];
  logic        reset_edge [SLOTS];
  int          delay_of [SLOTS];

  int slot = 0;
  int first_slot = 0;
  int model_delay = 0;
  logic model_epoch = 1'b0;
  int passed = 0;
  int failed = 0;
  int checked_at [5];
  int edge_delays [5] = '{0, 1, 2, 4606, 4607};
  int invalid_checked = 0;
  int missing_checked = 0;

  // Drive one edge and check the output of the edge LATENCY earlier
  task automatic tick(input logic reset, input logic valid, input logic do_switch);
    int source;
    int reported;
    logic affected;
    rst = reset;
    in_valid = valid;
    in_i = 10'($urandom);
    in_q = 10'($urandom);
    delay_switch = do_switch;
    @(posedge clk);
    captured[slot] = valid ? {1'b1, in_q, in_i} : '0;
    reset_edge[slot] = reset;
    if (reset) begin
      model_delay = 0;
      model_epoch = 1'b0;
      first_slot = slot + 1;
    end else if (do_switch) begin
      model_delay = int'(delay_next);
      model_epoch = !model_epoch;
    end
    delay_of[slot] = model_delay;
    expected_epoch[slot] = model_epoch;
    source = slot - model_delay;
    if (reset || source < first_slot) begin
      expected[slot] = '0;
    end else begin
      expected[slot] = captured[source];
    end
    #1;
    reported = slot - REFBUF_LATENCY;
    if (reported >= 0) begin
      affected = 1'b0;
      for (int k = reported; k <= slot; k++) begin
        affected = affected || reset_edge[k];
      end
      if (affected) begin
        check(reported, !out_valid && !out_epoch, "reset");
      end else begin
        check(reported, {out_valid, out_q, out_i} == expected[reported] &&
                        out_epoch == expected_epoch[reported], "sample");
        for (int d = 0; d < 5; d++) begin
          if (delay_of[reported] == edge_delays[d]) begin
            checked_at[d]++;
          end
        end
        if (reported - delay_of[reported] < first_slot) begin
          missing_checked++;
        end else if (!expected[reported][20]) begin
          invalid_checked++;
        end
      end
    end
    slot++;
  endtask

  task automatic check(input int reported, input logic good, input string what);
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("  FAIL %s slot %0d delay %0d: got valid %b epoch %b q %0d i %0d, expected %h epoch %b",
                 what, reported, delay_of[reported], out_valid, out_epoch, out_q, out_i,
                 expected[reported], expected_epoch[reported]);
      end
    end
  endtask

  // Random valid bit, about one sample in five missing
  function automatic logic random_valid();
    return ($urandom_range(4) != 0);
  endfunction

  // Hold a new delay for 16 edges, then switch
  task automatic switch_to(input logic [12:0] delay, input int hold);
    delay_next = delay;
    repeat (16) begin
      tick(1'b0, random_valid(), 1'b0);
    end
    tick(1'b0, random_valid(), 1'b1);
    repeat (hold) begin
      tick(1'b0, random_valid(), 1'b0);
    end
  endtask

  // Run a delay through a whole turn of the ring
  task automatic across_wrap(input int delay);
    $display("delay %0d across a wrap, from slot %0d", delay, slot);
    switch_to(13'(delay), RING_SAMPLES + 40);
  endtask

  initial begin
    $display("pcc_refbuf: latency %0d", REFBUF_LATENCY);

    // Reset, then D = 0 while the ring fills
    repeat (12) begin
      tick(1'b1, random_valid(), 1'b0);
    end
    $display("delay 0 after reset, from slot %0d", slot);
    repeat (300) begin
      tick(1'b0, random_valid(), 1'b0);
    end

    // Reach back before the reset
    $display("delay 4607 before the ring is full, from slot %0d", slot);
    switch_to(4607, 200);

    // Edge delays, each across a wrap of the ring
    across_wrap(0);
    across_wrap(1);
    across_wrap(2);
    across_wrap(4606);
    across_wrap(4607);

    // Switch at the shortest spacing, edge and random delays
    $display("switches every 17 edges, from slot %0d", slot);
    for (int n = 0; n < 300; n++) begin
      int choice;
      choice = $urandom_range(5);
      if (choice < 5) begin
        switch_to(13'(edge_delays[choice]), 0);
      end else begin
        switch_to(13'($urandom_range(MAX_DELAY)), 0);
      end
    end

    // Random delays held for random spans, delay_next moving in between
    $display("random delays and spans, from slot %0d", slot);
    for (int n = 0; n < 60; n++) begin
      int span;
      span = $urandom_range(300);
      switch_to(13'($urandom_range(MAX_DELAY)), 0);
      repeat (span) begin
        delay_next = 13'($urandom_range(MAX_DELAY));
        tick(1'b0, random_valid(), 1'b0);
      end
    end

    // Reset in mid-stream, switch on the first edge after it
    $display("reset at delay 3000, from slot %0d", slot);
    switch_to(3000, 100);
    delay_next = 13'd5;
    repeat (3) begin
      tick(1'b1, random_valid(), 1'b0);
    end
    tick(1'b0, random_valid(), 1'b1);
    repeat (100) begin
      tick(1'b0, random_valid(), 1'b0);
    end
    switch_to(4000, 5000);

    $display("checked outputs at D = 0, 1, 2, 4606, 4607: %0d %0d %0d %0d %0d",
             checked_at[0], checked_at[1], checked_at[2], checked_at[3], checked_at[4]);
    $display("checked invalid samples %0d, samples from before a reset %0d",
             invalid_checked, missing_checked);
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
