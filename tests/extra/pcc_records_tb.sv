// Dwell history testbench
module pcc_records_tb;

  // Design constants
  localparam int NUM_TAPS = 6;
  localparam int CENTRE = NUM_TAPS / 2;
  localparam int OUTPUT_LATENCY = 29;
  localparam int FIT_CYCLES = 1024;
  localparam int AVG_SLOTS = 1024;

  // Schedule
  localparam int CONTEXTS = 2;
  localparam int UNLOCKED_VISIT = 4;
  localparam int PREDICTED_VISIT = 5;
  localparam int VISITS = PREDICTED_VISIT + 1;
  localparam int DWELLS = CONTEXTS * VISITS;
  localparam int DWELL_LENGTH = 4096;
  localparam int DWELL_GAP = 300;
  localparam int NOTICE_LEAD = 200;
  localparam int READ_AFTER = FIT_CYCLES + 40;

  // Run limits
  localparam int HISTORY = 4096;
  localparam int HISTORY_MASK = HISTORY - 1;
  localparam int AXI_TIMEOUT = 600;
  localparam int FAILURE_LIMIT = 20;
  localparam longint WATCHDOG_CYCLES = 70000;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [31:0] CTRL_PREDICT = 32'h4;
  localparam logic [11:0] ADDR_ERROR = 12'h024;
  localparam logic [11:0] ADDR_TIME_LO = 12'h028;
  localparam logic [11:0] ADDR_VALID_LO = 12'h030;
  localparam logic [11:0] ADDR_VALID_HI = 12'h034;
  localparam logic [11:0] ADDR_WINDOW_CONTEXT = 12'h040;
  localparam logic [11:0] ADDR_WINDOW_CMD = 12'h044;
  localparam logic [11:0] ADDR_WINDOW = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h5043_4301;
  localparam logic [31:0] COMMAND_READ = 32'd1;
  localparam logic [31:0] COMMAND_WRITE = 32'd2;
  localparam logic [1:0] OKAY = 2'b00;

  // Ports
  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        rx_valid;
  logic [9:0]  rx_i;
  logic [9:0]  rx_q;
  logic        ref_valid;
  logic [9:0]  ref_i;
  logic [9:0]  ref_q;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        out_lock;
  logic        hop_valid;
  logic [5:0]  hop_context;
  logic [15:0] hop_lead;
  logic [23:0] hop_length;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en;
  logic [7:0]  scan_in;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control

  int failures;
  bit finished;
  longint cycle;

  function automatic void fail(input string message);
    failures++;
    $display("[%0d] FAIL %s", cycle, message);
  endfunction

  function automatic void progress(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d failed checks", failures);
      $error("%0d failed checks", failures);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // axi_clk toggles on every rising clk edge, so its rising edges fall on every second one.

  real period_ns;
  int high_ps;
  int low_ps;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 0.926;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  // Stop a hung run
  initial begin
    forever begin
      @(negedge clk);
      if (cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog expired after %0d cycles", cycle));
        finish_run();
      end
      if (failures >= FAILURE_LIMIT) begin
        $display("stopping after %0d failed checks", failures);
        finish_run();
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_slot(input longint slot);
    while (cycle < slot) begin
      @(negedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers
  // An own generator keeps the stimulus the same whatever seed the simulator is given.

  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic real uniform();
    return (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  function automatic void normal_pair(input real sigma, output int re, output int im);
    real radius;
    real angle;
    radius = sigma * $sqrt(-2.0 * $ln(uniform()));
    angle = 6.283185307179586 * uniform();
    re = clamp10(radius * $cos(angle));
    im = clamp10(radius * $sin(angle));
  endfunction

  function automatic int clamp10(input real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 511) begin
      return 511;
    end
    if (rounded < -512) begin
      return -512;
    end
    return rounded;
  endfunction

  // ---------------------------------------------------------------------------
  // Contexts
  // Both phases lie in the first entry of the rotator table, so the rotation is the identity
  // scaled by 2047/1024. They are 15 LSB apart, so bit 3 of the recorded total phase is clear in
  // at least one context for any echo angle within the 4 LSB that the specification allows.
  // Each tap sum is real, which makes the echo angle zero.

  int context_id[CONTEXTS] = '{5, 38};
  int context_delay[CONTEXTS] = '{700, 1300};
  int context_phase[CONTEXTS] = '{16'h0004, 16'h0013};
  int tap_i[CONTEXTS][NUM_TAPS] = '{'{0, 0, 1500, 7000, -1000, 0}, '{0, 800, 0, 6000, 0, -300}};
  int tap_q[CONTEXTS][NUM_TAPS] = '{'{0, 0, 900, 0, -900, 0}, '{0, -400, 0, 500, 0, -100}};
  localparam real REFERENCE_SIGMA = 128.0;
  localparam real FORWARD_SIGMA = 8.0;

  // Start state as software writes it, with an empty fit state
  function automatic void start_words(input int c, output logic [31:0] words[16]);
    for (int n = 0; n < 16; n++) begin
      words[n] = '0;
    end
    for (int k = 0; k < NUM_TAPS; k++) begin
      words[k] = {16'(tap_q[c][k]), 16'(tap_i[c][k])};
    end
    words[8] = {16'(context_phase[c]), 16'(context_delay[c])};
  endfunction

  // ---------------------------------------------------------------------------
  // Dwell schedule
  // Dwell d belongs to context d mod 2. The fifth visit of each context has no echo on the air,
  // so its freeze is not locked and the fit runs again over the four records already held,
  // with the newest of them read back from the history memory. The sixth visit is restored
  // from that fit with prediction on.

  longint dwell_start[DWELLS];
  longint dwell_finish[DWELLS];
  int dwell_context[DWELLS];
  bit dwell_echo[DWELLS];
  bit dwell_lock_end[DWELLS];
  bit schedule_ready;
  int next_notice;

  function automatic void plan(input longint base);
    for (int d = 0; d < DWELLS; d++) begin
      dwell_start[d] = base + longint'(d) * (DWELL_LENGTH + DWELL_GAP);
      dwell_finish[d] = dwell_start[d] + DWELL_LENGTH;
      dwell_context[d] = d % CONTEXTS;
      dwell_echo[d] = d / CONTEXTS != UNLOCKED_VISIT;
      dwell_lock_end[d] = 1'b0;
    end
    next_notice = 0;
    schedule_ready = 1'b1;
  endfunction

  function automatic int dwell_at(input longint slot);
    if (!schedule_ready) begin
      return -1;
    end
    for (int d = 0; d < DWELLS; d++) begin
      if (slot >= dwell_start[d] && slot < dwell_finish[d]) begin
        return d;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Datapath arithmetic of the specification, with a rotator phase in the first table entry

  int ref_i_history[HISTORY];
  int ref_q_history[HISTORY];
  int rx_i_history[HISTORY];
  int rx_q_history[HISTORY];

  function automatic int rotated(input int sample);
    return (sample * 2047 + 512) >>> 10;
  endfunction

  function automatic void replica(input int c, input longint slot, output longint y_i, output longint y_q);
    longint source;
    int x_i;
    int x_q;
    y_i = 0;
    y_q = 0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      source = slot + CENTRE - k - context_delay[c];
      x_i = rotated(ref_i_history[source & HISTORY_MASK]);
      x_q = rotated(ref_q_history[source & HISTORY_MASK]);
      y_i += longint'(tap_i[c][k]) * x_i - longint'(tap_q[c][k]) * x_q;
      y_q += longint'(tap_i[c][k]) * x_q + longint'(tap_q[c][k]) * x_i;
    end
  endfunction

  function automatic int residual(input int r, input longint y);
    longint value;
    value = (longint'(r) * 32768 - y + 4096) >>> 13;
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return int'(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Streams
  // Inputs change at the falling clk edge, and outputs are read there. The sample driven
  // before rising edge t belongs to slot t, and the output read after edge n to slot n - 29.

  longint outputs_checked;

  function automatic void drive_slot(input longint slot);
    int s_i;
    int s_q;
    int f_i;
    int f_q;
    int d;
    longint y_i;
    longint y_q;
    int index;
    index = int'(slot & HISTORY_MASK);
    normal_pair(REFERENCE_SIGMA, s_i, s_q);
    normal_pair(FORWARD_SIGMA, f_i, f_q);
    ref_i_history[index] = s_i;
    ref_q_history[index] = s_q;

    // Add the echo of the context on the air
    d = dwell_at(slot);
    if (d >= 0 && dwell_echo[d]) begin
      replica(dwell_context[d], slot, y_i, y_q);
      f_i = clamp10(real'(f_i) + real'((y_i + 16384) >>> 15));
      f_q = clamp10(real'(f_q) + real'((y_q + 16384) >>> 15));
    end
    rx_i_history[index] = f_i;
    rx_q_history[index] = f_q;

    rx_valid = 1'b1;
    rx_i = 10'(f_i);
    rx_q = 10'(f_q);
    ref_valid = 1'b1;
    ref_i = 10'(s_i);
    ref_q = 10'(s_q);

    // Send the notice of the next dwell
    hop_valid = 1'b0;
    if (schedule_ready && next_notice < DWELLS && slot == dwell_start[next_notice] - NOTICE_LEAD) begin
      hop_valid = 1'b1;
      hop_context = 6'(context_id[dwell_context[next_notice]]);
      hop_lead = 16'(NOTICE_LEAD);
      hop_length = 24'(DWELL_LENGTH);
      next_notice++;
    end
  endfunction

  // Judge one output slot inside a dwell
  function automatic void observe(input longint slot);
    int d;
    int index;
    longint y_i;
    longint y_q;
    int expected_i;
    int expected_q;
    d = dwell_at(slot);
    if (d < 0) begin
      return;
    end
    index = int'(slot & HISTORY_MASK);
    replica(dwell_context[d], slot, y_i, y_q);
    expected_i = residual(rx_i_history[index], y_i);
    expected_q = residual(rx_q_history[index], y_q);
    outputs_checked++;
    if (out_valid !== 1'b1) begin
      fail($sformatf("out_valid low in slot %0d of dwell %0d", slot, d));
    end
    else if (int'($signed(out_i)) != expected_i || int'($signed(out_q)) != expected_q) begin
      fail($sformatf("output of slot %0d (dwell %0d, context %0d) is (%0d, %0d), expected (%0d, %0d)", slot, d,
                     context_id[dwell_context[d]], $signed(out_i), $signed(out_q), expected_i, expected_q));
    end

    // Lock restarts at the dwell start and is held by the residual at the end
    if (slot < dwell_start[d] + AVG_SLOTS && out_lock !== 1'b0) begin
      fail($sformatf("out_lock high %0d slots into dwell %0d", slot - dwell_start[d], d));
    end
    if (slot == dwell_finish[d] - 1) begin
      dwell_lock_end[d] = out_lock === 1'b1;
    end
  endfunction

  initial begin
    rx_valid = 1'b0;
    rx_i = '0;
    rx_q = '0;
    ref_valid = 1'b0;
    ref_i = '0;
    ref_q = '0;
    hop_valid = 1'b0;
    hop_context = '0;
    hop_lead = '0;
    hop_length = '0;
    outputs_checked = 0;
    forever begin
      @(negedge clk);
      if (cycle > OUTPUT_LATENCY) begin
        observe(cycle - OUTPUT_LATENCY);
      end
      drive_slot(cycle + 1);
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // It drives at the falling clk edge after an axi_clk rise and looks for handshakes at the
  // falling clk edge before the next rise.

  task automatic wait_drive_point();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b1);
  endtask

  task automatic wait_sample_point();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    wait_drive_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    waited = 0;
    do begin
      wait_sample_point();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write of %03h not accepted", address));
        finish_run();
      end
    end while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1);
    wait_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    do begin
      wait_sample_point();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write of %03h not answered", address));
        finish_run();
      end
    end while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== OKAY) begin
      fail($sformatf("write of %03h answered %b", address, s_axi_bresp));
    end
    wait_drive_point();
  endtask

  // One read, with the edges of its handshake and of its response
  task automatic axi_read_timed(input logic [11:0] address, output logic [31:0] data, output longint accepted,
                                output longint answered);
    int waited;
    wait_drive_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    do begin
      wait_sample_point();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h not accepted", address));
        finish_run();
      end
    end while (s_axi_arready !== 1'b1);
    accepted = cycle + 1;
    wait_drive_point();
    s_axi_arvalid = 1'b0;
    waited = 0;
    do begin
      wait_sample_point();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h not answered", address));
        finish_run();
      end
    end while (s_axi_rvalid !== 1'b1);
    answered = cycle + 1;
    data = s_axi_rdata;
    if (s_axi_rresp !== OKAY) begin
      fail($sformatf("read of %03h answered %b", address, s_axi_rresp));
    end
    wait_drive_point();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    longint accepted;
    longint answered;
    axi_read_timed(address, data, accepted, answered);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    end
  endtask

  task automatic window_write(input int context_index, input logic [31:0] words[16]);
    for (int n = 0; n < 16; n++) begin
      axi_write(ADDR_WINDOW + 12'(4 * n), words[n]);
    end
    axi_write(ADDR_WINDOW_CONTEXT, 32'(context_index));
    axi_write(ADDR_WINDOW_CMD, COMMAND_WRITE);
  endtask

  task automatic window_read(input int context_index, output logic [31:0] words[16]);
    axi_write(ADDR_WINDOW_CONTEXT, 32'(context_index));
    axi_write(ADDR_WINDOW_CMD, COMMAND_READ);
    for (int n = 0; n < 16; n++) begin
      axi_read(ADDR_WINDOW + 12'(4 * n), words[n]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Record checks

  longint time_low_read;
  longint time_low_accepted;
  longint time_low_answered;
  longint time_offset;
  bit time_offset_known;

  function automatic longint signed_field(input logic [191:0] state, input int low, input int width);
    logic [63:0] value;
    value = 64'(state >> low) & ((64'd1 << width) - 1);
    if (value[width - 1]) begin
      value = value | ~((64'd1 << width) - 1);
    end
    return longint'(value);
  endfunction

  // The frozen state equals the start state, since adaptation and tracking are off and the
  // Doppler is zero. Every record of a context then holds the same measured delay and total
  // phase, so the weighted fit of the specification is the prior line itself, and every
  // coefficient is exactly zero with zero as the prior slope of both fits. A restore from that
  // fit gives the frozen Doppler and phase again. Its delay is floor(D + 1 + offset / 256),
  // which is D for the echo offsets of both contexts (-85 and -87 within 2 LSB).
  task automatic check_record(input int d);
    logic [31:0] words[16];
    logic [31:0] expected[16];
    logic [191:0] state;
    longint freeze_time;
    int c;
    int visit;
    int records;
    int head;
    int count;
    string names[6];
    int lows[6];
    int widths[6];
    longint value;
    c = dwell_context[d];
    visit = d / CONTEXTS;
    records = visit < UNLOCKED_VISIT ? visit + 1 : visit;
    names = '{"a0", "a1", "a2", "b0", "b1", "b2"};
    lows = '{74, 93, 111, 127, 155, 174};
    widths = '{19, 18, 16, 28, 19, 18};

    wait_slot(dwell_finish[d] + READ_AFTER);
    window_read(context_id[c], words);

    // Frozen state
    start_words(c, expected);
    for (int n = 0; n < 10; n++) begin
      if (words[n] !== expected[n]) begin
        fail($sformatf("context %0d visit %0d: record word %0d is %08h, expected %08h", context_id[c], visit, n,
                       words[n], expected[n]));
      end
    end

    // Fit state fields
    for (int n = 0; n < 6; n++) begin
      state[32 * n +: 32] = words[10 + n];
    end
    head = int'(state[4:1]);
    count = int'(state[9:5]);
    freeze_time = longint'(state[73:10]);
    if (state[0] !== 1'b1 || head != records % 16 || count != records) begin
      fail($sformatf("context %0d visit %0d: fit state valid %0d head %0d count %0d, expected 1, %0d and %0d",
                     context_id[c], visit, state[0], head, count, records % 16, records));
    end
    if (!time_offset_known) begin
      time_offset = freeze_time - dwell_finish[d];
      time_offset_known = 1'b1;
      if (time_low_read - time_offset < time_low_accepted || time_low_read - time_offset > time_low_answered) begin
        fail($sformatf("freeze time %0d of slot %0d does not fit TIME_LO %0d read between slots %0d and %0d",
                       freeze_time, dwell_finish[d], time_low_read, time_low_accepted, time_low_answered));
      end
    end
    else if (freeze_time != dwell_finish[d] + time_offset) begin
      fail($sformatf("context %0d visit %0d: freeze time %0d, expected %0d", context_id[c], visit, freeze_time,
                     dwell_finish[d] + time_offset));
    end

    // Coefficients
    for (int n = 0; n < 6; n++) begin
      value = signed_field(state, lows[n], widths[n]);
      if (value != 0) begin
        fail($sformatf("context %0d visit %0d: %s is %0d with %0d equal records, expected 0", context_id[c], visit,
                       names[n], value, records));
      end
    end
    progress($sformatf("context %0d visit %0d: %0d records, head %0d, freeze time %0d, coefficients %0s",
                       context_id[c], visit, count, head, freeze_time, state[191:74] == '0 ? "zero" : "not zero"));

    // Lock at the freeze decides whether a record was added
    if (dwell_lock_end[d] != dwell_echo[d]) begin
      fail($sformatf("out_lock %0d at the end of dwell %0d, expected %0d", dwell_lock_end[d], d, dwell_echo[d]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    logic [31:0] words[16];
    logic [31:0] data;
    logic [63:0] valid_bits;
    failures = 0;
    finished = 1'b0;
    schedule_ready = 1'b0;
    time_offset_known = 1'b0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    begin
      int seed;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = random_state ^ longint'(seed);
    end
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // Reset both domains for longer than either minimum
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(250);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(20);
    progress("resets released");

    // Settings and start states
    expect_register(ADDR_ID, ID_VALUE, "ID");
    axi_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, "CTRL");
    for (int c = 0; c < CONTEXTS; c++) begin
      start_words(c, words);
      window_write(context_id[c], words);
    end
    axi_read(ADDR_VALID_LO, data);
    valid_bits[31:0] = data;
    axi_read(ADDR_VALID_HI, data);
    valid_bits[63:32] = data;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (valid_bits[context_id[c]] !== 1'b1) begin
        fail($sformatf("valid bit of context %0d clear after its start state", context_id[c]));
      end
    end
    axi_read_timed(ADDR_TIME_LO, data, time_low_accepted, time_low_answered);
    time_low_read = longint'(data);
    progress("start states written");

    // Dwells and their records
    // Prediction goes on after the prefetch of the last unlocked dwell, so that only the sixth
    // visits use it.
    plan(cycle + 600);
    for (int d = 0; d < DWELLS; d++) begin
      check_record(d);
      if (d == CONTEXTS * UNLOCKED_VISIT) begin
        axi_write(ADDR_CTRL, CTRL_PREDICT);
        progress("prediction on");
      end
    end
    expect_register(ADDR_ERROR, 32'h0, "ERROR");
    axi_read(ADDR_VALID_LO, data);
    valid_bits[31:0] = data;
    axi_read(ADDR_VALID_HI, data);
    valid_bits[63:32] = data;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (valid_bits[context_id[c]] !== 1'b1) begin
        fail($sformatf("valid bit of context %0d clear after its dwells", context_id[c]));
      end
    end
    progress($sformatf("%0d output slots checked", outputs_checked));
    if (outputs_checked != longint'(DWELLS) * DWELL_LENGTH) begin
      fail($sformatf("only %0d of %0d dwell slots were judged", outputs_checked, DWELLS * DWELL_LENGTH));
    end
    finish_run();
  end

endmodule
