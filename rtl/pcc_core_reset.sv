// Core reset synchronizer
module pcc_core_reset (
  input  logic clk,
  input  logic reset_n,
  input  logic axi_phase,
  output logic port_reset,
  output logic reset,
  output logic register_reset
);

  pcc_reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .reset   (port_reset)
  );

  // Count the cycles since the synchronized reset rose
  logic [1:0] age;

  always_ff @(posedge clk) begin
    age <= {age[0], port_reset};
  end

  // The AXI port toggles axi_phase at each axi_clk edge, so the phase equals its copy from the last clk
  // edge until the next clk edge at which axi_clk also rises
  logic axi_phase_seen;
  logic axi_edge_next;

  always_ff @(posedge clk) begin
    axi_phase_seen <= axi_phase;
  end

  assign axi_edge_next = axi_phase_seen == axi_phase;

  // The port sees the synchronized reset at the first axi_clk edge after it rises and stops offering
  // READY there. The core takes the reset at that same edge: the next clk edge if axi_clk rises at it,
  // or the one after. The register logic takes it at the third clk edge after it rises, after the port
  // has closed.
  // All three end at the same edge.
  assign reset = port_reset && (age[0] || axi_edge_next);
  assign register_reset = reset && age[1];

endmodule
