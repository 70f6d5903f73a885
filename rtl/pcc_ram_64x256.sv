// Context state memory
module pcc_ram_64x256 (
  input  logic         clk,

  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_data;

  fakeram7_64x256 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Register the macro output
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
