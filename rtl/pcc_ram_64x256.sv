// Context state memory
module pcc_ram_64x256 (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic         macro_clk;
  logic [255:0] macro_data;
  logic         read_done;
  logic         capture_clk;

  // Gate the macro clock by the chip enable
  pcc_clock_gate #(
    .DRIVE (8)
  ) u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Register the macro output after a read
  // The macro output changes only at a read and holds until the next one, so loading it in the
  // cycle after each read gives the same register value as loading it on every edge.
  always_ff @(posedge clk) begin
    read_done <= enable && !write;
  end

  pcc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
