// Echo phase and delay of the frozen taps
module pcc_echo #(
  parameter int NUM_TAPS = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [NUM_TAPS*32-1:0] taps,
  output logic                   done,
  output logic [15:0]            angle,
  output logic signed [11:0]     offset
);

  localparam int CENTRE = NUM_TAPS / 2;
  localparam int WIDTH = 26;
  localparam int GUARD = 3;
  localparam int ROTATIONS = 16;
  localparam int QUOTIENT_BITS = 12;

  typedef enum logic [2:0] {
    ECHO_IDLE,
    ECHO_SUM,
    ECHO_MOMENT,
    ECHO_CENTRE,
    ECHO_FOLD,
    ECHO_ROTATE,
    ECHO_DIVIDE,
    ECHO_DONE
  } echo_state_t;

  // Arctangent of 2^-i in turns times 2^20
  function automatic logic [19:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    return 20'd131072;
      4'd1:    return 20'd77376;
      4'd2:    return 20'd40884;
      4'd3:    return 20'd20753;
      4'd4:    return 20'd10417;
      4'd5:    return 20'd5213;
      4'd6:    return 20'd2607;
      4'd7:    return 20'd1304;
      4'd8:    return 20'd652;
      4'd9:    return 20'd326;
      4'd10:   return 20'd163;
      4'd11:   return 20'd81;
      4'd12:   return 20'd41;
      4'd13:   return 20'd20;
      4'd14:   return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  echo_state_t             state;
  logic [3:0]              count;
  logic signed [WIDTH-1:0] sum_x;
  logic signed [WIDTH-1:0] sum_y;
  logic signed [WIDTH-1:0] first_x;
  logic signed [WIDTH-1:0] first_y;
  logic [19:0]             turns;
  logic                    negative;
  logic                    empty;
  logic [WIDTH+QUOTIENT_BITS-1:0] remainder;
  logic [QUOTIENT_BITS-1:0] quotient;

  // Pick one tap a cycle, highest index first, scaled up by the guard bits
  logic signed [WIDTH-1:0] tap_i;
  logic signed [WIDTH-1:0] tap_q;

  always_comb begin
    tap_i = '0;
    tap_q = '0;
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      if (count == 4'(tap)) begin
        tap_i = WIDTH'($signed(taps[32*tap +: 16])) <<< GUARD;
        tap_q = WIDTH'($signed(taps[32*tap + 16 +: 16])) <<< GUARD;
      end
    end
  end

  // Four adders serve every step. The sum of the taps builds in sum_x and sum_y, and the sum weighted by
  // tap index in first_x and first_y as a running total of the partial sums, from which CENTRE times the
  // plain sum is then taken. Rotation turns the sum onto the real axis and the weighted sum with it.
  logic                    clockwise;
  logic                    flip;
  logic signed [WIDTH-1:0] add_sum_x;
  logic signed [WIDTH-1:0] add_sum_y;
  logic signed [WIDTH-1:0] add_first_x;
  logic signed [WIDTH-1:0] add_first_y;
  logic                    subtract_sum;
  logic                    subtract_first;

  assign clockwise = !sum_y[WIDTH-1];
  assign flip = sum_x[WIDTH-1];

  always_comb begin
    add_sum_x = '0;
    add_sum_y = '0;
    add_first_x = '0;
    add_first_y = '0;
    subtract_sum = 1'b0;
    subtract_first = 1'b0;
    case (state)
      ECHO_SUM: begin
        add_sum_x = tap_i;
        add_sum_y = tap_q;
      end
      ECHO_MOMENT: begin
        add_first_x = sum_x;
        add_first_y = sum_y;
      end
      ECHO_CENTRE: begin
        add_first_x = sum_x;
        add_first_y = sum_y;
        subtract_first = 1'b1;
      end
      ECHO_ROTATE: begin
        add_sum_x = sum_y >>> count;
        add_sum_y = sum_x >>> count;
        add_first_x = first_y >>> count;
        add_first_y = first_x >>> count;
      end
      default: ;
    endcase
  end

  // Add or subtract with one adder per register. The rotation's signs follow its direction, and a
  // fold negates by subtracting the register from zero.
  logic                    fold;
  logic                    minus_sum_x;
  logic                    minus_sum_y;
  logic                    minus_first_x;
  logic                    minus_first_y;
  logic signed [WIDTH-1:0] next_sum_x;
  logic signed [WIDTH-1:0] next_sum_y;
  logic signed [WIDTH-1:0] next_first_x;
  logic signed [WIDTH-1:0] next_first_y;

  assign fold          = state == ECHO_FOLD;
  assign minus_sum_x   = fold || (state == ECHO_ROTATE && !clockwise) || subtract_sum;
  assign minus_sum_y   = fold || (state == ECHO_ROTATE && clockwise) || subtract_sum;
  assign minus_first_x = fold || (state == ECHO_ROTATE && !clockwise) || subtract_first;
  assign minus_first_y = fold || (state == ECHO_ROTATE && clockwise) || subtract_first;

  function automatic logic signed [WIDTH-1:0] add_or_subtract(input logic signed [WIDTH-1:0] base,
                                                              input logic signed [WIDTH-1:0] operand,
                                                              input logic minus);
    return base + (minus ? ~operand : operand) + WIDTH'(minus);
  endfunction

  assign next_sum_x   = add_or_subtract(fold ? '0 : sum_x, fold ? sum_x : add_sum_x, minus_sum_x);
  assign next_sum_y   = add_or_subtract(fold ? '0 : sum_y, fold ? sum_y : add_sum_y, minus_sum_y);
  assign next_first_x = add_or_subtract(fold ? '0 : first_x, fold ? first_x : add_first_x, minus_first_x);
  assign next_first_y = add_or_subtract(fold ? '0 : first_y, fold ? first_y : add_first_y, minus_first_y);

  // Divide by trial subtraction against the magnitude shifted to the top quotient bit. The top bit
  // stands for 2^11 and marks an offset beyond eight samples.
  logic [WIDTH+QUOTIENT_BITS:0]   trial;
  logic [WIDTH-1:0]               first_magnitude;

  assign trial = {1'b0, remainder} - {2'b00, sum_x, {(QUOTIENT_BITS-1){1'b0}}};
  assign first_magnitude = first_x[WIDTH-1] ? -first_x : first_x;

  // Sequence the steps
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ECHO_IDLE;
      done  <= 1'b0;
      count <= '0;
    end else begin
      case (state)
        ECHO_IDLE: ;
        ECHO_SUM: begin
          if (count == '0) begin
            count <= 4'(CENTRE - 1);
            state <= ECHO_CENTRE;
          end else begin
            state <= ECHO_MOMENT;
          end
        end
        ECHO_MOMENT: begin
          count <= count - 4'd1;
          state <= ECHO_SUM;
        end
        ECHO_CENTRE: begin
          count <= count - 4'd1;
          if (count == '0) begin
            state <= ECHO_FOLD;
          end
        end
        ECHO_FOLD: begin
          count <= '0;
          state <= ECHO_ROTATE;
        end
        ECHO_ROTATE: begin
          count <= count + 4'd1;
          if (count == 4'(ROTATIONS - 1)) begin
            count <= '0;
            state <= ECHO_DIVIDE;
          end
        end
        ECHO_DIVIDE: begin
          count <= count + 4'd1;
          if (count == 4'(QUOTIENT_BITS)) begin
            state <= ECHO_DONE;
          end
        end
        default: begin
          done  <= 1'b1;
          state <= ECHO_IDLE;
        end
      endcase
      if (start) begin
        done  <= 1'b0;
        count <= 4'(NUM_TAPS - 1);
        state <= ECHO_SUM;
      end
    end
  end

  // Update the datapath registers, cleared by a start
  always_ff @(posedge clk) begin
    if (start) begin
      sum_x   <= '0;
      sum_y   <= '0;
      first_x <= '0;
      first_y <= '0;
      turns   <= '0;
    end else begin
      case (state)
        ECHO_SUM, ECHO_MOMENT, ECHO_CENTRE: begin
          sum_x   <= next_sum_x;
          sum_y   <= next_sum_y;
          first_x <= next_first_x;
          first_y <= next_first_y;
        end
        ECHO_FOLD: begin
          if (flip) begin
            sum_x   <= next_sum_x;
            sum_y   <= next_sum_y;
            first_x <= next_first_x;
            first_y <= next_first_y;
            turns   <= 20'h80000;
          end
        end
        ECHO_ROTATE: begin
          sum_x   <= next_sum_x;
          sum_y   <= next_sum_y;
          first_x <= next_first_x;
          first_y <= next_first_y;
          turns   <= clockwise ? turns + arctangent(count) : turns - arctangent(count);
        end
        ECHO_DIVIDE: begin
          if (count == '0) begin
            negative  <= first_x[WIDTH-1];
            empty     <= sum_x == '0;
            remainder <= (WIDTH+QUOTIENT_BITS)'({first_magnitude, 8'd0});
            quotient  <= '0;
          end else begin
            remainder <= (trial[WIDTH+QUOTIENT_BITS] ? remainder : trial[WIDTH+QUOTIENT_BITS-1:0]) << 1;
            quotient  <= {quotient[QUOTIENT_BITS-2:0], !trial[WIDTH+QUOTIENT_BITS]};
          end
        end
        default: ;
      endcase
    end
  end

  // Round the angle to 16 bits and limit the offset to eight samples
  always_ff @(posedge clk) begin
    if (state == ECHO_DONE) begin
      angle <= 16'((turns + 20'd8) >> 4);
      if (empty) begin
        offset <= '0;
      end else if (quotient[QUOTIENT_BITS-1]) begin
        offset <= negative ? -12'sd2047 : 12'sd2047;
      end else begin
        offset <= negative ? -$signed({1'b0, quotient[QUOTIENT_BITS-2:0]})
                           : $signed({1'b0, quotient[QUOTIENT_BITS-2:0]});
      end
    end
  end

endmodule
