// Two-clock 128x64 register file
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // Write masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, inverting a word that is written on the same edge
  // The macro defines no read-during-write result, so the inverse of the old word stands
  // in for it and a missing forward in the logic around the macro shows as wrong data.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= ~mem[raddr_in];
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
