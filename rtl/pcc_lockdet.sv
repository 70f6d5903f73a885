// Lock detector
module pcc_lockdet
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        restart,
  input  logic        e_valid,
  input  logic [11:0] e_i,
  input  logic [11:0] e_q,
  input  logic [9:0]  comp_i,
  input  logic [9:0]  comp_q,

  input  logic [3:0]  avg_shift,
  input  logic [7:0]  on_fraction,
  input  logic [7:0]  off_fraction,

  output logic        lock
);

  localparam int LATENCY  = LOCKDET_LATENCY;
  localparam int WIDE     = 36;
  localparam int MAX_ROWS = 14;
  localparam int POWER    = 24;

  // Prefix adder
  function automatic logic [WIDE-1:0] add_fast(input logic [WIDE-1:0] a, input logic [WIDE-1:0] b,
                                                input logic carry_in);
    logic [WIDE-1:0] group_generate;
    logic [WIDE-1:0] group_propagate;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | ((a[0] ^ b[0]) & carry_in);
    group_propagate = a ^ b;
    for (int span = 1; span < WIDE; span = span * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & ((group_propagate << span) | ((WIDE'(1) << span) - WIDE'(1)));
    end
    return a ^ b ^ {group_generate[WIDE-2:0], carry_in};
  endfunction

  // Carry-save reduction to two rows
  function automatic void reduce_rows(input logic [WIDE-1:0] rows [MAX_ROWS], input int count,
                                      output logic [WIDE-1:0] sum_row, output logic [WIDE-1:0] carry_row);
    logic [WIDE-1:0] work [MAX_ROWS];
    logic [WIDE-1:0] reduced [MAX_ROWS];
    int remaining;
    int produced;
    int consumed;
    work = rows;
    remaining = count;
    for (int level = 0; level < 6; level++) begin
      if (remaining > 2) begin
        produced = 0;
        consumed = 0;
        for (int i = 0; i < MAX_ROWS; i++) begin
          reduced[i] = '0;
        end
        for (int group = 0; group < MAX_ROWS / 3; group++) begin
          if (3 * group + 2 < remaining) begin
            reduced[2*group] = work[3*group] ^ work[3*group+1] ^ work[3*group+2];
            reduced[2*group+1] = ((work[3*group] & work[3*group+1]) | (work[3*group] & work[3*group+2])
                                  | (work[3*group+1] & work[3*group+2])) << 1;
            produced = 2 * group + 2;
            consumed = 3 * group + 3;
          end
        end
        for (int i = 0; i < MAX_ROWS; i++) begin
          if (i >= consumed && i < remaining) begin
            reduced[produced+i-consumed] = work[i];
          end
        end
        remaining = produced + remaining - consumed;
        work = reduced;
      end
    end
    sum_row = work[0];
    carry_row = work[1];
  endfunction

  // Add the radix-4 Booth rows of multiplicand times the digits of bits from row first on.
  // Each row keeps only width bits with its sign bit inverted, and the constant that
  // this leaves goes into the last row with the final negate bit.
  function automatic void booth_rows(input logic signed [25:0] multiplicand, input int width,
                                     input logic [12:0] bits, input int digits, input int first,
                                     input logic [WIDE-1:0] rows_in [MAX_ROWS],
                                     output logic [WIDE-1:0] rows [MAX_ROWS]);
    logic [2:0] triple;
    logic one;
    logic two;
    logic minus;
    logic [26:0] selected;
    logic [WIDE-1:0] row;
    logic [WIDE-1:0] negates;
    logic [WIDE-1:0] constant;
    rows = rows_in;
    negates = '0;
    constant = '0;
    for (int j = 0; j < 6; j++) begin
      if (j < digits) begin
        triple = bits[2*j +: 3];
        one = triple[1] ^ triple[0];
        two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
        minus = triple[2];
        selected = two ? (27'(multiplicand) << 1) : (one ? 27'(multiplicand) : 27'd0);
        row = (WIDE'(selected ^ {27{minus}}) & ((WIDE'(1) << width) - WIDE'(1))) ^ (WIDE'(1) << (width - 1));
        rows[first+j] = row << (2 * j);
        negates[2*j] = minus;
        constant = constant - (WIDE'(1) << (width - 1 + 2 * j));
      end
    end
    for (int j = 1; j < 6; j++) begin
      if (j < digits) begin
        rows[first+j][2*j-2] = negates[2*j-2];
      end
    end
    rows[first+digits] = constant | (WIDE'(negates[2*digits-2]) << (2 * digits - 2));
  endfunction

  // Input registers (edge u)

  logic signed [11:0] residual_i;
  logic signed [11:0] residual_q;
  logic signed [9:0]  composite_i;
  logic signed [9:0]  composite_q;
  logic [3:0]         shift;
  logic [15:0]        shift_select;
  logic [14:0]        shift_mask;
  logic [7:0]         fraction_on;
  logic [7:0]         fraction_off;
  logic [2:0]         pipe_valid;
  logic [3:0]         pipe_restart;

  always_ff @(posedge clk) begin
    residual_i   <= e_i;
    residual_q   <= e_q;
    composite_i  <= comp_i;
    composite_q  <= comp_q;
    shift        <= avg_shift;
    shift_select <= 16'd1 << avg_shift;
    shift_mask   <= 15'((16'd1 << avg_shift) - 16'd1);
    fraction_on  <= on_fraction;
    fraction_off <= off_fraction;
  end

  // Hold a restart through reset, so that the averages start from zero after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid   <= '0;
      pipe_restart <= '1;
    end else begin
      pipe_valid   <= {pipe_valid[1:0], e_valid};
      pipe_restart <= {pipe_restart[2:0], restart};
    end
  end

  // Squares in carry-save form (edge u+1)

  logic [POWER:0] residual_sum;
  logic [POWER:0] residual_carry;
  logic [POWER:0] composite_sum;
  logic [POWER:0] composite_carry;

  always_ff @(posedge clk) begin
    logic [WIDE-1:0] empty [MAX_ROWS];
    logic [WIDE-1:0] half [MAX_ROWS];
    logic [WIDE-1:0] rows [MAX_ROWS];
    logic [WIDE-1:0] sum_row;
    logic [WIDE-1:0] carry_row;
    for (int j = 0; j < MAX_ROWS; j++) begin
      empty[j] = '0;
    end
    booth_rows(26'(residual_i), 13, {residual_i, 1'b0}, 6, 0, empty, half);
    booth_rows(26'(residual_q), 13, {residual_q, 1'b0}, 6, 7, half, rows);
    reduce_rows(rows, 14, sum_row, carry_row);
    residual_sum   <= (POWER + 1)'(sum_row);
    residual_carry <= (POWER + 1)'(carry_row);
  end

  always_ff @(posedge clk) begin
    logic [WIDE-1:0] empty [MAX_ROWS];
    logic [WIDE-1:0] half [MAX_ROWS];
    logic [WIDE-1:0] rows [MAX_ROWS];
    logic [WIDE-1:0] sum_row;
    logic [WIDE-1:0] carry_row;
    for (int j = 0; j < MAX_ROWS; j++) begin
      empty[j] = '0;
    end
    booth_rows(26'(composite_i), 11, 13'({composite_i, 1'b0}), 5, 0, empty, half);
    booth_rows(26'(composite_q), 11, 13'({composite_q, 1'b0}), 5, 6, half, rows);
    reduce_rows(rows, 12, sum_row, carry_row);
    composite_sum   <= (POWER + 1)'(sum_row);
    composite_carry <= (POWER + 1)'(carry_row);
  end

  // Powers split at the average shift (edge u+2)
  //
  // With p = P_hi 2^s + P_lo and avg = A_hi 2^s + A_lo, the average update
  // avg + ((p - avg) >>> s) equals avg - A_hi + P_hi - (P_lo < A_lo), which
  // keeps the loop to one shift and one add.

  logic [POWER-1:0] residual_high;
  logic [POWER-1:0] composite_high;
  logic [14:0]      residual_low;
  logic [14:0]      composite_low;

  always_ff @(posedge clk) begin
    logic [POWER-1:0] residual_power;
    logic [POWER-1:0] composite_power;
    residual_power  = POWER'(add_fast(WIDE'(residual_sum), WIDE'(residual_carry), 1'b0));
    composite_power = POWER'(add_fast(WIDE'(composite_sum), WIDE'(composite_carry), 1'b0)) << 4;
    residual_high  <= residual_power >> shift;
    composite_high <= composite_power >> shift;
    residual_low   <= 15'(residual_power) & shift_mask;
    composite_low  <= 15'(composite_power) & shift_mask;
  end

  // Leaky averages (edge u+3)

  logic [POWER-1:0] average_residual;
  logic [POWER-1:0] average_composite;
  logic [15:0]      settle_count;

  // Step one average, selecting the sum by the borrow of the low parts
  function automatic logic [POWER-1:0] average_step(input logic [POWER-1:0] average, input logic [POWER-1:0] high,
                                                    input logic [14:0] low);
    logic [POWER-1:0] average_high;
    logic            borrow;
    logic [WIDE-1:0] rows [MAX_ROWS];
    logic [WIDE-1:0] sum_row;
    logic [WIDE-1:0] carry_row;
    average_high = '0;
    for (int amount = 0; amount < 16; amount++) begin
      average_high = average_high | ((average >> amount) & {POWER{shift_select[amount]}});
    end
    borrow = low < (15'(average) & shift_mask);
    for (int j = 0; j < MAX_ROWS; j++) begin
      rows[j] = '0;
    end
    rows[0] = WIDE'(average);
    rows[1] = ~WIDE'(average_high);
    rows[2] = WIDE'(high);
    reduce_rows(rows, 3, sum_row, carry_row);
    return borrow ? POWER'(add_fast(sum_row, carry_row, 1'b0)) : POWER'(add_fast(sum_row, carry_row, 1'b1));
  endfunction

  // Start from zero at a restart, where the first step gives P_hi alone.
  // A slot without a valid residual leaves the averages as they are.
  always_ff @(posedge clk) begin
    case ({pipe_restart[2], pipe_valid[2]})
      2'b11: begin
        average_residual  <= residual_high;
        average_composite <= composite_high;
      end
      2'b10: begin
        average_residual  <= '0;
        average_composite <= '0;
      end
      2'b01: begin
        average_residual  <= average_step(average_residual, residual_high, residual_low);
        average_composite <= average_step(average_composite, composite_high, composite_low);
      end
      default: begin
      end
    endcase
  end

  // Count slots since the restart until 2^avg_shift. A reset leaves the tap banks as they were,
  // so the count, and with it lock, stays at zero from a reset until the first restart after
  // it reaches the count.
  logic [1:0] restart_seen;
  logic       restarted;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_seen <= '0;
      restarted    <= 1'b0;
    end else begin
      restart_seen <= {restart_seen[0], restart};
      if (restart_seen[1]) begin
        restarted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !restarted || pipe_restart[2]) begin
      settle_count <= '0;
    end else if (!settle_count[15]) begin
      settle_count <= settle_count + 16'd1;
    end
  end

  // Thresholds with hysteresis (edge u+4)

  // Return fraction * composite - 256 * residual - 1 + carry_in
  function automatic logic [WIDE-1:0] weigh(input logic [7:0] fraction, input logic [POWER-1:0] composite,
                                           input logic [POWER-1:0] residual, input logic carry_in);
    logic [WIDE-1:0] empty [MAX_ROWS];
    logic [WIDE-1:0] rows [MAX_ROWS];
    logic [WIDE-1:0] sum_row;
    logic [WIDE-1:0] carry_row;
    for (int j = 0; j < MAX_ROWS; j++) begin
      empty[j] = '0;
    end
    empty[6] = ~(WIDE'(residual) << 8);
    booth_rows(26'(composite), 26, {4'b0, fraction, 1'b0}, 5, 0, empty, rows);
    reduce_rows(rows, 7, sum_row, carry_row);
    return add_fast(sum_row, carry_row, carry_in);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      lock <= 1'b0;
    end else begin
      logic rise;
      logic fall;
      rise = !weigh(fraction_on, average_composite, average_residual, 1'b0)[WIDE-1];
      fall = weigh(fraction_off, average_composite, average_residual, 1'b1)[WIDE-1];
      if (pipe_restart[3]) begin
        lock <= 1'b0;
      end else if (lock) begin
        lock <= !fall;
      end else begin
        lock <= rise && (settle_count & {1'b0, shift_mask}) != settle_count;
      end
    end
  end

endmodule
