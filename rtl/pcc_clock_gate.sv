// Clock gate
module pcc_clock_gate #(
  // Drive of the kit cell that synthesis puts in place of this model
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
