// Reset synchronizer
module pcc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first;

  // Sample the pin twice on the destination clock
  always_ff @(posedge clk) begin
    first <= !reset_n;
    reset <= first;
  end

endmodule
