// Simulation model of the 256x128 memory macro
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  reg [127:0] mem [0:255];
  reg [127:0] data;

  // Write the whole word, or read into the output register
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        data <= mem[addr_in];
      end
    end
  end

  assign rd_out = data;

endmodule
