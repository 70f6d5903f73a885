// Canceller testbench
module pcc_tb;

  // Design constants
  localparam int NUM_TAPS = 6;
  localparam int CENTRE = NUM_TAPS / 2;
  localparam int OUTPUT_LATENCY = 29;
  localparam int MAX_DELAY = 4607;
  localparam int CONTEXTS = 64;
  localparam int PREFETCH_LEAD = 64;
  localparam int WRITE_BACK_SLOTS = 39;
  localparam int FIT_CYCLES = 1024;
  localparam real TWO32 = 4294967296.0;

  // Reset lengths and first transfers
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 102;
  localparam int CORE_FIRST_EDGE = 3;
  localparam int CORE_FIRST_SLOT = 2;
  localparam int AXI_FIRST_EDGE = 4;

  // Allowances where the interface gives a bound rather than a cycle
  localparam int CORE_SYNC_CYCLES = 3;
  localparam int CORE_READY_CYCLES = 8;
  localparam int AXI_SYNC_CYCLES = 3;
  localparam int FIRST_ACCESS_CYCLES = 8;
  localparam int AXI_TIMEOUT = 600;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_TRACK = 12'h00C;
  localparam logic [11:0] ADDR_LOCK = 12'h010;
  localparam logic [11:0] ADDR_DEFAULT_DELAY = 12'h014;
  localparam logic [11:0] ADDR_DEFAULT_DOPPLER = 12'h018;
  localparam logic [11:0] ADDR_DEFAULT_PHASE = 12'h01C;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_ERROR = 12'h024;
  localparam logic [11:0] ADDR_TIME_LO = 12'h028;
  localparam logic [11:0] ADDR_TIME_HI = 12'h02C;
  localparam logic [11:0] ADDR_VALID_LO = 12'h030;
  localparam logic [11:0] ADDR_VALID_HI = 12'h034;
  localparam logic [11:0] ADDR_WINDOW_CONTEXT = 12'h040;
  localparam logic [11:0] ADDR_WINDOW_CMD = 12'h044;
  localparam logic [11:0] ADDR_WINDOW = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h5043_4301;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Error bits
  localparam int ERROR_FULL = 0;
  localparam int ERROR_LEAD = 1;
  localparam int ERROR_OVERLAP = 2;
  localparam int ERROR_COLD = 3;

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

  string test_name;
  int seed;
  int failures;
  longint trace_from;
  int composite_skew;
  int switch_skew;
  int dwell_skew;
  longint trace_to;
  int failure_limit;
  int notes;
  bit finished;
  longint watchdog_cycles;

  function automatic void fail(input string message);
    failures++;
    $display("[%0d] FAIL %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    notes++;
    $display("[%0d] NOTE %s", cycle, message);
  endfunction

  function automatic void progress(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %0d failed checks in %s", failures, test_name);
      $error("%0d failed checks", failures);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks

  real period_ns;
  int period_ps;
  int high_ps;
  int low_ps;
  longint cycle;
  longint axi_cycle;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    period_ns = 0.926;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Count clk edges
  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  // Count axi_clk edges
  initial begin
    axi_cycle = 0;
    forever begin
      @(posedge axi_clk);
      axi_cycle = axi_cycle + 1;
    end
  end

  // Stop a hung run
  initial begin
    watchdog_cycles = 400000;
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog expired after %0d cycles", cycle));
        finish_run();
      end
      if (failures >= failure_limit) begin
        $display("stopping after %0d failed checks", failures);
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Random numbers
  // Own generators keep the stimulus identical whatever seeds the simulator is given.

  longint unsigned sample_state;
  longint unsigned misc_state;

  function automatic longint unsigned sample_random();
    sample_state = sample_state ^ (sample_state << 13);
    sample_state = sample_state ^ (sample_state >> 7);
    sample_state = sample_state ^ (sample_state << 17);
    return sample_state;
  endfunction

  function automatic longint unsigned misc_random();
    misc_state = misc_state ^ (misc_state << 13);
    misc_state = misc_state ^ (misc_state >> 7);
    misc_state = misc_state ^ (misc_state << 17);
    return misc_state;
  endfunction

  function automatic int misc_range(input int low, input int high);
    longint unsigned value;
    value = misc_random();
    return low + int'(value % longint'(high - low + 1));
  endfunction

  function automatic real misc_uniform();
    return real'(misc_random() >> 11) / 9007199254740992.0;
  endfunction

  function automatic real sample_uniform();
    return (real'(sample_random() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  // Draw a complex normal pair
  function automatic void sample_normal(input real sigma, output real re, output real im);
    real radius;
    real angle;
    radius = sigma * $sqrt(-2.0 * $ln(sample_uniform()));
    angle = 6.283185307179586 * sample_uniform();
    re = radius * $cos(angle);
    im = radius * $sin(angle);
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
  // Sample history by slot

  localparam int HISTORY = 16384;
  localparam int HISTORY_MASK = HISTORY - 1;

  int ref_i_history[HISTORY];
  int ref_q_history[HISTORY];
  bit ref_valid_history[HISTORY];
  int rx_i_history[HISTORY];
  int rx_q_history[HISTORY];
  bit rx_valid_history[HISTORY];
  int forward_i_history[HISTORY];
  int forward_q_history[HISTORY];

  // Stream settings
  real ref_sigma;
  real forward_sigma;
  int ref_drop_permille;
  int rx_drop_permille;
  int drop_burst_permille;
  int ref_burst_left;
  int rx_burst_left;
  longint rx_gap_from;
  longint rx_gap_to;
  bit echo_enable;
  bit moving_echo;

  // Echo of each context
  // Coefficient m sits at delay echo_delay + m - CENTRE, so it lands on tap m when D = echo_delay.
  int echo_delay[CONTEXTS];
  real echo_re[CONTEXTS][NUM_TAPS];
  real echo_im[CONTEXTS][NUM_TAPS];
  real echo_doppler[CONTEXTS];
  real echo_phase[CONTEXTS];
  longint echo_phase_slot[CONTEXTS];

  // Echo motion of the workload
  real motion_delay[CONTEXTS];
  real motion_rate[CONTEXTS];
  real motion_acceleration[CONTEXTS];
  real motion_phase[CONTEXTS];
  real motion_main_re[CONTEXTS];
  real motion_main_im[CONTEXTS];
  real motion_second_re[CONTEXTS];
  real motion_second_im[CONTEXTS];
  localparam real CARRIER_RATIO = 27.8;

  // ---------------------------------------------------------------------------
  // Dwell log

  typedef struct {
    longint start;
    longint finish;
    int context_index;
    real echo_power;
    real residual_power;
    int measured;
    bit lock_end;
  } dwell_log_t;

  dwell_log_t dwell_log[$];

  // Find the context whose echo is on the air in a slot
  function automatic int echo_context_at(input longint slot);
    int index;
    for (index = dwell_log.size() - 1; index >= 0; index--) begin
      if (dwell_log[index].start <= slot) begin
        if (slot < dwell_log[index].finish || index == dwell_log.size() - 1) begin
          return dwell_log[index].context_index;
        end
        return dwell_log[index + 1].context_index;
      end
    end
    if (dwell_log.size() > 0) begin
      return dwell_log[0].context_index;
    end
    return -1;
  endfunction

  function automatic void reference_at(input longint slot, output real re, output real im);
    re = real'(ref_i_history[slot & HISTORY_MASK]);
    im = real'(ref_q_history[slot & HISTORY_MASK]);
  endfunction

  // Compute the echo of a fixed channel
  function automatic void fixed_echo(input int context_index, input longint slot, output real re, output real im);
    real sum_re;
    real sum_im;
    real sample_re;
    real sample_im;
    real turns;
    real rotate_re;
    real rotate_im;
    int m;
    sum_re = 0.0;
    sum_im = 0.0;
    for (m = 0; m < NUM_TAPS; m++) begin
      if (echo_re[context_index][m] != 0.0 || echo_im[context_index][m] != 0.0) begin
        reference_at(slot - (echo_delay[context_index] + m - CENTRE), sample_re, sample_im);
        sum_re += echo_re[context_index][m] * sample_re - echo_im[context_index][m] * sample_im;
        sum_im += echo_re[context_index][m] * sample_im + echo_im[context_index][m] * sample_re;
      end
    end
    turns = echo_phase[context_index] + echo_doppler[context_index] * real'(slot - echo_phase_slot[context_index]);
    turns = turns - $floor(turns);
    rotate_re = $cos(6.283185307179586 * turns);
    rotate_im = $sin(6.283185307179586 * turns);
    re = sum_re * rotate_re - sum_im * rotate_im;
    im = sum_re * rotate_im + sum_im * rotate_re;
  endfunction

  // True delay of a moving echo
  function automatic real moving_delay(input int context_index, input longint slot);
    real time_slots;
    time_slots = real'(slot);
    return motion_delay[context_index] + motion_rate[context_index] * time_slots
           + 0.5 * motion_acceleration[context_index] * time_slots * time_slots;
  endfunction

  // True Doppler of a moving echo, in cycles per sample
  function automatic real moving_doppler(input int context_index, input longint slot);
    return -CARRIER_RATIO * (motion_rate[context_index] + motion_acceleration[context_index] * real'(slot));
  endfunction

  // True carrier phase of a moving echo, in turns
  function automatic real moving_turns(input int context_index, input longint slot);
    real turns;
    turns = motion_phase[context_index] - CARRIER_RATIO * (moving_delay(context_index, slot) - motion_delay[context_index]);
    return turns - $floor(turns);
  endfunction

  // Echo path gains of a moving echo on delays floor(tau) to floor(tau) + 3
  function automatic void moving_paths(input int context_index, input longint slot, output int base,
                                       output real gain_re[4], output real gain_im[4]);
    real tau;
    real fraction;
    tau = moving_delay(context_index, slot);
    base = $rtoi($floor(tau));
    fraction = tau - $floor(tau);
    gain_re[0] = motion_main_re[context_index] * (1.0 - fraction);
    gain_im[0] = motion_main_im[context_index] * (1.0 - fraction);
    // Put the second path one sample after the main one, so that both stay inside the tap span
    // of NUM_TAPS - 1 - CENTRE = 2 samples after the centre.
    gain_re[1] = motion_main_re[context_index] * fraction + motion_second_re[context_index] * (1.0 - fraction);
    gain_im[1] = motion_main_im[context_index] * fraction + motion_second_im[context_index] * (1.0 - fraction);
    gain_re[2] = motion_second_re[context_index] * fraction;
    gain_im[2] = motion_second_im[context_index] * fraction;
    gain_re[3] = 0.0;
    gain_im[3] = 0.0;
  endfunction

  // Compute the echo of a moving channel
  function automatic void moving_echo_at(input int context_index, input longint slot, output real re, output real im);
    int base;
    real gain_re[4];
    real gain_im[4];
    real sum_re;
    real sum_im;
    real sample_re;
    real sample_im;
    real turns;
    real rotate_re;
    real rotate_im;
    int m;
    moving_paths(context_index, slot, base, gain_re, gain_im);
    sum_re = 0.0;
    sum_im = 0.0;
    for (m = 0; m < 4; m++) begin
      reference_at(slot - (base + m), sample_re, sample_im);
      sum_re += gain_re[m] * sample_re - gain_im[m] * sample_im;
      sum_im += gain_re[m] * sample_im + gain_im[m] * sample_re;
    end
    turns = moving_turns(context_index, slot);
    rotate_re = $cos(6.283185307179586 * turns);
    rotate_im = $sin(6.283185307179586 * turns);
    re = sum_re * rotate_re - sum_im * rotate_im;
    im = sum_re * rotate_im + sum_im * rotate_re;
  endfunction

  // Echo of the model's case files
  // The delay is a quadratic in the model's slots, and each of three paths reads the reference
  // at its fractional delay by 4-point Lagrange interpolation, as the model does.
  bit case_echo;
  longint case_offset;
  real case_ratio;
  real case_d0[CONTEXTS];
  real case_d1[CONTEXTS];
  real case_d2[CONTEXTS];
  real case_f0[CONTEXTS];
  real case_p0[CONTEXTS];
  real case_path_re[CONTEXTS][3];
  real case_path_im[CONTEXTS][3];
  int case_cursor;

  function automatic real case_delay(input int context_index, input longint slot);
    real t;
    t = real'(slot - case_offset);
    return case_d0[context_index] + case_d1[context_index] * t + case_d2[context_index] * t * t;
  endfunction

  function automatic real case_doppler(input int context_index, input longint slot);
    real t;
    t = real'(slot - case_offset);
    return case_f0[context_index] - case_ratio * (case_d1[context_index] + 2.0 * case_d2[context_index] * t);
  endfunction

  function automatic real case_turns(input int context_index, input longint slot);
    real t;
    real turns;
    t = real'(slot - case_offset);
    turns = case_p0[context_index] + case_f0[context_index] * t
            - case_ratio * (case_delay(context_index, slot) - case_d0[context_index]);
    return turns - $floor(turns);
  endfunction

  function automatic void case_echo_at(input int context_index, input longint slot, output real re, output real im);
    real tau;
    real f;
    real weight[4];
    real sum_re;
    real sum_im;
    real path_re;
    real path_im;
    real sample_re;
    real sample_im;
    real rotate_re;
    real rotate_im;
    longint whole;
    tau = case_delay(context_index, slot);
    whole = longint'($floor(tau));
    f = tau - $floor(tau);
    weight[0] = -f * (f - 1.0) * (f - 2.0) / 6.0;
    weight[1] = (f + 1.0) * (f - 1.0) * (f - 2.0) / 2.0;
    weight[2] = -(f + 1.0) * f * (f - 2.0) / 2.0;
    weight[3] = (f + 1.0) * f * (f - 1.0) / 6.0;
    sum_re = 0.0;
    sum_im = 0.0;
    for (int j = 0; j < 3; j++) begin
      path_re = 0.0;
      path_im = 0.0;
      for (int w = 0; w < 4; w++) begin
        reference_at(slot - whole - longint'(j + w - 2), sample_re, sample_im);
        path_re += weight[w] * sample_re;
        path_im += weight[w] * sample_im;
      end
      sum_re += case_path_re[context_index][j] * path_re - case_path_im[context_index][j] * path_im;
      sum_im += case_path_re[context_index][j] * path_im + case_path_im[context_index][j] * path_re;
    end
    rotate_re = $cos(6.283185307179586 * case_turns(context_index, slot));
    rotate_im = $sin(6.283185307179586 * case_turns(context_index, slot));
    re = sum_re * rotate_re - sum_im * rotate_im;
    im = sum_re * rotate_im + sum_im * rotate_re;
  endfunction

  // Find the dwell that covers a slot, with no echo in the gaps
  // Slots only move forward, so the search starts where the last one ended.
  function automatic int case_context_at(input longint slot);
    while (case_cursor < dwell_log.size() && dwell_log[case_cursor].finish <= slot) begin
      case_cursor++;
    end
    if (case_cursor < dwell_log.size() && dwell_log[case_cursor].start <= slot) begin
      return dwell_log[case_cursor].context_index;
    end
    return -1;
  endfunction

  // Draw the samples of one slot
  function automatic void make_slot(input longint slot);
    int index;
    real re;
    real im;
    real echo_i;
    real echo_q;
    int context_index;
    bit valid;
    index = int'(slot & HISTORY_MASK);

    // Reference
    valid = 1'b1;
    if (ref_burst_left > 0) begin
      ref_burst_left--;
      valid = 1'b0;
    end
    else if (drop_burst_permille > 0 && misc_range(0, 999) < drop_burst_permille) begin
      ref_burst_left = misc_range(1, 24);
      valid = 1'b0;
    end
    else if (ref_drop_permille > 0 && misc_range(0, 999) < ref_drop_permille) begin
      valid = 1'b0;
    end
    sample_normal(ref_sigma, re, im);
    ref_valid_history[index] = valid;
    ref_i_history[index] = valid ? clamp10(re) : misc_range(-512, 511);
    ref_q_history[index] = valid ? clamp10(im) : misc_range(-512, 511);
    if (ref_sigma == 0.0 && valid) begin
      ref_i_history[index] = 0;
      ref_q_history[index] = 0;
    end

    // Forward signal
    sample_normal(forward_sigma, re, im);
    forward_i_history[index] = clamp10(re);
    forward_q_history[index] = clamp10(im);

    // Echo of the context on the air
    echo_i = 0.0;
    echo_q = 0.0;
    context_index = case_echo ? case_context_at(slot) : echo_context_at(slot);
    if (echo_enable && context_index >= 0) begin
      if (case_echo) begin
        case_echo_at(context_index, slot, echo_i, echo_q);
      end
      else if (moving_echo) begin
        moving_echo_at(context_index, slot, echo_i, echo_q);
      end
      else begin
        fixed_echo(context_index, slot, echo_i, echo_q);
      end
    end

    // Composite
    valid = 1'b1;
    if (rx_burst_left > 0) begin
      rx_burst_left--;
      valid = 1'b0;
    end
    else if (drop_burst_permille > 0 && misc_range(0, 999) < drop_burst_permille) begin
      rx_burst_left = misc_range(1, 24);
      valid = 1'b0;
    end
    else if (rx_drop_permille > 0 && misc_range(0, 999) < rx_drop_permille) begin
      valid = 1'b0;
    end
    if (slot >= rx_gap_from && slot <= rx_gap_to) begin
      valid = 1'b0;
    end
    rx_valid_history[index] = valid;
    rx_i_history[index] = clamp10(echo_i + real'(forward_i_history[index]));
    rx_q_history[index] = clamp10(echo_q + real'(forward_q_history[index]));
    if (!valid) begin
      rx_i_history[index] = misc_range(-512, 511);
      rx_q_history[index] = misc_range(-512, 511);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Datapath model
  // Candidates differ only where the specification leaves a choice to the design: whether a
  // same-context restore keeps the accumulator fraction, and which restore path a same-context
  // dwell takes when its gap is between the prefetch lead and the fit time. A candidate drops
  // out at its first mismatch.

  localparam int UPDATE_LATENCY = 7;
  localparam int CANDIDATES = 4;
  localparam int PENDING = 16;

  typedef struct {
    longint start;
    longint finish;
    longint switch_slot;
    int context_index;
    int path;
    bit adapt;
    int acq_shift;
    int track_shift;
    int acq_length;
  } dwell_t;

  localparam int PATH_MEMORY = 0;
  localparam int PATH_SAME = 1;
  localparam int PATH_EITHER = 2;

  int cosine_table[1024];
  int sine_table[1024];

  bit model_enable;
  dwell_t schedule[$];
  int next_dwell;
  int live_dwell;
  longint model_slot;
  longint known_from;

  // Rotator and buffer
  bit [31:0] rotator_phase;
  int rotator_doppler;
  bit rotator_known;
  int delay_now;
  bit epoch_now;

  // Tap line
  int line_i[NUM_TAPS];
  int line_q[NUM_TAPS];
  bit line_valid[NUM_TAPS];
  bit line_epoch[NUM_TAPS];
  bit line_known[NUM_TAPS];

  // Candidate state
  bit candidate_keep_fraction[CANDIDATES];
  bit candidate_memory_path[CANDIDATES];
  bit candidate_alive[CANDIDATES];
  int candidate_count;
  int last_dropped;
  string candidate_miss[CANDIDATES];
  bit taps_known;
  int live_i[CANDIDATES][NUM_TAPS];
  int live_q[CANDIDATES][NUM_TAPS];
  int next_i[CANDIDATES][NUM_TAPS];
  int next_q[CANDIDATES][NUM_TAPS];
  int frozen_i[CANDIDATES][NUM_TAPS];
  int frozen_q[CANDIDATES][NUM_TAPS];
  int pending_i[CANDIDATES][PENDING][NUM_TAPS];
  int pending_q[CANDIDATES][PENDING][NUM_TAPS];
  longint pending_slot[CANDIDATES][PENDING];
  bit pending_valid[CANDIDATES][PENDING];
  int model_out_i[CANDIDATES];
  int model_out_q[CANDIDATES];
  longint checked_samples;

  // Context records as the model expects them
  bit record_valid[CONTEXTS];
  int record_delay[CONTEXTS];
  int record_doppler[CONTEXTS];
  int record_phase[CONTEXTS];
  int record_tap_i[CANDIDATES][CONTEXTS][NUM_TAPS];
  int record_tap_q[CANDIDATES][CONTEXTS][NUM_TAPS];

  // Register values that the model reads at a dwell
  int default_delay;
  int default_doppler;
  int default_phase;
  bit control_adapt;
  bit control_track;
  bit control_predict;
  int step_acq_shift;
  int step_track_shift;
  int step_acq_length;

  // Fill the rotator table
  initial begin
    for (int k = 0; k < 1024; k++) begin
      real c;
      real s;
      c = 2047.0 * $cos(6.283185307179586 * real'(k) / 1024.0);
      s = 2047.0 * $sin(6.283185307179586 * real'(k) / 1024.0);
      cosine_table[k] = $rtoi(c >= 0.0 ? c + 0.5 : c - 0.5);
      sine_table[k] = $rtoi(s >= 0.0 ? s + 0.5 : s - 0.5);
    end
  end

  function automatic int saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) begin
      return int'(high);
    end
    if (value < -high - 1) begin
      return int'(-high - 1);
    end
    return int'(value);
  endfunction

  // Record word 9 keeps Doppler bits 31 to 8 low and bits 7 to 0 on top
  function automatic logic [31:0] doppler_word9(input int doppler);
    logic [31:0] word;
    word = 32'(doppler);
    return {word[7:0], word[31:8]};
  endfunction

  function automatic int word_doppler(input logic [31:0] words[16]);
    return int'({words[9][23:0], words[9][31:24]});
  endfunction

  // Rotate one reference sample
  function automatic void rotate(input int s_i, input int s_q, input bit [31:0] phase,
                                 output int x_i, output int x_q);
    int k;
    k = int'(phase[31:22]);
    x_i = (s_i * cosine_table[k] - s_q * sine_table[k] + 512) >>> 10;
    x_q = (s_i * sine_table[k] + s_q * cosine_table[k] + 512) >>> 10;
  endfunction

  // Residual of one composite sample over a tap set
  function automatic void residual(input int r_i, input int r_q, input int a_i[NUM_TAPS],
                                   input int a_q[NUM_TAPS], output int e_i, output int e_q);
    longint y_i;
    longint y_q;
    longint h_i;
    longint h_q;
    y_i = 0;
    y_q = 0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      h_i = longint'(a_i[k] >>> 8);
      h_q = longint'(a_q[k] >>> 8);
      y_i += h_i * longint'(line_i[k]) - h_q * longint'(line_q[k]);
      y_q += h_i * longint'(line_q[k]) + h_q * longint'(line_i[k]);
    end
    e_i = saturate(((longint'(r_i) <<< 15) - y_i + 4096) >>> 13, 12);
    e_q = saturate(((longint'(r_q) <<< 15) - y_q + 4096) >>> 13, 12);
  endfunction

  function automatic void model_reset_candidates();
    candidate_count = CANDIDATES;
    last_dropped = 0;
    for (int c = 0; c < candidate_count; c++) begin
      candidate_keep_fraction[c] = c % 2;
      candidate_memory_path[c] = c / 2;
      candidate_alive[c] = 1'b1;
      candidate_miss[c] = "";
    end
  endfunction

  // Forget every state that a core reset clears or leaves undefined
  function automatic void model_core_reset();
    schedule.delete();
    next_dwell = 0;
    live_dwell = -1;
    rotator_known = 1'b0;
    taps_known = 1'b0;
    epoch_now = 1'b0;
    known_from = 64'h7fff_ffff_ffff_ffff;
    for (int k = 0; k < NUM_TAPS; k++) begin
      line_known[k] = 1'b0;
    end
    for (int n = 0; n < CONTEXTS; n++) begin
      record_valid[n] = 1'b0;
    end
    for (int c = 0; c < candidate_count; c++) begin
      for (int p = 0; p < PENDING; p++) begin
        pending_valid[c][p] = 1'b0;
      end
    end
    default_delay = 0;
    default_doppler = 0;
    default_phase = 0;
    control_adapt = 1'b1;
    control_track = 1'b0;
    control_predict = 1'b1;
    step_acq_shift = 8;
    step_track_shift = 9;
    step_acq_length = 512;
    lock_avg_shift = 10;
    lock_on = 192;
    lock_off = 218;
  endfunction

  // Record a context state written through the window
  function automatic void model_write_record(input int context_index, input int delay, input int doppler,
                                             input int phase, input int tap_i[NUM_TAPS],
                                             input int tap_q[NUM_TAPS]);
    record_valid[context_index] = 1'b1;
    record_delay[context_index] = delay;
    record_doppler[context_index] = doppler;
    record_phase[context_index] = phase;
    for (int c = 0; c < candidate_count; c++) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        record_tap_i[c][context_index][k] = tap_i[k];
        record_tap_q[c][context_index][k] = tap_q[k];
      end
    end
  endfunction

  // Freeze the live dwell
  function automatic void model_freeze(input longint slot);
    int context_index;
    int phase;
    context_index = schedule[live_dwell].context_index;
    for (int c = 0; c < candidate_count; c++) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        frozen_i[c][k] = live_i[c][k];
        frozen_q[c][k] = live_q[c][k];
      end
      for (longint u = slot - PENDING + 1; u < slot; u++) begin
        int p;
        p = int'(u & (PENDING - 1));
        if (pending_valid[c][p] && pending_slot[c][p] == u) begin
          for (int k = 0; k < NUM_TAPS; k++) begin
            frozen_i[c][k] = saturate(longint'(frozen_i[c][k]) + pending_i[c][p][k], 24);
            frozen_q[c][k] = saturate(longint'(frozen_q[c][k]) + pending_q[c][p][k], 24);
          end
        end
      end
      for (int k = 0; k < NUM_TAPS; k++) begin
        record_tap_i[c][context_index][k] = frozen_i[c][k] >>> 8;
        record_tap_q[c][context_index][k] = frozen_q[c][k] >>> 8;
      end
    end

    // The phase of slot F is the phase of slot F - 1 plus f >>> 16.
    phase = (int'(rotator_phase[31:16]) + (rotator_doppler >>> 16)) & 16'hffff;
    record_valid[context_index] = 1'b1;
    record_delay[context_index] = delay_now;
    record_doppler[context_index] = rotator_doppler;
    record_phase[context_index] = phase;
  endfunction

  // Tell whether a candidate keeps the live bank for a dwell
  function automatic bit model_same_path(input int index, input int c);
    return schedule[index].path == PATH_SAME
           || (schedule[index].path == PATH_EITHER && !candidate_memory_path[c]);
  endfunction

  // Load the next bank from a record, or zero for a cold context
  function automatic void model_load_next(input int index);
    int context_index;
    context_index = schedule[index].context_index;
    for (int c = 0; c < candidate_count; c++) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        if (record_valid[context_index]) begin
          next_i[c][k] = record_tap_i[c][context_index][k] <<< 8;
          next_q[c][k] = record_tap_q[c][context_index][k] <<< 8;
        end
        else begin
          next_i[c][k] = 0;
          next_q[c][k] = 0;
        end
      end
    end
  endfunction

  // Switch delay, phase and Doppler to a new dwell
  function automatic void model_switch(input int index);
    int context_index;
    context_index = schedule[index].context_index;
    if (record_valid[context_index]) begin
      delay_now = record_delay[context_index];
      rotator_phase = {record_phase[context_index][15:0], 16'h0000};
      rotator_doppler = record_doppler[context_index];
    end
    else begin
      delay_now = default_delay;
      rotator_phase = {default_phase[15:0], 16'h0000};
      rotator_doppler = default_doppler <<< 8;
    end
    rotator_known = 1'b1;
    epoch_now = ~epoch_now;
  endfunction

  // Advance the model by one composite slot
  function automatic void model_step(input longint slot);
    int index;
    int s_i;
    int s_q;
    int x_i;
    int x_q;
    longint source;
    bit source_known;
    bit switched;
    bit in_dwell;
    bit update;
    bit update_known;
    int r_i;
    int r_q;
    int shift;
    int p;

    // Freeze
    if (live_dwell >= 0 && schedule[live_dwell].finish == slot) begin
      model_freeze(slot);
    end

    // Switch
    switched = 1'b0;
    if (next_dwell < schedule.size() && schedule[next_dwell].switch_slot == slot
        && schedule[next_dwell].path != PATH_SAME) begin
      model_load_next(next_dwell);
      model_switch(next_dwell);
      switched = 1'b1;
    end

    // Rotator
    if (!switched) begin
      rotator_phase = rotator_phase + 32'(rotator_doppler);
    end

    // Bank switch
    // A same-context dwell keeps the live bank, and updates of the outgoing dwell that are
    // still in flight land in it at their usual slots.
    if (next_dwell < schedule.size() && schedule[next_dwell].start == slot) begin
      for (int c = 0; c < candidate_count; c++) begin
        if (model_same_path(next_dwell, c)) begin
          for (int k = 0; k < NUM_TAPS; k++) begin
            live_i[c][k] = candidate_keep_fraction[c] ? live_i[c][k] : ((live_i[c][k] >>> 8) <<< 8);
            live_q[c][k] = candidate_keep_fraction[c] ? live_q[c][k] : ((live_q[c][k] >>> 8) <<< 8);
          end
        end
        else begin
          for (int k = 0; k < NUM_TAPS; k++) begin
            live_i[c][k] = next_i[c][k];
            live_q[c][k] = next_q[c][k];
          end
          for (p = 0; p < PENDING; p++) begin
            if (pending_slot[c][p] < slot) begin
              pending_valid[c][p] = 1'b0;
            end
          end
        end
      end
      live_dwell = next_dwell;
      next_dwell++;
      taps_known = 1'b1;
    end

    // Land updates
    for (int c = 0; c < candidate_count; c++) begin
      longint from;
      from = slot - UPDATE_LATENCY;
      p = int'(from & (PENDING - 1));
      if (pending_valid[c][p] && pending_slot[c][p] == from) begin
        for (int k = 0; k < NUM_TAPS; k++) begin
          live_i[c][k] = saturate(longint'(live_i[c][k]) + pending_i[c][p][k], 24);
          live_q[c][k] = saturate(longint'(live_q[c][k]) + pending_q[c][p][k], 24);
        end
        pending_valid[c][p] = 1'b0;
      end
    end

    // Tap line
    for (int k = NUM_TAPS - 1; k > 0; k--) begin
      line_i[k] = line_i[k - 1];
      line_q[k] = line_q[k - 1];
      line_valid[k] = line_valid[k - 1];
      line_epoch[k] = line_epoch[k - 1];
      line_known[k] = line_known[k - 1];
    end
    source = slot + CENTRE - delay_now;
    source_known = rotator_known && source >= known_from && source <= cycle;
    index = int'(source & HISTORY_MASK);
    s_i = ref_valid_history[index] ? ref_i_history[index] : 0;
    s_q = ref_valid_history[index] ? ref_q_history[index] : 0;
    rotate(s_i, s_q, rotator_phase, x_i, x_q);
    line_i[0] = x_i;
    line_q[0] = x_q;
    line_valid[0] = ref_valid_history[index];
    line_epoch[0] = epoch_now;
    line_known[0] = source_known;

    // Residual
    index = int'((slot + composite_skew) & HISTORY_MASK);
    r_i = rx_valid_history[index] ? rx_i_history[index] : 0;
    r_q = rx_valid_history[index] ? rx_q_history[index] : 0;
    for (int c = 0; c < candidate_count; c++) begin
      if (candidate_alive[c]) begin
        residual(r_i, r_q, live_i[c], live_q[c], model_out_i[c], model_out_q[c]);
      end
    end

    // Update
    in_dwell = live_dwell >= 0 && slot >= schedule[live_dwell].start && slot < schedule[live_dwell].finish;
    update = in_dwell && schedule[live_dwell].adapt && rx_valid_history[index];
    update_known = 1'b1;
    for (int k = 0; k < NUM_TAPS; k++) begin
      update = update && line_epoch[k] == line_epoch[0];
      update_known = update_known && line_known[k];
    end

    // Samples of unknown validity make the taps unknown only where an update could follow
    if (update && !update_known) begin
      taps_known = 1'b0;
    end
    for (int k = 0; k < NUM_TAPS; k++) begin
      update = update && line_valid[k];
    end
    if (update) begin
      shift = (slot - schedule[live_dwell].start < schedule[live_dwell].acq_length)
              ? schedule[live_dwell].acq_shift : schedule[live_dwell].track_shift;
      p = int'(slot & (PENDING - 1));
      for (int c = 0; c < candidate_count; c++) begin
        int g_i;
        int g_q;
        int u_i;
        int u_q;
        if (candidate_alive[c]) begin
          g_i = model_out_i[c] >= 0 ? 1 : -1;
          g_q = model_out_q[c] >= 0 ? 1 : -1;
          for (int k = 0; k < NUM_TAPS; k++) begin
            u_i = g_i * line_i[k] + g_q * line_q[k];
            u_q = g_q * line_i[k] - g_i * line_q[k];
            pending_i[c][p][k] = (u_i <<< 8) >>> shift;
            pending_q[c][p][k] = (u_q <<< 8) >>> shift;
          end
          pending_slot[c][p] = slot;
          pending_valid[c][p] = 1'b1;
        end
      end
    end
  endfunction

  function automatic int alive_candidates();
    int count;
    count = 0;
    for (int c = 0; c < candidate_count; c++) begin
      count += candidate_alive[c];
    end
    return count;
  endfunction

  function automatic string candidate_name(input int c);
    return $sformatf("%s accumulator fraction, %s path", candidate_keep_fraction[c] ? "kept" : "cleared",
                     candidate_memory_path[c] ? "memory" : "same-context");
  endfunction

  // Show the last candidates to drop out
  function automatic void show_misses();
    int shown;
    shown = 0;
    for (int c = 0; c < candidate_count; c++) begin
      if (candidate_miss[c].len() > 0 && candidate_miss[c] == candidate_miss[last_dropped] && shown < 4) begin
        $display("  %s: %s", candidate_name(c), candidate_miss[c]);
        shown++;
      end
    end
  endfunction

  // Compare one output slot with every live candidate
  function automatic void model_compare(input longint slot, input int got_i, input int got_q);
    int alive_before;
    alive_before = alive_candidates();
    if (alive_before == 0) begin
      return;
    end
    for (int c = 0; c < candidate_count; c++) begin
      if (candidate_alive[c] && (model_out_i[c] != got_i || model_out_q[c] != got_q)) begin
        candidate_alive[c] = 1'b0;
        last_dropped = c;
        candidate_miss[c] = $sformatf("slot %0d: out (%0d, %0d), model (%0d, %0d)", slot,
                                      got_i, got_q, model_out_i[c], model_out_q[c]);
      end
    end
    checked_samples++;
    if (alive_candidates() == 0) begin
      show_misses();
      fail($sformatf("output slot %0d differs from the datapath model (dwell %0d)", slot, live_dwell));
    end
  endfunction

  // Compare a record read through the window with the model
  function automatic void model_check_record(input int context_index, input logic [31:0] words[16]);
    int alive_before;
    alive_before = alive_candidates();
    if (words[8][12:0] != record_delay[context_index][12:0]) begin
      fail($sformatf("record %0d delay %0d, expected %0d", context_index, words[8][12:0], record_delay[context_index]));
    end
    if (words[8][31:16] != record_phase[context_index][15:0]) begin
      fail($sformatf("record %0d phase %0h, expected %0h", context_index, words[8][31:16],
                     record_phase[context_index][15:0]));
    end
    if (word_doppler(words) != record_doppler[context_index]) begin
      fail($sformatf("record %0d Doppler %08h, expected %08h", context_index, word_doppler(words),
                     record_doppler[context_index]));
    end
    for (int c = 0; c < candidate_count; c++) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        if (candidate_alive[c] && (int'($signed(words[k][15:0])) != record_tap_i[c][context_index][k]
                                   || int'($signed(words[k][31:16])) != record_tap_q[c][context_index][k])) begin
          candidate_alive[c] = 1'b0;
          last_dropped = c;
          candidate_miss[c] = $sformatf("record %0d tap %0d: read (%0d, %0d), model (%0d, %0d)",
                                        context_index, k, int'($signed(words[k][15:0])),
                                        int'($signed(words[k][31:16])), record_tap_i[c][context_index][k],
                                        record_tap_q[c][context_index][k]);
        end
      end
    end
    if (alive_before > 0 && alive_candidates() == 0) begin
      show_misses();
      fail($sformatf("record %0d taps differ from the datapath model", context_index));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset state as the bench drove it

  bit core_in_reset;
  bit core_reset_seen;
  longint core_assert_edge;
  longint core_release_edge;
  longint core_release_axi;
  int core_first_edge;
  bit axi_in_reset;
  longint axi_assert_cycle;
  longint axi_release_cycle;
  int axi_reset_count;

  // ---------------------------------------------------------------------------
  // Output checks

  bit ring_check;
  bit lock_check;
  int window_first;
  int window_last;
  int lock_avg_shift;
  int lock_on;
  int lock_off;
  real lock_residual;
  real lock_composite;
  int lock_dwell;
  longint valid_outputs;
  longint counted_slots;
  longint count_from;
  longint count_to;

  // Check the direct ring expectation of a unit centre tap
  function automatic void check_ring_sample(input longint slot, input int got_i, input int got_q);
    int index;
    int expected_i;
    int expected_q;
    int s_i;
    int s_q;
    index = int'((slot - delay_now) & HISTORY_MASK);
    s_i = ref_valid_history[index] ? ref_i_history[index] : 0;
    s_q = ref_valid_history[index] ? ref_q_history[index] : 0;
    expected_i = -2 * ((s_i * 2047 + 512) >>> 10);
    expected_q = -2 * ((s_q * 2047 + 512) >>> 10);
    if (got_i != expected_i || got_q != expected_q) begin
      fail($sformatf("ring D=%0d slot %0d: out (%0d, %0d), expected (%0d, %0d)", delay_now, slot,
                     got_i, got_q, expected_i, expected_q));
    end
  endfunction

  // Judge the output slot that left the output registers at edge n
  function automatic void observe(input longint n);
    longint slot;
    int index;
    bit quiet;
    bit judged;
    int got_i;
    int got_q;
    bit known;
    int dwell;
    real p_res;
    real p_comp;
    real residual_i;
    real residual_q;
    real echo_i;
    real echo_q;

    slot = n - OUTPUT_LATENCY;
    index = int'(slot & HISTORY_MASK);
    got_i = int'($signed(out_i));
    got_q = int'($signed(out_q));

    // Reset windows
    // The output registers are low while the synchronized reset holds, and slots sampled in
    // that time give no valid output. Slots already in flight at the reset are not judged.
    quiet = 1'b0;
    judged = 1'b0;
    if (core_in_reset) begin
      quiet = n >= core_assert_edge + CORE_SYNC_CYCLES;
    end
    else if (core_reset_seen) begin
      quiet = (n >= core_assert_edge + CORE_SYNC_CYCLES && n <= core_release_edge + 1)
              || (slot >= core_assert_edge + CORE_SYNC_CYCLES && slot < core_release_edge + CORE_FIRST_SLOT);
      judged = slot >= core_release_edge + CORE_FIRST_SLOT;
    end
    if (quiet && (out_valid !== 1'b0 || out_lock !== 1'b0)) begin
      fail($sformatf("out_valid %b out_lock %b while the core is in reset", out_valid, out_lock));
    end
    if (slot < 0) begin
      return;
    end

    // Model
    if (model_enable) begin
      model_step(slot);
    end
    if (!judged) begin
      return;
    end

    // Valid
    if (out_valid !== rx_valid_history[index]) begin
      fail($sformatf("output slot %0d: out_valid %b, rx_valid was %b", slot, out_valid,
                     rx_valid_history[index]));
    end
    if (slot >= count_from && slot < count_to) begin
      counted_slots++;
      valid_outputs += (out_valid === 1'b1);
    end

    // Datapath
    if (model_enable) begin
      known = taps_known;
      for (int k = 0; k < NUM_TAPS; k++) begin
        known = known && line_known[k];
      end
      if (slot >= trace_from && slot <= trace_to) begin
        $display("  trace slot %0d: out (%0d, %0d) valid %b, model (%0d, %0d), D %0d, phase %08h, line0 (%0d, %0d) from %0d",
                 slot, got_i, got_q, out_valid, model_out_i[0], model_out_q[0], delay_now, rotator_phase,
                 line_i[0], line_q[0], slot + CENTRE - delay_now);
      end
      if (known) begin
        model_compare(slot, got_i, got_q);
      end
    end
    if (ring_check && live_dwell >= 0 && slot >= schedule[live_dwell].start
        && slot < schedule[live_dwell].finish) begin
      check_ring_sample(slot, got_i, got_q);
    end

    // Dwell figures
    dwell = -1;
    for (int d = dwell_log.size() - 1; d >= 0; d--) begin
      if (dwell_log[d].start <= slot) begin
        if (slot < dwell_log[d].finish) begin
          dwell = d;
        end
        break;
      end
    end
    if (dwell >= 0 && rx_valid_history[index]) begin
      if (slot - dwell_log[dwell].start >= window_first && slot - dwell_log[dwell].start <= window_last) begin
        echo_i = 4.0 * real'(rx_i_history[index] - forward_i_history[index]);
        echo_q = 4.0 * real'(rx_q_history[index] - forward_q_history[index]);
        residual_i = real'(got_i) - 4.0 * real'(forward_i_history[index]);
        residual_q = real'(got_q) - 4.0 * real'(forward_q_history[index]);
        dwell_log[dwell].echo_power += echo_i * echo_i + echo_q * echo_q;
        dwell_log[dwell].residual_power += residual_i * residual_i + residual_q * residual_q;
        dwell_log[dwell].measured++;
      end
      if (slot == dwell_log[dwell].finish - 1) begin
        dwell_log[dwell].lock_end = out_lock;
      end
    end

    // Lock, against averages of its own
    // Only clear cases are judged because the bench does not copy the detector's rounding.
    if (lock_check && dwell >= 0) begin
      if (dwell != lock_dwell) begin
        lock_dwell = dwell;
        lock_residual = 0.0;
        lock_composite = 0.0;
      end
      p_res = real'(got_i) * real'(got_i) + real'(got_q) * real'(got_q);
      p_comp = 16.0 * (real'(rx_i_history[index]) * real'(rx_i_history[index])
                       + real'(rx_q_history[index]) * real'(rx_q_history[index]));
      if (!rx_valid_history[index]) begin
        p_comp = 0.0;
      end
      lock_residual += (p_res - lock_residual) / real'(1 << lock_avg_shift);
      lock_composite += (p_comp - lock_composite) / real'(1 << lock_avg_shift);
      if (slot - dwell_log[dwell].start < (1 << lock_avg_shift)) begin
        if (out_lock !== 1'b0) begin
          fail($sformatf("out_lock high in output slot %0d, %0d slots into a dwell", slot,
                         slot - dwell_log[dwell].start));
        end
      end
      else if (slot - dwell_log[dwell].start >= 4 * (1 << lock_avg_shift)) begin
        if (256.0 * lock_residual < 0.8 * real'(lock_on) * lock_composite && out_lock !== 1'b1) begin
          fail($sformatf("out_lock low in output slot %0d with residual power %0.3f of composite",
                         slot, lock_residual / lock_composite));
        end
        if (256.0 * lock_residual > 1.25 * real'(lock_off) * lock_composite && out_lock !== 1'b0) begin
          fail($sformatf("out_lock high in output slot %0d with residual power %0.3f of composite",
                         slot, lock_residual / (lock_composite + 1.0e-9)));
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Hop notices

  typedef struct {
    longint slot;
    int context_index;
    int lead;
    int length;
    bit accept;
  } notice_t;

  notice_t notices[$];

  // Enter an accepted notice into the model and the dwell log
  function automatic void accept_notice(input notice_t notice);
    dwell_t dwell;
    dwell_log_t entry;
    longint gap;
    dwell.start = notice.slot + notice.lead + dwell_skew;
    dwell.finish = dwell.start + notice.length;
    dwell.context_index = notice.context_index;
    dwell.adapt = control_adapt;
    dwell.acq_shift = step_acq_shift;
    dwell.track_shift = step_track_shift;
    dwell.acq_length = step_acq_length;
    dwell.path = PATH_MEMORY;
    dwell.switch_slot = dwell.start - dwell_skew - (NUM_TAPS - 1) + switch_skew;
    if (schedule.size() > 0) begin
      gap = dwell.start - schedule[schedule.size() - 1].finish;
      if (schedule[schedule.size() - 1].finish - dwell_skew + switch_skew > dwell.switch_slot) begin
        dwell.switch_slot = schedule[schedule.size() - 1].finish - dwell_skew + switch_skew;
      end
      if (schedule[schedule.size() - 1].context_index == notice.context_index) begin
        if (gap < PREFETCH_LEAD + WRITE_BACK_SLOTS) begin
          dwell.path = PATH_SAME;
        end
        else if (gap < FIT_CYCLES + PREFETCH_LEAD + 128) begin
          dwell.path = PATH_EITHER;
        end
      end
    end
    schedule.push_back(dwell);
    entry.start = dwell.start;
    entry.finish = dwell.finish;
    entry.context_index = dwell.context_index;
    entry.echo_power = 0.0;
    entry.residual_power = 0.0;
    entry.measured = 0;
    entry.lock_end = 1'b0;
    dwell_log.push_back(entry);
  endfunction

  // Queue a notice for a dwell that starts at a given slot
  task automatic announce(input int context_index, input longint start, input int length, input int lead,
                          input bit accept = 1'b1);
    notice_t notice;
    notice.slot = start - lead;
    notice.context_index = context_index;
    notice.lead = lead;
    notice.length = length;
    notice.accept = accept;
    if (notice.slot <= cycle + 2) begin
      fail($sformatf("bench: notice for slot %0d is too late", notice.slot));
      return;
    end
    if (notices.size() > 0 && notices[notices.size() - 1].slot >= notice.slot) begin
      fail($sformatf("bench: notices out of order at slot %0d", notice.slot));
      return;
    end
    notices.push_back(notice);
  endtask

  // ---------------------------------------------------------------------------
  // Stream engine
  // Inputs change at the falling clk edge, and outputs are read there.

  bit stream_enable;
  bit random_inputs;

  function automatic void drive_slot(input longint slot);
    int index;
    index = int'(slot & HISTORY_MASK);
    make_slot(slot);
    rx_valid = rx_valid_history[index];
    rx_i = rx_i_history[index][9:0];
    rx_q = rx_q_history[index][9:0];
    ref_valid = ref_valid_history[index];
    ref_i = ref_i_history[index][9:0];
    ref_q = ref_q_history[index][9:0];
    hop_valid = 1'b0;
    hop_context = 6'(misc_random());
    hop_lead = 16'(misc_random());
    hop_length = 24'(misc_random());
    if (random_inputs) begin
      hop_valid = misc_range(0, 99) == 0;
    end
    if (notices.size() > 0 && notices[0].slot < slot) begin
      fail($sformatf("bench: notice for slot %0d was missed", notices[0].slot));
      void'(notices.pop_front());
    end
    if (notices.size() > 0 && notices[0].slot == slot) begin
      hop_valid = 1'b1;
      hop_context = 6'(notices[0].context_index);
      hop_lead = 16'(notices[0].lead);
      hop_length = 24'(notices[0].length);
      if (notices[0].accept && !core_in_reset) begin
        accept_notice(notices[0]);
      end
      void'(notices.pop_front());
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (stream_enable) begin
        observe(cycle);
        drive_slot(cycle + 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // Point A is the falling clk edge after an axi_clk rise, where the master drives; point B
  // is the falling clk edge before the next rise, where handshakes are seen.

  bit axi_random_ready;
  bit axi_judge;
  bit axi_present_now;
  bit write_busy;
  bit read_busy;
  longint aw_accepts;
  longint w_accepts;
  longint b_count;
  longint ar_accepts;
  longint r_count;
  logic [1:0] b_responses[$];
  logic [1:0] r_responses[$];
  logic [31:0] r_data[$];
  longint last_aw_accept_cycle;
  longint last_ar_accept_cycle;
  longint last_w_accept_cycle;
  longint last_aw_accept_axi;
  longint last_ar_accept_axi;

  task automatic wait_point_a();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b1);
  endtask

  task automatic wait_point_b();
    do begin
      @(negedge clk);
    end while (axi_clk !== 1'b0);
  endtask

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

  // Watch every handshake
  initial begin
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    logic [1:0] b_resp;
    logic [1:0] r_resp;
    logic [31:0] r_word;
    longint next_edge;
    longint next_axi_edge;
    forever begin
      wait_point_b();
      aw_fire = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && !axi_in_reset;
      w_fire = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1 && !axi_in_reset;
      b_fire = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && !axi_in_reset;
      ar_fire = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1 && !axi_in_reset;
      r_fire = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && !axi_in_reset;
      b_resp = s_axi_bresp;
      r_resp = s_axi_rresp;
      r_word = s_axi_rdata;

      next_edge = cycle + 1;
      next_axi_edge = axi_cycle + 1;

      // Port quiet in reset
      if (axi_in_reset && axi_cycle >= axi_assert_cycle + AXI_SYNC_CYCLES) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
            || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
          fail("AXI port not quiet during the AXI reset");
        end
      end
      if (core_in_reset && cycle >= core_assert_edge + CORE_READY_CYCLES) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
          fail("AXI READY high while the core is in reset");
        end
      end

      // Responses without a request
      if (!axi_judge) begin
        b_fire = 1'b0;
        r_fire = 1'b0;
      end
      if (b_fire && (aw_accepts <= b_count || w_accepts <= b_count)) begin
        fail("write response with no write outstanding");
        b_fire = 1'b0;
      end
      if (r_fire && ar_accepts <= r_count) begin
        fail("read response with no read outstanding");
        r_fire = 1'b0;
      end

      @(posedge axi_clk);
      if (axi_in_reset) begin
        continue;
      end
      if (aw_fire) begin
        aw_accepts++;
        last_aw_accept_cycle = next_edge;
        last_aw_accept_axi = next_axi_edge;
      end
      if (w_fire) begin
        w_accepts++;
        last_w_accept_cycle = next_edge;
      end
      if (ar_fire) begin
        ar_accepts++;
        last_ar_accept_cycle = next_edge;
        last_ar_accept_axi = next_axi_edge;
      end
      if (b_fire) begin
        b_count++;
        b_responses.push_back(b_resp);
      end
      if (r_fire) begin
        r_count++;
        r_responses.push_back(r_resp);
        r_data.push_back(r_word);
      end
    end
  end

  // Drive the response READYs
  initial begin
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      wait_point_a();
      s_axi_bready = axi_random_ready ? misc_range(0, 3) != 0 : 1'b1;
      s_axi_rready = axi_random_ready ? misc_range(0, 3) != 0 : 1'b1;
    end
  end

  // Forget transfers that an AXI reset ended
  function automatic void axi_forget();
    aw_accepts = 0;
    w_accepts = 0;
    b_count = 0;
    ar_accepts = 0;
    r_count = 0;
    b_responses.delete();
    r_responses.delete();
    r_data.delete();
  endfunction

  function automatic bit write_accept_seen(input longint accepted);
    return accepted >= 0;
  endfunction

  // Requests to the master processes
  // Callers hand a request to one process per channel, so that each call site stays small.
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  bit write_pending;
  bit write_check;
  logic [1:0] write_response;
  bit write_completed;
  longint write_accept_cycle;
  longint write_accept_axi;
  logic [11:0] read_address;
  bit read_pending;
  bit read_check;
  bit read_compare;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  string read_name;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_completed;
  longint read_accept_cycle;
  longint read_accept_axi;

  // One write; completed is low when an AXI reset cut it off
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed,
                           output longint accept_cycle);
    while (write_busy) begin
      @(negedge clk);
    end
    write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_pending = 1'b1;
    wait (!write_pending);
    response = write_response;
    completed = write_completed;
    accept_cycle = write_accept_cycle;
    write_busy = 1'b0;
  endtask

  // One read; completed is low when an AXI reset cut it off
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, output longint accept_cycle);
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1'b1;
    read_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_data;
    response = read_response;
    completed = read_completed;
    accept_cycle = read_accept_cycle;
    read_busy = 1'b0;
  endtask

  // Write channel master
  initial begin
    longint aw_before;
    longint w_before;
    longint b_before;
    int resets_before;
    int waited;
    bit aw_done;
    bit w_done;
    bit cut;
    longint presented;
    write_pending = 1'b0;
    write_check = 1'b0;
    forever begin
      wait (write_pending);
      write_completed = 1'b0;
      write_response = 2'bxx;
      write_accept_cycle = -1;
      if (axi_present_now) begin
        axi_present_now = 1'b0;
      end
      else begin
        wait_point_a();
      end
      resets_before = axi_reset_count;
      aw_before = aw_accepts;
      w_before = w_accepts;
      b_before = b_count;
      presented = cycle;
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = write_address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
      aw_done = 1'b0;
      w_done = 1'b0;
      cut = 1'b0;
      waited = 0;
      while (!(aw_done && w_done) && !cut) begin
        wait_point_a();
        if (axi_reset_count != resets_before) begin
          cut = 1'b1;
        end
        if (aw_accepts > aw_before) begin
          aw_done = 1'b1;
          s_axi_awvalid = 1'b0;
        end
        if (w_accepts > w_before) begin
          w_done = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("write to %03h not accepted", write_address));
          cut = 1'b1;
        end
      end
      if (last_aw_accept_cycle > presented && last_w_accept_cycle > presented) begin
        write_accept_cycle = last_aw_accept_cycle > last_w_accept_cycle ? last_aw_accept_cycle
                                                                         : last_w_accept_cycle;
        write_accept_axi = last_aw_accept_axi;
      end
      if (cut) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      else begin
        write_accept_cycle = last_aw_accept_cycle > last_w_accept_cycle ? last_aw_accept_cycle
                                                                         : last_w_accept_cycle;
        write_accept_axi = last_aw_accept_axi;
        waited = 0;
        while (b_count == b_before && !cut) begin
          wait_point_a();
          if (axi_reset_count != resets_before) begin
            cut = 1'b1;
          end
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("no write response from %03h", write_address));
            cut = 1'b1;
          end
        end
        if (!cut) begin
          write_response = b_responses.pop_front();
          write_completed = 1'b1;
        end
      end
      if (write_check) begin
        if (!write_completed || write_response !== OKAY) begin
          fail($sformatf("write of %08h to %03h: response %b, completed %0d", write_data, write_address,
                         write_response, write_completed));
        end
        else begin
          mirror_write(write_address, write_data, write_strobe);
        end
      end
      write_pending = 1'b0;
    end
  end

  // Read channel master
  initial begin
    longint ar_before;
    longint r_before;
    int resets_before;
    int waited;
    bit cut;
    read_pending = 1'b0;
    read_check = 1'b0;
    read_compare = 1'b0;
    forever begin
      wait (read_pending);
      read_completed = 1'b0;
      read_response = 2'bxx;
      read_data = 32'hxxxx_xxxx;
      read_accept_cycle = -1;
      if (axi_present_now) begin
        axi_present_now = 1'b0;
      end
      else begin
        wait_point_a();
      end
      resets_before = axi_reset_count;
      ar_before = ar_accepts;
      r_before = r_count;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = read_address;
      cut = 1'b0;
      waited = 0;
      while (ar_accepts == ar_before && !cut) begin
        wait_point_a();
        if (axi_reset_count != resets_before) begin
          cut = 1'b1;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("read of %03h not accepted", read_address));
          cut = 1'b1;
        end
      end
      s_axi_arvalid = 1'b0;
      if (!cut) begin
        read_accept_cycle = last_ar_accept_cycle;
        read_accept_axi = last_ar_accept_axi;
        waited = 0;
        while (r_count == r_before && !cut) begin
          wait_point_a();
          if (axi_reset_count != resets_before) begin
            cut = 1'b1;
          end
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("no read response from %03h", read_address));
            cut = 1'b1;
          end
        end
        if (!cut) begin
          read_response = r_responses.pop_front();
          read_data = r_data.pop_front();
          read_completed = 1'b1;
        end
      end
      if (read_check && (!read_completed || read_response !== OKAY)) begin
        fail($sformatf("read of %03h: response %b, completed %0d", read_address, read_response, read_completed));
      end
      else if (read_compare && (read_data & read_mask) !== (read_expected & read_mask)) begin
        fail($sformatf("%s reads %08h, expected %08h under mask %08h", read_name, read_data, read_expected,
                       read_mask));
      end
      read_pending = 1'b0;
    end
  end

  // Mirror the fields that the model reads
  function automatic void mirror_write(input logic [11:0] address, input logic [31:0] data,
                                       input logic [3:0] strobe);
    if (strobe != 4'hf) begin
      return;
    end
    case (address & 12'hffc)
      ADDR_CTRL: begin
        control_adapt = data[0];
        control_track = data[1];
        control_predict = data[2];
      end
      ADDR_STEP: begin
        step_acq_shift = data[3:0];
        step_track_shift = data[7:4];
        step_acq_length = data[23:8];
      end
      ADDR_LOCK: begin
        lock_avg_shift = data[3:0];
        lock_on = data[15:8];
        lock_off = data[23:16];
      end
      ADDR_DEFAULT_DELAY: default_delay = data[12:0];
      ADDR_DEFAULT_DOPPLER: default_doppler = int'($signed(data[23:0]));
      ADDR_DEFAULT_PHASE: default_phase = data[15:0];
      default: ;
    endcase
  endfunction

  // Write a register and expect OKAY
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hf);
    while (write_busy) begin
      @(negedge clk);
    end
    write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_check = 1'b1;
    write_pending = 1'b1;
    wait (!write_pending);
    write_check = 1'b0;
    write_busy = 1'b0;
  endtask

  // Read a register and expect OKAY
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1'b1;
    read_address = address;
    read_check = 1'b1;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_data;
    read_check = 1'b0;
    read_busy = 1'b0;
  endtask

  // Read a register and compare it under a mask
  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    while (read_busy) begin
      @(negedge clk);
    end
    read_busy = 1'b1;
    read_address = address;
    read_check = 1'b1;
    read_expected = expected;
    read_mask = mask;
    read_name = name;
    read_compare = 1'b1;
    read_pending = 1'b1;
    wait (!read_pending);
    read_check = 1'b0;
    read_compare = 1'b0;
    read_busy = 1'b0;
  endtask

  // Record service requests
  localparam int SERVICE_START_STATE = 1;
  localparam int SERVICE_CHECK_RECORD = 2;
  localparam int SERVICE_START_CONTEXT = 3;
  localparam int SERVICE_START_MOVING = 4;

  bit service_pending;
  int service_code;
  int service_context;
  int service_delay;
  int service_doppler;
  int service_phase;
  longint service_slot;
  int service_tap_i[NUM_TAPS];
  int service_tap_q[NUM_TAPS];
  logic [31:0] service_words[16];

  // ---------------------------------------------------------------------------
  // Record window

  task automatic window_write(input int context_index, input logic [31:0] words[16]);
    write_register(ADDR_WINDOW_CONTEXT, 32'(context_index));
    for (int n = 0; n < 16; n++) begin
      write_register(ADDR_WINDOW + 12'(4 * n), words[n]);
    end
    write_register(ADDR_WINDOW_CMD, 32'd2);
  endtask

  task automatic window_read(input int context_index, output logic [31:0] words[16]);
    write_register(ADDR_WINDOW_CONTEXT, 32'(context_index));
    write_register(ADDR_WINDOW_CMD, 32'd1);
    for (int n = 0; n < 16; n++) begin
      read_register(ADDR_WINDOW + 12'(4 * n), words[n]);
    end
  endtask

  // Give a context its start state
  task automatic serve_give_start_state(input int context_index, input int delay, input int doppler, input int phase,
                                  input int tap_i[NUM_TAPS], input int tap_q[NUM_TAPS]);
    logic [31:0] words[16];
    for (int n = 0; n < 16; n++) begin
      words[n] = 32'h0;
    end
    for (int k = 0; k < NUM_TAPS; k++) begin
      words[k] = {tap_q[k][15:0], tap_i[k][15:0]};
    end
    words[8] = {phase[15:0], 3'b000, delay[12:0]};
    words[9] = doppler_word9(doppler);
    window_write(context_index, words);
    model_write_record(context_index, delay, doppler, phase & 16'hffff, tap_i, tap_q);
  endtask

  // Taps that cancel a fixed echo exactly, with the rotator's gain of 2047/2048 undone
  function automatic void calibrated_taps(input int context_index, input int doppler,
                                          output int tap_i[NUM_TAPS], output int tap_q[NUM_TAPS]);
    real turn;
    real re;
    real im;
    real scale;
    scale = 16384.0 * 2048.0 / 2047.0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      turn = 6.283185307179586 * real'(k) * real'(doppler) / TWO32;
      re = (echo_re[context_index][k] * $cos(turn) - echo_im[context_index][k] * $sin(turn)) * scale;
      im = (echo_re[context_index][k] * $sin(turn) + echo_im[context_index][k] * $cos(turn)) * scale;
      tap_i[k] = $rtoi(re >= 0.0 ? re + 0.5 : re - 0.5);
      tap_q[k] = $rtoi(im >= 0.0 ? im + 0.5 : im - 0.5);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_seen = 1'b1;
    core_assert_edge = cycle + 1;
    model_core_reset();
    notices.delete();
    lock_dwell = -1;
    traffic_mirror = 32'h0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_edge = cycle + 1;
    core_release_axi = axi_cycle;
    core_first_edge = axi_clk ? CORE_FIRST_EDGE : CORE_FIRST_EDGE + 1;
    known_from = core_release_edge + CORE_SYNC_CYCLES;
  endtask

  task automatic assert_axi_reset();
    axi_rst_n = 1'b0;
    axi_in_reset = 1'b1;
    axi_assert_cycle = axi_cycle;
    axi_reset_count++;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    axi_forget();
  endtask

  task automatic release_axi_reset();
    axi_rst_n = 1'b1;
    axi_in_reset = 1'b0;
    axi_judge = 1'b1;
    axi_release_cycle = axi_cycle;
  endtask

  // Core reset of a given length, asserted between edges
  task automatic core_reset(input int cycles);
    @(negedge clk);
    #((high_ps / 3) * 1ps);
    assert_core_reset();
    wait_cycles(cycles);
    release_core_reset();
  endtask

  // AXI reset of a given length in axi_clk cycles
  task automatic axi_reset(input int cycles);
    @(negedge clk);
    #((high_ps / 2) * 1ps);
    assert_axi_reset();
    wait_cycles(2 * cycles);
    while (axi_clk !== 1'b1) begin
      @(negedge clk);
    end
    release_axi_reset();
  endtask

  // Both resets together
  task automatic both_resets(input int core_cycles, input int axi_cycles);
    int longest;
    @(negedge clk);
    #((high_ps / 3) * 1ps);
    assert_core_reset();
    assert_axi_reset();
    longest = core_cycles > 2 * axi_cycles ? core_cycles : 2 * axi_cycles;
    for (int n = 1; n <= longest; n++) begin
      @(negedge clk);
      if (n == core_cycles) begin
        release_core_reset();
      end
    end
    while (axi_clk !== 1'b1) begin
      @(negedge clk);
    end
    release_axi_reset();
  endtask

  // ---------------------------------------------------------------------------
  // Common steps

  // Hold both resets from time zero, then release them
  task automatic start_bench();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_seen = 1'b1;
    core_assert_edge = 0;
    axi_in_reset = 1'b1;
    axi_assert_cycle = 0;
    stream_enable = 1'b1;
    wait_cycles(2 * AXI_RESET_CYCLES + 4);
    release_core_reset();
    release_axi_reset();
    wait_cycles(4);
    progress("resets released");
  endtask

  // Program the control registers that every run sets
  task automatic configure(input logic [2:0] control, input int acq_shift, input int track_shift,
                           input int acq_length);
    write_register(ADDR_CTRL, {29'h0, control});
    write_register(ADDR_STEP, {8'h00, 16'(acq_length), 4'(track_shift), 4'(acq_shift)});
    write_register(ADDR_LOCK, {8'h00, 8'd218, 8'd192, 4'h0, 4'd8});
  endtask

  // Give a context a fixed echo channel of a main path and a few weaker ones
  task automatic make_channel(input int context_index, input int delay, input real main_gain);
    real angle;
    real gain;
    echo_delay[context_index] = delay;
    for (int k = 0; k < NUM_TAPS; k++) begin
      echo_re[context_index][k] = 0.0;
      echo_im[context_index][k] = 0.0;
    end
    angle = 6.283185307179586 * misc_uniform();
    echo_re[context_index][CENTRE] = main_gain * $cos(angle);
    echo_im[context_index][CENTRE] = main_gain * $sin(angle);
    for (int k = CENTRE - 1; k <= CENTRE + 2; k++) begin
      if (k != CENTRE) begin
        angle = 6.283185307179586 * misc_uniform();
        gain = main_gain * (0.1 + 0.25 * misc_uniform());
        echo_re[context_index][k] = gain * $cos(angle);
        echo_im[context_index][k] = gain * $sin(angle);
      end
    end
  endtask

  // Give a context the start state that matches its echo at the switch slot
  task automatic serve_start_context(input int context_index, input int doppler, input int phase,
                               input longint switch_slot);
    int tap_i[NUM_TAPS];
    int tap_q[NUM_TAPS];
    echo_doppler[context_index] = real'(doppler) / TWO32;
    echo_phase[context_index] = real'(phase) / 65536.0;
    echo_phase_slot[context_index] = switch_slot;
    calibrated_taps(context_index, doppler, tap_i, tap_q);
    serve_give_start_state(context_index, echo_delay[context_index], doppler, phase, tap_i, tap_q);
  endtask

  // Dwell plan
  int plan_count;
  int plan_context[64];
  longint plan_start[64];
  int plan_length[64];
  int plan_lead[64];
  longint plan_switch[64];

  // Lay out dwells one after another with given gaps
  function automatic void plan_dwell(input int context_index, input int gap, input int length, input int lead);
    if (plan_count == 0) begin
      plan_start[0] = longint'(gap);
      plan_switch[0] = plan_start[0] - (NUM_TAPS - 1);
    end
    else begin
      plan_start[plan_count] = plan_start[plan_count - 1] + plan_length[plan_count - 1] + gap;
      plan_switch[plan_count] = plan_start[plan_count] - (NUM_TAPS - 1);
      if (plan_switch[plan_count] < plan_start[plan_count] - gap) begin
        plan_switch[plan_count] = plan_start[plan_count] - gap;
      end
    end
    plan_context[plan_count] = context_index;
    plan_length[plan_count] = length;
    plan_lead[plan_count] = lead;
    plan_count++;
  endfunction

  // Announce the planned dwells as their notice slots come near
  task automatic announce_plan();
    for (int d = 0; d < plan_count; d++) begin
      wait_slot(plan_start[d] - plan_lead[d] - 8);
      announce(plan_context[d], plan_start[d], plan_length[d], plan_lead[d]);
    end
  endtask

  function automatic longint plan_finish(input int d);
    return plan_start[d] + plan_length[d];
  endfunction

  // Report the cancellation of each dwell and return the worst
  function automatic real report_dwells(input int first, input bit print);
    real worst;
    real ratio;
    worst = 1000.0;
    for (int d = first; d < dwell_log.size(); d++) begin
      if (dwell_log[d].measured > 0) begin
        ratio = 10.0 * $log10(dwell_log[d].echo_power / (dwell_log[d].residual_power + 1.0e-9));
        if (print) begin
          $display("  dwell %0d context %0d slots %0d to %0d: cancellation %0.1f dB, lock at end %0d",
                   d, dwell_log[d].context_index, dwell_log[d].start, dwell_log[d].finish - 1, ratio,
                   dwell_log[d].lock_end);
        end
        if (ratio < worst) begin
          worst = ratio;
        end
      end
    end
    return worst;
  endfunction

  // Read the frozen record of a context and compare it with the model
  task automatic serve_check_record(input int context_index);
    window_read(context_index, service_words);
    model_check_record(context_index, service_words);
  endtask

  task automatic report_model();
    int shown;
    if (!model_enable) begin
      return;
    end
    progress($sformatf("model compared %0d output slots, %0d of %0d candidates match", checked_samples,
                       alive_candidates(), CANDIDATES));
    shown = 0;
    for (int c = 0; c < candidate_count; c++) begin
      if (candidate_alive[c] && shown < 4) begin
        $display("  matching: %s", candidate_name(c));
        shown++;
      end
    end
    if (checked_samples == 0) begin
      fail("the datapath model compared no output slot");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Record services
  // One process runs the record steps, so that each appears once in the compiled bench.


  task automatic request_service(input int code);
    service_code = code;
    service_pending = 1'b1;
    wait (!service_pending);
  endtask

  task automatic give_start_state(input int context_index, input int delay, input int doppler, input int phase,
                                  input int tap_i[NUM_TAPS], input int tap_q[NUM_TAPS]);
    wait (!service_pending);
    service_context = context_index;
    service_delay = delay;
    service_doppler = doppler;
    service_phase = phase;
    service_tap_i = tap_i;
    service_tap_q = tap_q;
    request_service(SERVICE_START_STATE);
  endtask

  task automatic check_record(input int context_index);
    wait (!service_pending);
    service_context = context_index;
    request_service(SERVICE_CHECK_RECORD);
  endtask

  task automatic start_context(input int context_index, input int doppler, input int phase,
                               input longint switch_slot);
    wait (!service_pending);
    service_context = context_index;
    service_doppler = doppler;
    service_phase = phase;
    service_slot = switch_slot;
    request_service(SERVICE_START_CONTEXT);
  endtask

  task automatic start_moving_context(input int context_index, input longint switch_slot);
    wait (!service_pending);
    service_context = context_index;
    service_slot = switch_slot;
    request_service(SERVICE_START_MOVING);
  endtask

  initial begin
    service_pending = 1'b0;
    forever begin
      wait (service_pending);
      case (service_code)
        SERVICE_START_STATE: serve_give_start_state(service_context, service_delay, service_doppler,
                                                    service_phase, service_tap_i, service_tap_q);
        SERVICE_CHECK_RECORD: serve_check_record(service_context);
        SERVICE_START_CONTEXT: serve_start_context(service_context, service_doppler, service_phase, service_slot);
        SERVICE_START_MOVING: serve_start_moving_context(service_context, service_slot);
        default: ;
      endcase
      service_pending = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Run ring: buffer delays at both ends of the range across a wrap

  task automatic test_ring();
    int delays[5];
    int tap_i[NUM_TAPS];
    int tap_q[NUM_TAPS];
    longint base;
    delays = '{0, 1, 2, 4606, 4607};
    ref_sigma = 150.0;
    forward_sigma = 0.0;
    echo_enable = 1'b0;
    start_bench();
    configure(3'b000, 6, 8, 1024);
    lock_check = 1'b1;

    // Unit centre tap, no rotation
    for (int k = 0; k < NUM_TAPS; k++) begin
      tap_i[k] = 0;
      tap_q[k] = 0;
    end
    tap_i[CENTRE] = 16384;
    for (int d = 0; d < 5; d++) begin
      give_start_state(1 + d, delays[d], 0, 0, tap_i, tap_q);
    end

    // Dwells longer than the ring, 16 slots apart
    base = cycle + 400;
    plan_count = 0;
    for (int d = 0; d < 5; d++) begin
      plan_dwell(1 + d, d == 0 ? int'(base) : 16, 4700, d == 0 ? 300 : 3000 + 100 * d);
    end
    ring_check = 1'b1;
    fork
      announce_plan();
    join_none
    for (int d = 0; d < 5; d++) begin
      wait_slot(plan_start[d]);
      progress($sformatf("dwell with D = %0d from slot %0d", delays[d], plan_start[d]));
    end
    wait_slot(plan_finish(4) + OUTPUT_LATENCY + 50);
    report_model();
  endtask

  // ---------------------------------------------------------------------------
  // Run converge: every tap finds its own coefficient

  task automatic test_converge();
    int tap_i[NUM_TAPS];
    int tap_q[NUM_TAPS];
    real truth_re[8];
    real truth_im[8];
    logic [31:0] words[16];
    int expected_i;
    int expected_q;
    int got_i;
    int got_q;
    int worst;
    longint start;
    localparam int CONTEXT = 9;
    localparam int TOLERANCE = 64;
    truth_re = '{0.05, -0.15, 0.30, 0.10, 0.60, -0.25, 0.12, -0.06};
    truth_im = '{0.10, 0.05, -0.20, 0.45, -0.10, -0.30, 0.08, -0.18};
    ref_sigma = 60.0;
    forward_sigma = 0.0;
    echo_enable = 1'b1;
    echo_delay[CONTEXT] = 1500;
    for (int k = 0; k < NUM_TAPS; k++) begin
      echo_re[CONTEXT][k] = truth_re[k];
      echo_im[CONTEXT][k] = truth_im[k];
      tap_i[k] = 0;
      tap_q[k] = 0;
    end
    echo_doppler[CONTEXT] = 0.0;
    echo_phase[CONTEXT] = 0.0;
    echo_phase_slot[CONTEXT] = 0;
    start_bench();
    configure(3'b001, 4, 8, 4096);
    give_start_state(CONTEXT, 1500, 0, 0, tap_i, tap_q);

    // One long dwell from zero taps
    start = known_from + 1700;
    if (start < cycle + 300) begin
      start = cycle + 300;
    end
    announce(CONTEXT, start, 12000, 200);
    wait_slot(start);
    progress("dwell started from zero taps");
    wait_slot(start + 12000 + FIT_CYCLES + 200);

    // Frozen taps against the echo
    check_record(CONTEXT);
    words = service_words;
    worst = 0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      expected_i = $rtoi(truth_re[k] * 16384.0 * 2048.0 / 2047.0 + (truth_re[k] >= 0.0 ? 0.5 : -0.5));
      expected_q = $rtoi(truth_im[k] * 16384.0 * 2048.0 / 2047.0 + (truth_im[k] >= 0.0 ? 0.5 : -0.5));
      got_i = int'($signed(words[k][15:0]));
      got_q = int'($signed(words[k][31:16]));
      $display("  tap %0d: frozen (%0d, %0d), echo (%0d, %0d)", k, got_i, got_q, expected_i, expected_q);
      if (got_i - expected_i > worst) worst = got_i - expected_i;
      if (expected_i - got_i > worst) worst = expected_i - got_i;
      if (got_q - expected_q > worst) worst = got_q - expected_q;
      if (expected_q - got_q > worst) worst = expected_q - got_q;
      if (got_i - expected_i > TOLERANCE || expected_i - got_i > TOLERANCE
          || got_q - expected_q > TOLERANCE || expected_q - got_q > TOLERANCE) begin
        fail($sformatf("tap %0d did not converge to its coefficient", k));
      end
    end
    progress($sformatf("largest tap error %0d of tolerance %0d", worst, TOLERANCE));
    report_model();
  endtask

  // ---------------------------------------------------------------------------
  // Runs gaps and back_to_back: dwell boundaries against the model

  task automatic boundary_run(input int count, input int contexts[16], input int gaps[16],
                              input int delays[16], input int dopplers[16], input bit check_first_only);
    bit started[CONTEXTS];
    int phase;
    real worst;
    longint base;
    ref_sigma = 100.0;
    forward_sigma = 40.0;
    echo_enable = 1'b1;
    start_bench();
    configure(3'b001, 6, 8, 1024);
    lock_check = 1'b1;

    // Plan
    base = known_from + 4700;
    plan_count = 0;
    for (int d = 0; d < count; d++) begin
      plan_dwell(contexts[d], d == 0 ? int'(base) : gaps[d], 4096, misc_range(64, 3000));
    end

    // Start states for first visits
    for (int n = 0; n < CONTEXTS; n++) begin
      started[n] = 1'b0;
    end
    for (int d = 0; d < count; d++) begin
      if (!started[contexts[d]]) begin
        started[contexts[d]] = 1'b1;
        make_channel(contexts[d], delays[d], 0.7);
        phase = misc_range(0, 65535);
        start_context(contexts[d], dopplers[d], phase, plan_switch[d]);
      end
    end
    fork
      announce_plan();
    join_none

    // Status inside and between dwells
    for (int d = 0; d < count; d++) begin
      wait_slot(plan_start[d]);
      progress($sformatf("dwell %0d: context %0d, gap %0d, switch slot %0d", d, contexts[d],
                         d == 0 ? 0 : gaps[d], plan_switch[d]));
      wait_slot(plan_start[d] + 2000);
      expect_register(ADDR_STATUS, {19'h0, 5'h0, 6'(contexts[d]), 1'b1, 1'b0}, 32'h0000_00fe,
                      $sformatf("STATUS in dwell %0d", d));
      if (d + 1 < count && gaps[d + 1] >= 200) begin
        wait_slot(plan_finish(d) + 40);
        expect_register(ADDR_STATUS, 32'h0, 32'h0000_0002, "STATUS.dwell live in a gap");
      end
    end
    wait_slot(plan_finish(count - 1) + FIT_CYCLES + 200);

    // Records against the model
    for (int n = 0; n < CONTEXTS; n++) begin
      if (started[n]) begin
        check_record(n);
      end
    end
    report_model();
    worst = 1000.0;
    for (int d = 0; d < count; d++) begin
      real ratio;
      bit first;
      first = 1'b1;
      for (int e = 0; e < d; e++) begin
        if (contexts[e] == contexts[d]) begin
          first = 1'b0;
        end
      end
      ratio = 10.0 * $log10(dwell_log[d].echo_power / (dwell_log[d].residual_power + 1.0e-9));
      $display("  dwell %0d context %0d: cancellation %0.1f dB at slots 1792 to 2047", d, contexts[d], ratio);
      if ((first || !check_first_only) && ratio < 25.0) begin
        fail($sformatf("dwell %0d cancels only %0.1f dB", d, ratio));
      end
    end
  endtask

  task automatic test_gaps();
    int contexts[16];
    int gaps[16];
    int delays[16];
    int dopplers[16];
    contexts = '{20, 20, 20, 20, 20, 21, 22, 23, 20, 0, 0, 0, 0, 0, 0, 0};
    gaps = '{0, 0, 8, 56, 300, 0, 8, 56, 20, 0, 0, 0, 0, 0, 0, 0};
    delays = '{700, 700, 700, 700, 700, 3100, 45, 4400, 700, 0, 0, 0, 0, 0, 0, 0};
    dopplers = '{0, 0, 0, 0, 0, 179301, -281497, 640093, 0, 0, 0, 0, 0, 0, 0, 0};
    boundary_run(9, contexts, gaps, delays, dopplers, 1'b0);
  endtask

  task automatic test_back_to_back();
    int contexts[16];
    int gaps[16];
    int delays[16];
    int dopplers[16];
    contexts = '{30, 31, 32, 33, 34, 30, 31, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    gaps = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    delays = '{37, 2100, 4500, 800, 12, 37, 2100, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    dopplers = '{76871, -115149, 0, 307337, -511907, 76871, -115149, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    boundary_run(7, contexts, gaps, delays, dopplers, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Run queue: notice queue depth and drop rules

  function automatic logic [31:0] error_bits(input int bit_index);
    return 32'h1 << bit_index;
  endfunction

  task automatic test_queue();
    int tap_i[NUM_TAPS];
    int tap_q[NUM_TAPS];
    logic [31:0] data;
    longint notice_base;
    longint start;
    longint finish;
    ref_sigma = 100.0;
    forward_sigma = 80.0;
    echo_enable = 1'b0;
    start_bench();
    configure(3'b000, 6, 8, 1024);

    // Sixteen contexts, each with taps of its own
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        tap_i[k] = 0;
        tap_q[k] = 0;
      end
      tap_i[n % NUM_TAPS] = 6000 + 500 * n;
      tap_q[(n + 3) % NUM_TAPS] = -3000 - 100 * n;
      give_start_state(40 + n, 100 + 251 * n, 24851 * n - 128037, 4000 * n, tap_i, tap_q);
    end
    expect_register(ADDR_ERROR, 32'h0, 32'hf, "ERROR before any notice");

    // Lead under 64
    start = cycle + 60 + 63;
    announce(56, start, 4096, 63, 1'b0);
    wait_slot(start + 20);
    expect_register(ADDR_ERROR, error_bits(ERROR_LEAD), 32'hf, "ERROR after a lead of 63");
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_1f02, "STATUS after a dropped notice");
    write_register(ADDR_ERROR, error_bits(ERROR_LEAD));
    expect_register(ADDR_ERROR, 32'h0, 32'hf, "ERROR after clearing LEAD");

    // Lead of exactly 64, then an overlapping notice
    start = cycle + 60 + 64;
    announce(40, start, 4096, 64);
    announce(41, start + 1000, 4096, 900, 1'b0);
    wait_slot(start);
    progress("dwell with lead 64 starts");
    wait_slot(start + 1200);
    expect_register(ADDR_ERROR, error_bits(ERROR_OVERLAP), 32'hf, "ERROR after an overlapping notice");
    expect_register(ADDR_STATUS, {19'h0, 5'd0, 6'd40, 1'b1, 1'b0}, 32'h0000_1ffe, "STATUS in the lead-64 dwell");
    write_register(ADDR_ERROR, error_bits(ERROR_OVERLAP));
    wait_slot(start + 4096 + 100);

    // Sixteen notices of the longest lead, then one more
    notice_base = cycle + 200;
    for (int n = 0; n < 16; n++) begin
      announce(40 + n, notice_base + 4096 * n + 65535, 4096, 65535);
    end
    announce(57, notice_base + 4096 * 15 + 64 + 65535, 4096, 65535, 1'b0);
    for (int n = 0; n < 16; n++) begin
      wait_slot(notice_base + 4096 * n + 30);
      expect_register(ADDR_STATUS, {19'h0, 5'(n + 1), 8'h00}, 32'h0000_1f00,
                      $sformatf("STATUS queue entries after notice %0d", n + 1));
    end
    wait_slot(notice_base + 4096 * 15 + 64 + 30);
    read_register(ADDR_ERROR, data);
    progress($sformatf("ERROR after the seventeenth notice reads %0h", data));
    if (!data[ERROR_FULL]) begin
      fail("ERROR.FULL not set by a notice on a full queue");
    end
    if (data[ERROR_LEAD] || data[ERROR_COLD]) begin
      fail($sformatf("ERROR reads %0h after a notice on a full queue", data));
    end
    expect_register(ADDR_STATUS, {19'h0, 5'd16, 8'h00}, 32'h0000_1f00, "STATUS queue entries with a full queue");
    write_register(ADDR_ERROR, 32'hf);
    expect_register(ADDR_ERROR, 32'h0, 32'hf, "ERROR after clearing");

    // Each queued dwell in turn
    // A dwell leaves the queue for a notice sampled from slot S - 1 on. A notice of the longest
    // lead at S - 2 still meets a full queue, and FULL is reported ahead of the overlap that it
    // also has. At S + 1 the freed entry takes a dwell that follows the last queued one.
    for (int n = 0; n < 16; n++) begin
      start = notice_base + 4096 * n + 65535;
      if (n < 2) begin
        announce(57, start - 2 + n + 65535, 4096, 65535, 1'b0);
        announce(41 + 2 * n, start + 1 + 65535, 4096, 65535);
        wait_slot(start + 200);
        expect_register(ADDR_ERROR, error_bits(n == 0 ? ERROR_FULL : ERROR_OVERLAP), 32'hf,
                        $sformatf("ERROR after a notice at S - %0d with a full queue", 2 - n));
        write_register(ADDR_ERROR, 32'hf);
      end
      wait_slot(start + 300);
      if (n % 4 == 0 || n == 15) begin
        progress($sformatf("queued dwell %0d of context %0d", n, 40 + n));
      end
      expect_register(ADDR_STATUS, {19'h0, 5'(n == 0 ? 16 : 17 - n), 6'(40 + n), 1'b1, 1'b0}, 32'h0000_1ffe,
                      $sformatf("STATUS in queued dwell %0d", n));
    end

    // Notices in the slot of a freeze and while its fit runs
    start = notice_base + 4096 * 16 + 65535;
    wait_slot(start + 300);
    expect_register(ADDR_STATUS, {19'h0, 5'd1, 6'd41, 1'b1, 1'b0}, 32'h0000_1ffe, "STATUS in the dwell noticed at S + 1");
    start = start + 4096;
    finish = start + 4096;
    wait_slot(start + 300);
    expect_register(ADDR_STATUS, {19'h0, 5'd0, 6'd43, 1'b1, 1'b0}, 32'h0000_1ffe, "STATUS in the second dwell noticed at S + 1");
    announce(43, finish + 2000, 4096, 2000);
    announce(42, finish + 8300, 4096, 8000);
    wait_slot(finish + 330);
    expect_register(ADDR_STATUS, {19'h0, 5'd2, 8'h00}, 32'h0000_1f02, "STATUS after notices at a freeze and in its fit");
    wait_slot(finish + 2300);
    expect_register(ADDR_STATUS, {19'h0, 5'd1, 6'd43, 1'b1, 1'b0}, 32'h0000_1ffe, "STATUS in the dwell noticed at a freeze");
    wait_slot(finish + 8600);
    expect_register(ADDR_STATUS, {19'h0, 5'd0, 6'd42, 1'b1, 1'b0}, 32'h0000_1ffe, "STATUS in the dwell noticed in a fit");
    wait_slot(finish + 8300 + 4096 + 100);
    expect_register(ADDR_ERROR, 32'h0, 32'hf, "ERROR after the queued dwells");
    report_model();
  endtask

  // ---------------------------------------------------------------------------
  // Run axi_reset: an AXI reset with a window access waiting in the core

  logic [31:0] written_words[CONTEXTS][16];

  task automatic write_words(input int context_index, input logic [31:0] words[16]);
    window_write(context_index, words);
    for (int n = 0; n < 16; n++) begin
      written_words[context_index][n] = words[n];
    end
  endtask

  task automatic random_record(output logic [31:0] words[16]);
    for (int n = 0; n < 16; n++) begin
      words[n] = n < NUM_TAPS ? 32'(misc_random()) : 32'h0;
    end
    words[8] = {16'(misc_random()), 3'b000, 13'(misc_range(0, MAX_DELAY))};
    words[9] = 32'(misc_random());
  endtask

  task automatic test_axi_reset();
    logic [31:0] words[16];
    logic [31:0] fresh[16];
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    bit pending_done;
    logic [1:0] pending_response;
    bit pending_completed;
    longint pending_accepted;
    longint accepted;
    longint aw_before;
    longint start;
    int tap_i[NUM_TAPS];
    int tap_q[NUM_TAPS];
    localparam int X = 10;
    localparam int Y = 12;
    localparam int Z = 11;
    ref_sigma = 100.0;
    forward_sigma = 80.0;
    echo_enable = 1'b0;
    start_bench();
    configure(3'b000, 6, 8, 1024);

    // Dwell contexts and window records
    for (int n = 1; n <= 2; n++) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        tap_i[k] = misc_range(-8000, 8000);
        tap_q[k] = misc_range(-8000, 8000);
      end
      give_start_state(n, 300 * n, 38417 * n, 999 * n, tap_i, tap_q);
    end
    random_record(words);
    write_words(X, words);
    random_record(words);
    write_words(Y, words);
    random_record(words);
    write_words(Z, words);

    for (int j = 0; j < 4; j++) begin
      start = cycle + 2500;
      announce(1 + j % 2, start, 4096, 1000);

      // Window access timed into the prefetch
      if (j % 2 == 0) begin
        random_record(fresh);
        write_register(ADDR_WINDOW_CONTEXT, X);
        for (int n = 0; n < 16; n++) begin
          write_register(ADDR_WINDOW + 12'(4 * n), fresh[n]);
        end
      end
      else begin
        write_register(ADDR_WINDOW_CONTEXT, Z);
      end
      wait_slot(start - PREFETCH_LEAD - 6 - 2 * j);
      aw_before = aw_accepts;
      pending_done = 1'b0;
      fork
        begin
          axi_write(ADDR_WINDOW_CMD, j % 2 == 0 ? 32'd2 : 32'd1, 4'hf, pending_response, pending_completed,
                    pending_accepted);
          pending_done = 1'b1;
        end
      join_none
      while (aw_accepts == aw_before) begin
        @(negedge clk);
      end
      wait_cycles(2 * j);
      if (j % 2 == 1) begin
        fork
          begin
            logic [31:0] ignored;
            logic [1:0] ignored_response;
            bit ignored_done;
            longint ignored_cycle;
            axi_read(ADDR_STATUS, ignored, ignored_response, ignored_done, ignored_cycle);
          end
        join_none
        wait_cycles(2);
      end
      if (pending_done) begin
        note($sformatf("iteration %0d: the window command finished before the reset", j));
      end
      progress($sformatf("AXI reset %0d with window command %0d in flight", j, j % 2 == 0 ? 2 : 1));
      axi_reset(AXI_RESET_CYCLES);
      while (!pending_done) begin
        @(negedge clk);
      end

      // First access, presented at the release
      axi_present_now = 1'b1;
      axi_write(ADDR_WINDOW_CONTEXT, Y, 4'hf, response, completed, accepted);
      if (!completed || response !== OKAY) begin
        fail($sformatf("first write after the AXI reset: response %b", response));
      end
      check_first_edge(write_accept_axi, 1, "first write after the AXI reset");
      write_register(ADDR_WINDOW_CMD, 32'd1);
      for (int n = 0; n < 16; n++) begin
        read_register(ADDR_WINDOW + 12'(4 * n), data);
        if (data !== written_words[Y][n]) begin
          fail($sformatf("window word %0d reads %08h after the reset, record holds %08h", n, data,
                         written_words[Y][n]));
        end
      end
      expect_register(ADDR_WINDOW_CONTEXT, Y, 32'hffff_ffff, "WINDOW_CONTEXT after the AXI reset");

      // The accepted window write took effect
      if (j % 2 == 0) begin
        window_read(X, words);
        for (int n = 0; n < 16; n++) begin
          if (words[n] !== fresh[n]) begin
            fail($sformatf("word %0d of record %0d reads %08h after an interrupted window write of %08h", n, X,
                           words[n], fresh[n]));
          end
          written_words[X][n] = fresh[n];
        end
      end
      wait_slot(start + 4096 + 50);
    end
    wait_cycles(600);
    report_model();
  endtask

  // ---------------------------------------------------------------------------
  // Background AXI traffic that follows the core reset rules

  bit traffic_stop;
  logic [31:0] traffic_mirror;
  bit traffic_running;
  int core_reset_epoch;
  longint traffic_count;

  task automatic axi_traffic();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    longint accepted;
    int epoch;
    int operation;
    logic [31:0] value;
    bit strict;
    bit first_after;
    int seen_epoch;
    seen_epoch = core_reset_epoch;
    first_after = 1'b0;
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      operation = misc_range(0, 5);
      epoch = core_reset_epoch;
      value = {8'h00, 24'(misc_random())};
      case (operation)
        0, 1: axi_write(ADDR_DEFAULT_DOPPLER, value, 4'hf, response, completed, accepted);
        2: axi_read(ADDR_DEFAULT_DOPPLER, data, response, completed, accepted);
        3: axi_read(ADDR_ID, data, response, completed, accepted);
        4: axi_read(12'h048, data, response, completed, accepted);
        default: axi_write(12'h07c, value, 4'hf, response, completed, accepted);
      endcase
      traffic_count++;
      if (!completed) begin
        continue;
      end

      // Transfers accepted before the core reset ended may fail
      strict = epoch == core_reset_epoch && !core_in_reset && accepted > core_release_edge;
      if (core_reset_epoch != seen_epoch) begin
        seen_epoch = core_reset_epoch;
        traffic_mirror = 32'h0;
        first_after = 1'b1;
      end
      if (!strict) begin
        if (response !== OKAY && response !== SLVERR) begin
          fail($sformatf("transfer across a core reset answered %b", response));
        end
        continue;
      end
      if (first_after) begin
        first_after = 1'b0;
        if ((accepted - core_release_edge) / 2 > FIRST_ACCESS_CYCLES) begin
          fail($sformatf("first transfer after the core reset accepted %0d axi_clk cycles after release",
                         (accepted - core_release_edge) / 2));
        end
      end
      case (operation)
        0, 1: begin
          if (response !== OKAY) begin
            fail($sformatf("DEFAULT_DOPPLER write answered %b", response));
          end
          traffic_mirror = value;
        end
        2: begin
          if (response !== OKAY || data !== traffic_mirror) begin
            fail($sformatf("DEFAULT_DOPPLER reads %08h with %b, expected %08h", data, response, traffic_mirror));
          end
        end
        3: begin
          if (response !== OKAY || data !== ID_VALUE) begin
            fail($sformatf("ID reads %08h with %b", data, response));
          end
        end
        4: begin
          if (response !== SLVERR || data !== 32'h0) begin
            fail($sformatf("unmapped read answered %08h with %b", data, response));
          end
        end
        default: begin
          if (response !== SLVERR) begin
            fail($sformatf("unmapped write answered %b", response));
          end
        end
      endcase
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running) begin
      @(negedge clk);
    end
    traffic_stop = 1'b0;
  endtask

  task automatic counted_core_reset(input int cycles);
    @(negedge clk);
    #((high_ps / 3) * 1ps);
    core_reset_epoch++;
    assert_core_reset();
    wait_cycles(cycles);
    release_core_reset();
  endtask

  // Check the registers that a core reset clears
  task automatic check_core_reset_values();
    expect_register(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
    expect_register(ADDR_CTRL, 32'h5, 32'hffff_ffff, "CTRL after reset");
    expect_register(ADDR_STEP, 32'h0002_0098, 32'hffff_ffff, "STEP after reset");
    expect_register(ADDR_TRACK, 32'h0, 32'hffff_ffff, "TRACK after reset");
    expect_register(ADDR_LOCK, 32'h00da_c00a, 32'hffff_ffff, "LOCK after reset");
    expect_register(ADDR_DEFAULT_DELAY, 32'h0, 32'hffff_ffff, "DEFAULT_DELAY after reset");
    expect_register(ADDR_DEFAULT_DOPPLER, traffic_mirror, 32'hffff_ffff, "DEFAULT_DOPPLER after reset");
    expect_register(ADDR_DEFAULT_PHASE, 32'h0, 32'hffff_ffff, "DEFAULT_PHASE after reset");
    expect_register(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after reset");
    expect_register(ADDR_ERROR, 32'h0, 32'hffff_ffff, "ERROR after reset");
    expect_register(ADDR_VALID_LO, 32'h0, 32'hffff_ffff, "VALID_LO after reset");
    expect_register(ADDR_VALID_HI, 32'h0, 32'hffff_ffff, "VALID_HI after reset");
    expect_register(ADDR_WINDOW_CONTEXT, 32'h0, 32'hffff_ffff, "WINDOW_CONTEXT after reset");
    expect_register(ADDR_TIME_HI, 32'h0, 32'hffff_ffff, "TIME_HI after reset");
  endtask

  // ---------------------------------------------------------------------------
  // Run core_reset: core reset in mid-traffic

  task automatic test_core_reset();
    longint start;
    longint ignored_start;
    ref_sigma = 100.0;
    forward_sigma = 40.0;
    echo_enable = 1'b1;
    start_bench();
    configure(3'b001, 6, 8, 1024);
    lock_check = 1'b1;
    make_channel(1, 900, 0.7);
    make_channel(2, 2500, 0.7);

    // Dwell in progress
    start = known_from + 1200;
    start_context(1, 128093, 12345, start - (NUM_TAPS - 1));
    announce(1, start, 6000, 400);
    fork
      axi_traffic();
    join_none
    wait_slot(start + 3000);
    progress("core reset in mid-dwell with AXI traffic");
    fork
      counted_core_reset(40);
    join_none
    wait_cycles(4);
    ignored_start = cycle + 3 + 200;
    announce(2, ignored_start, 4096, 200, 1'b0);
    wait_cycles(40);
    wait_cycles(200);
    progress("core reset released");
    stop_traffic();

    // Cleared state
    check_core_reset_values();
    wait_slot(ignored_start + 50);
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_1f02, "STATUS where a notice in reset would start");

    // Streams resume
    fork
      axi_traffic();
    join_none
    configure(3'b001, 6, 8, 1024);
    start = known_from + 2700;
    if (start < cycle + 2000) begin
      start = cycle + 2000;
    end
    start_context(2, -179171, 5000, start - (NUM_TAPS - 1));
    announce(2, start, 4096, 1500);
    wait_slot(start + 4096 + FIT_CYCLES + 100);
    stop_traffic();
    check_record(2);
    progress($sformatf("%0d background transfers", traffic_count));
    if (report_dwells(1, 1'b1) < 25.0) begin
      fail("the dwell after the core reset did not cancel 25 dB");
    end
    reset_meets_sequencer();
    report_model();
  endtask

  // Core resets that meet a window command, a fit and the first notices after the reset
  task automatic reset_meets_sequencer();
    logic [31:0] words[16];
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] command_response;
    bit completed;
    bit command_completed;
    bit done;
    longint accepted;
    longint command_accepted;
    longint aw_before;
    longint start;
    longint finish;
    longint planned;

    // Window command waiting behind a prefetch
    progress("core reset with a window command waiting behind a prefetch");
    start = cycle + 1500;
    announce(2, start, 4096, 1000);
    for (int n = 0; n < 16; n++) begin
      words[n] = n < NUM_TAPS ? 32'(misc_random()) : 32'h0;
    end
    fill_window(3, words);
    wait_slot(start - 69);
    aw_before = aw_accepts;
    done = 1'b0;
    fork
      begin
        axi_write(ADDR_WINDOW_CMD, 32'd2, 4'hf, command_response, command_completed, command_accepted);
        done = 1'b1;
      end
    join_none
    while (aw_accepts == aw_before) begin
      @(negedge clk);
    end
    wait_cycles(8);
    if (done) begin
      fail("bench: the window command finished before the core reset");
    end
    counted_core_reset(CORE_RESET_CYCLES);
    axi_present_now = 1'b1;
    axi_read(ADDR_VALID_LO, data, response, completed, accepted);
    check_first_edge(read_accept_axi, 0, "first read after a core reset during a window command");
    while (!done) begin
      @(negedge clk);
    end
    if (response !== OKAY || data !== 32'h0) begin
      fail($sformatf("VALID_LO reads %08h with %b after a core reset", data, response));
    end
    if (!command_completed || command_response !== SLVERR) begin
      fail($sformatf("window command caught by a core reset answered %b", command_response));
    end
    expect_register(ADDR_VALID_HI, 32'h0, 32'hffff_ffff, "VALID_HI after a core reset");
    wait_slot(start + 100);
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_1f02, "STATUS where the dwell of a cleared queue would run");
    configure(3'b001, 6, 8, 1024);
    write_register(ADDR_DEFAULT_DELAY, 32'd900);

    // Notices in the last slot that a core reset ignores and the first that it takes
    progress("notices in the two slots after a core reset ends");
    @(negedge clk);
    #((high_ps / 3) * 1ps);
    core_reset_epoch++;
    assert_core_reset();
    wait_cycles(CORE_RESET_CYCLES - 1);
    planned = cycle + 2;
    start = planned + CORE_FIRST_SLOT + 2000;
    announce(3, planned + CORE_FIRST_SLOT - 1 + 9000, 4096, 9000, 1'b0);
    announce(3, start, 4096, 2000);
    wait_cycles(1);
    release_core_reset();
    if (core_release_edge != planned) begin
      fail($sformatf("bench: core reset released at %0d, planned %0d", core_release_edge, planned));
    end
    write_register(ADDR_DEFAULT_DELAY, 32'd900);
    expect_register(ADDR_STATUS, {19'h0, 5'd1, 8'h00}, 32'h0000_1f00, "STATUS after notices at R + 1 and R + 2");
    wait_slot(start + 100);
    expect_register(ADDR_STATUS, {19'h0, 5'd0, 6'd3, 1'b1, 1'b0}, 32'h0000_1ffe, "STATUS in the dwell noticed at R + 2");
    expect_register(ADDR_ERROR, error_bits(ERROR_COLD), 32'hf, "ERROR in a dwell after a core reset");
    write_register(ADDR_ERROR, 32'hf);

    // Core reset while the fit of that dwell runs
    finish = start + 4096;
    wait_slot(finish + 300);
    progress("core reset while a fit runs");
    counted_core_reset(CORE_RESET_CYCLES);
    expect_register(ADDR_VALID_LO, 32'h0, 32'hffff_ffff, "VALID_LO after a core reset in a fit");
    configure(3'b001, 6, 8, 1024);
    write_register(ADDR_DEFAULT_DELAY, 32'd900);
    start = cycle + 1500;
    announce(3, start, 4096, 1000);
    wait_slot(start + 100);
    expect_register(ADDR_ERROR, error_bits(ERROR_COLD), 32'hf, "ERROR in the dwell after a core reset in a fit");
    wait_slot(start + 4096 + FIT_CYCLES + 100);
    check_record(3);
  endtask

  // ---------------------------------------------------------------------------
  // Run resets: minimum-length resets and resets across a transfer

  bit random_axi;

  // Drive the AXI inputs at random, before any reset
  initial begin
    forever begin
      wait_point_a();
      if (random_axi) begin
        s_axi_awvalid = misc_range(0, 1);
        s_axi_awaddr = 12'(misc_random());
        s_axi_wvalid = misc_range(0, 1);
        s_axi_wdata = 32'(misc_random());
        s_axi_wstrb = 4'(misc_random());
        s_axi_arvalid = misc_range(0, 1);
        s_axi_araddr = 12'(misc_random());
      end
    end
  end

  // Start a dwell with a random channel and a matching start state
  task automatic simple_dwell(input int context_index, input int delay, input longint start, input int length);
    make_channel(context_index, delay, 0.7);
    start_context(context_index, misc_range(-230400, 230400), misc_range(0, 65535), start - (NUM_TAPS - 1));
    announce(context_index, start, length, 300);
  endtask

  // Edge at which the first transfer after a reset must be accepted
  function automatic longint first_edge(input int kind);
    longint core_edge;
    longint axi_edge;
    core_edge = core_release_axi + core_first_edge;
    axi_edge = axi_release_cycle + AXI_FIRST_EDGE;
    if (kind == 0) begin
      return core_edge;
    end
    if (kind == 1) begin
      return axi_edge;
    end
    return core_edge > axi_edge ? core_edge : axi_edge;
  endfunction

  function automatic void check_first_edge(input longint accepted, input int kind, input string name);
    if (accepted != first_edge(kind)) begin
      fail($sformatf("%s accepted at axi_clk edge %0d, expected edge %0d", name,
                     accepted - (first_edge(kind) - (kind == 0 ? core_first_edge : AXI_FIRST_EDGE)),
                     kind == 0 ? core_first_edge : AXI_FIRST_EDGE));
    end
  endfunction

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    longint accepted;
    longint start;
    logic [31:0] old_phase;
    logic [31:0] value;
    bit write_done;
    bit read_done;
    logic [31:0] read_value;
    logic [1:0] read_response;
    bit read_completed;
    longint read_accepted;
    logic [1:0] pending_response;
    bit pending_completed;
    longint pending_accepted;
    int kind;

    // Random start state, no reset yet
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_in_reset = 1'b0;
    core_in_reset = 1'b0;
    core_reset_seen = 1'b0;
    stream_enable = 1'b1;
    random_inputs = 1'b1;
    random_axi = 1'b1;
    ref_sigma = 100.0;
    forward_sigma = 40.0;
    echo_enable = 1'b1;
    wait_cycles(300);
    random_axi = 1'b0;
    random_inputs = 1'b0;

    // Both resets at their minimum length
    progress("both resets from a random state");
    both_resets(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    axi_present_now = 1'b1;
    axi_read(ADDR_ID, data, response, completed, accepted);
    if (!completed || response !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("first read after both resets: %08h with %b", data, response));
    end
    check_first_edge(read_accept_axi, 2, "first read after both resets");
    check_core_reset_values();
    configure(3'b000, 6, 8, 1024);

    // Core reset alone in a dwell
    start = known_from + 1300;
    simple_dwell(5, 1000, start, 4096);
    wait_slot(start + 1500);
    progress("core reset alone at its minimum length");
    counted_core_reset(CORE_RESET_CYCLES);
    axi_present_now = 1'b1;
    axi_read(ADDR_CTRL, data, response, completed, accepted);
    if (!completed || response !== OKAY || data !== 32'h5) begin
      fail($sformatf("first read after the core reset: %08h with %b", data, response));
    end
    check_first_edge(read_accept_axi, 0, "first read after the core reset");
    check_core_reset_values();
    configure(3'b000, 6, 8, 1024);
    start = known_from + 1300;
    if (start < cycle + 800) begin
      start = cycle + 800;
    end
    simple_dwell(5, 1000, start, 4096);
    wait_slot(start + 1000);

    // AXI reset alone keeps the core registers
    write_register(ADDR_DEFAULT_DELAY, 32'h123);
    progress("AXI reset alone at its minimum length");
    axi_reset(AXI_RESET_CYCLES);
    axi_present_now = 1'b1;
    axi_read(ADDR_DEFAULT_DELAY, data, response, completed, accepted);
    if (!completed || response !== OKAY || data !== 32'h123) begin
      fail($sformatf("DEFAULT_DELAY after an AXI reset reads %08h with %b", data, response));
    end
    check_first_edge(read_accept_axi, 1, "first read after the AXI reset");
    expect_register(ADDR_CTRL, 32'h0, 32'h7, "CTRL after an AXI reset");

    // A reset in each cycle of a transfer
    progress("resets across a register write");
    for (int k = 0; k < 24; k++) begin
      kind = k % 3;
      read_register(ADDR_DEFAULT_PHASE, old_phase);
      value = 32'h1000 + k;
      write_done = 1'b0;
      fork
        begin
          axi_write(ADDR_DEFAULT_PHASE, value, 4'hf, pending_response, pending_completed, pending_accepted);
          write_done = 1'b1;
        end
      join_none
      while (s_axi_awvalid !== 1'b1) begin
        @(negedge clk);
      end
      wait_cycles(k / 3 * 2 + (k % 2));
      if (kind == 0) begin
        counted_core_reset(CORE_RESET_CYCLES);
      end
      else if (kind == 1) begin
        axi_reset(AXI_RESET_CYCLES);
      end
      else begin
        core_reset_epoch++;
        both_resets(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
      end

      // The write finishes, or the AXI reset makes the bench forget it
      while (!write_done) begin
        @(negedge clk);
      end
      if (kind == 0 && !pending_completed) begin
        fail($sformatf("write lost in a core reset %0d cycles in", k));
      end
      if (pending_completed && pending_response !== OKAY && pending_response !== SLVERR) begin
        fail($sformatf("write across a reset answered %b", pending_response));
      end

      // First access after the reset
      axi_present_now = 1'b1;
      axi_read(ADDR_DEFAULT_PHASE, data, response, completed, accepted);
      if (!completed || response !== OKAY) begin
        fail($sformatf("first read after reset %0d: response %b", k, response));
      end
      if (kind != 0) begin
        check_first_edge(read_accept_axi, kind, $sformatf("first read after reset %0d", k));
      end
      if (kind != 1 && data !== 32'h0) begin
        fail($sformatf("DEFAULT_PHASE reads %08h after a core reset %0d cycles into a write", data, k));
      end

      // An accepted write takes effect through an AXI reset
      if (kind == 1 && write_accept_seen(pending_accepted) && data !== value) begin
        fail($sformatf("a write accepted before an AXI reset was lost, DEFAULT_PHASE reads %08h", data));
      end
      if (kind == 1 && !write_accept_seen(pending_accepted) && data !== old_phase) begin
        note($sformatf("a write withdrawn by the AXI reset %0d cycles in took effect", k));
      end
      $display("  reset %0s %0d cycles into a write: response %0s, register %0s",
               kind == 0 ? "core" : (kind == 1 ? "axi" : "both"), k,
               pending_completed ? (pending_response === OKAY ? "OKAY" : "SLVERR") : "none",
               data === value ? "new" : (data === 32'h0 ? "reset" : "old"));
      if (kind != 1) begin
        configure(3'b000, 6, 8, 1024);
      end
    end

    // A reset while a read waits behind a write
    progress("resets while a read waits behind a write");
    for (int k = 0; k < 6; k++) begin
      kind = 1 + k % 2;
      value = 32'h2000 + k;
      write_done = 1'b0;
      read_done = 1'b0;
      fork
        begin
          axi_write(ADDR_DEFAULT_PHASE, value, 4'hf, pending_response, pending_completed, pending_accepted);
          write_done = 1'b1;
        end
        begin
          axi_read(ADDR_DEFAULT_PHASE, read_value, read_response, read_completed, read_accepted);
          read_done = 1'b1;
        end
      join_none
      while (s_axi_awvalid !== 1'b1) begin
        @(negedge clk);
      end
      wait_cycles(4 + 6 * (k / 2));
      if (kind == 1) begin
        axi_reset(AXI_RESET_CYCLES);
      end
      else begin
        core_reset_epoch++;
        both_resets(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
      end
      while (!write_done || !read_done) begin
        @(negedge clk);
      end
      axi_present_now = 1'b1;
      axi_read(ADDR_DEFAULT_PHASE, data, response, completed, accepted);
      if (!completed || response !== OKAY) begin
        fail($sformatf("first read after a reset with a read waiting: response %b", response));
      end
      check_first_edge(read_accept_axi, kind, $sformatf("first read after reset %0d with a read waiting", k));
      if (kind == 1 && data !== (write_accept_seen(pending_accepted) ? value : 32'h0)) begin
        fail($sformatf("DEFAULT_PHASE reads %08h after an AXI reset with a write accepted at %0d", data,
                       pending_accepted));
      end
      if (kind == 2 && data !== 32'h0) begin
        fail($sformatf("DEFAULT_PHASE reads %08h after both resets", data));
      end
      $display("  reset %0s with a read waiting: write %0s, read %0s, register %0s", kind == 1 ? "axi" : "both",
               pending_completed ? "answered" : (write_accept_seen(pending_accepted) ? "accepted" : "withdrawn"),
               read_completed ? "answered" : (read_accepted >= 0 ? "accepted" : "withdrawn"),
               data === value ? "new" : "reset");
      if (kind == 2) begin
        configure(3'b000, 6, 8, 1024);
      end
      write_register(ADDR_DEFAULT_PHASE, 32'h0);
    end

    // Streams after the last reset
    start = known_from + 1300;
    if (start < cycle + 800) begin
      start = cycle + 800;
    end
    simple_dwell(6, 1200, start, 4096);
    wait_slot(start + 4096 + FIT_CYCLES + 100);
    check_record(6);
    report_model();
  endtask

  // ---------------------------------------------------------------------------
  // Run valid: missing samples on both streams

  task automatic test_valid();
    longint base;
    int invalid_ref;
    int invalid_rx;
    ref_sigma = 100.0;
    forward_sigma = 40.0;
    echo_enable = 1'b1;
    ref_drop_permille = 15;
    rx_drop_permille = 15;
    drop_burst_permille = 3;
    start_bench();
    configure(3'b001, 6, 8, 1024);
    make_channel(3, 1200, 0.7);
    make_channel(4, 300, 0.7);

    // Three dwells, a gap of 8 and a back-to-back start
    base = known_from + 1400;
    plan_count = 0;
    plan_dwell(3, int'(base), 4096, 500);
    plan_dwell(4, 8, 4096, 2000);
    plan_dwell(3, 0, 4096, 64);
    start_context(3, 204893, 7000, plan_switch[0]);
    start_context(4, -153541, 30000, plan_switch[1]);
    fork
      announce_plan();
    join_none
    for (int d = 0; d < 3; d++) begin
      wait_slot(plan_start[d]);
      progress($sformatf("dwell %0d of context %0d", d, plan_context[d]));
    end
    wait_slot(plan_finish(2) + FIT_CYCLES + 100);
    check_record(3);
    check_record(4);
    invalid_ref = 0;
    invalid_rx = 0;
    for (longint u = plan_start[0]; u < plan_finish(2); u++) begin
      invalid_ref += !ref_valid_history[u & HISTORY_MASK];
      invalid_rx += !rx_valid_history[u & HISTORY_MASK];
    end
    progress($sformatf("%0d reference and %0d composite samples missing in the dwells", invalid_ref,
                       invalid_rx));
    report_model();
  endtask

  // ---------------------------------------------------------------------------
  // Run regs: register map, access types and the record window

  task automatic expect_write_response(input logic [11:0] address, input logic [31:0] data,
                                       input logic [3:0] strobe, input logic [1:0] expected,
                                       input string name);
    logic [1:0] response;
    bit completed;
    longint accepted;
    axi_write(address, data, strobe, response, completed, accepted);
    if (!completed || response !== expected) begin
      fail($sformatf("%s: write response %b, expected %b", name, response, expected));
    end
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] words[16];
    logic [31:0] record[16];
    logic [1:0] response;
    bit completed;
    longint accepted_first;
    longint accepted_second;
    longint start;
    int tap_i[NUM_TAPS];
    int tap_q[NUM_TAPS];
    logic [11:0] unmapped[8];
    logic [11:0] read_only[4];
    ref_sigma = 100.0;
    forward_sigma = 40.0;
    echo_enable = 1'b1;
    axi_random_ready = 1'b1;
    start_bench();

    // Reset values
    check_core_reset_values();

    // Read-write fields
    write_register(ADDR_CTRL, 32'hffff_ffff);
    expect_register(ADDR_CTRL, 32'h7, 32'hffff_ffff, "CTRL written with ones");
    write_register(ADDR_CTRL, 32'h0000_0005);
    expect_register(ADDR_CTRL, 32'h5, 32'hffff_ffff, "CTRL");
    write_register(ADDR_STEP, 32'hffff_ffff);
    expect_register(ADDR_STEP, 32'h00ff_ffff, 32'hffff_ffff, "STEP written with ones");
    write_register(ADDR_TRACK, 32'hffff_ffff);
    expect_register(ADDR_TRACK, 32'h0000_ffff, 32'hffff_ffff, "TRACK written with ones");
    write_register(ADDR_LOCK, 32'hffff_ffff);
    expect_register(ADDR_LOCK, 32'h00ff_ff0f, 32'hffff_ffff, "LOCK written with ones");
    write_register(ADDR_DEFAULT_DELAY, 32'hffff_ffff);
    expect_register(ADDR_DEFAULT_DELAY, 32'h0000_1fff, 32'hffff_ffff, "DEFAULT_DELAY written with ones");
    write_register(ADDR_DEFAULT_DOPPLER, 32'hffff_ffff);
    expect_register(ADDR_DEFAULT_DOPPLER, 32'h00ff_ffff, 32'hffff_ffff, "DEFAULT_DOPPLER written with ones");
    write_register(ADDR_DEFAULT_PHASE, 32'hffff_ffff);
    expect_register(ADDR_DEFAULT_PHASE, 32'h0000_ffff, 32'hffff_ffff, "DEFAULT_PHASE written with ones");
    write_register(ADDR_WINDOW_CONTEXT, 32'hffff_ffff);
    expect_register(ADDR_WINDOW_CONTEXT, 32'h0000_003f, 32'hffff_ffff, "WINDOW_CONTEXT written with ones");
    for (int n = 0; n < 16; n++) begin
      words[n] = 32'(misc_random());
      write_register(ADDR_WINDOW + 12'(4 * n), words[n]);
    end
    for (int n = 0; n < 16; n++) begin
      expect_register(ADDR_WINDOW + 12'(4 * n), words[n], 32'hffff_ffff, $sformatf("WINDOW[%0d]", n));
    end

    // Byte strobes and ignored address bits
    write_register(ADDR_WINDOW, 32'h1122_3344);
    write_register(ADDR_WINDOW, 32'haabb_ccdd, 4'b0101);
    expect_register(ADDR_WINDOW, 32'h11bb_33dd, 32'hffff_ffff, "WINDOW[0] after strobes 0101");
    write_register(ADDR_WINDOW, 32'h5566_7788, 4'b1000);
    expect_register(ADDR_WINDOW, 32'h55bb_33dd, 32'hffff_ffff, "WINDOW[0] after strobe 1000");
    write_register(ADDR_WINDOW, 32'h0000_0000, 4'b0000);
    expect_register(ADDR_WINDOW, 32'h55bb_33dd, 32'hffff_ffff, "WINDOW[0] after no strobe");
    write_register(ADDR_STEP, 32'h0012_3456);
    write_register(ADDR_STEP, 32'h00ab_cdef, 4'b0010);
    expect_register(ADDR_STEP, 32'h0012_cd56, 32'hffff_ffff, "STEP after strobe 0010");
    write_register(ADDR_DEFAULT_PHASE | 12'h3, 32'h0000_2468);
    expect_register(ADDR_DEFAULT_PHASE | 12'h1, 32'h0000_2468, 32'hffff_ffff, "DEFAULT_PHASE by unaligned addresses");

    // Read-only registers ignore writes
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_TIME_LO, ADDR_TIME_HI};
    for (int n = 0; n < 4; n++) begin
      expect_write_response(read_only[n], 32'hffff_ffff, 4'hf, OKAY, $sformatf("read-only %03h", read_only[n]));
    end
    expect_register(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    expect_register(ADDR_STATUS, 32'h0, 32'hffff_fffe, "STATUS after a write");
    expect_register(ADDR_TIME_HI, 32'h0, 32'hffff_ffff, "TIME_HI after a write");
    axi_read(ADDR_WINDOW_CMD, data, response, completed, accepted_first);
    if (!completed || response !== OKAY || data !== 32'h0) begin
      fail($sformatf("read of WINDOW_CMD answered %08h with %b", data, response));
    end

    // Window commands that are not 1 or 2
    expect_write_response(ADDR_WINDOW_CMD, 32'h0, 4'hf, SLVERR, "WINDOW_CMD of 0");
    expect_write_response(ADDR_WINDOW_CMD, 32'h3, 4'hf, SLVERR, "WINDOW_CMD of 3");
    expect_write_response(ADDR_WINDOW_CMD, 32'h1ff, 4'hf, SLVERR, "WINDOW_CMD of 1ff");
    expect_write_response(ADDR_WINDOW_CMD, 32'h1, 4'he, SLVERR, "WINDOW_CMD without byte 0");
    expect_register(ADDR_VALID_LO, 32'h0, 32'hffff_ffff, "VALID_LO after refused window commands");

    // Unmapped addresses
    unmapped = '{12'h038, 12'h03c, 12'h048, 12'h07c, 12'h0c0, 12'h100, 12'h800, 12'hffc};
    write_register(ADDR_CTRL, 32'h2);
    for (int n = 0; n < 8; n++) begin
      axi_read(unmapped[n], data, response, completed, accepted_first);
      if (!completed || response !== SLVERR || data !== 32'h0) begin
        fail($sformatf("read of unmapped %03h answered %08h with %b", unmapped[n], data, response));
      end
      expect_write_response(unmapped[n], 32'hffff_ffff, 4'hf, SLVERR, $sformatf("unmapped %03h", unmapped[n]));
    end
    expect_register(ADDR_CTRL, 32'h2, 32'hffff_ffff, "CTRL after unmapped writes");
    expect_register(ADDR_DEFAULT_PHASE, 32'h2468, 32'hffff_ffff, "DEFAULT_PHASE after unmapped writes");
    expect_register(ADDR_WINDOW, 32'h55bb_33dd, 32'hffff_ffff, "WINDOW[0] after unmapped writes");

    // Cycle counter
    axi_read(ADDR_TIME_LO, first, response, completed, accepted_first);
    wait_cycles(2 * misc_range(20, 200));
    axi_read(ADDR_TIME_LO, second, response, completed, accepted_second);
    if (second - first != 32'(accepted_second - accepted_first)) begin
      fail($sformatf("TIME_LO moved by %0d over %0d cycles", second - first, accepted_second - accepted_first));
    end
    if (longint'(first) > accepted_first - core_release_edge + 8
        || longint'(first) + 48 < accepted_first - core_release_edge) begin
      fail($sformatf("TIME_LO reads %0d %0d cycles after the reset ended", first,
                     accepted_first - core_release_edge));
    end
    expect_register(ADDR_TIME_HI, 32'h0, 32'hffff_ffff, "TIME_HI latched by a TIME_LO read");
    progress($sformatf("TIME_LO %0d at %0d cycles after release", first, accepted_first - core_release_edge));

    // Record window round trip, valid bits and clearing them
    configure(3'b000, 6, 8, 1024);
    for (int n = 0; n < 16; n++) begin
      record[n] = 32'(misc_random());
    end
    record[8][15:13] = 3'b000;
    write_words(5, record);
    write_words(37, record);
    for (int n = 0; n < 16; n++) begin
      write_register(ADDR_WINDOW + 12'(4 * n), 32'h0);
    end
    window_read(5, words);
    for (int n = 0; n < 16; n++) begin
      if (words[n] !== record[n]) begin
        fail($sformatf("window word %0d of record 5 reads %08h, written %08h", n, words[n], record[n]));
      end
    end

    // A window write leaves the buffer as written, even after a read of another record
    for (int n = 0; n < 16; n++) begin
      first = 32'(misc_random());
      write_register(ADDR_WINDOW + 12'(4 * n), first);
      written_words[37][n] = first;
    end
    written_words[37][8][15:13] = 3'b000;
    write_register(ADDR_WINDOW + 12'(4 * 8), written_words[37][8]);
    write_register(ADDR_WINDOW_CONTEXT, 32'd37);
    write_register(ADDR_WINDOW_CMD, 32'd2);
    for (int n = 0; n < 16; n++) begin
      expect_register(ADDR_WINDOW + 12'(4 * n), written_words[37][n], 32'hffff_ffff,
                      $sformatf("WINDOW[%0d] after a window write", n));
    end
    for (int n = 0; n < 16; n++) begin
      write_register(ADDR_WINDOW + 12'(4 * n), ~written_words[37][n]);
    end
    window_read(37, words);
    for (int n = 0; n < 16; n++) begin
      if (words[n] !== written_words[37][n]) begin
        fail($sformatf("window word %0d of record 37 reads %08h, written %08h", n, words[n], written_words[37][n]));
      end
    end
    expect_register(ADDR_VALID_LO, 32'h0000_0020, 32'hffff_ffff, "VALID_LO after a window write");
    expect_register(ADDR_VALID_HI, 32'h0000_0020, 32'hffff_ffff, "VALID_HI after a window write");
    write_register(ADDR_VALID_HI, 32'hffff_ffdf);
    expect_register(ADDR_VALID_HI, 32'h0000_0020, 32'hffff_ffff, "VALID_HI after writing zero to its bit");
    write_register(ADDR_VALID_HI, 32'h0000_0020);
    expect_register(ADDR_VALID_HI, 32'h0, 32'hffff_ffff, "VALID_HI after clearing");
    expect_register(ADDR_VALID_LO, 32'h0000_0020, 32'hffff_ffff, "VALID_LO after clearing VALID_HI");
    write_register(ADDR_VALID_LO, 32'h0000_0020);
    expect_register(ADDR_VALID_LO, 32'h0, 32'hffff_ffff, "VALID_LO after clearing");

    // Error bits one at a time
    start = cycle + 100;
    announce(8, start, 4096, 63, 1'b0);
    wait_slot(start);
    expect_register(ADDR_ERROR, error_bits(ERROR_LEAD), 32'hffff_ffff, "ERROR after a lead of 63");
    write_register(ADDR_DEFAULT_DELAY, 32'd600);
    write_register(ADDR_DEFAULT_PHASE, 32'h0);
    write_register(ADDR_DEFAULT_DOPPLER, 32'h0);
    start = cycle + 400;
    announce(8, start, 4096, 200);
    announce(9, start + 2000, 4096, 1000, 1'b0);
    wait_slot(start + 2100);
    expect_register(ADDR_ERROR, error_bits(ERROR_LEAD) | error_bits(ERROR_OVERLAP) | error_bits(ERROR_COLD),
                    32'hffff_ffff, "ERROR after a cold start and an overlap");
    write_register(ADDR_ERROR, error_bits(ERROR_OVERLAP));
    expect_register(ADDR_ERROR, error_bits(ERROR_LEAD) | error_bits(ERROR_COLD), 32'hffff_ffff,
                    "ERROR after clearing OVERLAP");
    write_register(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, error_bits(ERROR_LEAD) | error_bits(ERROR_COLD), 32'hffff_ffff,
                    "ERROR after writing zero");
    write_register(ADDR_ERROR, error_bits(ERROR_LEAD) | error_bits(ERROR_COLD));
    expect_register(ADDR_ERROR, 32'h0, 32'hffff_ffff, "ERROR after clearing");
    wait_slot(start + 4096 + 100);

    // Window write to the live context
    // The freeze writes the live state back over it.
    configure(3'b001, 6, 8, 1024);
    make_channel(6, 2000, 0.7);
    start = cycle + 1500;
    start_context(6, 82247, 4321, start - (NUM_TAPS - 1));
    announce(6, start, 4096, 600);
    wait_slot(start + 1000);
    expect_register(ADDR_STATUS, {19'h0, 5'h0, 6'd6, 1'b1, 1'b0}, 32'h0000_1ffe, "STATUS in the dwell");
    for (int k = 0; k < NUM_TAPS; k++) begin
      tap_i[k] = misc_range(-30000, 30000);
      tap_q[k] = misc_range(-30000, 30000);
    end
    give_start_state(6, 77, 3160393, 999, tap_i, tap_q);
    wait_slot(start + 4096);

    // The model record of context 6 is now the frozen state again
    wait_slot(start + 4096 + FIT_CYCLES + 100);
    check_record(6);
    read_with_write();
    error_against_clear();
    window_against_dwell();
    report_model();
  endtask

  // ---------------------------------------------------------------------------
  // Run regs, second part: register accesses that meet each other or a dwell

  // Tell whether the port can accept a transfer at the edge of a slot
  function automatic bit accept_slot(input longint slot);
    return slot % 2 == last_aw_accept_cycle % 2;
  endfunction

  // Write so that the port accepts the transfer at the edge of a given slot
  // The master presents at the axi_clk edge four clk edges earlier, and the idle port raises
  // READY for the edge after next.
  task automatic write_at(input longint slot, input logic [11:0] address, input logic [31:0] data,
                          input string name);
    logic [1:0] response;
    bit completed;
    longint accepted;
    wait_slot(slot - 5);
    axi_write(address, data, 4'hf, response, completed, accepted);
    if (accepted != slot) begin
      fail($sformatf("bench: %s accepted at slot %0d, aimed at %0d", name, accepted, slot));
    end
    if (!completed || response !== OKAY) begin
      fail($sformatf("%s answered %b", name, response));
    end
    else begin
      mirror_write(address, data, 4'hf);
    end
  endtask

  // A read and a write offered together
  task automatic read_with_write();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    bit completed;
    bit write_completed;
    longint read_accepted;
    longint write_accepted;
    longint aw_before;
    longint ar_before;
    longint r_before;
    longint b_before;
    logic [31:0] value;

    // Complete write and read at the same edge: the write goes first
    progress("regs: a read and a write of DEFAULT_PHASE offered at the same edge");
    for (int n = 0; n < 2; n++) begin
      value = 32'h5a00 + n;
      wait_point_b();
      fork
        axi_write(ADDR_DEFAULT_PHASE, value, 4'hf, write_response, write_completed, write_accepted);
        axi_read(ADDR_DEFAULT_PHASE, data, response, completed, read_accepted);
      join
      if (!write_completed || write_response !== OKAY || !completed || response !== OKAY) begin
        fail($sformatf("read with write: responses %b and %b", write_response, response));
      end
      else if (write_accepted >= read_accepted || data !== value) begin
        fail($sformatf("read with write: write accepted at %0d, read at %0d, read %08h after writing %08h",
                       write_accepted, read_accepted, data, value));
      end
      mirror_write(ADDR_DEFAULT_PHASE, value, 4'hf);
    end

    // A write address without its data does not hold off a read
    progress("regs: a read offered with a write address whose data comes later");
    wait_point_a();
    aw_before = aw_accepts;
    ar_before = ar_accepts;
    r_before = r_count;
    b_before = b_count;
    value = 32'h00a5;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_DEFAULT_PHASE;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_DEFAULT_PHASE;
    for (int n = 0; n < 20 && ar_accepts == ar_before; n++) begin
      wait_point_a();
    end
    s_axi_arvalid = 1'b0;
    if (ar_accepts == ar_before || aw_accepts != aw_before) begin
      fail("a read beside a write address without data was not taken first");
    end
    for (int n = 0; n < 20 && r_count == r_before; n++) begin
      wait_point_a();
    end
    if (r_count == r_before) begin
      fail("no response to a read beside a write address");
    end
    else begin
      data = r_data.pop_front();
      response = r_responses.pop_front();
      if (response !== OKAY || data !== 32'h5a01) begin
        fail($sformatf("read beside a write address reads %08h with %b", data, response));
      end
    end

    // The data follows and the write completes
    s_axi_wvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    for (int n = 0; n < 20 && aw_accepts == aw_before; n++) begin
      wait_point_a();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int n = 0; n < 20 && b_count == b_before; n++) begin
      wait_point_a();
    end
    if (b_count == b_before) begin
      fail("no response to a write whose data came late");
    end
    else begin
      response = b_responses.pop_front();
      if (response !== OKAY) begin
        fail($sformatf("write whose data came late answered %b", response));
      end
    end
    mirror_write(ADDR_DEFAULT_PHASE, value, 4'hf);
    expect_register(ADDR_DEFAULT_PHASE, value, 32'hffff_ffff, "DEFAULT_PHASE after the late write data");
  endtask

  // An ERROR event against a clearing write
  // A notice with a lead of 63 sampled at slot T sets LEAD in the cycle in which a clear accepted
  // at slot T + 1 acts, and the event must win.
  task automatic error_against_clear();
    longint notice_slot;
    logic [31:0] data;
    for (int distance = 2; distance >= 1; distance--) begin
      write_register(ADDR_ERROR, 32'hf);
      notice_slot = cycle + 300;
      if (!accept_slot(notice_slot + distance)) begin
        notice_slot++;
      end
      announce(8, notice_slot + 63, 4096, 63, 1'b0);
      write_at(notice_slot + distance, ADDR_ERROR, error_bits(ERROR_LEAD), "ERROR clear");
      read_register(ADDR_ERROR, data);
      progress($sformatf("regs: LEAD event of slot %0d against a clear accepted at slot %0d: ERROR reads %0h",
                         notice_slot, notice_slot + distance, data));
      if (data[ERROR_LEAD] != (distance == 1)) begin
        fail($sformatf("ERROR.LEAD %0d after a notice %0d slots before a clearing write", data[ERROR_LEAD],
                       distance));
      end
    end
    write_register(ADDR_ERROR, 32'hf);
  endtask

  // A record with random fields and no fit state
  task automatic random_state(output int delay, output int doppler, output int phase, output int tap_i[NUM_TAPS],
                              output int tap_q[NUM_TAPS], output logic [31:0] words[16]);
    delay = misc_range(100, MAX_DELAY);
    doppler = misc_range(-768000, 768000);
    phase = misc_range(0, 65535);
    for (int n = 0; n < 16; n++) begin
      words[n] = 32'h0;
    end
    for (int k = 0; k < NUM_TAPS; k++) begin
      tap_i[k] = misc_range(-12000, 12000);
      tap_q[k] = misc_range(-12000, 12000);
      words[k] = {tap_q[k][15:0], tap_i[k][15:0]};
    end
    words[8] = {phase[15:0], 3'b000, delay[12:0]};
    words[9] = doppler_word9(doppler);
  endtask

  // Fill the window buffer without a command
  task automatic fill_window(input int context_index, input logic [31:0] words[16]);
    write_register(ADDR_WINDOW_CONTEXT, 32'(context_index));
    for (int n = 0; n < 16; n++) begin
      write_register(ADDR_WINDOW + 12'(4 * n), words[n]);
    end
  endtask

  function automatic void compare_words(input logic [31:0] got[16], input logic [31:0] expected[16],
                                        input string name);
    for (int n = 0; n < 16; n++) begin
      if (got[n] !== expected[n]) begin
        fail($sformatf("%s: word %0d reads %08h, expected %08h", name, n, got[n], expected[n]));
        return;
      end
    end
  endfunction

  // First slot at or after a given one whose offset slot the port can accept at
  function automatic longint aligned_start(input longint earliest, input int offset);
    return accept_slot(earliest + offset) ? earliest : earliest + 1;
  endfunction

  // Window commands and valid clears against a dwell of the same context
  // With ADAPT and PREDICT off the frozen record is the restored one, so the datapath model
  // and the records show which record each dwell restored. The model takes a command only
  // where the interface says that the dwell uses it.
  task automatic window_against_dwell();
    localparam int N = 50;
    localparam int LENGTH = 4096;
    localparam int LEAD = 1200;
    localparam logic [31:0] BIT = 32'h1 << (N - 32);
    int delay;
    int doppler;
    int phase;
    int tap_i[NUM_TAPS];
    int tap_q[NUM_TAPS];
    logic [31:0] words[16];
    logic [31:0] written[16];
    longint start;
    longint finish;

    configure(3'b000, 6, 8, 1024);
    write_register(ADDR_DEFAULT_DELAY, 32'd1234);
    write_register(ADDR_DEFAULT_DOPPLER, 32'd0);
    write_register(ADDR_DEFAULT_PHASE, 32'h2222);
    random_state(delay, doppler, phase, tap_i, tap_q, words);
    give_start_state(N, delay, doppler, phase, tap_i, tap_q);

    // Command accepted at S - 68 for a context with its valid bit clear: a warm dwell that
    // restores the written record
    start = aligned_start(cycle + 1500, -68);
    finish = start + LENGTH;
    announce(N, start, LENGTH, LEAD);
    write_register(ADDR_VALID_HI, BIT);
    record_valid[N] = 1'b0;
    write_register(ADDR_ERROR, 32'hf);
    random_state(delay, doppler, phase, tap_i, tap_q, written);
    fill_window(N, written);
    write_at(start - 68, ADDR_WINDOW_CMD, 32'd2, "window write at S - 68");
    model_write_record(N, delay, doppler, phase, tap_i, tap_q);
    wait_slot(start + 100);
    expect_register(ADDR_ERROR, 32'h0, 32'hf, "ERROR after a window write at S - 68 to a context with its bit clear");
    wait_slot(start + 1000);
    window_read(N, words);
    compare_words(words, written, "record read in a dwell");
    wait_slot(finish + FIT_CYCLES + 100);
    check_record(N);
    progress("regs: window write accepted at S - 68 restored, record read in the dwell as written");

    // Command accepted at S - 67, and another at F + 35: neither is kept
    start = aligned_start(cycle + 1500, -67);
    finish = start + LENGTH;
    announce(N, start, LENGTH, LEAD);
    random_state(delay, doppler, phase, tap_i, tap_q, written);
    fill_window(N, written);
    write_at(start - 67, ADDR_WINDOW_CMD, 32'd2, "window write at S - 67");
    wait_slot(start + 1000);
    window_read(N, words);
    compare_words(words, written, "record read in a dwell");
    random_state(delay, doppler, phase, tap_i, tap_q, written);
    fill_window(N, written);
    write_at(finish + 35, ADDR_WINDOW_CMD, 32'd2, "window write at F + 35");
    wait_slot(finish + FIT_CYCLES + 100);
    check_record(N);
    progress("regs: window writes accepted at S - 67 and F + 35 overwritten by the freeze");

    // Command for another context accepted at S - 67 waits for the prefetch
    start = aligned_start(cycle + 1500, -67);
    announce(N, start, LENGTH, LEAD);
    random_state(delay, doppler, phase, tap_i, tap_q, written);
    fill_window(N + 1, written);
    write_at(start - 67, ADDR_WINDOW_CMD, 32'd2, "window write of another context at S - 67");
    window_read(N + 1, words);
    compare_words(words, written, "record of another context written at S - 67");
    wait_slot(start + LENGTH + FIT_CYCLES + 100);
    check_record(N);
    progress("regs: window write of another context at S - 67 kept");

    // Command accepted at F + 36: kept whole, and the fit result is not stored. The same context
    // follows 100 slots later, before any fit can be stored, so it carries on with the live bank
    // and its own freeze overwrites the record.
    start = aligned_start(cycle + 1500, LENGTH + 36);
    finish = start + LENGTH;
    announce(N, start, LENGTH, LEAD);
    announce(N, finish + 100, LENGTH, LEAD);
    random_state(delay, doppler, phase, tap_i, tap_q, written);
    written[12] = 32'(misc_random());
    wait_slot(start + 2000);
    fill_window(N, written);
    write_at(finish + 36, ADDR_WINDOW_CMD, 32'd2, "window write at F + 36");
    model_write_record(N, delay, doppler, phase, tap_i, tap_q);
    wait_slot(finish + FIT_CYCLES + 100);
    window_read(N, words);
    compare_words(words, written, "record written at F + 36");
    wait_slot(finish + 100 + LENGTH + FIT_CYCLES + 100);
    check_record(N);
    progress("regs: window write accepted at F + 36 kept with its fit state until the next freeze");

    // Valid bit cleared at S - 67: a cold dwell, whose freeze sets the bit again
    write_register(ADDR_ERROR, 32'hf);
    start = aligned_start(cycle + 1500, -67);
    finish = start + LENGTH;
    announce(N, start, LENGTH, LEAD);
    write_at(start - 67, ADDR_VALID_HI, BIT, "valid clear at S - 67");
    record_valid[N] = 1'b0;
    wait_slot(start + 100);
    expect_register(ADDR_ERROR, error_bits(ERROR_COLD), 32'hf, "ERROR after a valid clear at S - 67");
    wait_slot(finish + FIT_CYCLES + 100);
    expect_register(ADDR_VALID_HI, BIT, BIT, "VALID_HI after the freeze of a cold dwell");
    check_record(N);
    write_register(ADDR_ERROR, 32'hf);

    // Valid bit cleared at S - 66: a warm dwell; cleared again at F + 38, after the freeze
    start = aligned_start(cycle + 1500, -66);
    finish = start + LENGTH;
    announce(N, start, LENGTH, LEAD);
    write_at(start - 66, ADDR_VALID_HI, BIT, "valid clear at S - 66");
    wait_slot(start + 100);
    expect_register(ADDR_ERROR, 32'h0, 32'hf, "ERROR after a valid clear at S - 66");
    expect_register(ADDR_VALID_HI, 32'h0, BIT, "VALID_HI in a dwell after its clear");
    write_at(finish + 38, ADDR_VALID_HI, BIT, "valid clear at F + 38");
    wait_slot(finish + FIT_CYCLES + 100);
    expect_register(ADDR_VALID_HI, 32'h0, BIT, "VALID_HI cleared after the freeze");
    check_record(N);
    record_valid[N] = 1'b0;

    // Valid bit cleared in the dwell and at F + 37, in the cycle of the freeze's set: set wins
    write_register(ADDR_ERROR, 32'hf);
    start = aligned_start(cycle + 1500, LENGTH + 37);
    finish = start + LENGTH;
    announce(N, start, LENGTH, LEAD);
    wait_slot(start + 100);
    expect_register(ADDR_ERROR, error_bits(ERROR_COLD), 32'hf, "ERROR after a start with the bit clear");
    write_register(ADDR_ERROR, 32'hf);
    write_at(finish + 37, ADDR_VALID_HI, BIT, "valid clear at F + 37");
    wait_slot(finish + FIT_CYCLES + 100);
    expect_register(ADDR_VALID_HI, BIT, BIT, "VALID_HI after a clear in the cycle of the freeze");
    check_record(N);
    progress("regs: valid clears at S - 67, S - 66, F + 37 and F + 38");
  endtask

  // ---------------------------------------------------------------------------
  // Run cold: a context without state starts from the defaults

  task automatic test_cold();
    longint start;
    logic [31:0] data;
    localparam int CONTEXT = 7;
    ref_sigma = 100.0;
    forward_sigma = 40.0;
    echo_enable = 1'b1;
    start_bench();
    configure(3'b001, 5, 8, 1024);
    write_register(ADDR_DEFAULT_DELAY, 32'd2222);
    write_register(ADDR_DEFAULT_DOPPLER, 32'h00_0400);
    write_register(ADDR_DEFAULT_PHASE, 32'h4000);
    make_channel(CONTEXT, 2222, 0.7);
    expect_register(ADDR_VALID_LO, 32'h0, 32'hffff_ffff, "VALID_LO before the cold start");

    // Cold dwell
    start = known_from + 2500;
    if (start < cycle + 500) begin
      start = cycle + 500;
    end
    echo_doppler[CONTEXT] = 1024.0 / 16777216.0;
    echo_phase[CONTEXT] = 0.25;
    echo_phase_slot[CONTEXT] = start - (NUM_TAPS - 1);
    announce(CONTEXT, start, 6000, 400);
    wait_slot(start - 100);
    expect_register(ADDR_ERROR, 32'h0, 32'hf, "ERROR before the cold start");
    wait_slot(start + 100);
    expect_register(ADDR_ERROR, error_bits(ERROR_COLD), 32'hf, "ERROR after the cold start");
    expect_register(ADDR_STATUS, {19'h0, 5'h0, 6'(CONTEXT), 1'b1, 1'b0}, 32'h0000_1ffe, "STATUS in the cold dwell");
    write_register(ADDR_ERROR, error_bits(ERROR_COLD));
    wait_slot(start + 6000 + FIT_CYCLES + 100);
    check_record(CONTEXT);
    read_register(ADDR_VALID_LO, data);
    if (!data[CONTEXT]) begin
      fail("the context stays invalid after its first freeze");
    end

    // Warm dwell of the same context
    start = cycle + 800;
    announce(CONTEXT, start, 4096, 500);
    wait_slot(start + 4096 + 100);
    expect_register(ADDR_ERROR, 32'h0, 32'hf, "ERROR after a warm start");

    // Cleared valid bit makes it cold again
    write_register(ADDR_VALID_LO, 32'h1 << CONTEXT);
    record_valid[CONTEXT] = 1'b0;
    write_register(ADDR_DEFAULT_PHASE, 32'h8000);
    start = cycle + 1500;
    announce(CONTEXT, start, 4096, 1000);
    wait_slot(start + 100);
    expect_register(ADDR_ERROR, error_bits(ERROR_COLD), 32'hf, "ERROR after a cold start by a cleared bit");
    wait_slot(start + 4096 + FIT_CYCLES + 100);
    check_record(CONTEXT);
    void'(report_dwells(0, 1'b1));
    report_model();
  endtask

  // ---------------------------------------------------------------------------
  // Run workload: sustained traffic over several moving contexts

  // Start state of a moving context as a training run would leave it
  // The delay centres the tap window on the group delay of the echo, as a restore does.
  task automatic serve_start_moving_context(input int context_index, input longint switch_slot);
    int tap_i[NUM_TAPS];
    int tap_q[NUM_TAPS];
    int base;
    int delay;
    real gain_re[4];
    real gain_im[4];
    real doppler;
    real turn;
    real re;
    real im;
    real scale;
    real sum_re;
    real sum_im;
    real moment_re;
    real moment_im;
    int doppler_word;
    int phase_word;
    int m;
    doppler = moving_doppler(context_index, switch_slot);
    doppler_word = $rtoi(doppler * TWO32 + (doppler >= 0.0 ? 0.5 : -0.5));
    phase_word = $rtoi(moving_turns(context_index, switch_slot) * 65536.0 + 0.5) & 16'hffff;
    moving_paths(context_index, switch_slot, base, gain_re, gain_im);
    sum_re = 0.0;
    sum_im = 0.0;
    moment_re = 0.0;
    moment_im = 0.0;
    for (m = 0; m < 4; m++) begin
      sum_re += gain_re[m];
      sum_im += gain_im[m];
      moment_re += real'(m) * gain_re[m];
      moment_im += real'(m) * gain_im[m];
    end
    delay = base + $rtoi($floor((moment_re * sum_re + moment_im * sum_im) / (sum_re * sum_re + sum_im * sum_im)
                                + 1.0));
    delay = delay > MAX_DELAY ? MAX_DELAY : delay;
    scale = 16384.0 * 2048.0 / 2047.0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      m = delay + k - CENTRE - base;
      tap_i[k] = 0;
      tap_q[k] = 0;
      if (m >= 0 && m < 4) begin
        turn = 6.283185307179586 * real'(k) * real'(doppler_word) / TWO32;
        re = (gain_re[m] * $cos(turn) - gain_im[m] * $sin(turn)) * scale;
        im = (gain_re[m] * $sin(turn) + gain_im[m] * $cos(turn)) * scale;
        tap_i[k] = $rtoi(re >= 0.0 ? re + 0.5 : re - 0.5);
        tap_q[k] = $rtoi(im >= 0.0 ? im + 0.5 : im - 0.5);
      end
    end
    serve_give_start_state(context_index, delay, doppler_word, phase_word, tap_i, tap_q);
  endtask

  // Describe a frozen record
  task automatic show_record(input int context_index);
    logic [31:0] words[16];
    int main_tap;
    int best;
    int size;
    window_read(context_index, words);
    main_tap = 0;
    best = -1;
    for (int k = 0; k < NUM_TAPS; k++) begin
      size = int'($signed(words[k][15:0]));
      size = size < 0 ? -size : size;
      if (int'($signed(words[k][31:16])) < 0) begin
        size -= int'($signed(words[k][31:16]));
      end
      else begin
        size += int'($signed(words[k][31:16]));
      end
      if (size > best) begin
        best = size;
        main_tap = k;
      end
    end
    $display("  record %0d: D %0d, main tap %0d, Doppler %0d, phase %04h, true delay %0.3f", context_index,
             words[8][12:0], main_tap, word_doppler(words), words[8][31:16],
             case_echo ? case_delay(context_index, cycle) : moving_delay(context_index, cycle));
  endtask

  localparam real REFERENCE_RMS = 128.0;
  localparam real ECHO_RMS = 80.0;
  real mixed_worst;
  int mixed_dwells;

  task automatic test_workload();
    int contexts[5];
    int order[18];
    int gaps[18];
    int delays[5];
    bit written[5];
    real scale;
    real fraction;
    real main_gain;
    real second_gain;
    real angle;
    longint base;
    longint notice;
    longint previous_notice;
    int lead;
    int first_visit[5];
    logic [31:0] data;
    contexts = '{3, 17, 28, 44, 59};
    order = '{0, 1, 2, 3, 4, 0, 1, 1, 2, 3, 4, 0, 1, 2, 3, 4, 0, 2};
    gaps = '{0, 0, 8, 56, 300, 0, 1500, 40, 20, 0, 64, 3000, 0, 8, 200, 0, 56, 0};

    // Echo motion of each context
    for (int i = 0; i < 5; i++) begin
      int n;
      n = contexts[i];
      fraction = misc_uniform();
      motion_rate[n] = (misc_range(0, 1) ? 1.0 : -1.0) * (0.2e-6 + 0.4e-6 * misc_uniform());
      delays[i] = misc_range(60, 4400);
      motion_delay[n] = real'(delays[i]) + fraction;
      motion_acceleration[n] = (misc_range(0, 1) ? 1.0 : -1.0) * (0.3e-15 + 0.7e-15 * misc_uniform());
      motion_phase[n] = misc_uniform();
      main_gain = 1.0;
      second_gain = 0.25 + 0.15 * misc_uniform();
      scale = ECHO_RMS / REFERENCE_RMS / $sqrt((1.0 + second_gain * second_gain)
                                               * ((1.0 - fraction) * (1.0 - fraction) + fraction * fraction));
      main_gain = main_gain * scale;
      second_gain = second_gain * scale;
      angle = 6.283185307179586 * misc_uniform();
      motion_main_re[n] = main_gain * $cos(angle);
      motion_main_im[n] = main_gain * $sin(angle);
      angle = 6.283185307179586 * misc_uniform();
      motion_second_re[n] = second_gain * $cos(angle);
      motion_second_im[n] = second_gain * $sin(angle);
      progress($sformatf("context %0d: delay %0.3f moving %0.2e per slot, Doppler %0d", n, motion_delay[n],
                         motion_rate[n], $rtoi(moving_doppler(n, 0) * TWO32)));
    end

    // Operating levels, with the forward signal as strong as the echo
    // Prediction makes the restored state depend on the fit, so outputs are judged by figures.
    model_enable = 1'b0;
    ref_sigma = REFERENCE_RMS;
    forward_sigma = ECHO_RMS;
    echo_enable = 1'b1;
    moving_echo = 1'b1;
    start_bench();
    lock_check = 1'b1;

    // Dwell plan and notice slots in order
    base = known_from + 4700;
    plan_count = 0;
    for (int d = 0; d < 18; d++) begin
      plan_dwell(contexts[order[d]], d == 0 ? int'(base) : gaps[d], misc_range(4096, 5600), 0);
    end
    previous_notice = cycle + 1500;
    for (int d = 0; d < 18; d++) begin
      notice = plan_start[d] - misc_range(64, 20000);
      if (notice <= previous_notice) begin
        notice = previous_notice + 10;
      end
      lead = int'(plan_start[d] - notice);
      if (lead < 64) begin
        lead = 64;
      end
      plan_lead[d] = lead;
      previous_notice = plan_start[d] - lead;
    end
    for (int i = 0; i < 5; i++) begin
      written[i] = 1'b0;
      first_visit[i] = -1;
    end
    for (int d = 17; d >= 0; d--) begin
      first_visit[order[d]] = d;
    end
    count_from = plan_start[0];
    count_to = plan_finish(17);

    // Software writes the first start states before any notice
    for (int i = 0; i < 5; i++) begin
      if (first_visit[i] <= 1) begin
        start_moving_context(contexts[i], plan_switch[first_visit[i]]);
        written[i] = 1'b1;
      end
    end
    fork
      announce_plan();
    join_none

    // Software during the run
    for (int d = 0; d < 18; d++) begin
      wait_slot(plan_start[d] + 300);
      progress($sformatf("dwell %0d of context %0d, %0d slots, gap %0d, lead %0d", d, plan_context[d],
                         plan_length[d], d == 0 ? 0 : gaps[d], plan_lead[d]));
      for (int i = 0; i < 5; i++) begin
        if (!written[i] && first_visit[i] <= d + 2) begin
          start_moving_context(contexts[i], plan_switch[first_visit[i]]);
          written[i] = 1'b1;
        end
      end
      wait_slot(plan_start[d] + 2500);
      expect_register(ADDR_STATUS, {19'h0, 5'h0, 6'(plan_context[d]), 1'b1, 1'b0}, 32'h0000_00fe,
                      $sformatf("STATUS in dwell %0d", d));
      expect_register(ADDR_ERROR, 32'h0, 32'hf, "ERROR during the workload");
      if (d > 0) begin
        show_record(plan_context[d - 1]);
      end
      read_register(ADDR_TIME_LO, data);
    end
    wait_slot(plan_finish(17) + OUTPUT_LATENCY + 20);

    // Mixed dwells, whose end also closes the power window
    mixed_worst = report_dwells(0, 1'b1);
    mixed_dwells = dwell_log.size();
    $display("FIGURE mixed_end_ns %0d", $time / 1000);
    for (int d = 0; d < dwell_log.size(); d++) begin
      if (!dwell_log[d].lock_end) begin
        fail($sformatf("dwell %0d ended without lock", d));
      end
    end
    progress($sformatf("mixed dwells: worst %0.2f dB", mixed_worst));
    expect_register(ADDR_VALID_LO, 32'h1002_0008, 32'hffff_ffff, "VALID_LO after the mixed dwells");
    expect_register(ADDR_VALID_HI, 32'h0800_1000, 32'hffff_ffff, "VALID_HI after the mixed dwells");
  endtask

  // ---------------------------------------------------------------------------
  // Run workload, second part: every context in rotation, from the model's case files

  localparam int CASE_DWELLS = 1024;
  localparam int DOPPLER_BITS = 32;
  localparam int START_STATE_CYCLES = 260;

  string case_prefix;
  string case_words[$];
  string case_lines[$];
  real case_setting[string];
  int case_count;
  int case_context[CASE_DWELLS];
  longint case_notice[CASE_DWELLS];
  int case_lead[CASE_DWELLS];
  int case_length[CASE_DWELLS];
  longint case_start[CASE_DWELLS];
  bit case_known[CONTEXTS];
  bit start_known[CONTEXTS];
  int start_delay[CONTEXTS];
  int start_doppler[CONTEXTS];
  int start_phase[CONTEXTS];
  int start_tap_i[CONTEXTS][NUM_TAPS];
  int start_tap_q[CONTEXTS][NUM_TAPS];

  // Split a line into words
  function automatic void split_words(input string line);
    int first;
    byte character;
    bit blank;
    case_words.delete();
    first = -1;
    for (int n = 0; n <= line.len(); n++) begin
      blank = 1'b1;
      if (n < line.len()) begin
        character = line.getc(n);
        blank = character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d;
      end
      if (!blank && first < 0) begin
        first = n;
      end
      if (blank && first >= 0) begin
        case_words.push_back(line.substr(first, n - 1));
        first = -1;
      end
    end
  endfunction

  // Read the lines of a case file that are not comments
  function automatic bit read_case_file(input string path);
    int fd;
    string line;
    case_lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read the case file %s", path));
      return 1'b0;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) begin
        break;
      end
      split_words(line);
      if (case_words.size() > 0 && case_words[0].getc(0) != 8'h23) begin
        case_lines.push_back(line);
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit case_setting_given(input string name);
    if (!case_setting.exists(name)) begin
      fail($sformatf("the case settings have no %s", name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Read the four case files of a workload
  function automatic bit read_case(input string prefix);
    string names[13];
    int index;
    names = '{"num_taps", "step_acq_shift", "step_track_shift", "step_acq_length", "track_step", "lock_avg_shift",
              "lock_on", "lock_off", "reference_rms", "forward_rms", "carrier_ratio", "window_first", "window_last"};

    // Settings
    if (!read_case_file({prefix, "_settings.txt"})) begin
      return 1'b0;
    end
    foreach (case_lines[n]) begin
      split_words(case_lines[n]);
      if (case_words.size() == 2) begin
        case_setting[case_words[0]] = case_words[1].atoreal();
      end
    end
    foreach (names[n]) begin
      if (!case_setting_given(names[n])) begin
        return 1'b0;
      end
    end
    if ($rtoi(case_setting["num_taps"]) != NUM_TAPS) begin
      fail($sformatf("the case files are for %0d taps, the design has %0d", $rtoi(case_setting["num_taps"]), NUM_TAPS));
      return 1'b0;
    end

    // Echo paths
    if (!read_case_file({prefix, "_contexts.txt"})) begin
      return 1'b0;
    end
    foreach (case_lines[n]) begin
      split_words(case_lines[n]);
      index = case_words[0].atoi();
      if (case_words.size() != 12 || index < 0 || index >= CONTEXTS) begin
        fail($sformatf("unreadable context line: %s", case_lines[n]));
        return 1'b0;
      end
      case_known[index] = 1'b1;
      case_d0[index] = case_words[1].atoreal();
      case_d1[index] = case_words[2].atoreal();
      case_d2[index] = case_words[3].atoreal();
      case_f0[index] = case_words[4].atoreal();
      case_p0[index] = case_words[5].atoreal();
      for (int j = 0; j < 3; j++) begin
        case_path_re[index][j] = case_words[6 + 2 * j].atoreal();
        case_path_im[index][j] = case_words[7 + 2 * j].atoreal();
      end
    end

    // Dwells
    if (!read_case_file({prefix, "_dwells.txt"})) begin
      return 1'b0;
    end
    case_count = 0;
    foreach (case_lines[n]) begin
      split_words(case_lines[n]);
      if (case_words.size() < 6 || case_count == CASE_DWELLS) begin
        fail($sformatf("unreadable dwell line: %s", case_lines[n]));
        return 1'b0;
      end
      case_context[case_count] = case_words[1].atoi();
      case_notice[case_count] = longint'(case_words[2].atoi());
      case_lead[case_count] = case_words[3].atoi();
      case_length[case_count] = case_words[4].atoi();
      case_start[case_count] = longint'(case_words[5].atoi());
      if (case_context[case_count] < 0 || case_context[case_count] >= CONTEXTS
          || !case_known[case_context[case_count]]
          || case_notice[case_count] + case_lead[case_count] != case_start[case_count]
          || (case_count > 0 && case_notice[case_count] <= case_notice[case_count - 1])) begin
        fail($sformatf("inconsistent dwell line: %s", case_lines[n]));
        return 1'b0;
      end
      case_count++;
    end

    // Software start states
    if (!read_case_file({prefix, "_start.txt"})) begin
      return 1'b0;
    end
    foreach (case_lines[n]) begin
      split_words(case_lines[n]);
      index = case_words[0].atoi();
      if (case_words.size() != 4 + 2 * NUM_TAPS || index < 0 || index >= CONTEXTS) begin
        fail($sformatf("unreadable start state line: %s", case_lines[n]));
        return 1'b0;
      end
      start_known[index] = 1'b1;
      start_delay[index] = case_words[1].atoi();
      start_doppler[index] = case_words[2].atoi();
      start_phase[index] = case_words[3].atoi();
      for (int k = 0; k < NUM_TAPS; k++) begin
        start_tap_i[index][k] = case_words[4 + 2 * k].atoi();
        start_tap_q[index][k] = case_words[5 + 2 * k].atoi();
      end
    end
    progress($sformatf("case %s: %0d dwells from slot %0d to %0d", prefix, case_count, case_start[0],
                       case_start[case_count - 1] + case_length[case_count - 1]));
    return 1'b1;
  endfunction

  // Announce the case dwells as their notice slots come near
  task automatic announce_case();
    for (int d = 0; d < case_count; d++) begin
      wait_slot(case_notice[d] + case_offset - 8);
      announce(case_context[d], case_start[d] + case_offset, case_length[d], case_lead[d]);
    end
  endtask

  task automatic test_rotate();
    int order[CONTEXTS];
    int firsts;
    bit seen[CONTEXTS];
    longint offset;
    longint start;
    longint finish;
    longint previous_finish;
    longint switch_slot;
    longint last;
    int phase;
    int expected_word;
    int check_at;
    real worst;
    logic [63:0] visited;
    logic [31:0] data;

    if (!read_case(case_prefix)) begin
      return;
    end

    // Levels and registers of the case
    ref_sigma = case_setting["reference_rms"];
    forward_sigma = case_setting["forward_rms"];
    case_ratio = case_setting["carrier_ratio"];
    window_first = $rtoi(case_setting["window_first"]);
    window_last = $rtoi(case_setting["window_last"]);
    echo_enable = 1'b1;
    write_register(ADDR_CTRL, {29'h0, 1'b1, case_setting["track_step"] != 0.0, 1'b1});
    write_register(ADDR_STEP, {8'h00, 16'($rtoi(case_setting["step_acq_length"])),
                               4'($rtoi(case_setting["step_track_shift"])), 4'($rtoi(case_setting["step_acq_shift"]))});
    write_register(ADDR_TRACK, {16'h0, 16'($rtoi(case_setting["track_step"]))});
    write_register(ADDR_LOCK, {8'h00, 8'($rtoi(case_setting["lock_off"])), 8'($rtoi(case_setting["lock_on"])), 4'h0,
                               4'($rtoi(case_setting["lock_avg_shift"]))});

    // First visits
    firsts = 0;
    visited = '0;
    for (int n = 0; n < CONTEXTS; n++) begin
      seen[n] = 1'b0;
    end
    for (int d = 0; d < case_count; d++) begin
      if (!seen[case_context[d]]) begin
        seen[case_context[d]] = 1'b1;
        visited[case_context[d]] = 1'b1;
        order[firsts] = d;
        firsts++;
        if (!start_known[case_context[d]]) begin
          fail($sformatf("context %0d has no start state", case_context[d]));
          return;
        end
      end
    end

    // Slot offset
    // Software writes every start state before the first prefetch, so the offset leaves room
    // for one record write per context ahead of each first dwell.
    offset = cycle + 300 - case_notice[0];
    for (int k = 0; k < firsts; k++) begin
      start = cycle + longint'(START_STATE_CYCLES) * longint'(k + 1) + 200 - (case_start[order[k]] - PREFETCH_LEAD);
      if (start > offset) begin
        offset = start;
      end
    end
    case_offset = offset;
    last = case_start[case_count - 1] + case_length[case_count - 1] + offset;
    if (last + FIT_CYCLES + 5000 > watchdog_cycles) begin
      watchdog_cycles = last + FIT_CYCLES + 5000;
    end
    if (count_from > case_start[0] + offset) begin
      count_from = case_start[0] + offset;
    end
    count_to = last;

    // Notices and echo of the case
    case_cursor = 0;
    case_echo = 1'b1;
    fork
      announce_case();
    join_none

    // Start states, with the phase carried to each first switch slot
    // The file gives the phase for a switch NUM_TAPS - 1 slots before the start. A start after a
    // gap of fewer slots switches later, at the end of the dwell before it.
    for (int k = 0; k < firsts; k++) begin
      int n;
      int d;
      d = order[k];
      n = case_context[d];
      start = case_start[d] + offset;
      previous_finish = d > 0 ? case_start[d - 1] + case_length[d - 1] + offset : start - NUM_TAPS;
      switch_slot = start - (NUM_TAPS - 1);
      if (previous_finish > switch_slot) begin
        switch_slot = previous_finish;
      end
      expected_word = $rtoi($floor(case_doppler(n, start) * TWO32 + 0.5));
      if (start_doppler[n] - expected_word > 1 || expected_word - start_doppler[n] > 1) begin
        fail($sformatf("start state of context %0d has Doppler word %0d against %0d for the echo at its first dwell; the files do not hold %0d-bit words",
                       n, start_doppler[n], expected_word, DOPPLER_BITS));
        return;
      end
      phase = start_phase[n] + $rtoi($floor(real'(start_doppler[n]) * real'(switch_slot - (start - (NUM_TAPS - 1)))
                                            / 65536.0 + 0.5));
      give_start_state(n, start_delay[n], start_doppler[n], phase & 16'hffff, start_tap_i[n], start_tap_q[n]);
      if (cycle > start - PREFETCH_LEAD - 20) begin
        fail($sformatf("bench: start state of context %0d written at slot %0d, after its prefetch", n, cycle));
      end
    end
    progress($sformatf("start states of %0d contexts written, first dwell at slot %0d", firsts, case_start[0] + offset));

    // Software during the run
    for (int d = 0; d < case_count; d++) begin
      start = case_start[d] + offset;
      finish = start + case_length[d];
      wait_slot(start + 300);
      progress($sformatf("rotating dwell %0d of context %0d, %0d slots, gap %0d, lead %0d", d, case_context[d],
                         case_length[d], d == 0 ? 0 : case_start[d] - case_start[d - 1] - case_length[d - 1],
                         case_lead[d]));
      check_at = case_length[d] - 900 < 2500 ? case_length[d] - 900 : 2500;
      wait_slot(start + check_at);
      expect_register(ADDR_STATUS, {19'h0, 5'h0, 6'(case_context[d]), 1'b1, 1'b0}, 32'h0000_00fe,
                      $sformatf("STATUS in rotating dwell %0d", d));
      expect_register(ADDR_ERROR, 32'h0, 32'hf, "ERROR during the rotating dwells");
      if (d > 0) begin
        show_record(case_context[d - 1]);
      end
      read_register(ADDR_TIME_LO, data);
    end
    wait_slot(last + OUTPUT_LATENCY + 20);

    // Rotating dwells
    worst = report_dwells(mixed_dwells, 1'b1);
    for (int d = mixed_dwells; d < dwell_log.size(); d++) begin
      if (!dwell_log[d].lock_end) begin
        fail($sformatf("dwell %0d ended without lock", d));
      end
    end
    progress($sformatf("rotating dwells: worst %0.2f dB", worst));
    expect_register(ADDR_VALID_LO, visited[31:0], 32'hffff_ffff, "VALID_LO after the rotating dwells");
    expect_register(ADDR_VALID_HI, visited[63:32], 32'hffff_ffff, "VALID_HI after the rotating dwells");
  endtask

  // Report the figures of the cancellation runs
  task automatic report_workload();
    real worst;
    real ratio;
    worst = report_dwells(0, 1'b0);
    ratio = real'(valid_outputs) / real'(counted_slots);
    if (dwell_log.size() == mixed_dwells) begin
      fail("the rotating dwells did not run, so the cancellation figure would cover the mixed dwells alone");
    end
    else begin
      $display("FIGURE samples_per_cycle %0.4f", ratio);
      $display("FIGURE cancellation_db %0.2f", worst);
    end
    if (ratio < 1.0) begin
      fail($sformatf("%0d output samples in %0d cycles", valid_outputs, counted_slots));
    end
    if (worst < 25.0) begin
      fail($sformatf("worst dwell cancels %0.2f dB, under 25 dB", worst));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run cold, second part: frequency tracker and lock restart

  // Read a frozen record once its fit is stored
  task automatic read_frozen(input int context_index, input longint finish, output logic [31:0] words[16]);
    wait_slot(finish + FIT_CYCLES + 100);
    window_read(context_index, words);
  endtask

  task automatic test_track_and_lock();
    localparam int TRACK_CONTEXT = 20;
    localparam int TRACK_LENGTH = 4224;
    localparam int TRACK_STEP = 16;
    localparam int TRACK_DECISIONS = 15;
    localparam int BAD_CONTEXT = 21;
    localparam int GOOD_CONTEXT = 22;
    localparam int SETTLE_SHIFT = 12;
    int offsets[2];
    int tap_i[NUM_TAPS];
    int tap_q[NUM_TAPS];
    int doppler;
    int expected;
    logic [31:0] words[16];
    longint start;
    longint good_start;
    model_enable = 1'b0;
    forward_sigma = 20.0;

    // Tracker against a known residual Doppler
    // The echo turns 1,000 steps of 2^-24 cycles per slot faster or slower than the loaded
    // Doppler, so every one of the 15 comparisons of a 4,224-slot dwell moves the word the same
    // way by TRACK.STEP times 2^8.
    progress("track: residual Doppler of +1000 and -1000 x 2^-24 cycles per slot with TRACK.STEP 16");
    configure(3'b011, 4, 4, 8192);
    write_register(ADDR_TRACK, 32'(TRACK_STEP));
    make_channel(TRACK_CONTEXT, 1800, 0.7);
    offsets = '{256000, -256000};
    for (int n = 0; n < 2; n++) begin
      doppler = 768000 - 128000 * n + 89;
      start = cycle + 1500;
      start_context(TRACK_CONTEXT, doppler, misc_range(0, 65535), start - (NUM_TAPS - 1));
      echo_doppler[TRACK_CONTEXT] = real'(doppler + offsets[n]) / TWO32;
      announce(TRACK_CONTEXT, start, TRACK_LENGTH, 600);
      read_frozen(TRACK_CONTEXT, start + TRACK_LENGTH, words);
      expected = doppler + (offsets[n] > 0 ? TRACK_DECISIONS : -TRACK_DECISIONS) * (TRACK_STEP << 8);
      if (word_doppler(words) != expected) begin
        fail($sformatf("track: frozen Doppler %0d after a dwell loaded with %0d, expected %0d",
                       word_doppler(words), doppler, expected));
      end
      else begin
        progress($sformatf("track: Doppler moved from %0d to %0d", doppler, expected));
      end
    end

    // Lock restart after a dwell whose residual is far above its composite
    // The averages must start again from zero, so lock rises 2^AVG_SHIFT slots into the next
    // dwell, long before the old residual would have decayed. The composite is missing around
    // the start, because a restart on a missing sample clears the averages by a path of its own.
    progress("lock: a dwell of large residual, then a cancelled one with LOCK.AVG_SHIFT 12");
    configure(3'b000, 4, 8, 1024);
    write_register(ADDR_LOCK, {8'h00, 8'd218, 8'd192, 4'h0, 4'(SETTLE_SHIFT)});
    make_channel(BAD_CONTEXT, 2500, 0.02);
    make_channel(GOOD_CONTEXT, 700, 0.7);
    for (int k = 0; k < NUM_TAPS; k++) begin
      tap_i[k] = k == CENTRE ? 31000 : 0;
      tap_q[k] = 0;
    end
    start = cycle + 1500;
    give_start_state(BAD_CONTEXT, 2500, 0, 0, tap_i, tap_q);
    good_start = start + 8192 + 100;
    start_context(GOOD_CONTEXT, 0, misc_range(0, 65535), good_start - (NUM_TAPS - 1));
    rx_gap_from = good_start - 2;
    rx_gap_to = good_start + 2;
    lock_check = 1'b1;
    announce(BAD_CONTEXT, start, 8192, 600);
    announce(GOOD_CONTEXT, good_start, 4096 + 1024, 600);
    wait_slot(good_start + OUTPUT_LATENCY + 16);
    if (out_lock !== 1'b0) begin
      fail("lock: out_lock high at the start of a dwell");
    end
    wait_slot(good_start + (1 << SETTLE_SHIFT) + 300 + OUTPUT_LATENCY);
    if (out_lock !== 1'b1) begin
      fail($sformatf("lock: out_lock low %0d slots into a cancelled dwell with LOCK.AVG_SHIFT %0d",
                     (1 << SETTLE_SHIFT) + 300, SETTLE_SHIFT));
    end
    else begin
      progress("lock: out_lock high after the averages restarted");
    end
    wait_slot(good_start + 4096 + 1024 + 100);
    lock_check = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Run converge, second part: the predictor's fit and evaluation
  // Two contexts alternate with adaptation off, so that every frozen record holds the delay,
  // Doppler, phase and taps that software gave it. The bench measures the echo of those taps,
  // keeps the history that the predictor must hold, and compares each fit state with a fit of
  // that history by the rules of the specification. The last dwells compare the restore with
  // the evaluation of the stored fit.

  localparam int FIT_VISITS = 9;
  localparam int FIT_CONTEXTS[3] = '{12, 45, 46};
  localparam int FIT_LENGTH = 4224;
  localparam int FIT_GAP = 200;
  localparam int FIT_LEAD = 300;
  localparam int FIT_EARLY_SLOT = 40;
  localparam int FIT_PHASE_TOLERANCE = 4;
  localparam longint FIT_WINDOW = 64'd1 << 30;
  localparam real SLOPE_WEIGHT = 34359738368.0;
  localparam real CURVE_WEIGHT = 37778931862957161709568.0;

  // A pause after the third visit of each context lets the later records span more than 2^17
  // slots, so that the last three fits of each context are quadratic.
  localparam int FIT_PAUSE_AFTER = 3;
  localparam int FIT_PAUSE = 80000;

  // Error allowed in one history value against the bench's exact one: the echo offset within
  // 2 LSB and the angle within 4 LSB in the record and in the newest record, the phase
  // differences held in units of 2^-12 turn, and the linear residuals of pass 4 held to 2^-4
  // of a unit.
  localparam real FIT_DELAY_ERROR = 4.0625 / 256.0;
  localparam real FIT_PHASE_ERROR = 25.0 / 65536.0;

  // Fit state fields
  typedef struct {
    bit valid;
    int head;
    int count;
    longint freeze_time;
    longint a0;
    longint a1;
    longint a2;
    longint b0;
    longint b1;
    longint b2;
  } fit_state_t;

  function automatic longint signed_field(input logic [191:0] state, input int low, input int width);
    longint value;
    value = 0;
    for (int b = 0; b < width; b++) begin
      value[b] = state[low + b];
    end
    if (state[low + width - 1]) begin
      value = value - (longint'(1) <<< width);
    end
    return value;
  endfunction

  function automatic logic [191:0] state_bits(input logic [31:0] words[16]);
    logic [511:0] record;
    for (int n = 0; n < 16; n++) begin
      record[32 * n +: 32] = words[n];
    end
    return record[511:320];
  endfunction

  function automatic fit_state_t decode_state(input logic [31:0] words[16]);
    return decode_fields(state_bits(words));
  endfunction

  function automatic fit_state_t decode_fields(input logic [191:0] state);
    fit_state_t fields;
    fields.valid = state[0];
    fields.head = int'(state[4:1]);
    fields.count = int'(state[9:5]);
    fields.freeze_time = longint'(state[73:10]);
    fields.a0 = signed_field(state, 74, 19);
    fields.a1 = signed_field(state, 93, 18);
    fields.a2 = signed_field(state, 111, 16);
    fields.b0 = signed_field(state, 127, 28);
    fields.b1 = signed_field(state, 155, 19);
    fields.b2 = signed_field(state, 174, 18);
    return fields;
  endfunction

  // Angle in turns and group delay in samples of the taps of a record
  function automatic void echo_measure(input logic [31:0] words[16], output real angle, output real offset);
    real s0_re;
    real s0_im;
    real s1_re;
    real s1_im;
    real tap_re;
    real tap_im;
    s0_re = 0.0;
    s0_im = 0.0;
    s1_re = 0.0;
    s1_im = 0.0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      tap_re = real'($signed(words[k][15:0]));
      tap_im = real'($signed(words[k][31:16]));
      s0_re += tap_re;
      s0_im += tap_im;
      s1_re += real'(k - CENTRE) * tap_re;
      s1_im += real'(k - CENTRE) * tap_im;
    end
    angle = 0.0;
    offset = 0.0;
    if (s0_re != 0.0 || s0_im != 0.0) begin
      angle = $atan2(s0_im, s0_re) / 6.283185307179586;
      angle = angle - $floor(angle);
      offset = (s1_re * s0_re + s1_im * s0_im) / (s0_re * s0_re + s0_im * s0_im);
      offset = offset > 2047.0 / 256.0 ? 2047.0 / 256.0 : (offset < -2047.0 / 256.0 ? -2047.0 / 256.0 : offset);
    end
  endfunction

  function automatic int bit_length(input longint value);
    int length;
    length = 0;
    while (length < 63 && (longint'(1) <<< length) <= value) begin
      length++;
    end
    return length;
  endfunction

  // Quadratic by orthogonal polynomials with the slope held towards a prior and the curvature
  // towards zero, coefficients of x^0 to x^2 with x in slots from the freeze
  function automatic void weighted_fit(input real x[16], input real v[16], input int count, input real prior,
                                       input bit square, output real coefficient[3]);
    real mean_x;
    real mean_v;
    real p1[16];
    real p2[16];
    real sum_p1;
    real sum_p1_cube;
    real sum_p2;
    real slope;
    real curve;
    real alpha2;
    real beta1;
    mean_x = 0.0;
    mean_v = 0.0;
    for (int j = 0; j < count; j++) begin
      mean_x += x[j] / real'(count);
      mean_v += v[j] / real'(count);
    end
    sum_p1 = 0.0;
    sum_p1_cube = 0.0;
    slope = SLOPE_WEIGHT * prior;
    for (int j = 0; j < count; j++) begin
      p1[j] = x[j] - mean_x;
      sum_p1 += p1[j] * p1[j];
      sum_p1_cube += p1[j] * p1[j] * p1[j];
      slope += v[j] * p1[j];
    end
    slope = slope / (sum_p1 + SLOPE_WEIGHT);
    alpha2 = mean_x + sum_p1_cube / (sum_p1 + SLOPE_WEIGHT);
    beta1 = sum_p1 / real'(count);
    curve = 0.0;
    if (square) begin
      sum_p2 = CURVE_WEIGHT;
      for (int j = 0; j < count; j++) begin
        p2[j] = (x[j] - alpha2) * p1[j] - beta1;
        sum_p2 += p2[j] * p2[j];
      end
      for (int j = 0; j < count; j++) begin
        curve += (v[j] - slope * p1[j]) * p2[j] / sum_p2;
      end
    end
    coefficient[2] = curve;
    coefficient[1] = slope - curve * (mean_x + alpha2);
    coefficient[0] = mean_v - slope * mean_x + curve * (mean_x * alpha2 - beta1);
  endfunction

  // History that the predictor must hold for each context: freeze time, measured delay in
  // samples and total phase in turns
  longint fit_times[3][16];
  real fit_delays[3][16];
  real fit_phases[3][16];
  int fit_records[3];
  real fit_worst;
  real fit_worst_share;
  int fit_saturated;

  // Coefficients in stored units of a fit of a context's history at its newest freeze
  function automatic void fit_coefficients(input int lane, input longint freeze_time, input real prior,
                                           input real delay_change[16], input real phase_change[16],
                                           output real stored[6]);
    real x[16];
    real y[16];
    real z[16];
    real delay_fit[3];
    real phase_fit[3];
    int count;
    int newest;
    int scale;
    count = fit_records[lane];
    newest = count - 1;
    for (int j = 0; j < count; j++) begin
      x[j] = real'(fit_times[lane][j] - freeze_time);
      y[j] = fit_delays[lane][j] + delay_change[j] - fit_delays[lane][newest];
      z[j] = fit_phases[lane][j] + phase_change[j] - fit_phases[lane][newest];
    end
    scale = bit_length(freeze_time - fit_times[lane][0]);
    scale = scale < 16 ? 16 : scale;
    weighted_fit(x, y, count, 0.0, count >= 3 && scale >= 18, delay_fit);
    weighted_fit(x, z, count, prior, count >= 3 && scale >= 18, phase_fit);
    stored[0] = delay_fit[0] * 65536.0;
    stored[1] = delay_fit[1] * TWO32;
    stored[2] = delay_fit[2] * TWO32 * 65536.0;
    stored[3] = phase_fit[0] * 16384.0;
    stored[4] = phase_fit[1] * TWO32;
    stored[5] = phase_fit[2] * TWO32 * 16777216.0;
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Expected stored value of a coefficient, saturated to its field
  function automatic longint stored_value(input real value, input int width);
    longint rounded;
    longint high;
    rounded = longint'($floor(value + 0.5));
    high = (longint'(1) <<< (width - 1)) - 1;
    if (rounded > high) return high;
    if (rounded < -high - 1) return -high - 1;
    return rounded;
  endfunction

  function automatic void check_coefficient(input string name, input int context_index, input longint got,
                                            input real expected, input int width, input real tolerance);
    longint want;
    real difference;
    real high;
    want = stored_value(expected, width);
    high = real'((longint'(1) <<< (width - 1)) - 1);

    // A coefficient well outside its range must hold the saturated value exactly
    if (expected > high + tolerance + 1.0 || expected < -high - tolerance - 2.0) begin
      fit_saturated++;
      if (got != want) begin
        fail($sformatf("context %0d fit %s %0d, the fit gives %0.2f outside the field, so %0d", context_index, name,
                       got, expected, want));
      end
      return;
    end
    difference = magnitude(real'(got) - expected);
    if (difference > tolerance) begin
      fail($sformatf("context %0d fit %s %0d, the fit gives %0.2f, tolerance %0.1f", context_index, name, got,
                     expected, tolerance));
    end
    if (difference > fit_worst) begin
      fit_worst = difference;
    end
    if (difference / tolerance > fit_worst_share) begin
      fit_worst_share = difference / tolerance;
    end
  endfunction

  // Compare a fit state with the fit of the history behind it
  // Each history value may be off by the error allowed for it, and the fit is linear in them,
  // so the tolerance of a coefficient adds the change that each such error makes to it.
  function automatic void check_fit(input int lane, input int context_index, input fit_state_t fields,
                                    input real prior);
    string names[6];
    int widths[6];
    real rate[6];
    real stored[6];
    real changed[6];
    real share[6];
    real delay_change[16];
    real phase_change[16];
    longint got[6];
    names = '{"a0", "a1", "a2", "b0", "b1", "b2"};
    widths = '{19, 18, 16, 28, 19, 18};
    rate = '{0.0, 0.001, 0.002, 0.0, 0.001, 0.002};
    got = '{fields.a0, fields.a1, fields.a2, fields.b0, fields.b1, fields.b2};
    if (fit_records[lane] == 0) begin
      if (fields.a0 != 0 || fields.a1 != 0 || fields.a2 != 0 || fields.b0 != 0 || fields.b1 != 0 || fields.b2 != 0) begin
        fail($sformatf("context %0d fit with no records: a0 %0d a1 %0d a2 %0d b0 %0d b1 %0d b2 %0d, expected zeros",
                       context_index, fields.a0, fields.a1, fields.a2, fields.b0, fields.b1, fields.b2));
      end
      return;
    end
    for (int j = 0; j < 16; j++) begin
      delay_change[j] = 0.0;
      phase_change[j] = 0.0;
    end
    fit_coefficients(lane, fields.freeze_time, prior, delay_change, phase_change, stored);
    for (int c = 0; c < 6; c++) begin
      share[c] = 0.0;
    end
    for (int j = 0; j + 1 < fit_records[lane]; j++) begin
      delay_change[j] = FIT_DELAY_ERROR;
      fit_coefficients(lane, fields.freeze_time, prior, delay_change, phase_change, changed);
      delay_change[j] = 0.0;
      for (int c = 0; c < 3; c++) begin
        share[c] += magnitude(changed[c] - stored[c]);
      end
      phase_change[j] = FIT_PHASE_ERROR;
      fit_coefficients(lane, fields.freeze_time, prior, delay_change, phase_change, changed);
      phase_change[j] = 0.0;
      for (int c = 3; c < 6; c++) begin
        share[c] += magnitude(changed[c] - stored[c]);
      end
    end
    for (int c = 0; c < 6; c++) begin
      check_coefficient(names[c], context_index, got[c], stored[c], widths[c],
                        2.0 + rate[c] * magnitude(stored[c]) + share[c]);
    end
    $display("  context %0d fit of %0d records: a0 %0d a1 %0d a2 %0d b0 %0d b1 %0d b2 %0d", context_index,
             fit_records[lane], fields.a0, fields.a1, fields.a2, fields.b0, fields.b1, fields.b2);
    $display("    expected: a0 %0.1f a1 %0.1f a2 %0.1f b0 %0.1f b1 %0.1f b2 %0.1f", stored[0], stored[1], stored[2],
             stored[3], stored[4], stored[5]);
    $display("    allowed for the history: a0 %0.1f a1 %0.1f a2 %0.1f b0 %0.1f b1 %0.1f b2 %0.1f", share[0], share[1],
             share[2], share[3], share[4], share[5]);
  endfunction

  // Phase that an old fit state predicts for a freeze, in turns, or none without a usable fit
  function automatic bit fit_prediction(input int lane, input fit_state_t old, input longint freeze_time,
                                        output real predicted);
    real tau;
    predicted = 0.0;
    if (!old.valid || old.count == 0 || fit_records[lane] == 0 || freeze_time - old.freeze_time > FIT_WINDOW) begin
      return 1'b0;
    end
    tau = real'(freeze_time - old.freeze_time) / 65536.0;
    predicted = fit_phases[lane][fit_records[lane] - 1] + real'(old.b0) / 16384.0
                + (real'(old.b1) * tau + real'(old.b2) * tau * tau / 256.0) / 65536.0;
    return 1'b1;
  endfunction

  // Add a history record as the predictor forms it: the measured delay, and the total phase
  // with the whole turns that put it within half a turn of the old fit's prediction
  function automatic void add_history(input int lane, input int context_index, input logic [31:0] frozen[16],
                                      input fit_state_t old, input longint freeze_time);
    real angle;
    real offset;
    real phase;
    real predicted;
    real distance;
    int n;
    echo_measure(frozen, angle, offset);
    phase = real'(frozen[8][31:16]) / 65536.0 + angle;
    phase = phase - $floor(phase);
    if (fit_prediction(lane, old, freeze_time, predicted)) begin
      phase = phase + $floor(predicted - phase + 0.5);
      distance = magnitude(phase - predicted);
      if (distance > 0.5 - 64.0 / 65536.0) begin
        fail($sformatf("bench: context %0d phase %0.5f lies %0.5f turn from its prediction, too near half a turn",
                       context_index, phase, distance));
      end
    end
    n = fit_records[lane];
    fit_times[lane][n] = freeze_time;
    fit_delays[lane][n] = real'(frozen[8][12:0]) + offset;
    fit_phases[lane][n] = phase;
    fit_records[lane] = n + 1;
  endfunction

  // Record words of a fixed echo of gain 0.7 on tap first and the next, split by fraction, with
  // a rotator phase that gives the echo the wanted total phase at the freeze
  task automatic fit_record(input int context_index, input int delay, input int first, input real fraction,
                            input real angle, input int doppler, input real total_phase, input longint switch_slot,
                            input longint finish, input logic [191:0] state, output logic [31:0] words[16],
                            output int phase);
    int tap_i[NUM_TAPS];
    int tap_q[NUM_TAPS];
    logic [511:0] record;
    real taps_angle;
    real taps_offset;
    echo_delay[context_index] = delay;
    for (int k = 0; k < NUM_TAPS; k++) begin
      echo_re[context_index][k] = 0.0;
      echo_im[context_index][k] = 0.0;
    end
    echo_re[context_index][first] = 0.7 * (1.0 - fraction) * $cos(6.283185307179586 * angle);
    echo_im[context_index][first] = 0.7 * (1.0 - fraction) * $sin(6.283185307179586 * angle);
    if (fraction > 0.0) begin
      echo_re[context_index][first + 1] = 0.7 * fraction * $cos(6.283185307179586 * angle);
      echo_im[context_index][first + 1] = 0.7 * fraction * $sin(6.283185307179586 * angle);
    end
    calibrated_taps(context_index, doppler, tap_i, tap_q);
    record = '0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      record[32 * k +: 32] = {tap_q[k][15:0], tap_i[k][15:0]};
    end
    for (int n = 0; n < 16; n++) begin
      words[n] = record[32 * n +: 32];
    end
    echo_measure(words, taps_angle, taps_offset);
    phase = $rtoi($floor(65536.0 * (total_phase - taps_angle) - real'(doppler) * real'(finish - switch_slot) / 65536.0
                         + 0.5)) & 16'hffff;
    echo_doppler[context_index] = real'(doppler) / TWO32;
    echo_phase[context_index] = real'(phase) / 65536.0;
    echo_phase_slot[context_index] = switch_slot;
    record[256 +: 32] = {phase[15:0], 3'b000, delay[12:0]};
    record[288 +: 32] = doppler_word9(doppler);
    record[511:320] = state;
    for (int n = 0; n < 16; n++) begin
      words[n] = record[32 * n +: 32];
    end
  endtask

  // Phase of slot F after a load of phase and Doppler at the switch slot
  function automatic int phase_at_freeze(input int phase, input int doppler, input longint switch_slot,
                                         input longint finish);
    logic [31:0] accumulator;
    accumulator = {phase[15:0], 16'h0} + 32'(longint'(doppler) * (finish - 1 - switch_slot));
    return (int'(accumulator[31:16]) + (doppler >>> 16)) & 16'hffff;
  endfunction

  // Compare a predicted dwell with the evaluation of the fit state that it was restored from
  localparam int RESTORE_FROZEN = 0;
  localparam int RESTORE_FIT = 1;
  localparam int RESTORE_ADVANCED = 2;

  function automatic void check_evaluation(input int context_index, input int restore, input logic [31:0] restored_from[16],
                                           input logic [31:0] frozen[16], input real newest_delay,
                                           input longint switch_time, input longint switch_slot, input longint finish);
    fit_state_t fields;
    longint delta;
    real tau;
    real predicted;
    real fraction;
    int delay;
    int other_delay;
    int shift;
    longint rate;
    longint advance;
    int want_doppler;
    int want_phase;
    int got_phase;
    int got_doppler;
    int difference;
    fields = decode_state(restored_from);
    delta = switch_time - fields.freeze_time;
    tau = real'(delta) / 65536.0;
    other_delay = -1;
    if (restore == RESTORE_FIT) begin
      predicted = newest_delay + (real'(fields.a0) + real'(fields.a1) * tau + real'(fields.a2) * tau * tau) / 65536.0;
      delay = $rtoi($floor(predicted + 1.0));
      delay = delay < 0 ? 0 : (delay > MAX_DELAY ? MAX_DELAY : delay);

      // The bench knows the newest record's delay only to the echo measure's accuracy
      fraction = predicted + 1.0 - $floor(predicted + 1.0);
      if (fraction < FIT_DELAY_ERROR) begin
        other_delay = delay - 1;
      end
      else if (fraction > 1.0 - FIT_DELAY_ERROR) begin
        other_delay = delay + 1;
      end
      if (other_delay >= 0 && int'(frozen[8][12:0]) == other_delay) begin
        note($sformatf("context %0d restored delay %0d, beside %0d within the accuracy of the history", context_index,
                       other_delay, delay));
        delay = other_delay;
      end
      want_doppler = int'(fields.b1 + ((fields.b2 * delta) >>> 23));
      rate = (fields.b1 <<< 8) + ((fields.b2 * delta) >>> 16);
      advance = (delta * rate) >>> 24;
      want_phase = (int'(restored_from[8][31:16]) + int'(advance & 64'hffff)) & 16'hffff;
      $display("  context %0d evaluated %0d slots after its freeze: delay %0.4f, Doppler %0d, phase advance %0d",
               context_index, delta, predicted, want_doppler, advance);
    end
    else begin
      delay = int'(restored_from[8][12:0]);
      want_doppler = word_doppler(restored_from);
      want_phase = int'(restored_from[8][31:16]);
      if (restore == RESTORE_ADVANCED) begin
        want_phase = (want_phase + int'(((longint'(want_doppler) * delta) >>> 16) & 64'hffff)) & 16'hffff;
      end
    end
    shift = delay - int'(restored_from[8][12:0]);
    shift = shift > NUM_TAPS - 1 ? NUM_TAPS - 1 : (shift < 1 - NUM_TAPS ? 1 - NUM_TAPS : shift);
    got_doppler = word_doppler(frozen);
    if (int'(frozen[8][12:0]) != delay) begin
      fail($sformatf("context %0d restored delay %0d, expected %0d", context_index, frozen[8][12:0], delay));
    end
    if (got_doppler - want_doppler > 1 || want_doppler - got_doppler > 1) begin
      fail($sformatf("context %0d restored Doppler %0d, expected %0d", context_index, got_doppler, want_doppler));
    end
    got_phase = int'(frozen[8][31:16]);
    want_phase = phase_at_freeze(want_phase, got_doppler, switch_slot, finish);
    difference = (got_phase - want_phase) & 16'hffff;
    difference = difference >= 32768 ? difference - 65536 : difference;
    if (difference > FIT_PHASE_TOLERANCE || difference < -FIT_PHASE_TOLERANCE) begin
      fail($sformatf("context %0d phase at the freeze %0h, expected %0h from the restored phase", context_index,
                     got_phase, want_phase));
    end
    for (int k = 0; k < NUM_TAPS; k++) begin
      logic [31:0] want_tap;
      want_tap = (k + shift >= 0 && k + shift < NUM_TAPS) ? restored_from[k + shift] : 32'h0;
      if (frozen[k] != want_tap) begin
        fail($sformatf("context %0d restored tap %0d %08h, expected %08h (shift %0d)", context_index, k, frozen[k],
                       want_tap, shift));
      end
    end
    progress($sformatf("context %0d restored delay %0d, Doppler %0d, shift %0d, phase within %0d", context_index,
                       frozen[8][12:0], got_doppler, shift, difference));
  endfunction

  // Echo of the gentle context: delay in samples and total phase in turns, slots from the start
  function automatic real gentle_delay(input longint slots);
    return 1000.3 + 6.0e-6 * real'(slots) + 0.6e-11 * real'(slots) * real'(slots);
  endfunction

  function automatic real gentle_phase(input longint slots);
    return 0.3 + 1.15e-5 * real'(slots) + 2.0e-11 * real'(slots) * real'(slots);
  endfunction

  function automatic real gentle_doppler(input longint slots);
    return 1.15e-5 + 4.0e-11 * real'(slots);
  endfunction

  // Tell whether out_lock was high in the last slot of the dwell that starts at a slot
  function automatic bit dwell_locked(input longint start);
    for (int d = dwell_log.size() - 1; d >= 0; d--) begin
      if (dwell_log[d].start == start) begin
        return dwell_log[d].lock_end;
      end
    end
    return 1'b0;
  endfunction

  // Start state of one visit of one context
  task automatic fit_visit(input int lane, input int visit, input longint starts[2 * FIT_VISITS + 4],
                           input longint base, input longint time_offset, input int delays[2][FIT_VISITS],
                           input int dopplers[2][FIT_VISITS], input logic [191:0] state,
                           output logic [31:0] words[16], output int phase);
    int firsts[FIT_VISITS];
    real fractions[FIT_VISITS];
    longint start;
    longint finish;
    real delay;
    real target;
    real predicted;
    firsts = '{5, 1, 0, 4, 2, 3, 0, 4, 1};
    fractions = '{0.0, 0.4, 0.25, 0.0, 0.7, 0.5, 0.1, 0.8, 0.33};
    start = starts[2 * visit + lane];
    finish = start + FIT_LENGTH;
    if (lane == 0) begin
      delay = gentle_delay(finish - base);
      fit_record(FIT_CONTEXTS[0], delays[0][visit], CENTRE - 1 - (visit == FIT_VISITS - 1), delay - $floor(delay),
                 0.1 + 0.03 * real'(visit), dopplers[0][visit], gentle_phase(finish - base), start - (NUM_TAPS - 1),
                 finish, state, words, phase);
    end
    else begin
      target = misc_uniform();
      if (fit_prediction(1, decode_fields(state), finish + time_offset, predicted)) begin
        target = predicted + 0.7 * misc_uniform() - 0.35;
      end
      fit_record(FIT_CONTEXTS[1], delays[1][visit], firsts[visit], fractions[visit], misc_uniform(),
                 dopplers[1][visit], target, start - (NUM_TAPS - 1), finish, state, words, phase);
    end
  endtask

  task automatic test_fit();
    int contexts[3];
    int jumps[FIT_VISITS];
    int delays[2][FIT_VISITS];
    int dopplers[2][FIT_VISITS];
    int phases[3][FIT_VISITS];
    logic [191:0] states[2];
    logic [31:0] words[16];
    logic [31:0] early[16];
    logic [31:0] written[2][16];
    logic [31:0] last_words[3][16];
    fit_state_t fields;
    longint starts[2 * FIT_VISITS + 4];
    longint time_offset;
    longint base;
    longint finish;
    real delay;
    int early_hits;
    int lane;
    int visit;
    contexts = FIT_CONTEXTS;
    jumps = '{0, 55, -50, 45, -20, 52, -55, 35, -48};
    progress("fit: two contexts alternate with adaptation off");
    model_enable = 1'b0;
    ref_sigma = 100.0;
    forward_sigma = 10.0;
    echo_enable = 1'b1;
    fit_worst = 0.0;
    fit_worst_share = 0.0;
    fit_saturated = 0;
    early_hits = 0;
    time_offset = 0;
    configure(3'b000, 4, 8, 4096);

    // Announce every dwell at once, since the notices wait in the bench
    // The last dwell follows its own context after the fit is stored.
    base = cycle + 3000;
    for (int d = 0; d < 2 * FIT_VISITS + 3; d++) begin
      starts[d] = base + longint'(d) * (FIT_LENGTH + FIT_GAP) + (d >= 2 * FIT_PAUSE_AFTER ? FIT_PAUSE : 0);
    end
    starts[2 * FIT_VISITS + 3] = starts[2 * FIT_VISITS + 2] + FIT_LENGTH + 2000;
    for (int d = 0; d < 2 * FIT_VISITS + 4; d++) begin
      announce(contexts[d < 2 * FIT_VISITS + 2 ? d % 2 : 2], starts[d], FIT_LENGTH, FIT_LEAD);
    end

    // Delay and Doppler of every visit
    // The gentle context follows a smooth delay and phase, centring its window as software
    // would, except on its last visit, whose window sits one sample late so that the predicted
    // restore must shift the taps. The other context jumps in delay and turns faster than b1
    // can hold, so that a0, a1 and b1 meet their limits. Its delays stay within 127 samples of
    // each other, because the fit holds the delay differences in 16 bits.
    for (lane = 0; lane < 2; lane++) begin
      states[lane] = '0;
      fit_records[lane] = 0;
    end
    for (int d = 0; d < 2 * FIT_VISITS; d++) begin
      lane = d % 2;
      visit = d / 2;
      finish = starts[d] + FIT_LENGTH;
      if (lane == 0) begin
        delay = gentle_delay(finish - base);
        delays[0][visit] = $rtoi($floor(delay + 1.0)) + (visit == FIT_VISITS - 1);
        dopplers[0][visit] = $rtoi($floor(gentle_doppler(starts[d] - base) * TWO32 + 0.5));
      end
      else begin
        delays[1][visit] = 3000 + jumps[visit];
        dopplers[1][visit] = (visit % 2 == 0 ? 1 : -1) * (340000 + 9000 * visit) + 77;
      end
    end

    for (lane = 0; lane < 2; lane++) begin
      fit_visit(lane, 0, starts, base, time_offset, delays, dopplers, states[lane], written[lane], phases[lane][0]);
      window_write(contexts[lane], written[lane]);
    end

    for (int d = 0; d < 2 * FIT_VISITS; d++) begin
      lane = d % 2;
      visit = d / 2;
      finish = starts[d] + FIT_LENGTH;

      // Turn prediction on for the last two dwells
      if (d == 2 * FIT_VISITS - 1) begin
        wait_slot(finish - 100);
        write_register(ADDR_CTRL, 32'h4);
      end

      // Read the record between the freeze write-back and the fit store
      wait_slot(finish - 20);
      write_register(ADDR_WINDOW_CONTEXT, 32'(contexts[lane]));
      wait_slot(finish + FIT_EARLY_SLOT);
      write_register(ADDR_WINDOW_CMD, 32'd1);
      for (int n = 0; n < 16; n++) begin
        read_register(ADDR_WINDOW + 12'(4 * n), early[n]);
      end

      // Read the fitted record
      wait_slot(finish + FIT_CYCLES + 100);
      window_read(contexts[lane], words);
      fields = decode_state(words);
      if (d == 0) begin
        time_offset = fields.freeze_time - finish;
      end
      if (fields.freeze_time - time_offset != finish) begin
        fail($sformatf("context %0d fit freeze time %0d, expected %0d", contexts[lane], fields.freeze_time,
                       finish + time_offset));
      end
      if (!fields.valid || fields.count != visit + 1 || fields.head != (visit + 1) % 16) begin
        fail($sformatf("context %0d fit state valid %0d head %0d count %0d after visit %0d", contexts[lane],
                       fields.valid, fields.head, fields.count, visit));
      end
      if (words[8][12:0] != 13'(delays[lane][visit]) || word_doppler(words) != dopplers[lane][visit]) begin
        fail($sformatf("context %0d record delay %0d Doppler %0d, expected %0d and %0d", contexts[lane],
                       words[8][12:0], word_doppler(words), delays[lane][visit], dopplers[lane][visit]));
      end
      if (int'(words[8][31:16]) != phase_at_freeze(phases[lane][visit], dopplers[lane][visit],
                                                   starts[d] - (NUM_TAPS - 1), finish)) begin
        fail($sformatf("context %0d record phase %0h, expected %0h", contexts[lane], words[8][31:16],
                       phase_at_freeze(phases[lane][visit], dopplers[lane][visit], starts[d] - (NUM_TAPS - 1),
                                       finish)));
      end
      for (int k = 0; k < NUM_TAPS; k++) begin
        if (words[k] != written[lane][k]) begin
          fail($sformatf("context %0d frozen tap %0d %08h, written %08h", contexts[lane], k, words[k],
                         written[lane][k]));
        end
      end

      // The early read holds the frozen state with the old fit state, or the new record
      if (words[8] == early[8] && state_bits(early) == states[lane]) begin
        early_hits++;
      end
      else if (state_bits(early) != state_bits(words) || early[8] != words[8]) begin
        fail($sformatf("context %0d record read %0d slots after the freeze holds neither the old nor the new fit state",
                       contexts[lane], FIT_EARLY_SLOT));
      end

      // Fit of the history so far
      if (!dwell_locked(starts[d])) begin
        fail($sformatf("bench: context %0d out_lock low at the end of visit %0d", contexts[lane], visit));
      end
      add_history(lane, contexts[lane], words, decode_fields(states[lane]), fields.freeze_time);
      check_fit(lane, contexts[lane], fields, real'(dopplers[lane][visit]) / TWO32);
      states[lane] = state_bits(words);
      last_words[lane] = words;

      // Next start state of this context, keeping its fit state
      if (visit + 1 < FIT_VISITS) begin
        fit_visit(lane, visit + 1, starts, base, time_offset, delays, dopplers, states[lane], written[lane],
                  phases[lane][visit + 1]);
        window_write(contexts[lane], written[lane]);
      end
    end
    progress($sformatf("fit: largest coefficient difference %0.1f LSB, largest share of its tolerance %0.2f, %0d coefficients saturated, %0d of %0d early reads before the fit store",
                       fit_worst, fit_worst_share, fit_saturated, early_hits, 2 * FIT_VISITS));
    if (early_hits < FIT_VISITS) begin
      fail("fit: too few record reads fell between the freeze write-back and the fit store");
    end

    // Move the freeze time of the second context 2^31 slots back, so that its fit is too old,
    // and take its echo off the air, so that its freeze adds no record and the fit runs again
    // over the records that it has
    words = last_words[1];
    begin
      logic [511:0] record;
      for (int n = 0; n < 16; n++) begin
        record[32 * n +: 32] = words[n];
      end
      record[320 + 10 +: 64] = record[320 + 10 +: 64] - 64'h8000_0000;
      for (int n = 0; n < 16; n++) begin
        words[n] = record[32 * n +: 32];
      end
    end
    window_write(contexts[1], words);
    last_words[1] = words;
    for (int k = 0; k < NUM_TAPS; k++) begin
      echo_re[contexts[1]][k] = 0.0;
      echo_im[contexts[1]][k] = 0.0;
    end

    // A third context whose first freeze is not locked, so that its second dwell finds a fit
    // state with no records
    fit_records[2] = 0;
    finish = starts[2 * FIT_VISITS + 2] + FIT_LENGTH;
    fit_record(contexts[2], 2200, CENTRE, 0.0, 0.6, 150001, 0.0, starts[2 * FIT_VISITS + 2] - (NUM_TAPS - 1), finish,
               '0, last_words[2], phases[2][0]);
    for (int k = 0; k < NUM_TAPS; k++) begin
      echo_re[contexts[2]][k] = 0.0;
      echo_im[contexts[2]][k] = 0.0;
    end
    window_write(contexts[2], last_words[2]);

    // Predicted dwell from the stored fit, one whose fit is too old to use, and two of the
    // third context, each with the fit that follows it
    for (int d = 2 * FIT_VISITS; d < 2 * FIT_VISITS + 4; d++) begin
      lane = d < 2 * FIT_VISITS + 2 ? d % 2 : 2;
      finish = starts[d] + FIT_LENGTH;
      wait_slot(finish + FIT_CYCLES + 100);
      window_read(contexts[lane], words);
      check_evaluation(contexts[lane], d == 2 * FIT_VISITS ? RESTORE_FIT
                                       : (d == 2 * FIT_VISITS + 3 ? RESTORE_ADVANCED : RESTORE_FROZEN), last_words[lane],
                       words, lane < 2 ? fit_delays[lane][fit_records[lane] - 1] : 0.0,
                       starts[d] - (NUM_TAPS - 1) + time_offset, starts[d] - (NUM_TAPS - 1), finish);
      fields = decode_state(words);
      if (fields.freeze_time - time_offset != finish) begin
        fail($sformatf("context %0d fit freeze time %0d, expected %0d", contexts[lane], fields.freeze_time,
                       finish + time_offset));
      end
      if (dwell_locked(starts[d]) != (d == 2 * FIT_VISITS)) begin
        fail($sformatf("bench: context %0d out_lock %0d at the end of dwell %0d", contexts[lane], dwell_locked(starts[d]),
                       d));
      end
      if (dwell_locked(starts[d])) begin
        add_history(lane, contexts[lane], words, decode_state(last_words[lane]), fields.freeze_time);
      end
      if (!fields.valid || fields.count != fit_records[lane] || fields.head != fit_records[lane] % 16) begin
        fail($sformatf("context %0d fit state valid %0d head %0d count %0d after dwell %0d, with %0d records",
                       contexts[lane], fields.valid, fields.head, fields.count, d, fit_records[lane]));
      end
      check_fit(lane, contexts[lane], fields, real'(word_doppler(words)) / TWO32);
      last_words[lane] = words;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    // Idle inputs and bench state
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_i = 10'h0;
    rx_q = 10'h0;
    ref_valid = 1'b0;
    ref_i = 10'h0;
    ref_q = 10'h0;
    hop_valid = 1'b0;
    hop_context = 6'h0;
    hop_lead = 16'h0;
    hop_length = 24'h0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    failures = 0;
    notes = 0;
    finished = 1'b0;
    stream_enable = 1'b0;
    random_inputs = 1'b0;
    random_axi = 1'b0;
    axi_random_ready = 1'b0;
    axi_judge = 1'b0;
    axi_present_now = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    axi_in_reset = 1'b1;
    axi_reset_count = 0;
    axi_assert_cycle = 0;
    axi_release_cycle = 0;
    core_in_reset = 1'b1;
    core_reset_seen = 1'b0;
    core_assert_edge = 0;
    core_release_edge = 0;
    core_reset_epoch = 0;
    traffic_stop = 1'b0;
    traffic_running = 1'b0;
    traffic_count = 0;
    traffic_mirror = 32'h0;
    axi_forget();
    last_aw_accept_cycle = 0;
    last_w_accept_cycle = 0;
    last_ar_accept_cycle = 0;
    ref_sigma = 100.0;
    forward_sigma = 0.0;
    ref_drop_permille = 0;
    rx_drop_permille = 0;
    drop_burst_permille = 0;
    ref_burst_left = 0;
    rx_burst_left = 0;
    rx_gap_from = -1;
    rx_gap_to = -2;
    echo_enable = 1'b0;
    moving_echo = 1'b0;
    case_echo = 1'b0;
    case_cursor = 0;
    case_offset = 0;
    case_count = 0;
    mixed_dwells = 0;
    window_first = 1792;
    window_last = 2047;
    for (int n = 0; n < CONTEXTS; n++) begin
      case_known[n] = 1'b0;
      start_known[n] = 1'b0;
    end
    ring_check = 1'b0;
    lock_check = 1'b0;
    lock_dwell = -1;
    valid_outputs = 0;
    counted_slots = 0;
    count_from = 64'h7fff_ffff_ffff_ffff;
    count_to = 0;
    notices.delete();
    dwell_log.delete();
    plan_count = 0;
    checked_samples = 0;
    model_enable = 1'b1;
    model_reset_candidates();
    model_core_reset();
    rotator_phase = 32'h0;
    rotator_doppler = 0;
    delay_now = 0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      line_i[k] = 0;
      line_q[k] = 0;
      line_valid[k] = 1'b0;
      line_epoch[k] = 1'b0;
    end
    for (int n = 0; n < CONTEXTS; n++) begin
      echo_delay[n] = 0;
      echo_doppler[n] = 0.0;
      echo_phase[n] = 0.0;
      echo_phase_slot[n] = 0;
      for (int k = 0; k < NUM_TAPS; k++) begin
        echo_re[n][k] = 0.0;
        echo_im[n][k] = 0.0;
      end
    end

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    failure_limit = 12;
    trace_from = 0;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    composite_skew = 0;
    switch_skew = 0;
    dwell_skew = 0;
    void'($value$plusargs("dwell_skew=%d", dwell_skew));
    void'($value$plusargs("composite_skew=%d", composite_skew));
    void'($value$plusargs("switch_skew=%d", switch_skew));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    case_prefix = $sformatf("tests/cases/rotate_n%0d", NUM_TAPS);
    void'($value$plusargs("cases=%s", case_prefix));
    sample_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    misc_state = 64'hd1b5_4a32_d192_ed03 ^ (longint'(seed) << 1);
    $display("run %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);

    case (test_name)
      "workload": begin
        watchdog_cycles = 130000;
        test_workload();
        test_rotate();
        report_workload();
      end
      "rotate": begin
        watchdog_cycles = 20000;
        model_enable = 1'b0;
        start_bench();
        lock_check = 1'b1;
        test_rotate();
        report_workload();
      end
      "ring": begin
        watchdog_cycles = 40000;
        test_ring();
      end
      "converge": begin
        watchdog_cycles = 220000;
        test_converge();
        test_fit();
      end
      "gaps": begin
        watchdog_cycles = 60000;
        test_gaps();
      end
      "queue": begin
        watchdog_cycles = 180000;
        test_queue();
      end
      "axi_reset": begin
        watchdog_cycles = 40000;
        test_axi_reset();
      end
      "core_reset": begin
        watchdog_cycles = 60000;
        test_core_reset();
      end
      "resets": begin
        watchdog_cycles = 40000;
        test_resets();
      end
      "valid": begin
        watchdog_cycles = 30000;
        test_valid();
      end
      "regs": begin
        watchdog_cycles = 80000;
        test_regs();
      end
      "back_to_back": begin
        watchdog_cycles = 50000;
        test_back_to_back();
      end
      "cold": begin
        watchdog_cycles = 90000;
        test_cold();
        test_track_and_lock();
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
