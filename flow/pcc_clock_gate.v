// Clock gate on the kit cell
module pcc_clock_gate #(
  parameter int DRIVE = 1
) (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  // Pick the cell by drive
  case (DRIVE)
    8: begin : kit_cell
      ICGx8DC_ASAP7_75t_L u_cell (
        .CLK(clk),
        .ENA(enable),
        .SE(test_enable),
        .GCLK(gated_clk)
      );
    end
    6: begin : kit_cell
      ICGx6p67DC_ASAP7_75t_L u_cell (
        .CLK(clk),
        .ENA(enable),
        .SE(test_enable),
        .GCLK(gated_clk)
      );
    end
    1: begin : kit_cell
      ICGx1_ASAP7_75t_L u_cell (
        .CLK(clk),
        .ENA(enable),
        .SE(test_enable),
        .GCLK(gated_clk)
      );
    end
    default: begin : kit_cell
      $error("pcc_clock_gate: DRIVE must be 1, 6 or 8");
    end
  endcase

endmodule
