// Scan shift test
`timescale 1ns/1ps
module scan_tb;

  localparam CHAINS = 8;
  localparam PERIOD = 10;
  localparam EXTRA = 256;
  localparam DEPTH = 8192;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks shift together. The functional inputs are left open, since the scan enable takes every flop's
  // input from its chain.
  pcc dut (
    .clk(clk), .axi_clk(clk), .rst_n(1'b1), .axi_rst_n(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  reg applied [0:CHAINS*DEPTH-1];
  reg [15:0] lfsr [0:CHAINS-1];
  integer longest;
  integer cycle;
  integer chain;
  integer failures;
  reg expected;
  reg [8*16:1] argument;
  integer value;

  initial begin
    // Read the chain lengths; each SDFH drives its successor from QN, so a chain inverts once per flop
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(argument, "length%0d=%%d", chain);
      if (!$value$plusargs(argument, value)) begin
        $display("Error: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      inverted[chain] = length[chain] % 2;
      checked[chain] = 0;
      errors[chain] = 0;
      lfsr[chain] = 16'hACE1 + chain * 16'h1357;
      if (length[chain] > longest) longest = length[chain];
      $display("Chain %0d: %0d flops, output inverted %0d", chain, length[chain], inverted[chain]);
    end

    // Shift a pseudo-random pattern into every chain and compare each output with the input one chain length earlier
    for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle > 0 && cycle >= length[chain]) begin
          expected = applied[chain * DEPTH + cycle - length[chain]] ^ inverted[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3)
              $display("Error: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        applied[chain * DEPTH + cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      if (cycle % 500 == 0) $display("Shifted %0d of %0d cycles", cycle, longest + EXTRA);
    end

    // Report each chain
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("Chain %0d: %0d bits compared, %0d mismatches", chain, checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failures = failures + 1;
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule
