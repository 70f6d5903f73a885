// Core reset synchronizer
module pcc_core_reset (
  input  logic clk,
  input  logic reset_n,
  output logic port_reset,
  output logic reset,
  output logic register_reset
);

  pcc_reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .reset   (port_reset)
  );

  // Delay the assertion of the core reset by one clk cycle and of the register reset by two, so that
  // the register port has stopped offering READY when they act. All three end at the same edge.
  logic [1:0] age;

  always_ff @(posedge clk) begin
    age <= {age[0], port_reset};
  end

  assign reset = port_reset && age[0];
  assign register_reset = reset && age[1];

endmodule
