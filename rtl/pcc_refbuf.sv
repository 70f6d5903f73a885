// Reference buffer
module pcc_refbuf
  import pcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,

  input  logic [12:0] delay_next,
  input  logic        delay_switch,

  output logic        out_valid,
  output logic        out_epoch,
  output logic [9:0]  out_i,
  output logic [9:0]  out_q
);

  localparam int LATENCY = REFBUF_LATENCY;
  localparam int FILES   = 12;
  localparam int WORDS   = RING_SAMPLES / 3;
  localparam int ALIGN   = LATENCY - 2;

  // Write position of the next sample
  logic [1:0]  write_lane;
  logic [10:0] write_word;
  logic        ring_wrapped;

  // Open word, three lanes of valid, Q and I
  logic [19:0] pack_sample [3];
  logic        pack_valid [3];

  // Register file write port
  logic [6:0]       write_row;
  logic [FILES-1:0] write_enable;
  logic [63:0]      write_data;

  // Next delay in words and lanes
  logic [4:0]  high_quotient;
  logic [1:0]  high_remainder;
  logic [5:0]  low_bits;
  logic [7:0]  low_dividend;
  logic [10:0] next_word_delay;
  logic [1:0]  next_lane_delay;

  // Delay in force
  logic [10:0] delay_word;
  logic [1:0]  delay_lane;
  logic        epoch;

  // Read position of the sample captured at this edge
  logic [10:0] applied_word;
  logic [1:0]  applied_lane;
  logic [2:0]  lane_difference;
  logic        lane_borrow;
  logic [11:0] word_difference;
  logic        word_borrow;
  logic [1:0]  read_lane_next;
  logic [10:0] read_word_next;
  logic        forward_next;
  logic        present_next;

  // Read request, stage 0
  logic [6:0]       read_row;
  logic [FILES-1:0] read_enable;
  logic [1:0]       read_lane;
  logic             read_forward;
  logic             read_present;

  // Macro read, stage 1
  logic [20:0]      forward_sample_1;
  logic [FILES-1:0] file_1;
  logic [1:0]       lane_1;
  logic             forward_1;
  logic             present_1;
  logic             epoch_1;
  logic [63:0]      read_data [FILES];

  // Macro outputs registered, stage 2
  logic [62:0]      ring_word [FILES];
  logic [20:0]      forward_sample_2;
  logic [FILES-1:0] file_2;
  logic [1:0]       lane_2;
  logic             forward_2;
  logic             present_2;
  logic             epoch_2;

  // Selection and alignment, stages 3 to LATENCY
  logic [62:0] selected_word;
  logic [20:0] selected_sample;
  logic [19:0] aligned_sample [ALIGN];
  logic        aligned_valid [ALIGN];
  logic        aligned_epoch [ALIGN];

  // Advance the write position
  always_ff @(posedge clk) begin
    if (rst) begin
      write_lane <= '0;
      write_word <= '0;
      ring_wrapped <= 1'b0;
    end else if (write_lane == 2'd2) begin
      write_lane <= '0;
      if (write_word == 11'(WORDS - 1)) begin
        write_word <= '0;
        ring_wrapped <= 1'b1;
      end else begin
        write_word <= write_word + 11'd1;
      end
    end else begin
      write_lane <= write_lane + 2'd1;
    end
  end

  // Pack the sample, zero when invalid
  always_ff @(posedge clk) begin
    pack_sample[write_lane] <= in_valid ? {in_q, in_i} : '0;
    pack_valid[write_lane] <= in_valid;
  end

  // Write the word once its last lane is in
  always_ff @(posedge clk) begin
    write_row <= write_word[6:0];
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FILES; f++) begin
      if (rst) begin
        write_enable[f] <= 1'b0;
      end else begin
        write_enable[f] <= (write_lane == 2'd2) && (write_word[10:7] == 4'(f));
      end
    end
  end

  assign write_data = {1'b0, pack_valid[2], pack_valid[1], pack_valid[0],
                       pack_sample[2], pack_sample[1], pack_sample[0]};

  // Divide the next delay by three in two steps
  // The result is ready two edges after delay_next settles, well inside the 16 edges
  // for which delay_next is held before a switch.
  always_ff @(posedge clk) begin
    high_quotient <= 5'(delay_next[12:6] / 7'd3);
    high_remainder <= 2'(delay_next[12:6] % 7'd3);
    low_bits <= delay_next[5:0];
  end

  assign low_dividend = {high_remainder, low_bits};

  always_ff @(posedge clk) begin
    next_word_delay <= {high_quotient, 6'(low_dividend / 8'd3)};
    next_lane_delay <= 2'(low_dividend % 8'd3);
  end

  // Switch the delay
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_word <= '0;
      delay_lane <= '0;
      epoch <= 1'b0;
    end else if (delay_switch) begin
      delay_word <= next_word_delay;
      delay_lane <= next_lane_delay;
      epoch <= !epoch;
    end
  end

  // Subtract the delay from the write position
  always_comb begin
    applied_word = delay_switch ? next_word_delay : delay_word;
    applied_lane = delay_switch ? next_lane_delay : delay_lane;
    lane_difference = {1'b0, write_lane} - {1'b0, applied_lane};
    lane_borrow = lane_difference[2];
    read_lane_next = lane_borrow ? lane_difference[1:0] + 2'd3 : lane_difference[1:0];
    word_difference = {1'b0, write_word} - {1'b0, applied_word} - {11'd0, lane_borrow};
    word_borrow = word_difference[11];
    read_word_next = word_borrow ? word_difference[10:0] + 11'(WORDS) : word_difference[10:0];
  end

  // Forward samples of the open word
  // With D at most the lane of the sample being captured, the sample is still in the packer
  // or its word is written on the edge of the read, so the read takes the packer instead.
  assign forward_next = (applied_word == '0) && (applied_lane <= write_lane);

  // Mark samples from before the reset as missing
  assign present_next = ring_wrapped || !word_borrow;

  // Register the read request
  always_ff @(posedge clk) begin
    read_row <= read_word_next[6:0];
    read_lane <= read_lane_next;
    read_forward <= forward_next;
    for (int f = 0; f < FILES; f++) begin
      read_enable[f] <= (read_word_next[10:7] == 4'(f)) && !forward_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_present <= 1'b0;
    end else begin
      read_present <= present_next;
    end
  end

  // Ring of register files
  for (genvar f = 0; f < FILES; f++) begin : ring
    logic        capture_clk;
    logic [62:0] ring_data;

    pcc_regfile_128x64 regfile (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[f]),
      .read_address  (read_row),
      .read_data     (read_data[f]),
      .write_enable  (write_enable[f]),
      .write_address (write_row),
      .write_data    (write_data)
    );

    // Register the macro output in the cycle after its read
    // The output holds from one read to the next, and the word is selected only in that cycle.
    pcc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (file_1[f]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      ring_data <= read_data[f][62:0];
    end

    assign ring_word[f] = ring_data;
  end

  // Take the forwarded lane while the macros read
  always_ff @(posedge clk) begin
    forward_sample_1 <= {pack_valid[read_lane], pack_sample[read_lane]};
    file_1 <= read_enable;
    lane_1 <= read_lane;
    forward_1 <= read_forward;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      present_1 <= 1'b0;
      epoch_1 <= 1'b0;
    end else begin
      present_1 <= read_present;
      epoch_1 <= epoch;
    end
  end

  // Carry the selection to stage 2
  always_ff @(posedge clk) begin
    forward_sample_2 <= forward_sample_1;
    file_2 <= file_1;
    lane_2 <= lane_1;
    forward_2 <= forward_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      present_2 <= 1'b0;
      epoch_2 <= 1'b0;
    end else begin
      present_2 <= present_1;
      epoch_2 <= epoch_1;
    end
  end

  // Select file and lane
  // The file select is the one-hot read enable, all low for a forwarded sample.
  always_comb begin
    selected_word = '0;
    for (int f = 0; f < FILES; f++) begin
      selected_word = selected_word | (ring_word[f] & {63{file_2[f]}});
    end
    case (lane_2)
      2'd0: selected_sample = {selected_word[60], selected_word[19:0]};
      2'd1: selected_sample = {selected_word[61], selected_word[39:20]};
      default: selected_sample = {selected_word[62], selected_word[59:40]};
    endcase
    if (forward_2) begin
      selected_sample = forward_sample_2;
    end
  end

  // Align to the output
  always_ff @(posedge clk) begin
    aligned_sample[0] <= present_2 ? selected_sample[19:0] : '0;
    for (int k = 1; k < ALIGN; k++) begin
      aligned_sample[k] <= aligned_sample[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < ALIGN; k++) begin
        aligned_valid[k] <= 1'b0;
        aligned_epoch[k] <= 1'b0;
      end
    end else begin
      aligned_valid[0] <= present_2 && selected_sample[20];
      aligned_epoch[0] <= epoch_2;
      for (int k = 1; k < ALIGN; k++) begin
        aligned_valid[k] <= aligned_valid[k-1];
        aligned_epoch[k] <= aligned_epoch[k-1];
      end
    end
  end

  assign out_valid = aligned_valid[ALIGN-1];
  assign out_epoch = aligned_epoch[ALIGN-1];
  assign out_i = aligned_sample[ALIGN-1][9:0];
  assign out_q = aligned_sample[ALIGN-1][19:10];

endmodule
