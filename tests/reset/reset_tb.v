// Reset test
`timescale 1ps/1ps
module reset_tb;

  localparam CLK_PERIOD = 926;
  localparam AXI_PERIOD = 1852;
  localparam CORE_RESET_CYCLES = 4;
  localparam AXI_RESET_CYCLES = 102;
  localparam IDLE_CYCLES = 400;
  // On a gate netlist an unknown lock showed only after about twice the average, against once in the RTL, so the
  // streams run for about three averages
  localparam STREAM_CYCLES = 3000;

  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  reg rx_valid = 1'b0;
  reg ref_valid = 1'b0;
  reg [9:0] rx_i;
  reg [9:0] rx_q;
  reg [9:0] ref_i;
  reg [9:0] ref_q;
  wire out_valid;
  wire out_lock;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;

  // The data inputs start open, so the idle watch also shows that no control output depends on idle data. The
  // streams then carry known samples for longer than the lock average (2^LOCK.AVG_SHIFT = 1,024 slots at reset)
  // with no hop notice, so lock must stay low however the tap banks, which have no reset, came up.
  pcc dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n), .scan_en(1'b0),
    .rx_valid(rx_valid), .rx_i(rx_i), .rx_q(rx_q), .ref_valid(ref_valid), .ref_i(ref_i), .ref_q(ref_q),
    .hop_valid(1'b0),
    .s_axi_awvalid(1'b0), .s_axi_wvalid(1'b0), .s_axi_bready(1'b0), .s_axi_arvalid(1'b0), .s_axi_rready(1'b0),
    .out_valid(out_valid), .out_lock(out_lock),
    .s_axi_awready(s_axi_awready), .s_axi_wready(s_axi_wready), .s_axi_bvalid(s_axi_bvalid),
    .s_axi_arready(s_axi_arready), .s_axi_rvalid(s_axi_rvalid)
  );

  // Rising edges of axi_clk on every second clk edge
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(AXI_PERIOD / 2) axi_clk = ~axi_clk;

  wire [6:0] controls = {out_valid, out_lock, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
  integer cycle;
  integer unknown;
  integer locked;
  integer first_unknown;
  time core_release;
  reg [31:0] random;

  // Step a xorshift generator
  function [31:0] next_random;
    input [31:0] value;
    reg [31:0] mixed;
    begin
      mixed = value ^ (value << 13);
      mixed = mixed ^ (mixed >> 17);
      next_random = mixed ^ (mixed << 5);
    end
  endfunction

  // Check the control outputs of one cycle
  task watch;
    begin
      @(negedge clk);
      if (^controls === 1'bx) begin
        unknown = unknown + 1;
        if (first_unknown < 0) first_unknown = ($time - core_release) / CLK_PERIOD;
        if (unknown <= 5)
          $display("Error: %0t ps: control outputs unknown: out_valid %b out_lock %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   $time, out_valid, out_lock, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      end else if (out_lock) begin
        locked = locked + 1;
        if (locked <= 5) $display("Error: %0t ps: out_lock high with no dwell", $time);
      end
      if (cycle % 200 == 0) $display("%0t ps: cycle %0d, controls %b", $time, cycle, controls);
    end
  endtask

  initial begin
    // Leave the core unreset when asked, to see the test fail
    if ($test$plusargs("skip_core_reset")) begin
      rst_n = 1'b1;
      $display("Leaving rst_n released from power-up");
    end

    // Hold each reset for its minimum from power-up, then release it between edges
    $display("Holding rst_n for %0d clk cycles and axi_rst_n for %0d axi_clk cycles", CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    core_release = $time;
    $display("%0t ps: rst_n released", $time);
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    #(CLK_PERIOD / 4) axi_rst_n = 1'b1;
    $display("%0t ps: axi_rst_n released", $time);

    // Watch the control outputs at every core edge, first with idle inputs
    unknown = 0;
    locked = 0;
    first_unknown = -1;
    $display("Watching %0d cycles with every valid input low", IDLE_CYCLES);
    for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) watch;

    // Run both streams with known samples and no notice
    $display("Watching %0d cycles of valid composite and reference samples with no hop notice", STREAM_CYCLES);
    random = 32'h2545_f491;
    for (cycle = IDLE_CYCLES; cycle < IDLE_CYCLES + STREAM_CYCLES; cycle = cycle + 1) begin
      random = next_random(random);
      rx_valid = 1'b1;
      ref_valid = 1'b1;
      rx_i = random[9:0];
      rx_q = random[19:10];
      random = next_random(random);
      ref_i = random[9:0];
      ref_q = random[19:10];
      watch;
    end

    if (unknown == 0 && locked == 0)
      $display("RESET PASS: no control output unknown and out_lock low in %0d cycles after reset", IDLE_CYCLES + STREAM_CYCLES);
    else
      $display("RESET FAIL: control outputs unknown in %0d cycles (first %0d cycles after rst_n), out_lock high in %0d",
               unknown, first_unknown, locked);
    $finish;
  end

endmodule
