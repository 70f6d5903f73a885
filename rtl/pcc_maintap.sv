// Main tap search
module pcc_maintap #(
  parameter int NUM_TAPS = 8
) (
  input  logic                   clk,
  input  logic [NUM_TAPS*32-1:0] taps,
  output logic [3:0]             index
);

  logic [16:0] magnitude [NUM_TAPS];

  // Measure each tap as |I| + |Q|
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      logic signed [16:0] tap_i;
      logic signed [16:0] tap_q;
      tap_i = 17'(signed'(taps[32*tap +: 16]));
      tap_q = 17'(signed'(taps[32*tap + 16 +: 16]));
      magnitude[tap] <= (tap_i < 0 ? -tap_i : tap_i) + (tap_q < 0 ? -tap_q : tap_q);
    end
  end

  // Pick the largest, lowest index on a tie
  always_ff @(posedge clk) begin
    logic [16:0] largest;
    logic [3:0]  best;
    largest = magnitude[0];
    best = 4'd0;
    for (int tap = 1; tap < NUM_TAPS; tap++) begin
      if (magnitude[tap] > largest) begin
        largest = magnitude[tap];
        best = 4'(tap);
      end
    end
    index <= best;
  end

endmodule
