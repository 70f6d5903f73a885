// Reset test
`timescale 1ps/1ps
module reset_tb;

  localparam CLK_PERIOD = 926;
  localparam AXI_PERIOD = 1852;
  localparam CORE_RESET_CYCLES = 4;
  localparam AXI_RESET_CYCLES = 102;
  localparam WATCH_CYCLES = 400;

  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  wire out_valid;
  wire out_lock;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;

  // Every valid and ready input is held low. The data inputs are left open, so they stay unknown and the test
  // also shows that no control output depends on idle data.
  pcc dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n), .scan_en(1'b0),
    .rx_valid(1'b0), .ref_valid(1'b0), .hop_valid(1'b0),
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
    $display("%0t ps: rst_n released", $time);
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    #(CLK_PERIOD / 4) axi_rst_n = 1'b1;
    $display("%0t ps: axi_rst_n released", $time);

    // Watch the control outputs at every core edge
    unknown = 0;
    for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (^controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("Error: %0t ps: control outputs unknown: out_valid %b out_lock %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   $time, out_valid, out_lock, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      end
      if (cycle % 100 == 0) $display("%0t ps: controls %b", $time, controls);
    end
    if (unknown == 0) $display("RESET PASS: no control output unknown in %0d cycles after reset", WATCH_CYCLES);
    else $display("RESET FAIL: control outputs unknown in %0d cycles", unknown);
    $finish;
  end

endmodule
