// Doppler and phase rotator
module pcc_rotator
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_epoch,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,

  input  logic        load,
  input  logic [15:0] phase_next,
  input  logic [31:0] doppler_next,

  input  logic        track_enable,
  input  logic [15:0] track_step,
  input  logic [3:0]  main_index,
  input  logic [15:0] main_i,
  input  logic [15:0] main_q,

  output logic        out_valid,
  output logic        out_epoch,
  output logic [11:0] out_i,
  output logic [11:0] out_q,

  output logic [15:0] phase,
  output logic [31:0] doppler
);

  localparam int LATENCY     = ROTATOR_LATENCY;
  localparam int TRACK_SLOTS = 256;
  localparam int TAP_BITS    = 16;

  // Phase accumulator and Doppler word
  logic [31:0] accumulator;
  logic [31:0] doppler_word;
  logic [31:0] step_extended;
  logic [31:0] step_amount;
  logic        step_wanted;

  // Sample, stage 0, with its valid and epoch bits to the output
  logic signed [9:0] sample_i_0;
  logic signed [9:0] sample_q_0;
  logic              valid_line [LATENCY+1];
  logic              epoch_line [LATENCY+1];

  // Table and operands, stage 1
  logic [1:0]         quadrant;
  logic [21:0]        table_entry;
  logic               sine_negative;
  logic               cosine_negative;
  logic signed [10:0] plus_i;
  logic signed [10:0] minus_i;
  logic signed [10:0] plus_q;
  logic signed [10:0] minus_q;
  logic signed [10:0] i_cosine;
  logic signed [10:0] q_sine;
  logic signed [10:0] i_sine;
  logic signed [10:0] q_cosine;
  logic [10:0]        sine_1;
  logic [10:0]        cosine_1;
  logic signed [10:0] real_by_cosine_1;
  logic signed [10:0] real_by_sine_1;
  logic signed [10:0] imag_by_cosine_1;
  logic signed [10:0] imag_by_sine_1;

  // Partial products, stage 2
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  cosine_high;
  logic signed [6:0]  sine_low;
  logic signed [5:0]  sine_high;
  logic signed [16:0] real_cosine_low_2;
  logic signed [15:0] real_cosine_high_2;
  logic signed [16:0] real_sine_low_2;
  logic signed [15:0] real_sine_high_2;
  logic signed [16:0] imag_cosine_low_2;
  logic signed [15:0] imag_cosine_high_2;
  logic signed [16:0] imag_sine_low_2;
  logic signed [15:0] imag_sine_high_2;

  // Rounded sums, stages 3 and 4
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic [11:0]        rounded_i;
  logic [11:0]        rounded_q;
  logic [9:0]         unused_fraction_i;
  logic [9:0]         unused_fraction_q;
  logic [11:0]        rotated_i_3;
  logic [11:0]        rotated_q_3;
  logic [11:0]        rotated_i_4;
  logic [11:0]        rotated_q_4;

  // Frequency tracker
  logic [7:0]          track_count;
  logic                snapshot;
  logic                old_valid;
  logic [3:0]          old_index;
  logic [TAP_BITS-1:0] old_i;
  logic [TAP_BITS-1:0] old_q;
  logic [TAP_BITS-1:0] new_i;
  logic [TAP_BITS-1:0] new_q;
  logic                compare;
  logic                busy;
  logic [3:0]          bit_count;
  logic                ready;
  logic                decide;
  logic signed [17:0]  partial;
  logic                sticky;
  logic signed [18:0]  partial_plus;
  logic signed [18:0]  partial_minus;
  logic signed [18:0]  partial_sum;

  // Advance the phase, or load it
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
    end else if (load) begin
      accumulator <= {phase_next, 16'd0};
    end else begin
      accumulator <= accumulator + doppler_word;
    end
  end

  // Load the Doppler word, or step it by the tracker's decision
  always_ff @(posedge clk) begin
    if (rst) begin
      doppler_word <= '0;
    end else if (load) begin
      doppler_word <= doppler_next;
    end else if (decide && step_wanted) begin
      doppler_word <= doppler_word + step_amount;
    end
  end

  assign phase = accumulator[31:16];
  assign doppler = doppler_word;

  // Capture the sample with the phase of its edge
  always_ff @(posedge clk) begin
    sample_i_0 <= in_i;
    sample_q_0 <= in_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k <= LATENCY; k++) begin
        valid_line[k] <= 1'b0;
        epoch_line[k] <= 1'b0;
      end
    end else begin
      valid_line[0] <= in_valid;
      epoch_line[0] <= in_epoch;
      for (int k = 1; k <= LATENCY; k++) begin
        valid_line[k] <= valid_line[k-1];
        epoch_line[k] <= epoch_line[k-1];
      end
    end
  end

  // Look up the quarter wave
  // The table output is registered as it stands, so that synthesis keeps the register after the
  // lookup and not in front of it. The quadrant swap is made on the sample operands instead.
  assign quadrant = accumulator[31:30];
  assign table_entry = quarter_wave(accumulator[29:22]);

  always_ff @(posedge clk) begin
    sine_1 <= table_entry[21:11];
    cosine_1 <= table_entry[10:0];
  end

  // Fold the quadrant signs into the sample
  // Each product then has a non-negative table factor, so both sums are plain additions.
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign plus_i = 11'(sample_i_0);
  assign minus_i = -11'(sample_i_0);
  assign plus_q = 11'(sample_q_0);
  assign minus_q = -11'(sample_q_0);
  assign i_cosine = cosine_negative ? minus_i : plus_i;
  assign q_sine = sine_negative ? plus_q : minus_q;
  assign i_sine = sine_negative ? minus_i : plus_i;
  assign q_cosine = cosine_negative ? minus_q : plus_q;

  // Swap the table factors in odd quadrants
  always_ff @(posedge clk) begin
    if (quadrant[0]) begin
      real_by_cosine_1 <= q_sine;
      real_by_sine_1 <= i_cosine;
      imag_by_cosine_1 <= i_sine;
      imag_by_sine_1 <= q_cosine;
    end else begin
      real_by_cosine_1 <= i_cosine;
      real_by_sine_1 <= q_sine;
      imag_by_cosine_1 <= q_cosine;
      imag_by_sine_1 <= i_sine;
    end
  end

  // Multiply by the low six and high five table bits
  assign cosine_low = $signed({1'b0, cosine_1[5:0]});
  assign cosine_high = $signed({1'b0, cosine_1[10:6]});
  assign sine_low = $signed({1'b0, sine_1[5:0]});
  assign sine_high = $signed({1'b0, sine_1[10:6]});

  always_ff @(posedge clk) begin
    real_cosine_low_2 <= 17'(real_by_cosine_1) * 17'(cosine_low);
    real_cosine_high_2 <= 16'(real_by_cosine_1) * 16'(cosine_high);
    real_sine_low_2 <= 17'(real_by_sine_1) * 17'(sine_low);
    real_sine_high_2 <= 16'(real_by_sine_1) * 16'(sine_high);
    imag_cosine_low_2 <= 17'(imag_by_cosine_1) * 17'(cosine_low);
    imag_cosine_high_2 <= 16'(imag_by_cosine_1) * 16'(cosine_high);
    imag_sine_low_2 <= 17'(imag_by_sine_1) * 17'(sine_low);
    imag_sine_high_2 <= 16'(imag_by_sine_1) * 16'(sine_high);
  end

  // Add the partial products and round
  assign sum_i = (22'(real_cosine_high_2) <<< 6) + 22'(real_cosine_low_2)
               + (22'(real_sine_high_2) <<< 6) + 22'(real_sine_low_2) + 22'sd512;
  assign sum_q = (22'(imag_cosine_high_2) <<< 6) + 22'(imag_cosine_low_2)
               + (22'(imag_sine_high_2) <<< 6) + 22'(imag_sine_low_2) + 22'sd512;
  assign {rounded_i, unused_fraction_i} = sum_i;
  assign {rounded_q, unused_fraction_q} = sum_q;

  always_ff @(posedge clk) begin
    rotated_i_3 <= rounded_i;
    rotated_q_3 <= rounded_q;
    rotated_i_4 <= rotated_i_3;
    rotated_q_4 <= rotated_q_3;
  end

  assign out_valid = valid_line[LATENCY];
  assign out_epoch = epoch_line[LATENCY];
  assign out_i = rotated_i_4;
  assign out_q = rotated_q_4;

  // Count enabled slots
  assign snapshot = track_enable && (track_count == 8'(TRACK_SLOTS - 1));

  always_ff @(posedge clk) begin
    if (rst || load) begin
      track_count <= '0;
    end else if (track_enable) begin
      track_count <= track_count + 8'd1;
    end
  end

  // Take a snapshot of the main tap
  always_ff @(posedge clk) begin
    if (snapshot) begin
      new_i <= main_i;
      new_q <= main_q;
    end else if (busy) begin
      new_i <= {new_i[0], new_i[TAP_BITS-1:1]};
      new_q <= {new_q[0], new_q[TAP_BITS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      compare <= 1'b0;
    end else if (snapshot) begin
      compare <= old_valid && (old_index == main_index);
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      old_index <= main_index;
    end
  end

  // Sequence the cross product, one bit of the new tap per edge
  always_ff @(posedge clk) begin
    if (rst || load) begin
      busy <= 1'b0;
      bit_count <= '0;
      ready <= 1'b0;
      decide <= 1'b0;
    end else begin
      ready <= busy && (bit_count == 4'(TAP_BITS - 1));
      decide <= ready;
      if (snapshot) begin
        busy <= 1'b1;
        bit_count <= '0;
      end else if (busy) begin
        busy <= (bit_count != 4'(TAP_BITS - 1));
        bit_count <= bit_count + 4'd1;
      end
    end
  end

  // Accumulate Re(old) Im(new) - Im(old) Re(new), least significant bit first
  // The top bit of each new component weighs -2^15, so its term enters with the sign reversed.
  always_comb begin
    partial_plus = new_q[0] ? 19'(signed'(old_i)) : '0;
    partial_minus = new_i[0] ? 19'(signed'(old_q)) : '0;
    if (bit_count == 4'(TAP_BITS - 1)) begin
      partial_sum = 19'(partial) - partial_plus + partial_minus;
    end else begin
      partial_sum = 19'(partial) + partial_plus - partial_minus;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      partial <= '0;
      sticky <= 1'b0;
    end else if (busy) begin
      partial <= partial_sum[18:1];
      sticky <= sticky || partial_sum[0];
    end
  end

  // Choose the step by the sign of the product, none when it is zero. The step counts in units of
  // 2^-24 cycles per slot, the eight bits above the word's fraction.
  assign step_extended = {{8{track_step[15]}}, track_step, 8'd0};

  always_ff @(posedge clk) begin
    step_amount <= partial[17] ? -step_extended : step_extended;
    step_wanted <= compare && ((partial != '0) || sticky);
  end

  // Keep the new snapshot for the next comparison
  always_ff @(posedge clk) begin
    if (rst || load) begin
      old_valid <= 1'b0;
    end else if (ready) begin
      old_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      old_i <= new_i;
      old_q <= new_q;
    end
  end

  // Quarter-wave table, round(2047 sin) and round(2047 cos) of 2 pi m / 1024
  function automatic logic [21:0] quarter_wave(input logic [7:0] m);
    case (m)
      8'd0:   quarter_wave = {11'd0, 11'd2047};
      8'd1:   quarter_wave = {11'd13, 11'd2047};
      8'd2:   quarter_wave = {11'd25, 11'd2047};
      8'd3:   quarter_wave = {11'd38, 11'd2047};
      8'd4:   quarter_wave = {11'd50, 11'd2046};
      8'd5:   quarter_wave = {11'd63, 11'd2046};
      8'd6:   quarter_wave = {11'd75, 11'd2046};
      8'd7:   quarter_wave = {11'd88, 11'd2045};
      8'd8:   quarter_wave = {11'd100, 11'd2045};
      8'd9:   quarter_wave = {11'd113, 11'd2044};
      8'd10:  quarter_wave = {11'd126, 11'd2043};
      8'd11:  quarter_wave = {11'd138, 11'd2042};
      8'd12:  quarter_wave = {11'd151, 11'd2041};
      8'd13:  quarter_wave = {11'd163, 11'd2040};
      8'd14:  quarter_wave = {11'd176, 11'd2039};
      8'd15:  quarter_wave = {11'd188, 11'd2038};
      8'd16:  quarter_wave = {11'd201, 11'd2037};
      8'd17:  quarter_wave = {11'd213, 11'd2036};
      8'd18:  quarter_wave = {11'd226, 11'd2035};
      8'd19:  quarter_wave = {11'd238, 11'd2033};
      8'd20:  quarter_wave = {11'd251, 11'd2032};
      8'd21:  quarter_wave = {11'd263, 11'd2030};
      8'd22:  quarter_wave = {11'd275, 11'd2028};
      8'd23:  quarter_wave = {11'd288, 11'd2027};
      8'd24:  quarter_wave = {11'd300, 11'd2025};
      8'd25:  quarter_wave = {11'd313, 11'd2023};
      8'd26:  quarter_wave = {11'd325, 11'd2021};
      8'd27:  quarter_wave = {11'd338, 11'd2019};
      8'd28:  quarter_wave = {11'd350, 11'd2017};
      8'd29:  quarter_wave = {11'd362, 11'd2015};
      8'd30:  quarter_wave = {11'd375, 11'd2012};
      8'd31:  quarter_wave = {11'd387, 11'd2010};
      8'd32:  quarter_wave = {11'd399, 11'd2008};
      8'd33:  quarter_wave = {11'd412, 11'd2005};
      8'd34:  quarter_wave = {11'd424, 11'd2003};
      8'd35:  quarter_wave = {11'd436, 11'd2000};
      8'd36:  quarter_wave = {11'd449, 11'd1997};
      8'd37:  quarter_wave = {11'd461, 11'd1994};
      8'd38:  quarter_wave = {11'd473, 11'd1992};
      8'd39:  quarter_wave = {11'd485, 11'd1989};
      8'd40:  quarter_wave = {11'd497, 11'd1986};
      8'd41:  quarter_wave = {11'd510, 11'd1983};
      8'd42:  quarter_wave = {11'd522, 11'd1979};
      8'd43:  quarter_wave = {11'd534, 11'd1976};
      8'd44:  quarter_wave = {11'd546, 11'd1973};
      8'd45:  quarter_wave = {11'd558, 11'd1969};
      8'd46:  quarter_wave = {11'd570, 11'd1966};
      8'd47:  quarter_wave = {11'd582, 11'd1962};
      8'd48:  quarter_wave = {11'd594, 11'd1959};
      8'd49:  quarter_wave = {11'd606, 11'd1955};
      8'd50:  quarter_wave = {11'd618, 11'd1951};
      8'd51:  quarter_wave = {11'd630, 11'd1948};
      8'd52:  quarter_wave = {11'd642, 11'd1944};
      8'd53:  quarter_wave = {11'd654, 11'd1940};
      8'd54:  quarter_wave = {11'd666, 11'd1936};
      8'd55:  quarter_wave = {11'd678, 11'd1932};
      8'd56:  quarter_wave = {11'd690, 11'd1927};
      8'd57:  quarter_wave = {11'd701, 11'd1923};
      8'd58:  quarter_wave = {11'd713, 11'd1919};
      8'd59:  quarter_wave = {11'd725, 11'd1914};
      8'd60:  quarter_wave = {11'd737, 11'd1910};
      8'd61:  quarter_wave = {11'd748, 11'd1905};
      8'd62:  quarter_wave = {11'd760, 11'd1901};
      8'd63:  quarter_wave = {11'd772, 11'd1896};
      8'd64:  quarter_wave = {11'd783, 11'd1891};
      8'd65:  quarter_wave = {11'd795, 11'd1886};
      8'd66:  quarter_wave = {11'd807, 11'd1881};
      8'd67:  quarter_wave = {11'd818, 11'd1876};
      8'd68:  quarter_wave = {11'd830, 11'd1871};
      8'd69:  quarter_wave = {11'd841, 11'd1866};
      8'd70:  quarter_wave = {11'd852, 11'd1861};
      8'd71:  quarter_wave = {11'd864, 11'd1856};
      8'd72:  quarter_wave = {11'd875, 11'd1850};
      8'd73:  quarter_wave = {11'd887, 11'd1845};
      8'd74:  quarter_wave = {11'd898, 11'd1840};
      8'd75:  quarter_wave = {11'd909, 11'd1834};
      8'd76:  quarter_wave = {11'd920, 11'd1828};
      8'd77:  quarter_wave = {11'd932, 11'd1823};
      8'd78:  quarter_wave = {11'd943, 11'd1817};
      8'd79:  quarter_wave = {11'd954, 11'd1811};
      8'd80:  quarter_wave = {11'd965, 11'd1805};
      8'd81:  quarter_wave = {11'd976, 11'd1799};
      8'd82:  quarter_wave = {11'd987, 11'd1793};
      8'd83:  quarter_wave = {11'd998, 11'd1787};
      8'd84:  quarter_wave = {11'd1009, 11'd1781};
      8'd85:  quarter_wave = {11'd1020, 11'd1775};
      8'd86:  quarter_wave = {11'd1031, 11'd1769};
      8'd87:  quarter_wave = {11'd1042, 11'd1762};
      8'd88:  quarter_wave = {11'd1052, 11'd1756};
      8'd89:  quarter_wave = {11'd1063, 11'd1749};
      8'd90:  quarter_wave = {11'd1074, 11'd1743};
      8'd91:  quarter_wave = {11'd1085, 11'd1736};
      8'd92:  quarter_wave = {11'd1095, 11'd1729};
      8'd93:  quarter_wave = {11'd1106, 11'd1723};
      8'd94:  quarter_wave = {11'd1116, 11'd1716};
      8'd95:  quarter_wave = {11'd1127, 11'd1709};
      8'd96:  quarter_wave = {11'd1137, 11'd1702};
      8'd97:  quarter_wave = {11'd1148, 11'd1695};
      8'd98:  quarter_wave = {11'd1158, 11'd1688};
      8'd99:  quarter_wave = {11'd1168, 11'd1681};
      8'd100: quarter_wave = {11'd1179, 11'd1674};
      8'd101: quarter_wave = {11'd1189, 11'd1666};
      8'd102: quarter_wave = {11'd1199, 11'd1659};
      8'd103: quarter_wave = {11'd1209, 11'd1652};
      8'd104: quarter_wave = {11'd1219, 11'd1644};
      8'd105: quarter_wave = {11'd1229, 11'd1637};
      8'd106: quarter_wave = {11'd1239, 11'd1629};
      8'd107: quarter_wave = {11'd1249, 11'd1621};
      8'd108: quarter_wave = {11'd1259, 11'd1614};
      8'd109: quarter_wave = {11'd1269, 11'd1606};
      8'd110: quarter_wave = {11'd1279, 11'd1598};
      8'd111: quarter_wave = {11'd1289, 11'd1590};
      8'd112: quarter_wave = {11'd1299, 11'd1582};
      8'd113: quarter_wave = {11'd1308, 11'd1574};
      8'd114: quarter_wave = {11'd1318, 11'd1566};
      8'd115: quarter_wave = {11'd1328, 11'd1558};
      8'd116: quarter_wave = {11'd1337, 11'd1550};
      8'd117: quarter_wave = {11'd1347, 11'd1542};
      8'd118: quarter_wave = {11'd1356, 11'd1533};
      8'd119: quarter_wave = {11'd1365, 11'd1525};
      8'd120: quarter_wave = {11'd1375, 11'd1517};
      8'd121: quarter_wave = {11'd1384, 11'd1508};
      8'd122: quarter_wave = {11'd1393, 11'd1500};
      8'd123: quarter_wave = {11'd1402, 11'd1491};
      8'd124: quarter_wave = {11'd1411, 11'd1483};
      8'd125: quarter_wave = {11'd1421, 11'd1474};
      8'd126: quarter_wave = {11'd1430, 11'd1465};
      8'd127: quarter_wave = {11'd1439, 11'd1456};
      8'd128: quarter_wave = {11'd1447, 11'd1447};
      8'd129: quarter_wave = {11'd1456, 11'd1439};
      8'd130: quarter_wave = {11'd1465, 11'd1430};
      8'd131: quarter_wave = {11'd1474, 11'd1421};
      8'd132: quarter_wave = {11'd1483, 11'd1411};
      8'd133: quarter_wave = {11'd1491, 11'd1402};
      8'd134: quarter_wave = {11'd1500, 11'd1393};
      8'd135: quarter_wave = {11'd1508, 11'd1384};
      8'd136: quarter_wave = {11'd1517, 11'd1375};
      8'd137: quarter_wave = {11'd1525, 11'd1365};
      8'd138: quarter_wave = {11'd1533, 11'd1356};
      8'd139: quarter_wave = {11'd1542, 11'd1347};
      8'd140: quarter_wave = {11'd1550, 11'd1337};
      8'd141: quarter_wave = {11'd1558, 11'd1328};
      8'd142: quarter_wave = {11'd1566, 11'd1318};
      8'd143: quarter_wave = {11'd1574, 11'd1308};
      8'd144: quarter_wave = {11'd1582, 11'd1299};
      8'd145: quarter_wave = {11'd1590, 11'd1289};
      8'd146: quarter_wave = {11'd1598, 11'd1279};
      8'd147: quarter_wave = {11'd1606, 11'd1269};
      8'd148: quarter_wave = {11'd1614, 11'd1259};
      8'd149: quarter_wave = {11'd1621, 11'd1249};
      8'd150: quarter_wave = {11'd1629, 11'd1239};
      8'd151: quarter_wave = {11'd1637, 11'd1229};
      8'd152: quarter_wave = {11'd1644, 11'd1219};
      8'd153: quarter_wave = {11'd1652, 11'd1209};
      8'd154: quarter_wave = {11'd1659, 11'd1199};
      8'd155: quarter_wave = {11'd1666, 11'd1189};
      8'd156: quarter_wave = {11'd1674, 11'd1179};
      8'd157: quarter_wave = {11'd1681, 11'd1168};
      8'd158: quarter_wave = {11'd1688, 11'd1158};
      8'd159: quarter_wave = {11'd1695, 11'd1148};
      8'd160: quarter_wave = {11'd1702, 11'd1137};
      8'd161: quarter_wave = {11'd1709, 11'd1127};
      8'd162: quarter_wave = {11'd1716, 11'd1116};
      8'd163: quarter_wave = {11'd1723, 11'd1106};
      8'd164: quarter_wave = {11'd1729, 11'd1095};
      8'd165: quarter_wave = {11'd1736, 11'd1085};
      8'd166: quarter_wave = {11'd1743, 11'd1074};
      8'd167: quarter_wave = {11'd1749, 11'd1063};
      8'd168: quarter_wave = {11'd1756, 11'd1052};
      8'd169: quarter_wave = {11'd1762, 11'd1042};
      8'd170: quarter_wave = {11'd1769, 11'd1031};
      8'd171: quarter_wave = {11'd1775, 11'd1020};
      8'd172: quarter_wave = {11'd1781, 11'd1009};
      8'd173: quarter_wave = {11'd1787, 11'd998};
      8'd174: quarter_wave = {11'd1793, 11'd987};
      8'd175: quarter_wave = {11'd1799, 11'd976};
      8'd176: quarter_wave = {11'd1805, 11'd965};
      8'd177: quarter_wave = {11'd1811, 11'd954};
      8'd178: quarter_wave = {11'd1817, 11'd943};
      8'd179: quarter_wave = {11'd1823, 11'd932};
      8'd180: quarter_wave = {11'd1828, 11'd920};
      8'd181: quarter_wave = {11'd1834, 11'd909};
      8'd182: quarter_wave = {11'd1840, 11'd898};
      8'd183: quarter_wave = {11'd1845, 11'd887};
      8'd184: quarter_wave = {11'd1850, 11'd875};
      8'd185: quarter_wave = {11'd1856, 11'd864};
      8'd186: quarter_wave = {11'd1861, 11'd852};
      8'd187: quarter_wave = {11'd1866, 11'd841};
      8'd188: quarter_wave = {11'd1871, 11'd830};
      8'd189: quarter_wave = {11'd1876, 11'd818};
      8'd190: quarter_wave = {11'd1881, 11'd807};
      8'd191: quarter_wave = {11'd1886, 11'd795};
      8'd192: quarter_wave = {11'd1891, 11'd783};
      8'd193: quarter_wave = {11'd1896, 11'd772};
      8'd194: quarter_wave = {11'd1901, 11'd760};
      8'd195: quarter_wave = {11'd1905, 11'd748};
      8'd196: quarter_wave = {11'd1910, 11'd737};
      8'd197: quarter_wave = {11'd1914, 11'd725};
      8'd198: quarter_wave = {11'd1919, 11'd713};
      8'd199: quarter_wave = {11'd1923, 11'd701};
      8'd200: quarter_wave = {11'd1927, 11'd690};
      8'd201: quarter_wave = {11'd1932, 11'd678};
      8'd202: quarter_wave = {11'd1936, 11'd666};
      8'd203: quarter_wave = {11'd1940, 11'd654};
      8'd204: quarter_wave = {11'd1944, 11'd642};
      8'd205: quarter_wave = {11'd1948, 11'd630};
      8'd206: quarter_wave = {11'd1951, 11'd618};
      8'd207: quarter_wave = {11'd1955, 11'd606};
      8'd208: quarter_wave = {11'd1959, 11'd594};
      8'd209: quarter_wave = {11'd1962, 11'd582};
      8'd210: quarter_wave = {11'd1966, 11'd570};
      8'd211: quarter_wave = {11'd1969, 11'd558};
      8'd212: quarter_wave = {11'd1973, 11'd546};
      8'd213: quarter_wave = {11'd1976, 11'd534};
      8'd214: quarter_wave = {11'd1979, 11'd522};
      8'd215: quarter_wave = {11'd1983, 11'd510};
      8'd216: quarter_wave = {11'd1986, 11'd497};
      8'd217: quarter_wave = {11'd1989, 11'd485};
      8'd218: quarter_wave = {11'd1992, 11'd473};
      8'd219: quarter_wave = {11'd1994, 11'd461};
      8'd220: quarter_wave = {11'd1997, 11'd449};
      8'd221: quarter_wave = {11'd2000, 11'd436};
      8'd222: quarter_wave = {11'd2003, 11'd424};
      8'd223: quarter_wave = {11'd2005, 11'd412};
      8'd224: quarter_wave = {11'd2008, 11'd399};
      8'd225: quarter_wave = {11'd2010, 11'd387};
      8'd226: quarter_wave = {11'd2012, 11'd375};
      8'd227: quarter_wave = {11'd2015, 11'd362};
      8'd228: quarter_wave = {11'd2017, 11'd350};
      8'd229: quarter_wave = {11'd2019, 11'd338};
      8'd230: quarter_wave = {11'd2021, 11'd325};
      8'd231: quarter_wave = {11'd2023, 11'd313};
      8'd232: quarter_wave = {11'd2025, 11'd300};
      8'd233: quarter_wave = {11'd2027, 11'd288};
      8'd234: quarter_wave = {11'd2028, 11'd275};
      8'd235: quarter_wave = {11'd2030, 11'd263};
      8'd236: quarter_wave = {11'd2032, 11'd251};
      8'd237: quarter_wave = {11'd2033, 11'd238};
      8'd238: quarter_wave = {11'd2035, 11'd226};
      8'd239: quarter_wave = {11'd2036, 11'd213};
      8'd240: quarter_wave = {11'd2037, 11'd201};
      8'd241: quarter_wave = {11'd2038, 11'd188};
      8'd242: quarter_wave = {11'd2039, 11'd176};
      8'd243: quarter_wave = {11'd2040, 11'd163};
      8'd244: quarter_wave = {11'd2041, 11'd151};
      8'd245: quarter_wave = {11'd2042, 11'd138};
      8'd246: quarter_wave = {11'd2043, 11'd126};
      8'd247: quarter_wave = {11'd2044, 11'd113};
      8'd248: quarter_wave = {11'd2045, 11'd100};
      8'd249: quarter_wave = {11'd2045, 11'd88};
      8'd250: quarter_wave = {11'd2046, 11'd75};
      8'd251: quarter_wave = {11'd2046, 11'd63};
      8'd252: quarter_wave = {11'd2046, 11'd50};
      8'd253: quarter_wave = {11'd2047, 11'd38};
      8'd254: quarter_wave = {11'd2047, 11'd25};
      8'd255: quarter_wave = {11'd2047, 11'd13};
    endcase
  endfunction

endmodule
