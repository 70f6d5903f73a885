// Reference ring register file
module pcc_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Gate each macro clock by its port enable
  pcc_clock_gate #(
    .DRIVE (8)
  ) u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  pcc_clock_gate #(
    .DRIVE (8)
  ) u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Write whole words
  fakeregfile_128x64 macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
