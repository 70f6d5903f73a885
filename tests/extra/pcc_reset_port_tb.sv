// Register port across a core reset
module pcc_reset_port_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF_PS = 463;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 102;
  localparam int OUTPUT_LATENCY = 29;

  // Offsets of the first offer from the edge after which rst_n falls, in clk cycles
  localparam int FIRST_OFFSET = -16;
  localparam int LAST_OFFSET = 11;

  localparam int MAX_TRANSFERS = 32;
  localparam int TRIAL_TIMEOUT = 400;
  localparam int PRINT_LIMIT = 60;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TRACK = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h5043_4301;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0005;
  localparam logic [31:0] CTRL_TRIAL = 32'h0000_0003;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Ports
  logic        clk = 1'b0;
  logic        axi_clk = 1'b1;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        rx_valid = 1'b1;
  logic [9:0]  rx_i = '0;
  logic [9:0]  rx_q = '0;
  logic        ref_valid = 1'b1;
  logic [9:0]  ref_i = '0;
  logic [9:0]  ref_q = '0;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        out_lock;
  logic        hop_valid = 1'b0;
  logic [5:0]  hop_context = '0;
  logic [15:0] hop_lead = '0;
  logic [23:0] hop_length = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  pcc dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .rx_valid(rx_valid),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .ref_valid(ref_valid),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .out_lock(out_lock),
    .hop_valid(hop_valid),
    .hop_context(hop_context),
    .hop_lead(hop_lead),
    .hop_length(hop_length),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks, counting rising clk edges from power-up
  // axi_clk starts high, so that its rising edges fall on the even clk edges.
  int clk_edge = 0;

  initial begin
    forever begin
      #(CLK_HALF_PS);
      clk = 1'b1;
      axi_clk = !axi_clk;
      clk_edge++;
      #(CLK_HALF_PS);
      clk = 1'b0;
    end
  end

  // Stop a hung run, such as a core that never leaves reset or a transfer that is never answered. A whole run
  // takes about 18,000 clk edges.
  int watchdog_edges = 60000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    wait (clk_edge > watchdog_edges);
    $display("watchdog expired after %0d clk edges", watchdog_edges);
    $display("BENCH FAIL watchdog expired");
    $error("watchdog expired");
    $finish;
  end

  // Failures
  int failures = 0;
  int trial_failures = 0;
  string trial_name = "power-up";

  function automatic void fail(input string message);
    failures++;
    trial_failures++;
    if (failures <= PRINT_LIMIT) begin
      $display("FAIL %s, edge %0d: %s", trial_name, clk_edge, message);
    end else if (failures == PRINT_LIMIT + 1) begin
      $display("printing no more failed checks");
    end
  endfunction

  // Transfers of the current trial
  int          transfers;
  bit          record_write [MAX_TRANSFERS];
  logic [31:0] record_value [MAX_TRANSFERS];
  int          record_offered [MAX_TRANSFERS];
  int          record_accepted [MAX_TRANSFERS];
  int          record_answered [MAX_TRANSFERS];
  int          record_taken [MAX_TRANSFERS];
  logic [1:0]  record_resp [MAX_TRANSFERS];
  logic [31:0] record_data [MAX_TRANSFERS];

  // Master state
  int          open_transfer = -1;
  bit          offering = 1'b0;
  bit          waiting = 1'b0;
  bit          want_offer = 1'b0;
  bit          want_write;
  logic [11:0] want_address;
  logic [31:0] want_value;

  // Outputs as they stood before the edge being handled
  bit          ready_before = 1'b0;
  bit          bvalid_before = 1'b0;
  bit          rvalid_before = 1'b0;
  logic [1:0]  bresp_before;
  logic [1:0]  rresp_before;
  logic [31:0] rdata_before;

  // Reset of the current trial: rst_n falls after edge reset_fall and rises after edge reset_rise
  localparam int TRACE_EDGES = 16;

  bit trial_running = 1'b0;
  int reset_fall = -1000;
  int reset_rise = -1000;
  int valid_fall = -1;
  bit ready_trace [TRACE_EDGES];

  // Handle one rising clk edge at the falling edge after it
  task automatic step();
    int now;
    bit axi_edge;
    bit ready_after;
    @(negedge clk);
    now = clk_edge;
    axi_edge = axi_clk;
    ready_after = s_axi_awready || s_axi_wready || s_axi_arready;

    // Handshakes at this edge, from the values held before it
    if (axi_edge) begin
      if (offering && ready_before) begin
        record_accepted[open_transfer] = now;
        offering = 1'b0;
        waiting = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (bvalid_before || rvalid_before) begin
        if (!waiting) begin
          fail("response taken with no transfer waiting for one");
        end else if (bvalid_before != record_write[open_transfer] || rvalid_before == record_write[open_transfer]) begin
          fail($sformatf("transfer %0d answered on the wrong channel", open_transfer));
        end else begin
          record_taken[open_transfer] = now;
          record_resp[open_transfer] = record_write[open_transfer] ? bresp_before : rresp_before;
          record_data[open_transfer] = rdata_before;
          waiting = 1'b0;
        end
      end
    end

    // Note the edge at which each response rises
    if ((s_axi_bvalid || s_axi_rvalid) && !bvalid_before && !rvalid_before && waiting) begin
      record_answered[open_transfer] = now;
    end

    // Trace READY and out_valid around the reset
    if (trial_running) begin
      if (now >= reset_fall && now < reset_fall + TRACE_EDGES) begin
        ready_trace[now - reset_fall] = ready_after;
      end
      if (valid_fall < 0 && now > reset_fall && !out_valid) begin
        valid_fall = now;
      end
      if (valid_fall >= 0 && now <= reset_rise + OUTPUT_LATENCY + 2 && out_valid) begin
        fail($sformatf("out_valid high %0d edges after the release", now - reset_rise));
      end
      if (now == reset_rise + OUTPUT_LATENCY + 3 && !out_valid) begin
        fail("out_valid low in the first output slot after the release");
      end
    end

    // Drive rst_n
    if (now == reset_fall) begin
      rst_n = 1'b0;
    end
    if (now == reset_rise) begin
      rst_n = 1'b1;
    end

    // Offer the next transfer
    if (want_offer && !offering && !waiting) begin
      if (transfers >= MAX_TRANSFERS) begin
        fail("too many transfers in one trial");
      end else begin
        open_transfer = transfers;
        transfers++;
        record_write[open_transfer] = want_write;
        record_value[open_transfer] = want_value;
        record_offered[open_transfer] = now;
        record_accepted[open_transfer] = -1;
        record_answered[open_transfer] = -1;
        record_taken[open_transfer] = -1;
        if (want_write) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = want_address;
          s_axi_wvalid = 1'b1;
          s_axi_wdata = want_value;
        end else begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = want_address;
        end
        offering = 1'b1;
      end
      want_offer = 1'b0;
    end

    ready_before = ready_after;
    bvalid_before = s_axi_bvalid;
    rvalid_before = s_axi_rvalid;
    bresp_before = s_axi_bresp;
    rresp_before = s_axi_rresp;
    rdata_before = s_axi_rdata;
  endtask

  // One transfer outside a trial, waiting for its response
  task automatic single(input bit write, input logic [11:0] address, input logic [31:0] value,
                        output logic [1:0] resp, output logic [31:0] data);
    int index;
    int waited;
    transfers = 0;
    want_write = write;
    want_address = address;
    want_value = value;
    want_offer = 1'b1;
    waited = 0;
    do begin
      step();
      waited++;
    end while ((want_offer || offering || waiting) && waited < TRIAL_TIMEOUT);
    index = transfers - 1;
    resp = 2'bxx;
    data = 'x;
    if (waited >= TRIAL_TIMEOUT || index < 0) begin
      fail($sformatf("transfer to %03h not answered", address));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      offering = 1'b0;
      waiting = 1'b0;
    end else begin
      resp = record_resp[index];
      data = record_data[index];
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [1:0] resp;
    logic [31:0] data;
    single(1'b0, address, '0, resp, data);
    if (resp !== OKAY || data !== expected) begin
      fail($sformatf("%s reads %h with response %b, expected %h", what, data, resp, expected));
    end
  endtask

  // Counts over the sweep
  int trials = 0;
  int trials_failed = 0;
  int total_transfers = 0;
  int total_slverr = 0;
  int met_reset = 0;
  int edge_accepts = 0;
  int timed_firsts = 0;
  int handshakes_in_reset = 0;
  int ready_in_reset = 0;
  int wrong_falls = 0;
  int wrong_answers = 0;

  // Names for the progress lines
  function automatic string kind_name(input bit write);
    if (write) begin
      return "writes";
    end
    return "reads";
  endfunction

  function automatic string parity_name(input int parity);
    if (parity == 0) begin
      return "even";
    end
    return "odd";
  endfunction

  // Offer reads or writes back to back from edge reset_fall + offset, around a core reset of the minimum length
  task automatic run_trial(input int parity, input bit write, input int offset);
    logic [1:0] resp;
    logic [31:0] data;
    int waited;
    int expected_fall;
    int port_edge;
    int closed_from;
    int first_edge;
    int documented;
    int first_after;
    int response_waiting;
    bit stream_done;
    logic [31:0] track_expected;

    trial_name = $sformatf("%s, rst_n falling after an %s edge, first offer at %0d", kind_name(write),
                           parity_name(parity), offset);
    trial_failures = 0;

    // Set CTRL away from its reset value
    single(1'b1, ADDR_CTRL, CTRL_TRIAL, resp, data);
    if (resp !== OKAY) begin
      fail("CTRL write before the trial not OKAY");
    end

    // Place the reset so that the first offer lies ahead
    reset_fall = clk_edge + 4 - FIRST_OFFSET;
    if (reset_fall % 2 != parity) begin
      reset_fall++;
    end
    reset_rise = reset_fall + CORE_RESET_CYCLES;
    valid_fall = -1;
    transfers = 0;
    trial_running = 1'b1;
    if (!out_valid) begin
      fail("out_valid low before the trial");
    end

    // Stream transfers until one accepted after the release has been answered
    stream_done = 1'b0;
    waited = 0;
    while (!(stream_done && clk_edge > reset_rise + OUTPUT_LATENCY + 4) && waited < TRIAL_TIMEOUT) begin
      if (!stream_done && !want_offer && !offering && !waiting && clk_edge >= reset_fall + offset) begin
        want_write = write;
        want_address = write ? ADDR_TRACK : ADDR_CTRL;
        want_value = 32'(16'h1000 + transfers);
        want_offer = 1'b1;
      end
      step();
      waited++;
      if (transfers > 0 && record_accepted[transfers-1] > reset_rise + 2 && record_taken[transfers-1] >= 0) begin
        stream_done = 1'b1;
      end
    end
    trial_running = 1'b0;
    if (!stream_done) begin
      fail("stream did not finish");
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      offering = 1'b0;
      waiting = 1'b0;
    end
    if (valid_fall < 0) begin
      fail("out_valid never fell");
    end

    // Edges that the Resets section of the interface gives: the synchronizer output rises after edge
    // reset_fall + 2, and the port sees it and the core takes it at the first axi_clk edge after the rise
    port_edge = (reset_fall + 3) % 2 == 0 ? reset_fall + 3 : reset_fall + 4;
    expected_fall = port_edge;
    first_edge = (reset_rise + 1) % 2 == 0 ? reset_rise + 1 : reset_rise + 2;
    documented = (reset_rise + 1) % 2 == 0 ? reset_rise + 7 : reset_rise + 6;
    if (valid_fall != expected_fall) begin
      wrong_falls++;
      fail($sformatf("out_valid fell at edge %0d, expected %0d", valid_fall, expected_fall));
    end

    // READY low from the edge at which the port sees the reset, or out_valid falls if that comes first, until
    // the core has left the reset
    closed_from = port_edge;
    if (valid_fall >= 0 && valid_fall < closed_from) begin
      closed_from = valid_fall;
    end
    for (int e = closed_from; e <= reset_rise + 2; e++) begin
      if (ready_trace[e - reset_fall]) begin
        ready_in_reset++;
        fail($sformatf("READY high after edge %0d, with out_valid falling at edge %0d", e, valid_fall));
      end
    end

    // Judge each transfer
    first_after = -1;
    response_waiting = 0;
    track_expected = '0;
    for (int n = 0; n < transfers; n++) begin
      int accepted;
      int answered;
      logic [31:0] normal;
      accepted = record_accepted[n];
      answered = record_answered[n];
      normal = record_write[n] ? 32'd0 : CTRL_TRIAL;
      if (accepted < 0 || record_taken[n] < 0) begin
        fail($sformatf("transfer %0d offered at edge %0d got no response", n, record_offered[n]));
        continue;
      end
      total_transfers++;
      if (record_resp[n] == SLVERR) begin
        total_slverr++;
      end
      if (answered < accepted || answered > accepted + 4) begin
        fail($sformatf("transfer %0d accepted at edge %0d answered at edge %0d", n, accepted, answered));
      end
      if (answered <= reset_rise && record_taken[n] > reset_rise) begin
        response_waiting = 1;
      end

      // Accepted with the core in reset
      if (accepted > closed_from && accepted <= reset_rise + 3) begin
        handshakes_in_reset++;
        fail($sformatf("transfer %0d accepted at edge %0d, with out_valid falling at edge %0d and rst_n rising after edge %0d",
                       n, accepted, valid_fall, reset_rise));

      // Answered before the port saw the reset
      end else if (answered < port_edge) begin
        if (record_resp[n] !== OKAY || (!record_write[n] && record_data[n] !== normal)) begin
          fail($sformatf("transfer %0d before the reset answered %b with %h", n, record_resp[n], record_data[n]));
        end

      // Met the reset: SLVERR with zero data at the edge at which the port sees it
      end else if (accepted <= port_edge) begin
        met_reset++;
        if (accepted == port_edge) begin
          edge_accepts++;
        end
        if (answered != port_edge || record_resp[n] !== SLVERR || (!record_write[n] && record_data[n] !== 32'd0)) begin
          wrong_answers++;
          fail($sformatf("transfer %0d accepted at edge %0d met the reset and was answered %b with %h at edge %0d, expected SLVERR at edge %0d",
                         n, accepted, record_resp[n], record_data[n], answered, port_edge));
        end

      // Accepted after the release: the normal answer of a reset core
      end else begin
        if (first_after < 0) begin
          first_after = n;
        end
        if (record_resp[n] !== OKAY || (!record_write[n] && record_data[n] !== CTRL_RESET)) begin
          fail($sformatf("transfer %0d after the release answered %b with %h", n, record_resp[n], record_data[n]));
        end
        if (record_write[n] && record_resp[n] === OKAY) begin
          track_expected = record_value[n];
        end
      end
    end

    // First transfer after the release at the documented edge, never earlier
    if (first_after < 0) begin
      fail("no transfer accepted after the release");
    end else if (record_accepted[first_after] < documented) begin
      fail($sformatf("first transfer after the release accepted at edge %0d, before edge %0d", record_accepted[first_after], documented));
    end else if (record_offered[first_after] <= first_edge && !response_waiting) begin
      timed_firsts++;
      if (record_accepted[first_after] != documented) begin
        fail($sformatf("first transfer after the release (rst_n rising after edge %0d) accepted at edge %0d, expected %0d",
                       reset_rise, record_accepted[first_after], documented));
      end
    end

    // Check what the reset left in the registers
    expect_read(ADDR_TRACK, track_expected, "TRACK after the trial");
    expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after the trial");

    trials++;
    if (trial_failures > 0) begin
      trials_failed++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Lock after a core reset
  // A context whose start state matches the echo on the composite locks in its dwell. The echo stays on the
  // composite after the dwell, and the live bank keeps the dwell's taps through a core reset, so the replica
  // would lock again. Lock must stay low from the reset on, since no dwell starts after it. The context's delay
  // is zero, the delay that the reset leaves in the reference buffer, and only the centre tap and the one
  // after it are set, so that the echo follows the reference.

  localparam int NUM_TAPS = 6;
  localparam int CENTRE = NUM_TAPS / 2;
  localparam int HISTORY = 4096;
  localparam int LOCK_CONTEXT = 5;
  localparam int LOCK_DELAY = 0;
  localparam int LOCK_PHASE = 16'h0004;
  localparam int NOTICE_LEAD = 200;
  localparam int DWELL_LENGTH = 4096;
  localparam int RESET_AFTER_DWELL = 300;
  localparam int WATCH_SLOTS = 2500;
  localparam int STATUS_EVERY = 250;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_WINDOW_CONTEXT = 12'h040;
  localparam logic [11:0] ADDR_WINDOW_CMD = 12'h044;
  localparam logic [11:0] ADDR_WINDOW = 12'h080;
  localparam logic [31:0] COMMAND_WRITE = 32'd2;

  int tap_i [NUM_TAPS] = '{0, 0, 0, 7000, -1000, 0};
  int tap_q [NUM_TAPS] = '{0, 0, 0, 1200, -900, 0};

  // Fixed generator, so that the stimulus does not follow the simulator's seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int clamp10(input longint value);
    if (value > 511) begin
      return 511;
    end
    if (value < -512) begin
      return -512;
    end
    return int'(value);
  endfunction

  // Roughly normal samples, the sum of four uniform ones
  function automatic int noise(input int sigma);
    longint sum;
    sum = 0;
    for (int n = 0; n < 4; n++) begin
      sum += longint'(next_random() % 64'd1001) - 500;
    end
    return clamp10(sum * sigma / 577);
  endfunction

  // The rotation of a phase in the first table entry
  function automatic int rotated(input int sample);
    return (sample * 2047 + 512) >>> 10;
  endfunction

  bit samples_on = 1'b0;
  int ref_i_history [HISTORY];
  int ref_q_history [HISTORY];

  // Drive the sample of the next slot, with the echo of the context on the composite
  always @(negedge clk) begin
    if (samples_on) begin
      int slot;
      int s_i;
      int s_q;
      longint y_i;
      longint y_q;
      slot = clk_edge + 1;
      s_i = noise(128);
      s_q = noise(128);
      ref_i_history[slot % HISTORY] = s_i;
      ref_q_history[slot % HISTORY] = s_q;
      y_i = 0;
      y_q = 0;
      for (int k = 0; k < NUM_TAPS; k++) begin
        int source;
        int x_i;
        int x_q;
        source = slot + CENTRE - k - LOCK_DELAY;
        x_i = rotated(ref_i_history[source % HISTORY]);
        x_q = rotated(ref_q_history[source % HISTORY]);
        y_i += longint'(tap_i[k]) * x_i - longint'(tap_q[k]) * x_q;
        y_q += longint'(tap_i[k]) * x_q + longint'(tap_q[k]) * x_i;
      end
      ref_i = 10'(s_i);
      ref_q = 10'(s_q);
      rx_i = 10'(clamp10(longint'(noise(8)) + ((y_i + 16384) >>> 15)));
      rx_q = 10'(clamp10(longint'(noise(8)) + ((y_q + 16384) >>> 15)));
    end
  end

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] resp;
    logic [31:0] data;
    single(1'b1, address, value, resp, data);
    if (resp !== OKAY) begin
      fail($sformatf("write of %03h answered %b", address, resp));
    end
  endtask

  task automatic wait_edge(input int target);
    while (clk_edge < target) begin
      step();
    end
  endtask

  task automatic run_lock_case();
    int start;
    int finish;
    int high_slots;
    int first_high;
    int status_reads;
    int status_locked;
    logic [1:0] resp;
    logic [31:0] data;
    trial_name = "lock after a core reset";
    trial_failures = 0;
    $display("lock after a core reset: dwell of context %0d at delay %0d, then a reset %0d slots after it",
             LOCK_CONTEXT, LOCK_DELAY, RESET_AFTER_DWELL);

    // Start state of the context, with adaptation off so that the bank keeps it
    samples_on = 1'b1;
    write_register(ADDR_CTRL, 32'h0);
    for (int n = 0; n < 16; n++) begin
      logic [31:0] word;
      word = '0;
      if (n < NUM_TAPS) begin
        word = {16'(tap_q[n]), 16'(tap_i[n])};
      end
      if (n == 8) begin
        word = {16'(LOCK_PHASE), 16'(LOCK_DELAY)};
      end
      write_register(ADDR_WINDOW + 12'(4 * n), word);
    end
    write_register(ADDR_WINDOW_CONTEXT, 32'(LOCK_CONTEXT));
    write_register(ADDR_WINDOW_CMD, COMMAND_WRITE);

    // Notice of the dwell, once the reference history covers the delay
    wait_edge(clk_edge + LOCK_DELAY + 64);
    start = clk_edge + 1 + NOTICE_LEAD;
    finish = start + DWELL_LENGTH;
    hop_valid = 1'b1;
    hop_context = 6'(LOCK_CONTEXT);
    hop_lead = 16'(NOTICE_LEAD);
    hop_length = 24'(DWELL_LENGTH);
    step();
    hop_valid = 1'b0;
    $display("dwell from slot %0d to %0d", start, finish - 1);

    // Lock of the last slot of the dwell
    wait_edge(finish - 1 + OUTPUT_LATENCY);
    if (out_lock !== 1'b1) begin
      fail("the dwell did not lock, so the case shows nothing");
    end

    // Core reset of the minimum length, then samples with no notice
    reset_fall = finish + RESET_AFTER_DWELL;
    reset_rise = reset_fall + CORE_RESET_CYCLES;
    wait_edge(reset_rise);
    high_slots = 0;
    first_high = -1;
    status_reads = 0;
    status_locked = 0;
    while (clk_edge < reset_rise + WATCH_SLOTS) begin
      if ((clk_edge - reset_rise) % STATUS_EVERY == 0) begin
        single(1'b0, ADDR_STATUS, '0, resp, data);
        status_reads++;
        if (data[0] !== 1'b0) begin
          status_locked++;
        end
        if (resp !== OKAY || data[0] !== 1'b0) begin
          fail($sformatf("STATUS reads %h with response %b %0d slots after the reset", data, resp, clk_edge - reset_rise));
        end
      end else begin
        step();
      end
      if (out_lock !== 1'b0) begin
        high_slots++;
        if (first_high < 0) begin
          first_high = clk_edge - reset_rise;
          fail($sformatf("out_lock high %0d edges after rst_n rose, with no dwell since", first_high));
        end
      end
    end
    samples_on = 1'b0;
    $display("lock after a core reset: out_lock high in %0d of %0d edges (first %0d edges after rst_n rose), lock set in %0d of %0d STATUS reads",
             high_slots, WATCH_SLOTS, first_high, status_locked, status_reads);
    trials++;
    if (trial_failures > 0) begin
      trials_failed++;
    end
  endtask

  initial begin
    logic [1:0] resp;
    logic [31:0] data;
    $display("pcc_reset_port_tb: core resets of %0d clk cycles, first offers from %0d to %0d cycles around them",
             CORE_RESET_CYCLES, FIRST_OFFSET, LAST_OFFSET);

    // Release both resets after their minimum, between edges
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2 * AXI_RESET_CYCLES) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (2 * OUTPUT_LATENCY) step();
    expect_read(ADDR_ID, ID_VALUE, "ID");

    // Sweep the offer against the reset, for both phases of the reset against axi_clk
    for (int parity = 0; parity < 2; parity++) begin
      for (int write = 0; write < 2; write++) begin
        int failed_before;
        failed_before = trials_failed;
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          run_trial(parity, write[0], offset);
        end
        $display("%s, rst_n falling after %s edges: %0d trials failed, %0d transfers so far, %0d met the reset",
                 kind_name(write[0]), parity_name(parity), trials_failed - failed_before,
                 total_transfers, met_reset);
      end
    end
    run_lock_case();

    $display("%0d transfers, %0d SLVERR, %0d met the reset, %0d accepted at the edge at which the port saw it, %0d first transfers timed",
             total_transfers, total_slverr, met_reset, edge_accepts, timed_firsts);
    $display("%0d handshakes and %0d READY cycles with the core in reset, %0d answers to transfers that met it wrong",
             handshakes_in_reset, ready_in_reset, wrong_answers);
    $display("out_valid fell at an edge other than the documented one in %0d trials", wrong_falls);
    if (failures == 0) begin
      $display("RESET PORT PASS: %0d trials", trials);
    end else begin
      $display("RESET PORT FAIL: %0d of %0d trials, %0d failed checks", trials_failed, trials, failures);
    end
    $display("%0d passed, %0d failed", trials - trials_failed, trials_failed);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks", failures);
      $error("%0d failed checks", failures);
    end
    $finish;
  end

endmodule
