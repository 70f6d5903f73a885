// Paired-carrier echo canceller
module pcc #(
  parameter int NUM_TAPS = 6
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic        rx_valid,
  input  logic [9:0]  rx_i,
  input  logic [9:0]  rx_q,

  input  logic        ref_valid,
  input  logic [9:0]  ref_i,
  input  logic [9:0]  ref_q,

  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_lock,

  input  logic        hop_valid,
  input  logic [5:0]  hop_context,
  input  logic [15:0] hop_lead,
  input  logic [23:0] hop_length,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import pcc_pkg::*;

  localparam int CENTRE = NUM_TAPS / 2;

  // Slot of a composite sample at the filter input, counted from its pin register
  localparam int RX_DELAY = CENTRE + 2 + REFBUF_LATENCY + ROTATOR_LATENCY;
  localparam int SWITCH_DELAY = CENTRE;
  localparam int LOAD_DELAY = CENTRE + 1 + REFBUF_LATENCY;
  localparam int PHASE_DELAY = CENTRE + 1 + REFBUF_LATENCY;
  localparam int RESTART_DELAY = RX_DELAY + FILTER_LATENCY + 1;
  localparam int LOCK_DELAY = RX_DELAY + FILTER_LATENCY + LOCKDET_LATENCY + 1;
  localparam int OUTPUT_DELAY = LOCKDET_LATENCY + 1;
  localparam int READY_DELAY = 12;

  logic axi_phase;
  logic port_reset;
  logic rst;
  logic register_reset;

  // Synchronize the core reset
  pcc_core_reset u_core_reset (
    .clk            (clk),
    .reset_n        (rst_n),
    .axi_phase      (axi_phase),
    .port_reset     (port_reset),
    .reset          (rst),
    .register_reset (register_reset)
  );

  // Register the inputs at the pins
  logic        rx_valid_pin;
  logic [9:0]  rx_i_pin;
  logic [9:0]  rx_q_pin;
  logic        ref_valid_pin;
  logic [9:0]  ref_i_pin;
  logic [9:0]  ref_q_pin;
  logic        hop_valid_pin;
  logic [5:0]  hop_context_pin;
  logic [15:0] hop_lead_pin;
  logic [23:0] hop_length_pin;

  always_ff @(posedge clk) begin
    rx_i_pin        <= rx_i;
    rx_q_pin        <= rx_q;
    ref_i_pin       <= ref_i;
    ref_q_pin       <= ref_q;
    hop_context_pin <= hop_context;
    hop_lead_pin    <= hop_lead;
    hop_length_pin  <= hop_length;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_pin  <= 1'b0;
      ref_valid_pin <= 1'b0;
      hop_valid_pin <= 1'b0;
    end else begin
      rx_valid_pin  <= rx_valid;
      ref_valid_pin <= ref_valid;
      hop_valid_pin <= hop_valid;
    end
  end

  // Count slots
  logic [63:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 64'd1;
    end
  end

  // Settings and status
  logic         adapt_enable;
  logic         track_enable;
  logic         predict_enable;
  logic [3:0]   acq_shift;
  logic [3:0]   track_shift;
  logic [15:0]  acq_length;
  logic [15:0]  track_step;
  logic [3:0]   lock_avg_shift;
  logic [7:0]   lock_on;
  logic [7:0]   lock_off;
  logic [12:0]  default_delay;
  logic [23:0]  default_doppler;
  logic [15:0]  default_phase;
  logic         dwell_live;
  logic [5:0]   live_context;
  logic [4:0]   queue_count;
  logic         error_full;
  logic         error_lead;
  logic         error_overlap;
  logic         error_cold;
  logic         window_request;
  logic         window_write;
  logic [5:0]   window_context;
  logic [511:0] window_wdata;
  logic         window_done;
  logic [511:0] window_rdata;
  logic [63:0]  valid_clear;
  logic [63:0]  context_valid;

  // Dwell events and next state
  logic                   switch_event;
  logic                   start_event;
  logic                   start_restore;
  logic                   freeze_event;
  logic                   load_next;
  logic [NUM_TAPS*32-1:0] next_taps;
  logic signed [4:0]      next_shift;
  logic [12:0]            next_delay;
  logic [15:0]            next_phase;
  logic [31:0]            next_doppler;

  // Delay the events to their units
  logic [RX_DELAY:1]      start_line;
  logic [RX_DELAY:1]      restore_line;
  logic [LOCK_DELAY:1]    freeze_line;
  logic [LOAD_DELAY:1]    switch_line;
  logic [RESTART_DELAY:1] restart_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_line   <= '0;
      restore_line <= '0;
      freeze_line  <= '0;
      switch_line  <= '0;
      restart_line <= '0;
    end else begin
      start_line   <= {start_line[RX_DELAY-1:1], start_event};
      restore_line <= {restore_line[RX_DELAY-1:1], start_restore};
      freeze_line  <= {freeze_line[LOCK_DELAY-1:1], freeze_event};
      switch_line  <= {switch_line[LOAD_DELAY-1:1], switch_event};
      restart_line <= {restart_line[RESTART_DELAY-1:1], start_event};
    end
  end

  // Reference path
  logic        buffer_valid;
  logic        buffer_epoch;
  logic [9:0]  buffer_i;
  logic [9:0]  buffer_q;
  logic        rotated_valid;
  logic        rotated_epoch;
  logic [11:0] rotated_i;
  logic [11:0] rotated_q;
  logic [15:0] rotator_phase;
  logic [31:0] rotator_doppler;
  logic        adapting;
  logic [3:0]  main_index;
  logic [15:0] main_i;
  logic [15:0] main_q;

  pcc_refbuf u_refbuf (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (ref_valid_pin),
    .in_i         (ref_i_pin),
    .in_q         (ref_q_pin),
    .delay_next   (next_delay),
    .delay_switch (switch_line[SWITCH_DELAY]),
    .out_valid    (buffer_valid),
    .out_epoch    (buffer_epoch),
    .out_i        (buffer_i),
    .out_q        (buffer_q)
  );

  pcc_rotator u_rotator (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (buffer_valid),
    .in_epoch     (buffer_epoch),
    .in_i         (buffer_i),
    .in_q         (buffer_q),
    .load         (switch_line[LOAD_DELAY]),
    .phase_next   (next_phase),
    .doppler_next (next_doppler),
    .track_enable (track_enable & adapting),
    .track_step   (track_step),
    .main_index   (main_index),
    .main_i       (main_i),
    .main_q       (main_q),
    .out_valid    (rotated_valid),
    .out_epoch    (rotated_epoch),
    .out_i        (rotated_i),
    .out_q        (rotated_q),
    .phase        (rotator_phase),
    .doppler      (rotator_doppler)
  );

  // Align the composite with the replica
  logic [19:0]       rx_line [RX_DELAY];
  logic [RX_DELAY:1] rx_valid_line;

  // Take a missing composite sample as zero
  always_ff @(posedge clk) begin
    rx_line[0] <= rx_valid_pin ? {rx_i_pin, rx_q_pin} : 20'd0;
    for (int stage = 1; stage < RX_DELAY; stage++) begin
      rx_line[stage] <= rx_line[stage-1];
    end
  end

  // Clear samples in flight at reset
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_line <= '0;
    end else begin
      rx_valid_line <= {rx_valid_line[RX_DELAY-1:1], rx_valid_pin};
    end
  end

  // Replica filter
  logic                   e_valid;
  logic [11:0]            e_i;
  logic [11:0]            e_q;
  logic [9:0]             comp_i;
  logic [9:0]             comp_q;
  logic                   frozen_ready;
  logic [NUM_TAPS*32-1:0] frozen_taps;

  pcc_filter #(
    .NUM_TAPS (NUM_TAPS)
  ) u_filter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .x_valid       (rotated_valid),
    .x_epoch       (rotated_epoch),
    .x_i           (rotated_i),
    .x_q           (rotated_q),
    .r_valid       (rx_valid_line[RX_DELAY]),
    .r_i           (rx_line[RX_DELAY-1][19:10]),
    .r_q           (rx_line[RX_DELAY-1][9:0]),
    .load_next     (load_next),
    .next_taps     (next_taps),
    .next_shift    (next_shift),
    .dwell_start   (start_line[RX_DELAY]),
    .dwell_restore (restore_line[RX_DELAY]),
    .freeze        (freeze_line[RX_DELAY]),
    .adapt_enable  (adapt_enable),
    .acq_shift     (acq_shift),
    .track_shift   (track_shift),
    .acq_length    (acq_length),
    .e_valid       (e_valid),
    .e_i           (e_i),
    .e_q           (e_q),
    .comp_i        (comp_i),
    .comp_q        (comp_q),
    .adapting      (adapting),
    .frozen_ready  (frozen_ready),
    .frozen_taps   (frozen_taps),
    .main_index    (main_index),
    .main_i        (main_i),
    .main_q        (main_q)
  );

  // Lock detector
  logic lock;

  pcc_lockdet u_lockdet (
    .clk          (clk),
    .rst          (rst),
    .restart      (restart_line[RESTART_DELAY]),
    .e_valid      (e_valid),
    .e_i          (e_i),
    .e_q          (e_q),
    .comp_i       (comp_i),
    .comp_q       (comp_q),
    .avg_shift    (lock_avg_shift),
    .on_fraction  (lock_on),
    .off_fraction (lock_off),
    .lock         (lock)
  );

  // Align the residual with its lock state
  logic [23:0]           e_line [OUTPUT_DELAY];
  logic [OUTPUT_DELAY:1] e_valid_line;

  always_ff @(posedge clk) begin
    e_line[0] <= {e_i, e_q};
    for (int stage = 1; stage < OUTPUT_DELAY; stage++) begin
      e_line[stage] <= e_line[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid_line <= '0;
    end else begin
      e_valid_line <= {e_valid_line[OUTPUT_DELAY-1:1], e_valid};
    end
  end

  // Register the outputs at the pins
  always_ff @(posedge clk) begin
    out_i <= e_line[OUTPUT_DELAY-1][23:12];
    out_q <= e_line[OUTPUT_DELAY-1][11:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_lock  <= 1'b0;
    end else begin
      out_valid <= e_valid_line[OUTPUT_DELAY];
      out_lock  <= lock;
    end
  end

  // Capture the state of the last slot of a dwell
  logic [15:0] frozen_phase;
  logic [31:0] frozen_doppler;
  logic        frozen_lock;

  always_ff @(posedge clk) begin
    if (freeze_line[PHASE_DELAY]) begin
      frozen_phase   <= rotator_phase + rotator_doppler[31:16];
      frozen_doppler <= rotator_doppler;
    end
    if (freeze_line[LOCK_DELAY]) begin
      frozen_lock <= lock;
    end
  end

  // Measure the echo phase and delay of the frozen bank
  logic                  echo_done;
  logic [15:0]           echo_angle;
  logic signed [11:0]    echo_offset;
  logic [READY_DELAY:1]  ready_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_line <= '0;
    end else begin
      ready_line <= {ready_line[READY_DELAY-1:1], frozen_ready};
    end
  end

  pcc_echo #(
    .NUM_TAPS (NUM_TAPS)
  ) u_echo (
    .clk    (clk),
    .rst    (rst),
    .start  (frozen_ready),
    .taps   (frozen_taps),
    .done   (echo_done),
    .angle  (echo_angle),
    .offset (echo_offset)
  );

  // Predictor
  logic                eval_request;
  logic [5:0]          eval_context;
  logic [63:0]         eval_time;
  logic [255:0]        eval_record;
  logic                eval_done;
  logic [12:0]         eval_delay;
  logic signed [4:0]   eval_shift;
  logic [15:0]         eval_phase;
  logic [31:0]         eval_doppler;
  logic                fit_request;
  logic [5:0]          fit_context;
  logic [63:0]         fit_time;
  logic [12:0]         fit_delay;
  logic [15:0]         fit_phase;
  logic [31:0]         fit_doppler;
  logic                fit_lock;
  logic [191:0]        fit_state_old;
  logic                fit_done;
  logic [191:0]        fit_state_new;
  logic                fit_busy;

  pcc_predictor #(
    .NUM_TAPS (NUM_TAPS)
  ) u_predictor (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .predict_enable (predict_enable),
    .eval_request   (eval_request),
    .eval_context   (eval_context),
    .eval_time      (eval_time),
    .eval_record    (eval_record),
    .eval_done      (eval_done),
    .eval_delay     (eval_delay),
    .eval_shift     (eval_shift),
    .eval_phase     (eval_phase),
    .eval_doppler   (eval_doppler),
    .fit_request    (fit_request),
    .fit_context    (fit_context),
    .fit_time       (fit_time),
    .fit_delay      (fit_delay),
    .echo_done      (echo_done),
    .echo_angle     (echo_angle),
    .echo_offset    (echo_offset),
    .fit_phase      (fit_phase),
    .fit_doppler    (fit_doppler),
    .fit_lock       (fit_lock),
    .fit_state_old  (fit_state_old),
    .fit_done       (fit_done),
    .fit_state_new  (fit_state_new),
    .fit_busy       (fit_busy)
  );

  // Dwell sequencer
  pcc_sequencer #(
    .NUM_TAPS (NUM_TAPS)
  ) u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .now               (now),
    .hop_valid         (hop_valid_pin),
    .hop_context       (hop_context_pin),
    .hop_lead          (hop_lead_pin),
    .hop_length        (hop_length_pin),
    .switch_event      (switch_event),
    .start_event       (start_event),
    .start_restore     (start_restore),
    .freeze_event      (freeze_event),
    .load_next         (load_next),
    .next_taps         (next_taps),
    .next_shift        (next_shift),
    .next_delay        (next_delay),
    .next_phase        (next_phase),
    .next_doppler      (next_doppler),
    .frozen_ready      (ready_line[READY_DELAY]),
    .frozen_taps       (frozen_taps),
    .frozen_phase      (frozen_phase),
    .frozen_doppler    (frozen_doppler),
    .frozen_lock       (frozen_lock),
    .eval_request      (eval_request),
    .eval_context      (eval_context),
    .eval_time         (eval_time),
    .eval_record       (eval_record),
    .eval_done         (eval_done),
    .eval_delay        (eval_delay),
    .eval_shift        (eval_shift),
    .eval_phase        (eval_phase),
    .eval_doppler      (eval_doppler),
    .fit_request       (fit_request),
    .fit_context       (fit_context),
    .fit_time          (fit_time),
    .fit_delay         (fit_delay),
    .fit_phase         (fit_phase),
    .fit_doppler       (fit_doppler),
    .fit_lock          (fit_lock),
    .fit_state_old     (fit_state_old),
    .fit_done          (fit_done),
    .fit_state_new     (fit_state_new),
    .fit_busy          (fit_busy),
    .window_request    (window_request),
    .window_write      (window_write),
    .window_context    (window_context),
    .window_wdata      (window_wdata),
    .window_done       (window_done),
    .window_rdata      (window_rdata),
    .valid_clear       (valid_clear),
    .context_valid     (context_valid),
    .default_delay     (default_delay),
    .default_doppler   (default_doppler),
    .default_phase     (default_phase),
    .dwell_live        (dwell_live),
    .live_context      (live_context),
    .queue_count       (queue_count),
    .error_full        (error_full),
    .error_lead        (error_lead),
    .error_overlap     (error_overlap),
    .error_cold        (error_cold)
  );

  // AXI4-Lite front end
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        core_ready;
  logic        slot_busy;
  logic        response;
  logic        response_error;
  logic [31:0] response_data;

  pcc_axil u_axil (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .axi_phase       (axi_phase),
    .core_reset      (port_reset),
    .core_ready      (core_ready),
    .slot_busy       (slot_busy),
    .response        (response),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // Registers
  pcc_regs u_regs (
    .clk             (clk),
    .rst             (register_reset),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .core_ready      (core_ready),
    .slot_busy       (slot_busy),
    .response        (response),
    .response_error  (response_error),
    .response_data   (response_data),
    .adapt_enable    (adapt_enable),
    .track_enable    (track_enable),
    .predict_enable  (predict_enable),
    .acq_shift       (acq_shift),
    .track_shift     (track_shift),
    .acq_length      (acq_length),
    .track_step      (track_step),
    .lock_avg_shift  (lock_avg_shift),
    .lock_on         (lock_on),
    .lock_off        (lock_off),
    .default_delay   (default_delay),
    .default_doppler (default_doppler),
    .default_phase   (default_phase),
    .now             (now),
    .lock            (lock),
    .dwell_live      (dwell_live),
    .live_context    (live_context),
    .queue_count     (queue_count),
    .fit_busy        (fit_busy),
    .error_full      (error_full),
    .error_lead      (error_lead),
    .error_overlap   (error_overlap),
    .error_cold      (error_cold),
    .window_request  (window_request),
    .window_write    (window_write),
    .window_context  (window_context),
    .window_wdata    (window_wdata),
    .window_done     (window_done),
    .window_rdata    (window_rdata),
    .valid_clear     (valid_clear),
    .context_valid   (context_valid)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
