// Main tap search
module pcc_maintap #(
  parameter int NUM_TAPS = 8
) (
  input  logic                   clk,
  input  logic [NUM_TAPS*32-1:0] taps,
  output logic [3:0]             index
);

  localparam int LEVELS = $clog2(NUM_TAPS);
  localparam int WIDTH = 1 << LEVELS;

  logic [16:0] magnitude [LEVELS+1][WIDTH];
  logic [3:0]  position  [LEVELS+1][WIDTH];

  // Measure each tap as |I| + |Q|
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < WIDTH; tap++) begin
      logic signed [16:0] tap_i;
      logic signed [16:0] tap_q;
      if (tap < NUM_TAPS) begin
        tap_i = 17'(signed'(taps[32*tap +: 16]));
        tap_q = 17'(signed'(taps[32*tap + 16 +: 16]));
        magnitude[0][tap] <= (tap_i < 0 ? -tap_i : tap_i) + (tap_q < 0 ? -tap_q : tap_q);
      end else begin
        magnitude[0][tap] <= '0;
      end
      position[0][tap] <= 4'(tap);
    end
  end

  // Keep the larger of each pair, the lower index on a tie, one level a cycle
  always_ff @(posedge clk) begin
    for (int level = 1; level <= LEVELS; level++) begin
      for (int pair = 0; pair < (WIDTH >> level); pair++) begin
        if (magnitude[level-1][2*pair+1] > magnitude[level-1][2*pair]) begin
          magnitude[level][pair] <= magnitude[level-1][2*pair+1];
          position[level][pair]  <= position[level-1][2*pair+1];
        end else begin
          magnitude[level][pair] <= magnitude[level-1][2*pair];
          position[level][pair]  <= position[level-1][2*pair];
        end
      end
    end
  end

  assign index = position[LEVELS][0];

endmodule
