// Memory clock activity test
module pcc_memclock_tb;

  localparam int FILES = 12;
  localparam int BANKS = 4;
  localparam int PINS = 2 * FILES + 2 + BANKS;
  localparam int REPORTED_ERRORS = 3;

  pcc_tb bench ();

  logic core_clock;
  logic [PINS-1:0] pin;
  logic [PINS-1:0] enable;
  string names [PINS];

  assign core_clock = bench.clk;

  // Tap the register file pins
  for (genvar f = 0; f < FILES; f++) begin : file
    assign pin[2 * f] = bench.dut.u_refbuf.ring[f].regfile.macro.rclk;
    assign enable[2 * f] = bench.dut.u_refbuf.ring[f].regfile.macro.ren_in;
    assign pin[2 * f + 1] = bench.dut.u_refbuf.ring[f].regfile.macro.wclk;
    assign enable[2 * f + 1] = bench.dut.u_refbuf.ring[f].regfile.macro.wen_in;
  end

  // Tap the context memory pins
  assign pin[2 * FILES] = bench.dut.u_sequencer.u_memory_a.macro.clk;
  assign enable[2 * FILES] = bench.dut.u_sequencer.u_memory_a.macro.ce_in;
  assign pin[2 * FILES + 1] = bench.dut.u_sequencer.u_memory_b.macro.clk;
  assign enable[2 * FILES + 1] = bench.dut.u_sequencer.u_memory_b.macro.ce_in;

  // Tap the history memory pins
  for (genvar b = 0; b < BANKS; b++) begin : bank
    assign pin[2 * FILES + 2 + b] = bench.dut.u_predictor.g_bank[b].u_history.u_macro.clk;
    assign enable[2 * FILES + 2 + b] = bench.dut.u_predictor.g_bank[b].u_history.u_macro.ce_in;
  end

  // Name the pins
  initial begin
    for (int f = 0; f < FILES; f++) begin
      names[2 * f] = $sformatf("u_refbuf.ring[%0d].regfile rclk", f);
      names[2 * f + 1] = $sformatf("u_refbuf.ring[%0d].regfile wclk", f);
    end
    names[2 * FILES] = "u_sequencer.u_memory_a clk";
    names[2 * FILES + 1] = "u_sequencer.u_memory_b clk";
    for (int b = 0; b < BANKS; b++) begin
      names[2 * FILES + 2 + b] = $sformatf("u_predictor.g_bank[%0d].u_history clk", b);
    end
    $display("memclock: watching %0d memory clock pins", PINS);
  end

`ifdef MEMCLOCK_FORCE_OPEN
  // Hold one read gate open
  // The gate's latch is forced rather than its enable port, because the port shares its net
  // with the macro's ren_in and forcing it would move the expectation along with the pin.
  initial begin
    force bench.dut.u_refbuf.ring[`MEMCLOCK_FORCE_OPEN].regfile.u_read_gate.enable_latched = 1'b1;
    $display("memclock: read gate of u_refbuf.ring[%0d] forced open", `MEMCLOCK_FORCE_OPEN);
  end
`endif

  // Count core clock cycles
  longint cycles = 0;

  always @(posedge core_clock) begin
    cycles++;
  end

  // Check every pin once a cycle
  // The enable is taken at the core clock's rising edge, before the design updates it, and the
  // pin's rising edges are counted up to the falling edge, so the check does not depend on the
  // order in which the simulator settles the gated clock within that time step.
  longint edge_count [PINS];
  longint enabled_count [PINS];
  longint extra_count [PINS];
  longint missed_count [PINS];

  for (genvar k = 0; k < PINS; k++) begin : check
    longint edges = 0;
    longint edges_seen = 0;
    longint enabled = 0;
    longint extra = 0;
    longint missed = 0;
    logic armed = 1'b0;
    logic expected = 1'b0;

    always @(posedge pin[k]) begin
      edges++;
    end

    always @(posedge core_clock) begin
      expected = enable[k];
      armed = 1'b1;
    end

    always @(negedge core_clock) begin
      longint delta;
      delta = edges - edges_seen;
      edges_seen = edges;
      if (armed) begin
        if (expected) begin
          enabled++;
        end
        if (delta > longint'(expected)) begin
          extra++;
          if (extra + missed <= REPORTED_ERRORS) begin
            $display("memclock [%0d] FAIL %s clocked %0d times with its enable %0d", cycles, names[k], delta,
                     expected);
          end
        end
        else if (delta < longint'(expected)) begin
          missed++;
          if (extra + missed <= REPORTED_ERRORS) begin
            $display("memclock [%0d] FAIL %s not clocked with its enable high", cycles, names[k]);
          end
        end
      end
    end

    assign edge_count[k] = edges;
    assign enabled_count[k] = enabled;
    assign extra_count[k] = extra;
    assign missed_count[k] = missed;
  end

  // Report every pin and the bench's own verdict
  final begin
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    $display("memclock: run %s, %0d core clock cycles", bench.test_name, cycles);
    $display("%-40s %-10s %-10s %-8s %-8s %s", "pin", "edges", "enabled", "extra", "missed", "clocked");
    for (int k = 0; k < PINS; k++) begin
      $display("%-40s %-10s %-10s %-8s %-8s %0.2f%%", names[k], $sformatf("%0d", edge_count[k]),
               $sformatf("%0d", enabled_count[k]), $sformatf("%0d", extra_count[k]), $sformatf("%0d", missed_count[k]),
               cycles == 0 ? 0.0 : 100.0 * real'(edge_count[k]) / real'(cycles));
    end

    // Judge each pin
    for (int k = 0; k < PINS; k++) begin
      if (cycles == 0 || extra_count[k] != 0 || missed_count[k] != 0) begin
        failed++;
        $display("FAIL %s: %0d cycles with edges beyond the enable, %0d enabled cycles without an edge", names[k],
                 extra_count[k], missed_count[k]);
      end
      else begin
        passed++;
      end
      if (enabled_count[k] == 0) begin
        $display("NOTE %s was never enabled in this run", names[k]);
      end
    end

    // Judge the locked bench
    if (!bench.finished) begin
      failed++;
      $display("FAIL bench: the run did not reach its end");
    end
    else if (bench.failures != 0) begin
      failed++;
      $display("FAIL bench: %0d failed checks in %s", bench.failures, bench.test_name);
    end
    else begin
      passed++;
      $display("bench: %s passed", bench.test_name);
    end

    $display("%0d passed, %0d failed", passed, failed);
  end

endmodule
