// Motion predictor
module pcc_predictor
  import pcc_pkg::*;
#(
  parameter int NUM_TAPS = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     predict_enable,

  // evaluation at prefetch
  input  logic                     eval_request,
  input  logic [5:0]               eval_context,
  input  logic [63:0]              eval_time,
  input  logic [255:0]             eval_record,
  output logic                     eval_done,
  output logic [12:0]              eval_delay,
  output logic signed [4:0]        eval_shift,
  output logic [15:0]              eval_phase,
  output logic [31:0]              eval_doppler,

  // echo measure of the frozen taps
  input  logic                     echo_done,
  input  logic [15:0]              echo_angle,
  input  logic signed [11:0]       echo_offset,

  // fit after freeze
  input  logic                     fit_request,
  input  logic [5:0]               fit_context,
  input  logic [63:0]              fit_time,
  input  logic [12:0]              fit_delay,
  input  logic [15:0]              fit_phase,
  input  logic [31:0]              fit_doppler,
  input  logic                     fit_lock,
  input  logic [191:0]             fit_state_old,
  output logic                     fit_done,
  output logic [191:0]             fit_state_new,
  output logic                     fit_busy
);

  localparam int CENTRE = NUM_TAPS / 2;

  // Added to the predicted delay before it is rounded down, so that the taps centre on the echo
  localparam int WINDOW_HALVES = 2 * CENTRE - NUM_TAPS + 2;
  localparam logic [47:0] WINDOW_OFFSET = 48'(WINDOW_HALVES) << 15;

  // Booth rows carry an inverted sign bit, so this constant restores the sign weights
  localparam logic [63:0] BOOTH_BIAS = 64'hAAAA_AAAB_0000_0000;

  // Writeback actions
  localparam logic [4:0] OP_NONE     = 5'd0;
  localparam logic [4:0] OP_ADD      = 5'd1;
  localparam logic [4:0] OP_SUB      = 5'd2;
  localparam logic [4:0] OP_SQUARE   = 5'd3;
  localparam logic [4:0] OP_ALPHA1   = 5'd4;
  localparam logic [4:0] OP_MEANY    = 5'd5;
  localparam logic [4:0] OP_MEANZ    = 5'd6;
  localparam logic [4:0] OP_BETA1    = 5'd7;
  localparam logic [4:0] OP_P2       = 5'd8;
  localparam logic [4:0] OP_Y2       = 5'd9;
  localparam logic [4:0] OP_Z2       = 5'd10;
  localparam logic [4:0] OP_V        = 5'd11;
  localparam logic [4:0] OP_EV_G     = 5'd12;
  localparam logic [4:0] OP_EV_H     = 5'd13;
  localparam logic [4:0] OP_LINEAR   = 5'd14;
  localparam logic [4:0] OP_EV_DELAY = 5'd15;
  localparam logic [4:0] OP_EV_TURN  = 5'd16;
  localparam logic [4:0] OP_UW_H     = 5'd17;
  localparam logic [4:0] OP_UW_TURN  = 5'd18;

  // Multiplier operand A sources
  localparam logic [4:0] A_SUMX    = 5'd0;
  localparam logic [4:0] A_SUMY    = 5'd1;
  localparam logic [4:0] A_SUMZ    = 5'd2;
  localparam logic [4:0] A_P1      = 5'd3;
  localparam logic [4:0] A_Y       = 5'd4;
  localparam logic [4:0] A_Z       = 5'd5;
  localparam logic [4:0] A_P1SQ    = 5'd6;
  localparam logic [4:0] A_Q1      = 5'd7;
  localparam logic [4:0] A_U       = 5'd8;
  localparam logic [4:0] A_C1Y_HI  = 5'd9;
  localparam logic [4:0] A_C1Z_HI  = 5'd10;
  localparam logic [4:0] A_P2      = 5'd11;
  localparam logic [4:0] A_Y2      = 5'd12;
  localparam logic [4:0] A_Z2      = 5'd13;
  localparam logic [4:0] A_ALPHA1  = 5'd14;
  localparam logic [4:0] A_C1Y_LO  = 5'd15;
  localparam logic [4:0] A_C1Z_LO  = 5'd16;
  localparam logic [4:0] A_C2Y_HI  = 5'd17;
  localparam logic [4:0] A_C2Y_LO  = 5'd18;
  localparam logic [4:0] A_C2Z_HI  = 5'd19;
  localparam logic [4:0] A_C2Z_LO  = 5'd20;
  localparam logic [4:0] A_EV_A2   = 5'd21;
  localparam logic [4:0] A_EV_B2   = 5'd22;
  localparam logic [4:0] A_EV_F    = 5'd23;
  localparam logic [4:0] A_EV_G    = 5'd24;
  localparam logic [4:0] A_EV_H    = 5'd25;
  localparam logic [4:0] A_UW_B2   = 5'd26;
  localparam logic [4:0] A_UW_H    = 5'd27;
  localparam logic [4:0] A_C1Y_MID = 5'd28;
  localparam logic [4:0] A_C1Z_MID = 5'd29;
  localparam logic [4:0] A_PRIOR   = 5'd30;

  // Multiplier operand B sources
  localparam logic [3:0] B_RECIP    = 4'd0;
  localparam logic [3:0] B_P1       = 4'd1;
  localparam logic [3:0] B_P2       = 4'd2;
  localparam logic [3:0] B_ALPHA1   = 4'd3;
  localparam logic [3:0] B_ALPHA2   = 4'd4;
  localparam logic [3:0] B_V        = 4'd5;
  localparam logic [3:0] B_S        = 4'd6;
  localparam logic [3:0] B_2E16     = 4'd7;
  localparam logic [3:0] B_2E20     = 4'd8;
  localparam logic [3:0] B_2E24     = 4'd9;
  localparam logic [3:0] B_DELTA    = 4'd10;
  localparam logic [3:0] B_UW_DELTA = 4'd11;
  localparam logic [3:0] B_PRIOR    = 4'd12;

  // Fit sequence
  typedef enum logic [4:0] {
    FIT_IDLE,
    FIT_NEWEST_READ,
    FIT_NEWEST_WAIT,
    FIT_NEWEST_TAKE,
    FIT_UNWRAP_GAP,
    FIT_UNWRAP_WAIT,
    FIT_UNWRAP_CHECK,
    FIT_UNWRAP,
    FIT_MEASURE,
    FIT_TOTAL,
    FIT_WRITE,
    FIT_GAP,
    FIT_GAP_WAIT,
    FIT_CHECK,
    FIT_ROW_READ,
    FIT_ROW_WAIT,
    FIT_RECORD,
    FIT_SCALE,
    FIT_MEANS,
    FIT_MEANS_WAIT,
    FIT_CENTRE,
    FIT_BASE,
    FIT_LINEAR_WAIT,
    FIT_DIVIDE,
    FIT_DIVIDE_WAIT,
    FIT_QUADRATIC_WAIT,
    FIT_CONVERT,
    FIT_CONVERT_WAIT,
    FIT_ROUND,
    FIT_FINISH
  } fit_state_t;

  localparam logic [1:0] PASS_AGE     = 2'd0;
  localparam logic [1:0] PASS_TIME    = 2'd1;
  localparam logic [1:0] PASS_LINEAR  = 2'd2;
  localparam logic [1:0] PASS_SQUARE  = 2'd3;

  // Prior weights: slope and curvature are held by 2^35 square slots and 2^75 slots to the fourth,
  // which turn into 2^(97 - 2E) and 2^(135 - 4E) at the scale of the sums of squares. The phase slope
  // prior, the Doppler f, enters its sum as f times 2^(46 - E).
  localparam int SLOPE_WEIGHT_LOG2 = 97;
  localparam int CURVE_WEIGHT_LOG2 = 135;
  localparam int PRIOR_SHIFT_LOG2  = 46;
  localparam logic [5:0] SQUARE_SCALE_MIN = 6'd18;

  // Kogge-Stone adder, used for every wide sum because the default adder mapping ripples
  function automatic logic [71:0] fast_add(input logic [71:0] a, input logic [71:0] b, input logic carry_in);
    logic [71:0] propagate_bits;
    logic [71:0] g;
    logic [71:0] p;
    logic [71:0] g_next;
    logic [71:0] p_next;
    propagate_bits = a ^ b;
    g = a & b;
    p = propagate_bits;
    g[0] = g[0] | (p[0] & carry_in);
    for (int d = 1; d < 72; d = d * 2) begin
      g_next = g | (p & (g << d));
      p_next = p & (p << d);
      g = g_next;
      p = p_next;
    end
    return propagate_bits ^ {g[70:0], carry_in};
  endfunction

  // Test a - b == k without a carry chain. Each bit of a + ~b + k must equal the carry that a result of
  // k brings into that bit, so that only bit-wise terms and one wide AND remain.
  function automatic logic difference_equals(input logic [33:0] a, input logic [33:0] b, input logic [33:0] k);
    logic [33:0] inverted;
    logic [33:0] sum_bits;
    logic [33:0] carries;
    inverted = ~b;
    sum_bits = a ^ inverted ^ k;
    carries = {33'((a & inverted) | ((a ^ inverted) & ~k)), 1'b1};
    return sum_bits == carries;
  endfunction

  function automatic logic signed [31:0] saturate32(input logic [71:0] value);
    if (value[71:31] == '0 || value[71:31] == '1) begin
      return value[31:0];
    end
    return value[71] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
  endfunction

  function automatic logic [27:0] saturate_field(input logic [71:0] value, input int width);
    logic [71:0] upper;
    logic [27:0] high;
    upper = 72'($signed(value) >>> (width - 1));
    high = 28'((28'd1 << (width - 1)) - 28'd1);
    if (upper == '0 || upper == '1) begin
      return value[27:0];
    end
    return value[71] ? ~high : high;
  endfunction

  // Reciprocal of the record count, 2^31 / n rounded
  function automatic logic [31:0] reciprocal(input logic [4:0] count);
    case (count)
      5'd1:  return 32'h7FFF_FFFF;
      5'd2:  return 32'h4000_0000;
      5'd3:  return 32'h2AAA_AAAB;
      5'd4:  return 32'h2000_0000;
      5'd5:  return 32'h1999_999A;
      5'd6:  return 32'h1555_5555;
      5'd7:  return 32'h1249_2492;
      5'd8:  return 32'h1000_0000;
      5'd9:  return 32'h0E38_E38E;
      5'd10: return 32'h0CCC_CCCD;
      5'd11: return 32'h0BA2_E8BA;
      5'd12: return 32'h0AAA_AAAB;
      5'd13: return 32'h09D8_9D8A;
      5'd14: return 32'h0924_9249;
      5'd15: return 32'h0888_8889;
      5'd16: return 32'h0800_0000;
      default: return 32'h7FFF_FFFF;
    endcase
  endfunction

  // History memories
  logic [3:0]   memory_enable;
  logic [3:0]   memory_write;
  logic [7:0]   memory_address [4];
  logic [127:0] memory_write_data;
  logic [127:0] memory_read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    pcc_ram_256x128 u_history (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (memory_enable[bank]),
      .write      (memory_write[bank]),
      .address    (memory_address[bank]),
      .write_data (memory_write_data),
      .read_data  (memory_read_data[bank])
    );
  end

  // Control registers
  fit_state_t  fit_state;
  logic [1:0]  pass;
  logic [1:0]  row;
  logic [1:0]  slot;
  logic [3:0]  step;
  logic [4:0]  convert_step;
  logic [2:0]  divide_index;
  logic [2:0]  round_index;
  logic [1:0]  round_phase;
  logic        memory_stale;
  logic        eval_active;
  logic [4:0]  eval_cycle;
  logic        working;
  logic [3:0]  old_newest;

  // An evaluation holds the fit where it is
  assign working = !eval_active;

  // Fit request
  logic [5:0]         fit_ctx;
  logic [63:0]        freeze_time;
  logic [12:0]        freeze_delay;
  logic [31:0]        freeze_doppler;
  logic [15:0]        freeze_phase;
  logic               freeze_lock;
  logic [3:0]         head_new;
  logic [4:0]         count_new;
  logic [3:0]         newest_index;
  logic [3:0]         old_head;
  logic [4:0]         old_count;
  logic               old_valid;
  logic [63:0]        old_freeze;
  logic signed [27:0] old_b0;
  logic signed [18:0] old_b1;
  logic signed [17:0] old_b2;
  logic               fit_accept;

  assign old_head = fit_state_old[0] ? fit_state_old[4:1] : 4'd0;
  assign old_count = fit_state_old[0] ? fit_state_old[9:5] : 5'd0;
  assign fit_accept = fit_request && fit_state == FIT_IDLE;

  always_ff @(posedge clk) begin
    if (fit_accept) begin
      fit_ctx        <= fit_context;
      freeze_time    <= fit_time;
      freeze_delay   <= fit_delay;
      freeze_doppler <= fit_doppler;
      freeze_phase   <= fit_phase;
      freeze_lock    <= fit_lock;
      head_new       <= fit_lock ? old_head + 4'd1 : old_head;
      count_new      <= (fit_lock && old_count != 5'd16) ? old_count + 5'd1 : old_count;
      newest_index   <= fit_lock ? old_head : old_head - 4'd1;
      old_valid      <= fit_state_old[0] && old_count != 5'd0;
      old_freeze     <= fit_state_old[73:10];
      old_b0         <= fit_state_old[154:127];
      old_b1         <= fit_state_old[173:155];
      old_b2         <= fit_state_old[191:174];
    end
  end

  // Evaluation request
  logic [5:0]          ev_ctx;
  logic [63:0]         ev_time;
  logic [12:0]         ev_delay;
  logic [15:0]         ev_phase;
  logic signed [31:0]  ev_doppler;
  logic                ev_valid;
  logic [3:0]          ev_newest;
  logic [4:0]          ev_count;
  logic signed [18:0]  ev_a0;
  logic signed [17:0]  ev_a1;
  logic signed [15:0]  ev_a2;
  logic signed [18:0]  ev_b1;
  logic signed [17:0]  ev_b2;
  logic [191:0]        eval_state;

  assign eval_state = eval_record[255:64];

  always_ff @(posedge clk) begin
    if (eval_request && !eval_active) begin
      ev_ctx     <= eval_context;
      ev_time    <= eval_time;
      ev_delay   <= eval_record[12:0];
      ev_phase   <= eval_record[31:16];
      ev_doppler <= {eval_record[55:32], eval_record[63:56]};
      ev_valid   <= eval_state[0];
      ev_newest  <= eval_state[4:1] - 4'd1;
      ev_count   <= eval_state[9:5];
      ev_a0      <= eval_state[92:74];
      ev_a1      <= eval_state[110:93];
      ev_a2      <= eval_state[126:111];
      ev_b1      <= eval_state[173:155];
      ev_b2      <= eval_state[191:174];
    end
  end

  // Record selection
  logic [3:0]         ring_index;
  logic [3:0]         ring_age;
  logic               ring_valid;
  logic [117:0]       record_word;
  logic [63:0]        record_time;
  logic signed [21:0] record_measured;
  logic [31:0]        record_phase;

  assign ring_index = {row, slot};
  assign ring_age = newest_index - ring_index;
  assign ring_valid = {1'b0, ring_age} < count_new;
  assign record_word = memory_read_data[slot][117:0];
  assign record_time = record_word[63:0];
  assign record_measured = record_word[85:64];
  assign record_phase = record_word[117:86];

  // Fit registers
  logic [63:0]        newest_time;
  logic signed [21:0] newest_measured;
  logic [31:0]        newest_phase;
  logic signed [21:0] base_y;
  logic [31:0]        base_z;
  logic               zero_fit;
  logic [15:0]        used;
  logic [4:0]         used_count;
  logic [31:0]        age_bits;
  logic [5:0]         scale;
  logic [4:0]         excess;
  logic signed [35:0] sum_x;
  logic signed [19:0] sum_y;
  logic signed [31:0] sum_z;
  logic [31:0]        recip;
  logic               rec_pending;
  logic [31:0]        rec_minuend;
  logic [31:0]        rec_subtrahend;
  logic signed [21:0] rec_measured;
  logic [31:0]        rec_phase;
  logic signed [31:0] rec_x;
  logic signed [15:0] rec_y;
  logic signed [27:0] rec_z;
  logic signed [31:0] rec_p1;
  logic signed [31:0] rec_u;
  logic signed [31:0] p1_square;
  logic signed [31:0] p2;
  logic signed [31:0] y2;
  logic signed [31:0] z2;
  logic signed [31:0] alpha1;
  logic signed [31:0] alpha2;
  logic signed [31:0] beta1;
  logic signed [31:0] vee;
  logic signed [31:0] ess;
  logic signed [31:0] mean_y;
  logic signed [31:0] mean_z;
  logic signed [15:0] centre_y;
  logic signed [27:0] centre_z;
  logic signed [47:0] c1y;
  logic signed [47:0] c1z;
  logic signed [47:0] c2y;
  logic signed [47:0] c2z;
  logic signed [67:0] acc [7];
  logic [22:0]        acc_low [7];
  logic [22:0]        acc_middle [7];
  logic [21:0]        acc_high [7];
  logic               square_wanted;
  logic               square_start;

  // Unwrap of the new total phase against the previous fit
  logic [30:0]        uw_delta;
  logic               uw_ok;
  logic signed [31:0] uw_h;
  logic [31:0]        uw_turn;
  logic [15:0]        measured_phase;
  logic signed [21:0] measured_delay;
  logic [31:0]        expected_phase;
  logic [31:0]        total_phase;

  // Shared time subtractor, operands registered one cycle ahead and compares one cycle after
  logic [63:0] time_minuend;
  logic [63:0] time_subtrahend;
  logic        time_stale;
  logic [30:0] time_low;
  logic        time_high_zero;
  logic        time_high_one;
  logic        time_borrow_low;
  logic        time_borrow_middle;
  logic        time_equal_middle;
  logic        time_equal;
  logic        time_borrow;
  logic        time_recent;

  always_ff @(posedge clk) begin
    if (eval_request && !eval_active) begin
      time_minuend <= eval_time;
      time_subtrahend <= eval_state[73:10];
    end else if (eval_active && eval_cycle == 5'd3) begin
      time_minuend <= ev_time;
      time_subtrahend <= memory_read_data[ev_newest[1:0]][63:0];
    end else if (working && fit_state == FIT_UNWRAP_GAP) begin
      time_minuend <= freeze_time;
      time_subtrahend <= old_freeze;
    end else if (working && fit_state == FIT_GAP) begin
      time_minuend <= freeze_time;
      time_subtrahend <= newest_time;
    end else if (working && fit_state == FIT_RECORD && step == 4'd0) begin
      time_minuend <= newest_time;
      time_subtrahend <= record_time;
    end
  end

  // Note when an evaluation has taken the operands from the fit
  always_ff @(posedge clk) begin
    if (rst) begin
      time_stale <= 1'b0;
    end else if (eval_request && !eval_active) begin
      time_stale <= 1'b1;
    end else if (working && (fit_state == FIT_GAP || fit_state == FIT_UNWRAP_GAP
                             || (fit_state == FIT_RECORD && step == 4'd0))) begin
      time_stale <= 1'b0;
    end
  end

  assign time_low = 31'(fast_add(72'(time_minuend[30:0]), ~72'(time_subtrahend[30:0]), 1'b1));

  // Register the compares of the bits above 2^30 and the borrows of the two 15-bit parts below
  always_ff @(posedge clk) begin
    time_high_zero <= time_minuend[63:30] == time_subtrahend[63:30];
    time_high_one <= difference_equals(time_minuend[63:30], time_subtrahend[63:30], 34'd1);
    time_borrow_low <= fast_add(72'(time_minuend[14:0]), ~72'(time_subtrahend[14:0]), 1'b1) >> 15 != '0;
    time_borrow_middle <= fast_add(72'(time_minuend[29:15]), ~72'(time_subtrahend[29:15]), 1'b1) >> 15 != '0;
    time_equal_middle <= time_minuend[29:15] == time_subtrahend[29:15];
    time_equal <= time_minuend[29:0] == time_subtrahend[29:0];
  end

  // Recent means at most 2^30 slots, decided from the upper bits without a 64-bit carry
  assign time_borrow = time_borrow_middle || (time_equal_middle && time_borrow_low);
  assign time_recent = (!time_borrow && time_high_zero) || (time_borrow && time_high_one)
                    || (time_equal && time_high_one);

  // Record age in pass one, offset from the freeze after, as a fraction of 2^scale slots. Shift the
  // operands left before they are registered, which leaves the low 32 bits of the difference unchanged
  // and keeps the shifter out of the subtraction's cycle.
  logic [4:0]         record_shift;
  logic [31:0]        record_minuend;
  logic [31:0]        record_subtrahend;
  logic [31:0]        record_sum;
  logic signed [31:0] record_x;
  logic signed [15:0] record_y;
  logic signed [27:0] record_z;

  assign record_shift = (scale == 6'd32) ? 5'd0 : 5'd31 - scale[4:0];

  always_comb begin
    if (pass == PASS_AGE) begin
      record_minuend = freeze_time[31:0];
      record_subtrahend = record_time[31:0];
    end else begin
      record_minuend = record_time[31:0] << record_shift;
      record_subtrahend = freeze_time[31:0] << record_shift;
    end
  end

  // Subtract the registered operands, with a right shift for a span of 2^32 slots
  always_comb begin
    record_sum = 32'(fast_add(72'(rec_minuend), ~72'(rec_subtrahend), 1'b1));
    if (scale == 6'd32) begin
      record_x = $signed(record_sum) >>> 1;
    end else begin
      record_x = $signed(record_sum);
    end
    record_y = 16'(fast_add(72'(rec_measured), ~72'(base_y), 1'b1));
    record_z = 28'($signed(32'(fast_add(72'(rec_phase), ~72'(base_z), 1'b1))) >>> 4);
  end

  logic fit_empty;
  logic eligible;
  logic [3:0] step_last;
  logic record_last;

  assign fit_empty = count_new == 5'd0 || !time_recent;
  assign eligible = (pass == PASS_AGE) ? ring_valid : used[ring_index];

  always_comb begin
    case (pass)
      PASS_AGE:    step_last = 4'd2;
      PASS_TIME:   step_last = 4'd2;
      PASS_LINEAR: step_last = 4'd9;
      default:     step_last = 4'd12;
    endcase
  end

  assign record_last = step == step_last || (step == 4'd0 && !eligible);

  // Conversion table
  logic [4:0] convert_a;
  logic [3:0] convert_b;
  logic [2:0] convert_acc;
  logic [4:0] convert_op;
  logic [5:0] convert_shift;

  always_comb begin
    convert_a = A_ALPHA1;
    convert_b = B_ALPHA2;
    convert_acc = 3'd0;
    convert_op = OP_V;
    convert_shift = 6'd31;
    case (convert_step)
      5'd1:  begin convert_a = A_C1Y_HI; convert_b = B_ALPHA1; convert_acc = 3'd0; convert_op = OP_SUB; convert_shift = 6'd19; end
      5'd2:  begin convert_a = A_C1Y_LO; convert_b = B_ALPHA1; convert_acc = 3'd0; convert_op = OP_SUB; convert_shift = 6'd35; end
      5'd3:  begin convert_a = A_C1Y_HI; convert_b = B_2E16;   convert_acc = 3'd1; convert_op = OP_ADD; convert_shift = 6'd4 + 6'(excess); end
      5'd4:  begin convert_a = A_C1Y_LO; convert_b = B_2E16;   convert_acc = 3'd1; convert_op = OP_ADD; convert_shift = 6'd20 + 6'(excess); end
      5'd5:  begin convert_a = A_C2Y_HI; convert_b = B_S;      convert_acc = 3'd1; convert_op = OP_SUB; convert_shift = 6'd10 + 6'(excess); end
      5'd6:  begin convert_a = A_C2Y_LO; convert_b = B_S;      convert_acc = 3'd1; convert_op = OP_SUB; convert_shift = 6'd26 + 6'(excess); end
      5'd7:  begin convert_a = A_C2Y_HI; convert_b = B_2E20;   convert_acc = 3'd2; convert_op = OP_ADD; convert_shift = 6'({excess, 1'b0}); end
      5'd8:  begin convert_a = A_C2Y_LO; convert_b = B_2E20;   convert_acc = 3'd2; convert_op = OP_ADD; convert_shift = 6'd16 + 6'({excess, 1'b0}); end
      5'd9:  begin convert_a = A_C1Z_HI; convert_b = B_ALPHA1; convert_acc = 3'd3; convert_op = OP_SUB; convert_shift = 6'd19; end
      5'd10: begin convert_a = A_C1Z_LO; convert_b = B_ALPHA1; convert_acc = 3'd3; convert_op = OP_SUB; convert_shift = 6'd35; end
      5'd11: begin convert_a = A_C1Z_HI; convert_b = B_2E16;   convert_acc = 3'd4; convert_op = OP_ADD; convert_shift = 6'd4 + 6'(excess); end
      5'd12: begin convert_a = A_C1Z_LO; convert_b = B_2E16;   convert_acc = 3'd4; convert_op = OP_ADD; convert_shift = 6'd20 + 6'(excess); end
      5'd13: begin convert_a = A_C2Z_HI; convert_b = B_S;      convert_acc = 3'd4; convert_op = OP_SUB; convert_shift = 6'd14 + 6'(excess); end
      5'd14: begin convert_a = A_C2Z_LO; convert_b = B_S;      convert_acc = 3'd4; convert_op = OP_SUB; convert_shift = 6'd30 + 6'(excess); end
      5'd15: begin convert_a = A_C2Z_HI; convert_b = B_2E24;   convert_acc = 3'd5; convert_op = OP_ADD; convert_shift = 6'({excess, 1'b0}); end
      5'd16: begin convert_a = A_C2Z_LO; convert_b = B_2E24;   convert_acc = 3'd5; convert_op = OP_ADD; convert_shift = 6'd16 + 6'({excess, 1'b0}); end
      5'd17: begin convert_a = A_C2Y_HI; convert_b = B_V;      convert_acc = 3'd0; convert_op = OP_ADD; convert_shift = 6'd11; end
      5'd18: begin convert_a = A_C2Y_LO; convert_b = B_V;      convert_acc = 3'd0; convert_op = OP_ADD; convert_shift = 6'd27; end
      5'd19: begin convert_a = A_C2Z_HI; convert_b = B_V;      convert_acc = 3'd3; convert_op = OP_ADD; convert_shift = 6'd15; end
      5'd20: begin convert_a = A_C2Z_LO; convert_b = B_V;      convert_acc = 3'd3; convert_op = OP_ADD; convert_shift = 6'd31; end
      default: ;
    endcase
  end

  localparam logic [4:0] CONVERT_LAST = 5'd20;

  // Evaluation schedule
  logic        eval_issue;
  logic [4:0]  eval_a;
  logic [4:0]  eval_op;
  logic [5:0]  eval_shift_amount;

  always_comb begin
    eval_issue = 1'b0;
    eval_a = A_EV_A2;
    eval_op = OP_NONE;
    eval_shift_amount = 6'd16;
    if (eval_active) begin
      case (eval_cycle)
        5'd2:  begin eval_issue = 1'b1; eval_a = A_EV_A2; eval_op = OP_EV_G;     eval_shift_amount = 6'd16; end
        5'd3:  begin eval_issue = 1'b1; eval_a = A_EV_B2; eval_op = OP_EV_H;     eval_shift_amount = 6'd16; end
        5'd4:  begin eval_issue = 1'b1; eval_a = A_EV_F;  eval_op = OP_LINEAR;   eval_shift_amount = 6'd16; end
        5'd9:  begin eval_issue = 1'b1; eval_a = A_EV_G;  eval_op = OP_EV_DELAY; eval_shift_amount = 6'd16; end
        5'd10: begin eval_issue = 1'b1; eval_a = A_EV_H;  eval_op = OP_EV_TURN;  eval_shift_amount = 6'd24; end
        default: ;
      endcase
    end
  end

  // Issue selection
  logic        issue;
  logic [4:0]  issue_a;
  logic [3:0]  issue_b;
  logic [4:0]  issue_op;
  logic [2:0]  issue_acc;
  logic [5:0]  issue_shift;
  logic        issue_fit;

  always_comb begin
    issue = 1'b0;
    issue_a = A_P1;
    issue_b = B_P1;
    issue_op = OP_NONE;
    issue_acc = 3'd0;
    issue_shift = 6'd0;
    issue_fit = 1'b0;
    if (eval_issue) begin
      issue = 1'b1;
      issue_a = eval_a;
      issue_b = B_DELTA;
      issue_op = eval_op;
      issue_shift = eval_shift_amount;
    end else if (working) begin
      case (fit_state)
        FIT_MEANS: begin
          issue = 1'b1;
          issue_fit = 1'b1;
          issue_b = B_RECIP;
          case (step[1:0])
            2'd0:    begin issue_a = A_SUMX; issue_op = OP_ALPHA1; issue_shift = 6'd27; end
            2'd1:    begin issue_a = A_SUMY; issue_op = OP_MEANY;  issue_shift = 6'd19; end
            default: begin issue_a = A_SUMZ; issue_op = OP_MEANZ;  issue_shift = 6'd27; end
          endcase
        end
        FIT_DIVIDE: begin
          if (divide_index == 3'd0) begin
            issue = 1'b1;
            issue_fit = 1'b1;
            issue_a = A_Q1;
            issue_b = B_RECIP;
            issue_op = OP_BETA1;
            issue_shift = 6'd27;
          end
        end
        FIT_RECORD: begin
          if (pass == PASS_LINEAR) begin
            case (step)
              4'd3: begin issue = 1'b1; issue_a = A_P1;   issue_op = OP_SQUARE; issue_acc = 3'd0; end
              4'd4: begin issue = 1'b1; issue_a = A_Y;    issue_op = OP_ADD;    issue_acc = 3'd2; end
              4'd5: begin issue = 1'b1; issue_a = A_Z;    issue_op = OP_ADD;    issue_acc = 3'd3; end
              4'd6: begin issue = 1'b1; issue_a = A_P1;   issue_op = OP_ADD;    issue_acc = 3'd4; end
              4'd9: begin issue = 1'b1; issue_a = A_P1SQ; issue_op = OP_ADD;    issue_acc = 3'd1; end
              default: ;
            endcase
          end else if (pass == PASS_SQUARE) begin
            case (step)
              4'd3:  begin issue = 1'b1; issue_a = A_U;      issue_b = B_P1; issue_op = OP_P2;  issue_shift = 6'd32; end
              4'd4:  begin issue = 1'b1; issue_a = A_C1Y_MID; issue_b = B_P1; issue_op = OP_Y2;  issue_shift = 6'd23; end
              4'd5:  begin issue = 1'b1; issue_a = A_C1Z_MID; issue_b = B_P1; issue_op = OP_Z2;  issue_shift = 6'd23; end
              4'd10: begin issue = 1'b1; issue_a = A_P2;     issue_b = B_P2; issue_op = OP_ADD; issue_acc = 3'd4; issue_shift = 6'd0; end
              4'd11: begin issue = 1'b1; issue_a = A_Y2;     issue_b = B_P2; issue_op = OP_ADD; issue_acc = 3'd5; issue_shift = 6'd16; end
              4'd12: begin issue = 1'b1; issue_a = A_Z2;     issue_b = B_P2; issue_op = OP_ADD; issue_acc = 3'd6; issue_shift = 6'd12; end
              default: ;
            endcase
          end
          issue_fit = issue;
        end
        FIT_BASE: begin
          issue = 1'b1;
          issue_fit = 1'b1;
          issue_a = A_PRIOR;
          issue_b = B_PRIOR;
          issue_op = OP_ADD;
          issue_acc = 3'd3;
        end
        FIT_UNWRAP: begin
          if (uw_ok && step == 4'd0) begin
            issue = 1'b1;
            issue_fit = 1'b1;
            issue_a = A_UW_B2;
            issue_b = B_UW_DELTA;
            issue_op = OP_UW_H;
            issue_shift = 6'd16;
          end else if (uw_ok && step == 4'd7) begin
            issue = 1'b1;
            issue_fit = 1'b1;
            issue_a = A_UW_H;
            issue_b = B_UW_DELTA;
            issue_op = OP_UW_TURN;
            issue_shift = 6'd24;
          end
        end
        FIT_CONVERT: begin
          issue = 1'b1;
          issue_fit = 1'b1;
          issue_a = convert_a;
          issue_b = convert_b;
          issue_op = convert_op;
          issue_acc = convert_acc;
          issue_shift = convert_shift;
        end
        default: ;
      endcase
    end
  end

  // Evaluation registers
  logic [30:0]         ev_delta;
  logic                ev_recent;
  logic                ev_history_recent;
  logic                ev_use_fit;
  logic signed [21:0]  ev_newest_measured;
  logic signed [31:0]  ev_g;
  logic signed [31:0]  ev_h;
  logic signed [31:0]  ev_b2d;
  logic signed [47:0]  ev_dm;
  logic [15:0]         ev_linear;
  logic [15:0]         ev_turn;
  logic signed [47:0]  ev_predicted;
  logic [12:0]         ev_delay_new;
  logic signed [14:0]  ev_shift_difference;
  logic signed [4:0]   ev_shift_new;
  logic [31:0]         ev_doppler_new;

  // Measure the gaps from the freeze and from the newest record
  always_ff @(posedge clk) begin
    if (eval_active && eval_cycle == 5'd1) begin
      ev_delta <= time_low;
    end
    if (eval_active && eval_cycle == 5'd2) begin
      ev_recent <= ev_valid && time_recent;
    end
    if (eval_active && eval_cycle == 5'd3) begin
      ev_newest_measured <= memory_read_data[ev_newest[1:0]][85:64];
    end
    if (eval_active && eval_cycle == 5'd5) begin
      ev_history_recent <= ev_count != 5'd0 && time_recent;
    end
    if (eval_active && eval_cycle == 5'd6) begin
      ev_use_fit <= predict_enable && ev_recent && ev_history_recent;
    end
  end

  // Multiplier operands
  logic signed [31:0] operand_a;
  logic signed [31:0] operand_b;

  always_comb begin
    case (issue_a)
      A_SUMX:   operand_a = sum_x[35:4];
      A_SUMY:   operand_a = 32'(sum_y);
      A_SUMZ:   operand_a = 32'(sum_z);
      A_P1:     operand_a = rec_p1;
      A_Y:      operand_a = 32'(rec_y);
      A_Z:      operand_a = 32'(rec_z);
      A_P1SQ:   operand_a = p1_square;
      A_Q1:     operand_a = acc[4][66:35];
      A_U:      operand_a = rec_u;
      A_C1Y_HI: operand_a = c1y[47:16];
      A_C1Z_HI: operand_a = c1z[47:16];
      A_P2:     operand_a = p2;
      A_Y2:     operand_a = y2;
      A_Z2:     operand_a = z2;
      A_ALPHA1: operand_a = alpha1;
      A_C1Y_LO: operand_a = {16'd0, c1y[15:0]};
      A_C1Z_LO: operand_a = {16'd0, c1z[15:0]};
      A_C2Y_HI: operand_a = c2y[47:16];
      A_C2Y_LO: operand_a = {16'd0, c2y[15:0]};
      A_C2Z_HI: operand_a = c2z[47:16];
      A_C2Z_LO: operand_a = {16'd0, c2z[15:0]};
      A_EV_A2:  operand_a = 32'(ev_a2);
      A_EV_B2:  operand_a = 32'(ev_b2);
      A_EV_F:   operand_a = ev_doppler;
      A_EV_G:   operand_a = ev_g;
      A_EV_H:   operand_a = ev_h;
      A_UW_B2:  operand_a = 32'(old_b2);
      A_UW_H:   operand_a = uw_h;
      A_C1Y_MID: operand_a = c1y[39:8];
      A_C1Z_MID: operand_a = c1z[39:8];
      A_PRIOR:  operand_a = freeze_doppler;
      default:  operand_a = '0;
    endcase
  end

  always_comb begin
    case (issue_b)
      B_RECIP:    operand_b = recip;
      B_P1:       operand_b = rec_p1;
      B_P2:       operand_b = p2;
      B_ALPHA1:   operand_b = alpha1;
      B_ALPHA2:   operand_b = alpha2;
      B_V:        operand_b = vee;
      B_S:        operand_b = ess;
      B_2E16:     operand_b = 32'h0001_0000;
      B_2E20:     operand_b = 32'h0010_0000;
      B_2E24:     operand_b = 32'h0100_0000;
      B_DELTA:    operand_b = {1'b0, ev_delta[30:0]};
      B_UW_DELTA: operand_b = {1'b0, uw_delta[30:0]};
      B_PRIOR:    operand_b = 32'd1 << (6'(PRIOR_SHIFT_LOG2) - scale);
      default:    operand_b = '0;
    endcase
  end

  // Multiplier pipeline tags
  typedef struct packed {
    logic       valid;
    logic       fit;
    logic [4:0] op;
    logic [2:0] index;
    logic [5:0] shift;
  } tag_t;

  tag_t tag0;
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  tag_t tag4;
  tag_t tag5;
  tag_t tag6;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag0 <= '0;
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
      tag4 <= '0;
      tag5 <= '0;
      tag6 <= '0;
    end else begin
      tag0 <= '{valid: issue, fit: issue_fit, op: issue_op, index: issue_acc, shift: issue_shift};
      tag1 <= tag0;
      tag2 <= tag1;
      tag3 <= tag2;
      tag4 <= tag3;
      tag5 <= tag4;
      tag6 <= tag5;
    end
  end

  // Register the operands
  logic signed [31:0] multiplicand;
  logic signed [31:0] multiplier;

  always_ff @(posedge clk) begin
    multiplicand <= operand_a;
    multiplier <= operand_b;
  end

  // Form the radix-4 Booth rows
  logic [63:0] row_in [17];

  always_comb begin
    logic [2:0]  digit;
    logic        negative;
    logic [32:0] magnitude;
    logic [32:0] partial;
    logic [63:0] corrections;
    corrections = BOOTH_BIAS;
    for (int i = 0; i < 16; i++) begin
      digit = {multiplier[2*i+1], multiplier[2*i], (i == 0) ? 1'b0 : multiplier[2*i-1]};
      negative = digit[2] && !(digit[1] && digit[0]);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[31], multiplicand};
        3'b011, 3'b100:                 magnitude = {multiplicand, 1'b0};
        default:                        magnitude = '0;
      endcase
      partial = negative ? ~magnitude : magnitude;
      row_in[i] = 64'({!partial[32], partial[31:0]}) << (2 * i);
      corrections[2*i] = negative;
    end
    row_in[16] = corrections;
  end

  function automatic logic [63:0] carry_save_sum(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [63:0] carry_save_carry(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Reduce 17 rows to 4
  logic [63:0] level1 [12];
  logic [63:0] level2 [8];
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      level1[2*i]   = carry_save_sum(row_in[3*i], row_in[3*i+1], row_in[3*i+2]);
      level1[2*i+1] = carry_save_carry(row_in[3*i], row_in[3*i+1], row_in[3*i+2]);
    end
    level1[10] = row_in[15];
    level1[11] = row_in[16];
    for (int i = 0; i < 4; i++) begin
      level2[2*i]   = carry_save_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = carry_save_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      level3[2*i]   = carry_save_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = carry_save_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      level4[2*i]   = carry_save_sum(level3[3*i], level3[3*i+1], level3[3*i+2]);
      level4[2*i+1] = carry_save_carry(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
  end

  logic [63:0] partial_rows [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      partial_rows[i] <= level4[i];
    end
  end

  // Reduce to two rows and add
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];
  logic signed [63:0] product;

  always_comb begin
    level5[0] = carry_save_sum(partial_rows[0], partial_rows[1], partial_rows[2]);
    level5[1] = carry_save_carry(partial_rows[0], partial_rows[1], partial_rows[2]);
    level5[2] = partial_rows[3];
    level6[0] = carry_save_sum(level5[0], level5[1], level5[2]);
    level6[1] = carry_save_carry(level5[0], level5[1], level5[2]);
  end

  // Add the low half, then the high half with its carry
  logic [32:0] low_sum;
  logic [31:0] high_rows [2];
  logic [31:0] product_low;
  logic        product_carry;

  assign low_sum = 33'(fast_add(72'(level6[0][31:0]), 72'(level6[1][31:0]), 1'b0));

  always_ff @(posedge clk) begin
    product_low <= low_sum[31:0];
    product_carry <= low_sum[32];
    high_rows[0] <= level6[0][63:32];
    high_rows[1] <= level6[1][63:32];
  end

  always_ff @(posedge clk) begin
    product <= {32'(fast_add(72'(high_rows[0]), 72'(high_rows[1]), product_carry)), product_low};
  end

  // Shift the product
  logic signed [63:0] shift_next;
  logic signed [63:0] shifted;

  assign shift_next = product >>> tag3.shift;

  always_ff @(posedge clk) begin
    shifted <= shift_next;
  end

  // Writeback adder operands, chosen in the shift stage
  logic [49:0] wb_left;
  logic        wb_invert;
  logic        wb_carry;
  logic [49:0] wb_addend;
  logic [20:0] wb_low_sum;
  logic [19:0] wb_low;
  logic        wb_low_carry;
  logic [29:0] wb_left_high;
  logic [29:0] wb_addend_high;
  logic [49:0] wb_sum;
  logic [49:0] wb_result;

  always_comb begin
    wb_left = '0;
    wb_invert = 1'b0;
    wb_carry = 1'b0;
    case (tag3.op)
      OP_P2: begin
        wb_left = ~50'(beta1 >>> 1);
        wb_carry = 1'b1;
      end
      OP_Y2: begin
        wb_left = 50'(rec_y) <<< 16;
        wb_invert = 1'b1;
        wb_carry = 1'b1;
      end
      OP_Z2: begin
        wb_left = 50'(rec_z) <<< 12;
        wb_invert = 1'b1;
        wb_carry = 1'b1;
      end
      OP_V: begin
        wb_left = ~50'(beta1);
        wb_carry = 1'b1;
      end
      OP_EV_G:     wb_left = 50'(ev_a1);
      OP_EV_H:     wb_left = 50'(ev_b1) <<< 8;
      OP_EV_DELAY: wb_left = 50'(ev_a0);
      OP_UW_H:     wb_left = 50'(old_b1) <<< 8;
      default: ;
    endcase
    wb_addend = wb_invert ? ~shift_next[49:0] : shift_next[49:0];
    wb_low_sum = 21'(fast_add(72'(wb_left[19:0]), 72'(wb_addend[19:0]), wb_carry));
  end

  // Add the low 20 bits in the shift stage and the rest in the first writeback stage
  always_ff @(posedge clk) begin
    wb_low <= wb_low_sum[19:0];
    wb_low_carry <= wb_low_sum[20];
    wb_left_high <= wb_left[49:20];
    wb_addend_high <= wb_addend[49:20];
  end

  assign wb_sum = {30'(fast_add(72'(wb_left_high), 72'(wb_addend_high), wb_low_carry)), wb_low};

  // Saturate and store in the second writeback stage
  always_ff @(posedge clk) begin
    wb_result <= wb_sum;
  end

  function automatic logic signed [31:0] wide_saturate32(input logic [49:0] value);
    return saturate32(72'($signed(value)));
  endfunction

  // Accumulate in three parts, each one cycle after the part below with its carry
  logic        acc_subtract;
  logic [23:0] acc_low_sum;
  logic        acc_low_carry;
  logic [22:0] acc_middle_addend;
  logic [21:0] acc_high_early;
  logic [23:0] acc_middle_sum;
  logic        acc_middle_carry;
  logic [21:0] acc_high_addend;
  logic [21:0] acc_high_sum;

  function automatic logic accumulates(input tag_t tag);
    return tag.valid && (tag.op == OP_ADD || tag.op == OP_SUB || tag.op == OP_SQUARE);
  endfunction

  assign acc_subtract = tag4.op == OP_SUB;
  assign acc_low_sum = 24'(fast_add(72'(acc_low[tag4.index]), 72'(23'(acc_subtract ? ~shifted[22:0] : shifted[22:0])),
                                    acc_subtract));
  assign acc_middle_sum = 24'(fast_add(72'(acc_middle[tag5.index]), 72'(acc_middle_addend), acc_low_carry));
  assign acc_high_sum = 22'(fast_add(72'(acc_high[tag6.index]), 72'(acc_high_addend), acc_middle_carry));

  // Decode the accumulator writes a cycle early, one enable per accumulator and part
  logic [6:0] acc_low_enable;
  logic [6:0] acc_middle_enable;
  logic [6:0] acc_high_enable;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      acc_low_enable[i] <= accumulates(tag3) && tag3.index == 3'(i);
    end
    acc_middle_enable <= acc_low_enable;
    acc_high_enable <= acc_middle_enable;
  end

  always_ff @(posedge clk) begin
    acc_low_carry <= acc_low_sum[23];
    acc_middle_addend <= acc_subtract ? ~shifted[45:23] : shifted[45:23];
    acc_high_early <= acc_subtract ? ~22'(shifted >>> 46) : 22'(shifted >>> 46);
    acc_middle_carry <= acc_middle_sum[23];
    acc_high_addend <= acc_high_early;
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      acc[i] = {acc_high[i], acc_middle[i], acc_low[i]};
    end
  end

  // Divider, two lanes that share the divisor and alternate through a two-cycle iteration. The
  // lane registers swap every cycle, so that entry 0 always holds the lane entering the low half.
  typedef enum logic [2:0] {
    DIVIDE_IDLE,
    DIVIDE_SCALE,
    DIVIDE_ALIGN,
    DIVIDE_RUN,
    DIVIDE_FINISH
  } divide_state_t;

  divide_state_t      divide_state;
  logic               divide_start;
  logic               divide_busy;
  logic               divide_lane;
  logic [6:0]         divide_count;
  logic [47:0]        divide_remainder;
  logic [47:0]        divide_waiting;
  logic [47:0]        divide_low [2];
  logic [47:0]        divide_quotient [2];
  logic               divide_negative [2];
  logic               divide_overflow [2];
  logic signed [47:0] divide_value [2];
  logic [2:0]         divide_target;
  logic               divide_zero;
  logic signed [67:0] divide_numerator;
  logic [67:0]        divide_divisor;
  logic [4:0]         divide_scale;
  logic [47:0]        divisor_scaled;
  logic [67:0]        numerator_scaled;
  logic signed [47:0] divide_result [2];

  assign divide_busy = divide_state != DIVIDE_IDLE;
  assign divide_target = divide_index + 3'(divide_lane);

  always_comb begin
    case (divide_target)
      3'd0:    divide_numerator = acc[1];
      3'd1:    divide_numerator = acc[2];
      3'd2:    divide_numerator = acc[3];
      3'd3:    divide_numerator = acc[5];
      default: divide_numerator = acc[6];
    endcase
    divide_divisor = (divide_index < 3'd3) ? acc[0] : acc[4];
    divide_scale = '0;
    for (int i = 48; i < 68; i++) begin
      if (divide_divisor[i]) begin
        divide_scale = 5'(i - 47);
      end
    end
  end

  // Negative quotients use the one's complement, one LSB low
  always_comb begin
    logic [47:0] magnitude;
    for (int lane = 0; lane < 2; lane++) begin
      if (divide_zero) begin
        magnitude = '0;
      end else if (divide_overflow[lane] || divide_quotient[1 - lane][47]) begin
        magnitude = 48'h7FFF_FFFF_FFFF;
      end else begin
        magnitude = divide_quotient[1 - lane];
      end
      divide_result[lane] = divide_negative[lane] ? ~magnitude : magnitude;
    end
  end

  // Set up lane 0 then lane 1, then run 48 iterations per lane
  always_ff @(posedge clk) begin
    if (rst) begin
      divide_state <= DIVIDE_IDLE;
      divide_lane <= 1'b0;
      divide_count <= '0;
    end else begin
      case (divide_state)
        DIVIDE_IDLE: begin
          divide_lane <= 1'b0;
          if (divide_start) begin
            divide_state <= DIVIDE_SCALE;
          end
        end
        DIVIDE_SCALE: divide_state <= DIVIDE_ALIGN;
        DIVIDE_ALIGN: begin
          divide_lane <= !divide_lane;
          if (divide_lane) begin
            divide_state <= DIVIDE_RUN;
            divide_count <= 7'd97;
          end else begin
            divide_state <= DIVIDE_SCALE;
          end
        end
        DIVIDE_RUN: begin
          divide_lane <= !divide_lane;
          divide_count <= divide_count - 7'd1;
          if (divide_count == 7'd1) begin
            divide_state <= DIVIDE_FINISH;
          end
        end
        default: divide_state <= DIVIDE_IDLE;
      endcase
    end
  end

  // Iterate, the low 26 bits of the trial in one cycle and the rest with the choice in the next
  logic [48:0] trial_shifted;
  logic [26:0] trial_low_sum;
  logic [25:0] divisor_inverted;
  logic [48:0] trial_hold;
  logic [26:0] trial_low;
  logic        trial_first;
  logic [22:0] trial_high;

  assign trial_shifted = {divide_remainder, divide_low[0][47]};
  assign divisor_inverted = ~divisor_scaled[25:0];
  assign trial_low_sum = 27'(fast_add(72'(trial_shifted[25:0]), 72'(divisor_inverted), 1'b1));
  assign trial_high = 23'(fast_add(72'(trial_hold[48:26]), ~72'(divisor_scaled[47:26]), trial_low[26]));

  // Scale both operands so the divisor fits 48 bits, then align the dividend as numerator times 2^shift
  always_ff @(posedge clk) begin
    logic [47:0] aligned_remainder;
    case (divide_state)
      DIVIDE_SCALE: begin
        divide_negative[divide_lane] <= divide_numerator[67];
        divide_zero <= divide_divisor == '0;
        divisor_scaled <= 48'(divide_divisor >> divide_scale);
        numerator_scaled <= (divide_numerator[67] ? ~divide_numerator : divide_numerator) >> divide_scale;
      end
      DIVIDE_ALIGN: begin
        divide_quotient[divide_lane] <= '0;
        case (divide_target)
          3'd0: begin
            aligned_remainder = 48'(numerator_scaled >> 17);
            divide_low[divide_lane] <= {numerator_scaled[16:0], 31'd0};
          end
          3'd1: begin
            aligned_remainder = 48'(numerator_scaled >> 1);
            divide_low[divide_lane] <= {numerator_scaled[0], 47'd0};
          end
          3'd2: begin
            aligned_remainder = 48'(numerator_scaled >> 5);
            divide_low[divide_lane] <= {numerator_scaled[4:0], 43'd0};
          end
          default: begin
            aligned_remainder = 48'(numerator_scaled >> 10);
            divide_low[divide_lane] <= {numerator_scaled[9:0], 38'd0};
          end
        endcase
        if (divide_lane) begin
          divide_waiting <= aligned_remainder;
        end else begin
          divide_remainder <= aligned_remainder;
        end
        divide_overflow[divide_lane] <= numerator_scaled >> 57 != '0;
      end
      DIVIDE_FINISH: begin
        divide_value <= divide_result;
      end
      DIVIDE_RUN: begin
        trial_hold <= trial_shifted;
        trial_low <= trial_low_sum;
        divide_low[0] <= divide_low[1];
        divide_low[1] <= divide_low[0] << 1;
        divide_quotient[1] <= divide_quotient[0];
        if (trial_first) begin
          divide_remainder <= divide_waiting;
          divide_quotient[0] <= divide_quotient[1];
        end else if (!trial_high[22]) begin
          divide_remainder <= {trial_high[21:0], trial_low[25:0]};
          divide_quotient[0] <= {divide_quotient[1][46:0], 1'b1};
        end else begin
          divide_remainder <= trial_hold[47:0];
          divide_quotient[0] <= {divide_quotient[1][46:0], 1'b0};
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    trial_first <= divide_state != DIVIDE_RUN;
  end

  // Fit sequence
  logic fit_drained;
  logic divide_ready;
  logic [2:0] divide_last;

  assign fit_drained = !(tag0.valid && tag0.fit) && !(tag1.valid && tag1.fit) && !(tag2.valid && tag2.fit)
                    && !(tag3.valid && tag3.fit) && !(tag4.valid && tag4.fit) && !(tag5.valid && tag5.fit)
                    && !(tag6.valid && tag6.fit);
  assign divide_ready = fit_state == FIT_DIVIDE_WAIT && !divide_start && !divide_busy;
  assign divide_last = (pass == PASS_SQUARE) ? 3'd4 : 3'd2;
  assign square_start = working && divide_ready && pass == PASS_LINEAR && square_wanted
                     && (divide_index == divide_last || divide_index + 3'd1 == divide_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_state <= FIT_IDLE;
      pass <= PASS_AGE;
      row <= '0;
      slot <= '0;
      step <= '0;
      convert_step <= '0;
      divide_index <= '0;
      round_index <= '0;
      round_phase <= '0;
      fit_done <= 1'b0;
      fit_busy <= 1'b0;
      divide_start <= 1'b0;
    end else begin
      fit_done <= 1'b0;
      divide_start <= 1'b0;
      if (fit_accept) begin
        fit_busy <= 1'b1;
        fit_state <= FIT_NEWEST_READ;
      end else if (working) begin
        case (fit_state)
          FIT_IDLE: ;
          FIT_NEWEST_READ: begin
            step <= '0;
            fit_state <= old_valid ? FIT_NEWEST_WAIT : FIT_MEASURE;
          end
          FIT_NEWEST_WAIT: begin
            fit_state <= FIT_NEWEST_TAKE;
          end
          FIT_NEWEST_TAKE: begin
            fit_state <= memory_stale ? FIT_NEWEST_READ : FIT_UNWRAP_GAP;
          end
          FIT_UNWRAP_GAP: begin
            fit_state <= FIT_UNWRAP_WAIT;
          end
          FIT_UNWRAP_WAIT: begin
            fit_state <= FIT_UNWRAP_CHECK;
          end
          FIT_UNWRAP_CHECK: begin
            fit_state <= time_stale ? FIT_UNWRAP_GAP : FIT_UNWRAP;
          end
          FIT_UNWRAP: begin
            step <= step + 4'd1;
            if (!uw_ok || step == 4'd14) begin
              step <= '0;
              fit_state <= FIT_MEASURE;
            end
          end
          FIT_MEASURE: begin
            if (echo_done) begin
              fit_state <= FIT_TOTAL;
            end
          end
          FIT_TOTAL: begin
            fit_state <= FIT_WRITE;
          end
          FIT_WRITE: begin
            fit_state <= FIT_GAP;
          end
          FIT_GAP: begin
            fit_state <= FIT_GAP_WAIT;
          end
          FIT_GAP_WAIT: begin
            fit_state <= FIT_CHECK;
          end
          FIT_CHECK: begin
            pass <= PASS_AGE;
            row <= '0;
            slot <= '0;
            step <= '0;
            round_index <= '0;
            round_phase <= '0;
            if (time_stale) begin
              fit_state <= FIT_GAP;
            end else begin
              fit_state <= fit_empty ? FIT_ROUND : FIT_ROW_READ;
            end
          end
          FIT_ROW_READ: begin
            fit_state <= FIT_ROW_WAIT;
          end
          FIT_ROW_WAIT: begin
            fit_state <= FIT_RECORD;
          end
          FIT_RECORD: begin
            if (step == 4'd0 && memory_stale) begin
              fit_state <= FIT_ROW_READ;
            end else if (pass == PASS_AGE && step == 4'd2 && time_stale) begin
              step <= '0;
            end else if (record_last) begin
              step <= '0;
              slot <= slot + 2'd1;
              if (slot == 2'd3) begin
                row <= row + 2'd1;
                if (row == 2'd3) begin
                  case (pass)
                    PASS_AGE:    fit_state <= FIT_SCALE;
                    PASS_TIME:   fit_state <= FIT_MEANS;
                    PASS_LINEAR: fit_state <= FIT_LINEAR_WAIT;
                    default:     fit_state <= FIT_QUADRATIC_WAIT;
                  endcase
                end else begin
                  fit_state <= FIT_ROW_READ;
                end
              end
            end else begin
              step <= step + 4'd1;
            end
          end
          FIT_SCALE: begin
            pass <= PASS_TIME;
            fit_state <= FIT_ROW_READ;
          end
          FIT_MEANS: begin
            step <= step + 4'd1;
            if (step == 4'd2) begin
              fit_state <= FIT_MEANS_WAIT;
            end
          end
          FIT_MEANS_WAIT: begin
            if (fit_drained) begin
              fit_state <= FIT_CENTRE;
            end
          end
          FIT_CENTRE: begin
            fit_state <= FIT_BASE;
          end
          FIT_BASE: begin
            step <= '0;
            convert_step <= '0;
            if (used_count != 5'd0) begin
              pass <= PASS_LINEAR;
              fit_state <= FIT_ROW_READ;
            end else begin
              fit_state <= FIT_CONVERT;
            end
          end
          FIT_LINEAR_WAIT: begin
            if (fit_drained) begin
              divide_index <= '0;
              fit_state <= FIT_DIVIDE;
            end
          end
          FIT_QUADRATIC_WAIT: begin
            if (fit_drained) begin
              divide_index <= 3'd3;
              fit_state <= FIT_DIVIDE;
            end
          end
          FIT_DIVIDE: begin
            divide_start <= 1'b1;
            fit_state <= FIT_DIVIDE_WAIT;
          end
          FIT_DIVIDE_WAIT: begin
            if (divide_ready) begin
              if (divide_index == divide_last || divide_index + 3'd1 == divide_last) begin
                convert_step <= '0;
                if (pass == PASS_LINEAR && square_wanted) begin
                  pass <= PASS_SQUARE;
                  step <= '0;
                  fit_state <= FIT_ROW_READ;
                end else begin
                  fit_state <= FIT_CONVERT;
                end
              end else begin
                divide_index <= divide_index + 3'd2;
                fit_state <= FIT_DIVIDE;
              end
            end
          end
          FIT_CONVERT: begin
            convert_step <= convert_step + 5'd1;
            if (convert_step == CONVERT_LAST) begin
              fit_state <= FIT_CONVERT_WAIT;
            end
          end
          FIT_CONVERT_WAIT: begin
            if (fit_drained) begin
              round_index <= '0;
              round_phase <= '0;
              fit_state <= FIT_ROUND;
            end
          end
          FIT_ROUND: begin
            round_phase <= round_phase + 2'd1;
            if (round_phase == 2'd3) begin
              round_index <= round_index + 3'd1;
              if (round_index == 3'd5) begin
                fit_state <= FIT_FINISH;
              end
            end
          end
          FIT_FINISH: begin
            fit_done <= 1'b1;
            fit_busy <= 1'b0;
            fit_state <= FIT_IDLE;
          end
          default: fit_state <= FIT_IDLE;
        endcase
      end
    end
  end

  // Mark the memory outputs stale once an evaluation has read over them
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_stale <= 1'b0;
    end else if (eval_active && eval_cycle == 5'd1) begin
      memory_stale <= 1'b1;
    end else if (working && (fit_state == FIT_ROW_READ || fit_state == FIT_NEWEST_READ)) begin
      memory_stale <= 1'b0;
    end
  end

  // Highest set bit of the record ages
  logic [5:0] age_length;

  always_comb begin
    age_length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (age_bits[i]) begin
        age_length = 6'(i + 1);
      end
    end
  end

  // Fit datapath
  always_ff @(posedge clk) begin
    if (fit_accept) begin
      uw_ok <= 1'b0;
      old_newest <= old_head - 4'd1;
    end

    if (working) begin
      case (fit_state)
        FIT_NEWEST_TAKE: begin
          newest_time <= memory_read_data[old_newest[1:0]][63:0];
          newest_measured <= memory_read_data[old_newest[1:0]][85:64];
          newest_phase <= memory_read_data[old_newest[1:0]][117:86];
        end
        FIT_UNWRAP_WAIT: begin
          uw_delta <= time_low;
        end
        FIT_UNWRAP_CHECK: begin
          uw_ok <= old_valid && time_recent && !time_stale;
        end
        FIT_UNWRAP: begin
          if (step == 4'd1) begin
            expected_phase <= 32'(fast_add(72'(newest_phase), 72'($signed(old_b0) <<< 2), 1'b0));
          end
          if (step == 4'd13) begin
            expected_phase <= 32'(fast_add(72'(expected_phase), 72'(uw_turn), 1'b0));
          end
        end
        FIT_MEASURE: begin
          measured_phase <= freeze_phase + echo_angle;
          measured_delay <= $signed({1'b0, freeze_delay, 8'd0}) + 22'(echo_offset);
        end
        FIT_TOTAL: begin
          if (uw_ok) begin
            total_phase <= 32'(fast_add(72'(expected_phase),
                                        72'($signed(16'(measured_phase - expected_phase[15:0]))), 1'b0));
          end else begin
            total_phase <= {16'd0, measured_phase};
          end
        end
        FIT_WRITE: begin
          if (freeze_lock) begin
            newest_time <= freeze_time;
            newest_measured <= measured_delay;
            newest_phase <= total_phase;
          end
        end
        FIT_CHECK: begin
          zero_fit <= fit_empty;
          base_y <= newest_measured;
          base_z <= newest_phase;
          used <= '0;
          used_count <= '0;
          age_bits <= '0;
          sum_x <= '0;
          sum_y <= '0;
          sum_z <= '0;
          alpha2 <= '0;
          c1y <= '0;
          c1z <= '0;
          c2y <= '0;
          c2z <= '0;
          scale <= 6'd16;
          excess <= '0;
        end
        FIT_RECORD: begin
          if (step == 4'd0) begin
            rec_pending <= eligible && !memory_stale;
            rec_minuend <= record_minuend;
            rec_subtrahend <= record_subtrahend;
            rec_measured <= record_measured;
            rec_phase <= record_phase;
          end
          if (step == 4'd1) begin
            rec_x <= record_x;
            rec_y <= record_y;
            rec_z <= record_z;
          end
          if (step == 4'd2) begin
            if (pass == PASS_AGE && rec_pending && time_recent && !time_stale) begin
              used[ring_index] <= 1'b1;
              used_count <= used_count + 5'd1;
              age_bits <= age_bits | rec_x;
              sum_y <= sum_y + 20'(rec_y);
              sum_z <= 32'(fast_add(72'(sum_z), 72'(rec_z), 1'b0));
            end
            rec_p1 <= 32'(fast_add(72'(rec_x), ~72'(alpha1), 1'b1));
            rec_u <= 32'(fast_add(72'(rec_x), ~72'(alpha2), 1'b1));
            if (pass == PASS_TIME) begin
              sum_x <= 36'(fast_add(72'(sum_x), 72'(rec_x), 1'b0));
            end
          end
        end
        FIT_SCALE: begin
          scale <= (age_length > 6'd16) ? age_length : 6'd16;
          excess <= (age_length > 6'd16) ? 5'(age_length - 6'd16) : 5'd0;
        end
        FIT_CENTRE: begin
          centre_y <= 16'(fast_add(72'(mean_y >>> 12), 72'(mean_y[11]), 1'b0));
          centre_z <= 28'(fast_add(72'(mean_z >>> 4), 72'(mean_z[3]), 1'b0));
          square_wanted <= used_count >= 5'd3 && scale >= SQUARE_SCALE_MIN;
        end
        FIT_BASE: begin
          base_y <= 22'(fast_add(72'(newest_measured), 72'(centre_y), 1'b0));
          base_z <= 32'(fast_add(72'(newest_phase), 72'(centre_z) << 4, 1'b0));
        end
        FIT_CONVERT: begin
          if (convert_step == 5'd0) begin
            ess <= 32'(fast_add(72'(alpha1), 72'(alpha2), 1'b0) >> 1);
          end
        end
        default: ;
      endcase
    end

    // Quotients
    if (divide_ready) begin
      case (divide_index)
        3'd0: begin
          alpha2 <= 32'(fast_add(72'(alpha1), 72'(divide_value[0][31:0]), 1'b0));
          c1y <= divide_value[1];
        end
        3'd2: c1z <= divide_value[0];
        default: begin
          c2y <= divide_value[0];
          c2z <= divide_value[1];
        end
      endcase
    end

    recip <= reciprocal(used_count);
  end

  // Accumulators. The slope weight starts the sum of p1 squared that divides the linear terms, a separate
  // sum without it gives beta1, and the curvature weight starts the sum of p2 squared.
  always_ff @(posedge clk) begin
    if (working && fit_state == FIT_CHECK) begin
      for (int i = 0; i < 7; i++) begin
        acc_low[i] <= '0;
        acc_middle[i] <= '0;
        acc_high[i] <= '0;
      end
    end else if (working && fit_state == FIT_BASE) begin
      for (int i = 0; i < 7; i++) begin
        acc_low[i] <= '0;
        acc_middle[i] <= '0;
        acc_high[i] <= '0;
      end
      {acc_high[0], acc_middle[0], acc_low[0]} <= 68'd1 << (7'(SLOPE_WEIGHT_LOG2) - {scale, 1'b0});
    end else if (square_start) begin
      {acc_high[4], acc_middle[4], acc_low[4]} <= 68'd1 << (8'(CURVE_WEIGHT_LOG2) - {scale, 2'b00});
    end else if (working && fit_state == FIT_CONVERT && convert_step == 5'd0) begin
      for (int i = 0; i < 7; i++) begin
        acc_low[i] <= '0;
        acc_middle[i] <= '0;
        acc_high[i] <= '0;
      end
      {acc_high[0], acc_middle[0], acc_low[0]} <= 68'(mean_y);
      {acc_high[3], acc_middle[3], acc_low[3]} <= 68'(mean_z) <<< 4;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (acc_low_enable[i]) begin
          acc_low[i] <= acc_low_sum[22:0];
        end
        if (acc_middle_enable[i]) begin
          acc_middle[i] <= acc_middle_sum[22:0];
        end
        if (acc_high_enable[i]) begin
          acc_high[i] <= acc_high_sum;
        end
      end
    end
  end

  // Writeback into fit and evaluation registers
  always_ff @(posedge clk) begin
    if (tag4.valid) begin
      case (tag4.op)
        OP_SQUARE:  p1_square <= shifted[62:31];
        OP_ALPHA1:  alpha1 <= shifted[31:0];
        OP_MEANY:   mean_y <= shifted[31:0];
        OP_MEANZ:   mean_z <= shifted[31:0];
        OP_BETA1:   beta1 <= shifted[31:0];
        OP_EV_H:    ev_b2d <= saturate32(72'(shifted));
        OP_LINEAR:  ev_linear <= shifted[15:0];
        OP_EV_TURN: ev_turn <= shifted[15:0];
        OP_UW_TURN: uw_turn <= shifted[31:0];
        default: ;
      endcase
    end
    if (tag5.valid) begin
      case (tag5.op)
        OP_P2:       p2 <= wb_result[31:0];
        OP_Y2:       y2 <= wb_result[31:0];
        OP_Z2:       z2 <= wide_saturate32(wb_result);
        OP_V:        vee <= wb_result[31:0];
        OP_EV_G:     ev_g <= wide_saturate32(wb_result);
        OP_EV_H:     ev_h <= wide_saturate32(wb_result);
        OP_EV_DELAY: ev_dm <= wb_result[47:0];
        OP_UW_H:     uw_h <= wide_saturate32(wb_result);
        default: ;
      endcase
    end
  end

  // Record write and memory access
  logic [127:0] new_record;
  assign new_record = {10'd0, total_phase, measured_delay, freeze_time};

  always_comb begin
    memory_enable = '0;
    memory_write = '0;
    memory_write_data = new_record;
    for (int bank = 0; bank < 4; bank++) begin
      memory_address[bank] = {fit_ctx, row};
    end
    if (eval_active) begin
      if (eval_cycle == 5'd1) begin
        memory_enable[ev_newest[1:0]] = 1'b1;
        memory_address[ev_newest[1:0]] = {ev_ctx, ev_newest[3:2]};
      end
    end else begin
      case (fit_state)
        FIT_WRITE: begin
          if (freeze_lock) begin
            memory_enable[newest_index[1:0]] = 1'b1;
            memory_write[newest_index[1:0]] = 1'b1;
            memory_address[newest_index[1:0]] = {fit_ctx, newest_index[3:2]};
          end
        end
        FIT_NEWEST_READ: begin
          memory_enable[old_newest[1:0]] = 1'b1;
          memory_address[old_newest[1:0]] = {fit_ctx, old_newest[3:2]};
        end
        FIT_ROW_READ: begin
          memory_enable = 4'hF;
        end
        default: ;
      endcase
    end
  end

  // Fit result, each coefficient rounded over four cycles
  logic signed [18:0] state_a0;
  logic signed [17:0] state_a1;
  logic signed [15:0] state_a2;
  logic signed [27:0] state_b0;
  logic signed [18:0] state_b1;
  logic signed [17:0] state_b2;
  logic signed [67:0] round_source;
  logic               round_carry;
  logic               round_wide;
  logic [24:0]        round_low;
  logic [47:0]        round_sum;
  logic [71:0]        rounded;

  always_ff @(posedge clk) begin
    if (working && fit_state == FIT_ROUND) begin
      if (round_phase == 2'd0) begin
        if (round_index == 3'd3) begin
          round_source <= acc[round_index] >>> 6;
          round_carry <= acc_low[round_index][5];
        end else begin
          round_source <= acc[round_index] >>> 4;
          round_carry <= acc_low[round_index][3];
        end
      end
      if (round_phase == 2'd1) begin
        round_wide <= !(round_source[67:45] == '0 || round_source[67:45] == '1);
        round_low <= 25'(fast_add(72'(round_source[23:0]), 72'd0, round_carry));
      end
      if (round_phase == 2'd2) begin
        round_sum <= {24'(fast_add(72'(round_source[47:24]), 72'd0, round_low[24])), round_low[23:0]};
      end
    end
  end

  // A sum beyond the adder width saturates by its sign
  assign rounded = round_wide ? {{23{round_source[67]}}, !round_source[67], 48'd0} : 72'($signed(round_sum));

  always_ff @(posedge clk) begin
    if (working && fit_state == FIT_ROUND && round_phase == 2'd3) begin
      case (round_index)
        3'd0:    state_a0 <= zero_fit ? '0 : 19'(saturate_field(rounded, 19));
        3'd1:    state_a1 <= zero_fit ? '0 : 18'(saturate_field(rounded, 18));
        3'd2:    state_a2 <= zero_fit ? '0 : 16'(saturate_field(rounded, 16));
        3'd3:    state_b0 <= zero_fit ? '0 : 28'(saturate_field(rounded, 28));
        3'd4:    state_b1 <= zero_fit ? '0 : 19'(saturate_field(rounded, 19));
        default: state_b2 <= zero_fit ? '0 : 18'(saturate_field(rounded, 18));
      endcase
    end
  end

  assign fit_state_new = {state_b2, state_b1, state_b0, state_a2, state_a1, state_a0,
                          freeze_time, count_new, head_new, 1'b1};

  // Evaluation sequence
  localparam logic [4:0] EVAL_LAST = 5'd25;

  always_ff @(posedge clk) begin
    if (rst) begin
      eval_active <= 1'b0;
      eval_cycle <= '0;
      eval_done <= 1'b0;
    end else begin
      eval_done <= 1'b0;
      if (eval_request && !eval_active) begin
        eval_active <= 1'b1;
        eval_cycle <= 5'd1;
      end else if (eval_active) begin
        eval_cycle <= eval_cycle + 5'd1;
        if (eval_cycle == EVAL_LAST) begin
          eval_active <= 1'b0;
          eval_cycle <= '0;
          eval_done <= 1'b1;
        end
      end
    end
  end

  localparam logic signed [14:0] SHIFT_LIMIT = 15'(NUM_TAPS - 1);

  // Form the predicted delay and its tap shift, and the Doppler at the switch slot
  always_ff @(posedge clk) begin
    if (eval_active && eval_cycle == 5'd10) begin
      ev_doppler_new <= 32'(fast_add(72'($signed(ev_b1)), 72'($signed(ev_b2d) >>> 7), ev_b2d[6]));
    end
    if (eval_active && eval_cycle == 5'd16) begin
      ev_predicted <= 48'(fast_add(72'($signed(ev_newest_measured)) <<< 8, 72'(ev_dm), 1'b0)) + WINDOW_OFFSET;
    end
    if (eval_active && eval_cycle == 5'd17) begin
      if (ev_predicted[47]) begin
        ev_delay_new <= '0;
      end else if (ev_predicted >= 48'sd4608 <<< 16) begin
        ev_delay_new <= 13'(MAX_DELAY);
      end else begin
        ev_delay_new <= ev_predicted[28:16];
      end
    end
    if (eval_active && eval_cycle == 5'd18) begin
      ev_shift_difference <= $signed({2'b00, ev_delay_new}) - $signed({2'b00, ev_delay});
    end
    if (eval_active && eval_cycle == 5'd19) begin
      if (ev_shift_difference > SHIFT_LIMIT) begin
        ev_shift_new <= 5'(SHIFT_LIMIT);
      end else if (ev_shift_difference < -SHIFT_LIMIT) begin
        ev_shift_new <= 5'(-SHIFT_LIMIT);
      end else begin
        ev_shift_new <= ev_shift_difference[4:0];
      end
    end
  end

  // Register the answer
  always_ff @(posedge clk) begin
    if (eval_active && eval_cycle == EVAL_LAST) begin
      if (ev_use_fit) begin
        eval_delay <= ev_delay_new;
        eval_shift <= ev_shift_new;
        eval_doppler <= ev_doppler_new;
        eval_phase <= ev_phase + ev_turn;
      end else begin
        eval_delay <= ev_delay;
        eval_shift <= '0;
        eval_doppler <= ev_doppler;
        eval_phase <= (predict_enable && ev_recent) ? ev_phase + ev_linear : ev_phase;
      end
    end
  end

endmodule
