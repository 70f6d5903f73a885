// Replica filter
module pcc_filter
  import pcc_pkg::*;
#(
  parameter int NUM_TAPS = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     x_valid,
  input  logic                     x_epoch,
  input  logic [11:0]              x_i,
  input  logic [11:0]              x_q,
  input  logic                     r_valid,
  input  logic [9:0]               r_i,
  input  logic [9:0]               r_q,

  input  logic                     load_next,
  input  logic [NUM_TAPS*32-1:0]   next_taps,
  input  logic signed [4:0]        next_shift,
  input  logic                     dwell_start,
  input  logic                     dwell_restore,
  input  logic                     freeze,

  input  logic                     adapt_enable,
  input  logic [3:0]               acq_shift,
  input  logic [3:0]               track_shift,
  input  logic [15:0]              acq_length,

  output logic                     e_valid,
  output logic [11:0]              e_i,
  output logic [11:0]              e_q,
  output logic [9:0]               comp_i,
  output logic [9:0]               comp_q,

  output logic                     adapting,
  output logic                     frozen_ready,
  output logic [NUM_TAPS*32-1:0]   frozen_taps,
  output logic [3:0]               main_index,
  output logic [15:0]              main_i,
  output logic [15:0]              main_q
);

  localparam int LATENCY = FILTER_LATENCY;

  // Error latency from the tap line to the registered error sign
  localparam int ERROR_LATENCY = 4;

  localparam int GROUPS      = (NUM_TAPS + 1) / 2;
  localparam int LINE_LENGTH = NUM_TAPS + ERROR_LATENCY;
  localparam int HALF_WIDTH  = 24;
  localparam int PAIR_WIDTH  = 30;
  localparam int SUM_WIDTH   = 29 + $clog2(NUM_TAPS);
  localparam int DIFF_WIDTH  = SUM_WIDTH + 1;
  localparam int STEP_WIDTH  = 22;
  localparam int WIDE        = 36;
  localparam int MAX_ROWS    = 12;
  localparam int LEVELS      = $clog2(NUM_TAPS);
  localparam int PADDED      = 1 << LEVELS;

  // Prefix adder
  function automatic logic [WIDE-1:0] add_fast(input logic [WIDE-1:0] a, input logic [WIDE-1:0] b,
                                                input logic carry_in);
    logic [WIDE-1:0] generate_bits;
    logic [WIDE-1:0] propagate_bits;
    logic [WIDE-1:0] group_generate;
    logic [WIDE-1:0] group_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    group_propagate = propagate_bits;
    for (int span = 1; span < WIDE; span = span * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & ((group_propagate << span) | ((WIDE'(1) << span) - WIDE'(1)));
    end
    return propagate_bits ^ {group_generate[WIDE-2:0], carry_in};
  endfunction

  // Carry-save reduction and final add
  function automatic logic [WIDE-1:0] sum_rows(input logic [WIDE-1:0] rows [MAX_ROWS], input int count,
                                                input logic carry_in);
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
    return add_fast(work[0], work[1], carry_in);
  endfunction

  // Radix-4 Booth partial product of one half of the reference operand.
  // The negate bit of the last digit has no free slot in the rows, so it is
  // returned as pending and added with the partial sums. Rows carry no sign
  // extension. Each top bit is inverted, and the constant that this leaves sits
  // above the first row, which is two bits wider.
  function automatic logic [WIDE-1:0] booth_half(input logic signed [16:0] multiplicand, input logic [8:0] bits,
                                                  input int digits, input logic negate, output logic pending);
    logic [WIDE-1:0] rows [MAX_ROWS];
    logic [2:0] triple;
    logic one;
    logic two;
    logic minus;
    logic signed [17:0] selected;
    logic [WIDE-1:0] row;
    logic [WIDE-1:0] constant;
    for (int j = 0; j < MAX_ROWS; j++) begin
      rows[j] = '0;
    end
    pending = 1'b0;
    constant = '0;
    for (int j = 0; j < 4; j++) begin
      if (j < digits) begin
        triple = bits[2*j +: 3];
        one = triple[1] ^ triple[0];
        two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
        minus = triple[2] ^ negate;
        selected = two ? (18'(multiplicand) <<< 1) : (one ? 18'(multiplicand) : 18'sd0);
        row = WIDE'(signed'(selected ^ {18{minus}}));
        if (j == 0) begin
          row = (row & WIDE'(20'hfffff)) ^ WIDE'(20'h80000);
          constant = constant - (WIDE'(1) << 19);
        end else begin
          row = (row & WIDE'(18'h3ffff)) ^ WIDE'(18'h20000);
          constant = constant - (WIDE'(1) << (17 + 2 * j));
        end
        rows[j] = rows[j] | (row << (2 * j));
        if (j + 1 < digits) begin
          rows[j+1][2*j] = minus;
        end else begin
          pending = minus;
        end
      end
    end
    rows[0] = rows[0] | constant;
    return sum_rows(rows, digits, 1'b0);
  endfunction

  // Offset a half product to unsigned by inverting its sign bit
  function automatic logic [WIDE-1:0] unsigned_half(input logic [HALF_WIDTH-1:0] half);
    return WIDE'({~half[HALF_WIDTH-1], half[HALF_WIDTH-2:0]});
  endfunction

  // Saturate a step-shifted accumulator sum
  function automatic logic [23:0] saturate_tap(input logic [24:0] value);
    if (value[24] != value[23]) begin
      return value[24] ? 24'h800000 : 24'h7fffff;
    end
    return value[23:0];
  endfunction

  // Input registers (edge u)

  logic              in_x_valid;
  logic              in_x_epoch;
  logic signed [11:0] in_x_i;
  logic signed [11:0] in_x_q;
  logic [9:0]        in_r_i;
  logic [9:0]        in_r_q;

  always_ff @(posedge clk) begin
    in_x_i <= x_i;
    in_x_q <= x_q;
    in_r_i <= r_i;
    in_r_q <= r_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_x_valid <= 1'b0;
      in_x_epoch <= 1'b0;
    end else begin
      in_x_valid <= x_valid;
      in_x_epoch <= x_epoch;
    end
  end

  // Dwell state of each slot

  logic        dwell_active;
  logic        dwell_epoch;
  logic [15:0] dwell_count;
  logic        slot_active;
  logic        slot_epoch;
  logic [15:0] slot_count;

  assign slot_active = dwell_start | (dwell_active & ~freeze);
  assign slot_epoch  = dwell_start ? x_epoch : dwell_epoch;
  assign slot_count  = dwell_start ? 16'd0 : dwell_count + 16'(dwell_count != 16'hffff);

  always_ff @(posedge clk) begin
    if (rst) begin
      dwell_active <= 1'b0;
      dwell_epoch  <= 1'b0;
      dwell_count  <= 16'hffff;
    end else begin
      dwell_active <= slot_active;
      dwell_epoch  <= slot_epoch;
      dwell_count  <= slot_count;
    end
  end

  // Slot control pipeline, index = edges after the input edge

  logic [6:0] pipe_allow;
  logic [4:0] pipe_acquire;
  logic [5:0] pipe_restore;
  logic [5:0] pipe_freeze;
  logic [1:0] pipe_epoch;
  logic [5:0] pipe_r_valid;
  logic       line_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_allow   <= '0;
      pipe_acquire <= '0;
      pipe_restore <= '0;
      pipe_freeze  <= '0;
      pipe_epoch   <= '0;
      pipe_r_valid <= '0;
    end else begin
      pipe_allow   <= {pipe_allow[5:2], pipe_allow[1] & line_ok, pipe_allow[0],
                       slot_active & adapt_enable & r_valid};
      pipe_acquire <= {pipe_acquire[3:0], slot_count < acq_length};
      pipe_restore <= {pipe_restore[4:0], dwell_start & dwell_restore};
      pipe_freeze  <= {pipe_freeze[4:0], freeze};
      pipe_epoch   <= {pipe_epoch[0], slot_epoch};
      pipe_r_valid <= {pipe_r_valid[4:0], r_valid};
    end
  end

  // Tap line and update line (edge u+1 holds slot u at position 0)

  logic signed [11:0] line_i [LINE_LENGTH];
  logic signed [11:0] line_q [LINE_LENGTH];
  logic signed [12:0] line_sum [LINE_LENGTH];
  logic [NUM_TAPS-1:0] line_valid;
  logic [NUM_TAPS-1:0] line_epoch;

  always_ff @(posedge clk) begin
    line_i[0]   <= in_x_i;
    line_q[0]   <= in_x_q;
    line_sum[0] <= 13'(in_x_i) + 13'(in_x_q);
    for (int p = 1; p < LINE_LENGTH; p++) begin
      line_i[p]   <= line_i[p-1];
      line_q[p]   <= line_q[p-1];
      line_sum[p] <= line_sum[p-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
      line_epoch <= '0;
    end else begin
      line_valid <= {line_valid[NUM_TAPS-2:0], in_x_valid};
      line_epoch <= {line_epoch[NUM_TAPS-2:0], in_x_epoch};
    end
  end

  // Check the line of the slot against the dwell epoch
  assign line_ok = (&line_valid) & (line_epoch == {NUM_TAPS{pipe_epoch[1]}});

  // Tap banks

  logic signed [23:0] live_i [NUM_TAPS];
  logic signed [23:0] live_q [NUM_TAPS];
  logic [23:0]        updated_i [NUM_TAPS];
  logic [23:0]        updated_q [NUM_TAPS];
  logic [31:0]        next_bank [NUM_TAPS];
  logic [31:0]        frozen_bank [NUM_TAPS];
  logic               live_clk;
  logic               next_clk;
  logic               frozen_clk;
  logic               restore_window;

  // Serve the multipliers from the next bank until the restored taps reach the live bank
  assign restore_window = |pipe_restore[5:0];

  pcc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  pcc_clock_gate u_frozen_gate (
    .clk         (clk),
    .enable      (pipe_freeze[5]),
    .test_enable (scan_en),
    .gated_clk   (frozen_clk)
  );

  pcc_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (pipe_allow[6] | pipe_restore[5]),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  // Load the next bank shifted by next_shift places
  always_ff @(posedge next_clk) begin
    for (int k = 0; k < NUM_TAPS; k++) begin
      next_bank[k] <= '0;
      for (int j = 0; j < NUM_TAPS; j++) begin
        if (j - k == int'(next_shift)) begin
          next_bank[k] <= next_taps[32*j +: 32];
        end
      end
    end
  end

  // Copy the live bank with the last update before the freeze
  always_ff @(posedge frozen_clk) begin
    for (int k = 0; k < NUM_TAPS; k++) begin
      frozen_bank[k] <= {updated_q[k][23:8], updated_i[k][23:8]};
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_TAPS; k++) begin
      frozen_taps[32*k +: 32] = frozen_bank[k];
    end
  end

  // Tap register (loop stage 7, edge u+8)

  logic signed [15:0] tap_i [NUM_TAPS];
  logic signed [16:0] tap_sum [NUM_TAPS];
  logic signed [16:0] tap_difference [NUM_TAPS];

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
    logic signed [15:0] source_i;
    logic signed [15:0] source_q;

    assign source_i = restore_window ? next_bank[k][15:0] : live_i[k][23:8];
    assign source_q = restore_window ? next_bank[k][31:16] : live_q[k][23:8];

    always_ff @(posedge clk) begin
      tap_i[k]          <= source_i;
      tap_sum[k]        <= 17'(source_i) + 17'(source_q);
      tap_difference[k] <= 17'(source_q) - 17'(source_i);
    end
  end

  // Half products (loop stage 1, edge u+2)
  //
  // y_i = k1 - k3 and y_q = k1 + k2 with k1 = h_i (x_i + x_q),
  // k2 = x_i (h_q - h_i), k3 = x_q (h_i + h_q). The reference operand of each
  // product is split into a low half (digits 0 to 2) and a high half.

  logic signed [HALF_WIDTH-1:0] half_k1_low [NUM_TAPS];
  logic signed [HALF_WIDTH-1:0] half_k1_high [NUM_TAPS];
  logic signed [HALF_WIDTH-1:0] half_k2_low [NUM_TAPS];
  logic signed [HALF_WIDTH-1:0] half_k2_high [NUM_TAPS];
  logic signed [HALF_WIDTH-1:0] half_k3_low [NUM_TAPS];
  logic signed [HALF_WIDTH-1:0] half_k3_high [NUM_TAPS];
  logic [5:0]                   half_pending [NUM_TAPS];

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_product
    logic [14:0] sum_bits;
    logic [12:0] i_bits;
    logic [12:0] q_bits;

    assign sum_bits = {line_sum[k][12], line_sum[k], 1'b0};
    assign i_bits   = {line_i[k], 1'b0};
    assign q_bits   = {line_q[k], 1'b0};

    always_ff @(posedge clk) begin
      logic [5:0] pending;
      half_k1_low[k]  <= HALF_WIDTH'(booth_half(17'(tap_i[k]), 9'(sum_bits[6:0]), 3, 1'b0, pending[0]));
      half_k1_high[k] <= HALF_WIDTH'(booth_half(17'(tap_i[k]), sum_bits[14:6], 4, 1'b0, pending[1]));
      half_k2_low[k]  <= HALF_WIDTH'(booth_half(tap_difference[k], 9'(i_bits[6:0]), 3, 1'b0, pending[2]));
      half_k2_high[k] <= HALF_WIDTH'(booth_half(tap_difference[k], 9'(i_bits[12:6]), 3, 1'b0, pending[3]));
      half_k3_low[k]  <= HALF_WIDTH'(booth_half(tap_sum[k], 9'(q_bits[6:0]), 3, 1'b1, pending[4]));
      half_k3_high[k] <= HALF_WIDTH'(booth_half(tap_sum[k], 9'(q_bits[12:6]), 3, 1'b1, pending[5]));
      half_pending[k] <= pending;
    end
  end

  // Pair sums (loop stage 2, edge u+3)

  logic signed [PAIR_WIDTH-1:0] pair_i [GROUPS];
  logic signed [PAIR_WIDTH-1:0] pair_q [GROUPS];

  // Place each pending negate bit of weight 2^4 into a free low bit of a shifted row
  for (genvar g = 0; g < GROUPS; g++) begin : g_pair
    always_ff @(posedge clk) begin
      logic [WIDE-1:0] rows_i [MAX_ROWS];
      logic [WIDE-1:0] rows_q [MAX_ROWS];
      logic [1:0]      middle_i;
      logic [1:0]      middle_q;
      logic [1:0]      high;
      logic [WIDE-1:0] constant;
      int              count;
      for (int j = 0; j < MAX_ROWS; j++) begin
        rows_i[j] = '0;
        rows_q[j] = '0;
      end
      middle_i = '0;
      middle_q = '0;
      high     = '0;
      count = 0;
      constant = '0;
      for (int t = 2 * g; t < 2 * g + 2; t++) begin
        if (t < NUM_TAPS) begin
          rows_i[count]   = unsigned_half(half_k1_low[t]);
          rows_i[count+1] = (unsigned_half(half_k1_high[t]) << 6) | (WIDE'(half_pending[t][0]) << 4);
          rows_i[count+2] = unsigned_half(half_k3_low[t]);
          rows_i[count+3] = (unsigned_half(half_k3_high[t]) << 6) | (WIDE'(half_pending[t][4]) << 4);
          rows_q[count]   = unsigned_half(half_k1_low[t]);
          rows_q[count+1] = (unsigned_half(half_k1_high[t]) << 6) | (WIDE'(half_pending[t][0]) << 4);
          rows_q[count+2] = unsigned_half(half_k2_low[t]);
          rows_q[count+3] = (unsigned_half(half_k2_high[t]) << 6) | (WIDE'(half_pending[t][2]) << 4);
          constant = constant - (WIDE'(2) << (HALF_WIDTH - 1)) - (WIDE'(2) << (HALF_WIDTH + 5));
          count = count + 4;
          middle_i = {middle_i[0] & half_pending[t][5], middle_i[0] ^ half_pending[t][5]};
          middle_q = {middle_q[0] & half_pending[t][3], middle_q[0] ^ half_pending[t][3]};
          high     = {high[0] & half_pending[t][1], high[0] ^ half_pending[t][1]};
        end
      end
      rows_i[count] = constant | (WIDE'(high) << 12) | (WIDE'(middle_i) << 10);
      rows_q[count] = constant | (WIDE'(high) << 12) | (WIDE'(middle_q) << 10);
      pair_i[g] <= PAIR_WIDTH'(sum_rows(rows_i, count + 1, 1'b0));
      pair_q[g] <= PAIR_WIDTH'(sum_rows(rows_q, count + 1, 1'b0));
    end
  end

  // Replica sum (loop stage 3, edge u+4)

  logic signed [SUM_WIDTH-1:0] replica_i;
  logic signed [SUM_WIDTH-1:0] replica_q;

  always_ff @(posedge clk) begin
    logic [WIDE-1:0] rows_i [MAX_ROWS];
    logic [WIDE-1:0] rows_q [MAX_ROWS];
    for (int j = 0; j < MAX_ROWS; j++) begin
      rows_i[j] = '0;
      rows_q[j] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      rows_i[g] = WIDE'(pair_i[g]);
      rows_q[g] = WIDE'(pair_q[g]);
    end
    replica_i <= SUM_WIDTH'(sum_rows(rows_i, GROUPS, 1'b0));
    replica_q <= SUM_WIDTH'(sum_rows(rows_q, GROUPS, 1'b0));
  end

  // Composite delay to the subtractor and the output

  logic [9:0] delay_r_i [5];
  logic [9:0] delay_r_q [5];

  always_ff @(posedge clk) begin
    delay_r_i[0] <= in_r_i;
    delay_r_q[0] <= in_r_q;
    for (int d = 1; d < 5; d++) begin
      delay_r_i[d] <= delay_r_i[d-1];
      delay_r_q[d] <= delay_r_q[d-1];
    end
  end

  // Subtract, saturate and take the sign (loop stage 4, edge u+5)

  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic               sign_negative_i [GROUPS];
  logic               sign_negative_q [GROUPS];
  logic               sign_same [GROUPS];

  always_ff @(posedge clk) begin
    logic [DIFF_WIDTH-1:0] difference_i;
    logic [DIFF_WIDTH-1:0] difference_q;
    difference_i = DIFF_WIDTH'(add_fast((WIDE'(signed'(delay_r_i[3])) << 15) | WIDE'(4096),
                                        ~WIDE'(replica_i), 1'b1));
    difference_q = DIFF_WIDTH'(add_fast((WIDE'(signed'(delay_r_q[3])) << 15) | WIDE'(4096),
                                        ~WIDE'(replica_q), 1'b1));
    if (difference_i[DIFF_WIDTH-1:24] != {(DIFF_WIDTH - 24){difference_i[24]}}) begin
      error_i <= difference_i[DIFF_WIDTH-1] ? 12'sh800 : 12'sh7ff;
    end else begin
      error_i <= difference_i[24:13];
    end
    if (difference_q[DIFF_WIDTH-1:24] != {(DIFF_WIDTH - 24){difference_q[24]}}) begin
      error_q <= difference_q[DIFF_WIDTH-1] ? 12'sh800 : 12'sh7ff;
    end else begin
      error_q <= difference_q[24:13];
    end
    for (int g = 0; g < GROUPS; g++) begin
      sign_negative_i[g] <= difference_i[DIFF_WIDTH-1];
      sign_negative_q[g] <= difference_q[DIFF_WIDTH-1];
      sign_same[g]       <= difference_i[DIFF_WIDTH-1] == difference_q[DIFF_WIDTH-1];
    end
  end

  // Signed steps (loop stage 5, edge u+6)
  //
  // With same = (g_i == g_q), u_i = g_i (same ? s : d) and u_q = g_q (same ? d : s),
  // where s = x_i + x_q and d = x_i - x_q come from the update line.

  logic [3:0]                   step_shift [GROUPS];
  logic signed [STEP_WIDTH-1:0] step_i [NUM_TAPS];
  logic signed [STEP_WIDTH-1:0] step_q [NUM_TAPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      step_shift[g] <= pipe_acquire[4] ? acq_shift : track_shift;
    end
  end

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_step
    localparam int g = k / 2;
    logic signed [12:0] sum_value;
    logic signed [12:0] difference_value;
    logic signed [13:0] signed_i;
    logic signed [13:0] signed_q;
    logic signed [21:0] scaled_i;
    logic signed [21:0] scaled_q;

    assign sum_value        = line_sum[k+ERROR_LATENCY];
    assign difference_value = line_i[k+ERROR_LATENCY] - line_q[k+ERROR_LATENCY];

    always_comb begin
      signed_i = sign_same[g] ? 14'(sum_value) : 14'(difference_value);
      signed_q = sign_same[g] ? 14'(difference_value) : 14'(sum_value);
      if (sign_negative_i[g]) begin
        signed_i = -signed_i;
      end
      if (sign_negative_q[g]) begin
        signed_q = -signed_q;
      end
      scaled_i = 22'(signed_i) <<< 8;
      scaled_q = 22'(signed_q) <<< 8;
    end

    always_ff @(posedge clk) begin
      step_i[k] <= scaled_i >>> step_shift[g];
      step_q[k] <= scaled_q >>> step_shift[g];
    end
  end

  // Tap update (loop stage 6, edge u+7)
  //
  // A restored bank is written one edge before the first update of its dwell
  // lands, in place of the last update of the previous slot. That update still
  // reaches the frozen bank, which copies the updated value on the same edge.

  logic group_allow [GROUPS];
  logic group_restore [GROUPS];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_allow[g]   <= pipe_allow[5];
      group_restore[g] <= pipe_restore[4];
    end
  end

  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_update
    localparam int g = k / 2;
    logic [24:0] total_i;
    logic [24:0] total_q;

    // Add the step
    assign total_i      = 25'(live_i[k]) + 25'(step_i[k]);
    assign total_q      = 25'(live_q[k]) + 25'(step_q[k]);
    assign updated_i[k] = group_allow[g] ? saturate_tap(total_i) : live_i[k];
    assign updated_q[k] = group_allow[g] ? saturate_tap(total_q) : live_q[k];

    always_ff @(posedge live_clk) begin
      live_i[k] <= group_restore[g] ? {next_bank[k][15:0], 8'b0} : updated_i[k];
      live_q[k] <= group_restore[g] ? {next_bank[k][31:16], 8'b0} : updated_q[k];
    end
  end

  // Outputs (edge u+6)

  always_ff @(posedge clk) begin
    e_i    <= error_i;
    e_q    <= error_q;
    comp_i <= delay_r_i[4];
    comp_q <= delay_r_q[4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid  <= 1'b0;
      adapting <= 1'b0;
    end else begin
      e_valid  <= pipe_r_valid[5];
      adapting <= pipe_allow[6];
    end
  end

  // Main tap search over the live bank

  logic [16:0]       search_magnitude [LEVELS+1][PADDED];
  logic [3:0]        search_index [LEVELS+1][PADDED];
  logic [LEVELS+1:0] search_freeze;

  // Take |h_i| + |h_q| of every tap, from the frozen bank just after it is written
  always_ff @(posedge clk) begin
    for (int k = 0; k < PADDED; k++) begin
      if (k < NUM_TAPS) begin
        logic [15:0] source_i;
        logic [15:0] source_q;
        logic [15:0] magnitude_i;
        logic [15:0] magnitude_q;
        source_i = search_freeze[0] ? frozen_bank[k][15:0] : live_i[k][23:8];
        source_q = search_freeze[0] ? frozen_bank[k][31:16] : live_q[k][23:8];
        magnitude_i = source_i[15] ? -source_i : source_i;
        magnitude_q = source_q[15] ? -source_q : source_q;
        search_magnitude[0][k] <= 17'(magnitude_i) + 17'(magnitude_q);
      end else begin
        search_magnitude[0][k] <= '0;
      end
      search_index[0][k] <= 4'(k);
    end
  end

  // Keep the lower index unless the upper one is strictly larger
  always_ff @(posedge clk) begin
    for (int level = 1; level <= LEVELS; level++) begin
      for (int k = 0; k < (PADDED >> level); k++) begin
        if (search_magnitude[level-1][2*k+1] > search_magnitude[level-1][2*k]) begin
          search_magnitude[level][k] <= search_magnitude[level-1][2*k+1];
          search_index[level][k]     <= search_index[level-1][2*k+1];
        end else begin
          search_magnitude[level][k] <= search_magnitude[level-1][2*k];
          search_index[level][k]     <= search_index[level-1][2*k];
        end
      end
    end
  end

  assign main_index = search_index[LEVELS][0];

  always_ff @(posedge clk) begin
    main_i <= live_i[main_index[LEVELS-1:0]][23:8];
    main_q <= live_q[main_index[LEVELS-1:0]][23:8];
  end

  // Pulse frozen_ready when main_index belongs to the frozen snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      search_freeze <= '0;
    end else begin
      search_freeze <= {search_freeze[LEVELS:0], pipe_freeze[5]};
    end
  end

  assign frozen_ready = search_freeze[LEVELS+1];

endmodule
