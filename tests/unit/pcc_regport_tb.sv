// Register port testbench
module pcc_regport_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF_PS = 463;
  localparam int CLK_PS = 2 * CLK_HALF_PS;
  localparam int AXI_PS = 2 * CLK_PS;

  // Minimum reset lengths under test, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 102;

  localparam int WINDOW_WAIT_MAX = 200;

  // The master drives its outputs a little after the edge, so that no flop samples a new value
  localparam int DRIVE_PS = 100;
  localparam int TIMEOUT_EDGES = 4000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] BLOCK_ID = 32'h5043_4301;

  // Clocks, axi_clk rising with every second clk edge
  // The clocks stop after the last test, so that the simulation ends on the summary line.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  bit   running = 1'b1;

  initial begin
    #(CLK_HALF_PS);
    while (running) begin
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(CLK_HALF_PS);
      clk = 1'b0;
      #(CLK_HALF_PS);
    end
  end

  // Resets
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic rst;
  logic port_reset;
  logic scan_en = 1'b0;

  // The datapath reset has no load here
  pcc_core_reset u_core_reset (
    .clk            (clk),
    .reset_n        (rst_n),
    .port_reset     (port_reset),
    .reset          (),
    .register_reset (rst)
  );

  // AXI4-Lite
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // Request slot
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

  // Settings
  logic        adapt_enable;
  logic        track_enable;
  logic        predict_enable;
  logic [3:0]  acq_shift;
  logic [3:0]  track_shift;
  logic [15:0] acq_length;
  logic [15:0] track_step;
  logic [3:0]  lock_avg_shift;
  logic [7:0]  lock_on;
  logic [7:0]  lock_off;
  logic [12:0] default_delay;
  logic [23:0] default_doppler;
  logic [15:0] default_phase;

  // Status
  logic [63:0] now = '0;
  logic        lock = 1'b0;
  logic        dwell_live = 1'b0;
  logic [5:0]  live_context = '0;
  logic [4:0]  queue_count = '0;
  logic        fit_busy = 1'b0;
  logic        error_full = 1'b0;
  logic        error_lead = 1'b0;
  logic        error_overlap = 1'b0;
  logic        error_cold = 1'b0;

  // Record window
  logic         window_request;
  logic         window_write;
  logic [5:0]   window_context;
  logic [511:0] window_wdata;
  logic         window_done = 1'b0;
  logic [511:0] window_rdata = '0;
  logic [63:0]  valid_clear;
  logic [63:0]  context_valid = '0;

  pcc_axil u_axil (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .s_axi_awvalid   (awvalid),
    .s_axi_awready   (awready),
    .s_axi_awaddr    (awaddr),
    .s_axi_wvalid    (wvalid),
    .s_axi_wready    (wready),
    .s_axi_wdata     (wdata),
    .s_axi_wstrb     (wstrb),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (bready),
    .s_axi_bresp     (bresp),
    .s_axi_arvalid   (arvalid),
    .s_axi_arready   (arready),
    .s_axi_araddr    (araddr),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (rready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .core_reset      (port_reset),
    .core_ready      (core_ready),
    .slot_busy       (slot_busy),
    .response        (response),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  pcc_regs u_regs (
    .clk             (clk),
    .rst             (rst),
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

  // Error reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("  ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  // Count slots
  logic [63:0] now_load_value = '0;
  int          now_loads_asked = 0;
  int          now_loads_done = 0;

  always @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else if (now_loads_done != now_loads_asked) begin
      now <= now_load_value;
      now_loads_done <= now_loads_asked;
    end else begin
      now <= now + 64'd1;
    end
  end

  // Drive the status inputs
  bit status_random = 1'b0;
  int error_rate = 0;

  always @(posedge clk) begin
    if (status_random) begin
      lock         <= 1'($urandom);
      dwell_live   <= 1'($urandom);
      live_context <= 6'($urandom);
      queue_count  <= 5'($urandom_range(0, 16));
      fit_busy     <= 1'($urandom);
    end
    error_full    <= $urandom_range(0, 99) < error_rate;
    error_lead    <= $urandom_range(0, 99) < error_rate;
    error_overlap <= $urandom_range(0, 99) < error_rate;
    error_cold    <= $urandom_range(0, 99) < error_rate;
  end

  // Sequencer stand-in: answers a window access after a programmable wait
  logic [511:0] record [64];
  int           standin_wait = 1;
  int           standin_count = 0;
  bit           standin_busy = 1'b0;
  bit           standin_write = 1'b0;
  logic [5:0]   standin_context = '0;
  logic [511:0] standin_wdata = '0;
  int           standin_accesses = 0;
  logic [63:0]  valid_load_value = '0;
  int           valid_loads_asked = 0;
  int           valid_loads_done = 0;

  initial begin
    for (int n = 0; n < 64; n++) begin
      for (int word = 0; word < 16; word++) begin
        record[n][32*word +: 32] = $urandom;
      end
    end
  end

  task automatic standin_finish(input bit write, input logic [5:0] context_index, input logic [511:0] data,
                                inout logic [63:0] set_mask);
    window_done <= 1'b1;
    standin_accesses++;
    if (write) begin
      record[context_index] <= data;
      set_mask[context_index] = 1'b1;
    end else begin
      window_rdata <= record[context_index];
    end
  endtask

  always @(posedge clk) begin
    logic [63:0] set_mask;
    set_mask = '0;
    window_done <= 1'b0;
    for (int word = 0; word < 16; word++) begin
      window_rdata[32*word +: 32] <= $urandom;
    end
    if (rst) begin
      standin_busy <= 1'b0;
      context_valid <= '0;
    end else begin
      if (window_request) begin
        if (standin_wait <= 1) begin
          standin_finish(window_write, window_context, window_wdata, set_mask);
        end else begin
          standin_busy    <= 1'b1;
          standin_count   <= standin_wait - 2;
          standin_write   <= window_write;
          standin_context <= window_context;
          standin_wdata   <= window_wdata;
        end
      end else if (standin_busy) begin
        if (standin_count == 0) begin
          standin_busy <= 1'b0;
          standin_finish(standin_write, standin_context, standin_wdata, set_mask);
        end else begin
          standin_count <= standin_count - 1;
        end
      end
      if (valid_loads_done != valid_loads_asked) begin
        context_valid <= valid_load_value;
        valid_loads_done <= valid_loads_asked;
      end else begin
        context_valid <= (context_valid & ~valid_clear) | set_mask;
      end
    end
  end

  // Reference model of the registers, cycle by cycle on clk
  logic [31:0] model_reg [18];
  logic [31:0] model_window [16];
  bit          model_window_known [16];
  logic [3:0]  model_error;
  logic [31:0] model_time_high;
  logic [63:0] model_valid_clear;
  bit          model_window_request;
  bit          model_window_write;
  bit          model_window_wait;
  bit          model_started = 1'b0;

  bit          pending = 1'b0;
  int          pending_id;
  bit          pending_write;
  logic [9:0]  pending_address;
  logic [31:0] pending_data;
  logic [3:0]  pending_strobe;

  int          executed_id = -1;
  int          taken_id = -1;
  bit          executed_finished;
  bit          executed_error;
  logic [31:0] executed_data;
  bit          executed_data_known;
  bit          executed_command;
  bit          reset_since_accept = 1'b0;
  int          executions = 0;

  function automatic logic [31:0] field_mask(input int word);
    case (word)
      1:       return 32'h0000_0007;
      2:       return 32'h00FF_FFFF;
      3:       return 32'h0000_FFFF;
      4:       return 32'h00FF_FF0F;
      5:       return 32'h0000_1FFF;
      6:       return 32'h00FF_FFFF;
      7:       return 32'h0000_FFFF;
      16:      return 32'h0000_003F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int word);
    case (word)
      0:       return BLOCK_ID;
      1:       return 32'h0000_0005;
      2:       return 32'h0002_0098;
      3:       return 32'h0000_0000;
      4:       return 32'h00DA_C00A;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void model_reset();
    for (int word = 0; word < 18; word++) begin
      model_reg[word] = reset_value(word);
    end
    model_error = '0;
    model_time_high = '0;
    model_valid_clear = '0;
    model_window_request = 1'b0;
    model_window_write = 1'b0;
    model_window_wait = 1'b0;
    pending = 1'b0;
  endfunction

  // Check the core outputs against the model
  function automatic void check_outputs();
    if ({predict_enable, track_enable, adapt_enable} != model_reg[1][2:0]) begin
      fail($sformatf("CTRL outputs %b, expected %b", {predict_enable, track_enable, adapt_enable}, model_reg[1][2:0]));
    end
    if ({acq_length, track_shift, acq_shift} != model_reg[2][23:0]) begin
      fail($sformatf("STEP outputs %h, expected %h", {acq_length, track_shift, acq_shift}, model_reg[2][23:0]));
    end
    if (track_step != model_reg[3][15:0]) begin
      fail($sformatf("TRACK output %h, expected %h", track_step, model_reg[3][15:0]));
    end
    if ({lock_off, lock_on, lock_avg_shift} != {model_reg[4][23:8], model_reg[4][3:0]}) begin
      fail("LOCK outputs differ from the model");
    end
    if (default_delay != model_reg[5][12:0] || default_doppler != model_reg[6][23:0] || default_phase != model_reg[7][15:0]) begin
      fail("default outputs differ from the model");
    end
    if (window_context != model_reg[16][5:0]) begin
      fail($sformatf("window_context %0d, expected %0d", window_context, model_reg[16][5:0]));
    end
    if (valid_clear != model_valid_clear) begin
      fail($sformatf("valid_clear %h, expected %h", valid_clear, model_valid_clear));
    end
    if (window_request != model_window_request) begin
      fail($sformatf("window_request %b, expected %b", window_request, model_window_request));
    end
    if (window_request) begin
      if (window_write != model_window_write) begin
        fail("window_write differs from the command");
      end
      for (int word = 0; word < 16; word++) begin
        if (model_window_known[word] && window_wdata[32*word +: 32] != model_window[word]) begin
          fail($sformatf("window word %0d handed over as %h, expected %h", word, window_wdata[32*word +: 32], model_window[word]));
        end
      end
    end
  endfunction

  // Execute one request as the registers should
  function automatic void model_execute();
    int          word;
    bit          hole;
    bit          command;
    logic [31:0] mask;
    logic [31:0] value;
    bit          known;

    word = int'(pending_address);
    hole = !(word <= 13 || word == 16 || word == 17 || (word >= 32 && word <= 47));
    command = pending_write && word == 17 && pending_strobe[0] && (pending_data[7:0] == 8'd1 || pending_data[7:0] == 8'd2);
    mask = strobe_mask(pending_strobe);
    value = '0;
    known = 1'b1;

    if (!pending_write && !hole) begin
      case (word)
        0, 1, 2, 3, 4, 5, 6, 7, 16: value = model_reg[word];
        8:  value = {18'd0, fit_busy, queue_count, live_context, dwell_live, lock};
        9:  value = {28'd0, model_error};
        10: value = now[31:0];
        11: value = model_time_high;
        12: value = context_valid[31:0];
        13: value = context_valid[63:32];
        17: value = '0;
        default: begin
          value = model_window[word - 32];
          known = model_window_known[word - 32];
        end
      endcase
      if (word == 10) begin
        model_time_high = now[63:32];
      end
    end

    if (pending_write && !hole) begin
      case (word)
        1, 2, 3, 4, 5, 6, 7, 16: begin
          model_reg[word] = (model_reg[word] & ~(mask & field_mask(word))) | (pending_data & mask & field_mask(word));
        end
        12: model_valid_clear[31:0] = pending_data & mask;
        13: model_valid_clear[63:32] = pending_data & mask;
        default: begin
          if (word >= 32) begin
            model_window[word - 32] = (model_window[word - 32] & ~mask) | (pending_data & mask);
            if (mask == 32'hFFFF_FFFF) begin
              model_window_known[word - 32] = 1'b1;
            end
          end
        end
      endcase
    end

    if (command) begin
      model_window_request = 1'b1;
      model_window_write = pending_data[7:0] == 8'd2;
      model_window_wait = 1'b1;
    end

    executed_id = pending_id;
    executed_finished = !command;
    executed_error = hole || (pending_write && word == 17 && !command);
    executed_data = (pending_write || executed_error) ? 32'd0 : value;
    executed_data_known = known;
    executed_command = command;
    executions++;
  endfunction

  // AXI monitor state
  int          accept_count = 0;
  int          current_id = 0;
  bit          current_open = 1'b0;
  bit          current_write;
  logic [11:0] current_address;
  bit          current_saw_reset;
  bit          current_answered;
  bit          write_address_seen = 1'b0;
  bit          write_data_seen = 1'b0;
  logic [11:0] seen_address;
  time         last_accept_time = 0;
  time         previous_accept_time = 0;
  int          accept_id = 0;
  bit          accept_core_ready = 1'b0;
  time         last_write_ready_time = 0;
  time         last_read_ready_time = 0;
  time         last_response_time = 0;
  int          axi_reset_quiet = 0;
  int          responses = 0;
  int          slverr_responses = 0;
  int          dropped_transfers = 0;

  bit          bready_before = 1'b0;
  bit          rready_before = 1'b0;
  logic [2:0]  rst_history = '0;
  logic [2:0]  axi_rst_n_history = '0;
  bit          bvalid_before = 1'b0;
  bit          rvalid_before = 1'b0;
  logic [1:0]  bresp_before;
  logic [1:0]  rresp_before;
  logic [31:0] rdata_before;

  // Check and model, one clk edge at a time
  always @(posedge clk) begin
    bit axi_edge;
    logic [3:0] error_clear;
    axi_edge = axi_clk;

    if (model_started && !rst) begin
      check_outputs();
    end

    // AXI side, at axi_clk edges
    if (axi_edge) begin
      if (!axi_rst_n) begin
        // A transfer accepted before the reset fell has been handed to the core
        if (axi_reset_quiet == 0 && current_open && !current_answered && taken_id != current_id
            && last_accept_time < $time && !current_saw_reset) begin
          fail($sformatf("transfer %0d accepted before the AXI reset was not handed to the core", current_id));
        end
        axi_reset_quiet = 4;
        if (current_open) begin
          dropped_transfers++;
        end
        current_open = 1'b0;
        write_address_seen = 1'b0;
        write_data_seen = 1'b0;
      end else if (axi_reset_quiet > 0) begin
        axi_reset_quiet--;
      end

      // READY only while the logic behind the port is out of reset and the slot is empty
      if (awready || wready || arready) begin
        if (rst_history[2]) begin
          fail("READY high although the core reset reached the front end");
        end
        if (rst) begin
          fail("READY high while the registers are in reset");
        end
        if (axi_rst_n_history[2] == 1'b0) begin
          fail("READY high within two cycles of the AXI reset");
        end
        if (standin_busy || window_request) begin
          fail("READY high while a window access is outstanding");
        end
        if (awready != wready) begin
          fail("write address and data READY differ");
        end
        if ((awready || wready) && arready) begin
          fail("read and write READY together");
        end
      end

      // Response channels hold until taken
      if (bvalid_before && !bready_before && axi_reset_quiet == 0 && (!bvalid || bresp != bresp_before)) begin
        fail("write response dropped or changed before BREADY");
      end
      if (rvalid_before && !rready_before && axi_reset_quiet == 0 && (!rvalid || rresp != rresp_before || rdata != rdata_before)) begin
        fail("read response dropped or changed before RREADY");
      end

      // Response of the open transfer
      if ((bvalid || rvalid) && axi_reset_quiet == 0) begin
        if (!current_open) begin
          fail("response without an open transfer");
        end else if (!current_answered) begin
          current_answered = 1'b1;
          responses++;
          last_response_time = $time;
          if (bvalid != current_write || rvalid == current_write) begin
            fail("response on the wrong channel");
          end
          if (current_saw_reset) begin
            slverr_responses++;
            if ((current_write ? bresp : rresp) != SLVERR) begin
              fail("transfer that met the core reset did not end with SLVERR");
            end
            if (!current_write && rdata != 32'd0) begin
              fail("SLVERR read returned data");
            end
          end else begin
            if (executed_id != current_id || !executed_finished) begin
              fail($sformatf("response to transfer %0d before its execution (last executed %0d)", current_id, executed_id));
            end else begin
              if ((current_write ? bresp : rresp) != (executed_error ? SLVERR : OKAY)) begin
                fail($sformatf("transfer %0d at %h: response %b", current_id, current_address, current_write ? bresp : rresp));
              end
              if (executed_error) begin
                slverr_responses++;
              end
              if (!current_write && executed_data_known && rdata != executed_data) begin
                fail($sformatf("read of %h returned %h, expected %h", current_address, rdata, executed_data));
              end
              // The response rises at the second axi_clk edge after the handshake and is seen here one edge later
              if (!executed_command && $time - last_accept_time != 3 * AXI_PS) begin
                fail($sformatf("response %0t ps after the handshake", $time - last_accept_time - AXI_PS));
              end
            end
          end
        end
      end else if (current_open && !current_answered && (!core_ready || port_reset)) begin
        current_saw_reset = 1'b1;
      end

      // Close the transfer when its response is taken
      if (current_open && current_answered && ((bvalid && bready) || (rvalid && rready))) begin
        current_open = 1'b0;
      end

      // Accept a transfer
      if (awvalid && awready) begin
        write_address_seen = 1'b1;
        seen_address = awaddr;
      end
      if (wvalid && wready) begin
        write_data_seen = 1'b1;
      end
      if (awready) begin
        last_write_ready_time = $time;
      end
      if (arready) begin
        last_read_ready_time = $time;
      end
      if ((write_address_seen && write_data_seen) || (arvalid && arready)) begin
        if (current_open) begin
          fail("second transfer accepted while one is open");
        end
        current_id++;
        accept_count++;
        current_open = 1'b1;
        current_answered = 1'b0;
        current_write = write_address_seen && write_data_seen;
        current_address = current_write ? seen_address : araddr;
        current_saw_reset = !core_ready || port_reset;
        previous_accept_time = last_accept_time;
        last_accept_time = $time;
        accept_id = current_id;
        accept_core_ready = core_ready && !port_reset;
        reset_since_accept = 1'b0;
        write_address_seen = 1'b0;
        write_data_seen = 1'b0;
      end

      bvalid_before <= bvalid;
      rvalid_before <= rvalid;
      bresp_before <= bresp;
      rresp_before <= rresp;
      rdata_before <= rdata;
      bready_before <= bready;
      rready_before <= rready;
      axi_rst_n_history <= {axi_rst_n_history[1:0], axi_rst_n};
    end

    // Core side
    if (rst) begin
      model_reset();
      model_started = 1'b1;
      reset_since_accept = 1'b1;
    end else if (model_started) begin
      error_clear = '0;
      model_valid_clear = '0;
      model_window_request = 1'b0;

      if (model_window_wait && window_done) begin
        model_window_wait = 1'b0;
        executed_finished = 1'b1;
        if (!model_window_write) begin
          for (int word = 0; word < 16; word++) begin
            model_window[word] = window_rdata[32*word +: 32];
            model_window_known[word] = 1'b1;
          end
        end
      end

      if (pending) begin
        if (pending_write && pending_address == 10'd9 && pending_strobe[0]) begin
          error_clear = pending_data[3:0];
        end
        model_execute();
        pending = 1'b0;
      end

      model_error = (model_error & ~error_clear) | {error_cold, error_overlap, error_lead, error_full};

      if (request && !slot_busy && core_ready) begin
        if (reset_since_accept) begin
          fail($sformatf("transfer %0d taken by the core after a core reset", current_id));
        end
        pending = 1'b1;
        pending_id = current_id;
        taken_id = current_id;
        pending_write = request_write;
        pending_address = request_address;
        pending_data = request_data;
        pending_strobe = request_strobe;
      end

      // Every accepted transfer reaches the core one clk cycle after its handshake
      if (last_accept_time == $time - CLK_PS && accept_core_ready && taken_id != accept_id) begin
        fail($sformatf("transfer %0d not handed to the core after its handshake", accept_id));
      end
    end

    rst_history <= {rst_history[1:0], rst};
  end

  // AXI master
  int aw_delay_max = 0;
  int w_delay_max = 0;
  int response_delay_max = 0;

  bit          edge_reset;
  bit          edge_aw;
  bit          edge_w;
  bit          edge_b;
  bit          edge_ar;
  bit          edge_r;
  logic [1:0]  edge_bresp;
  logic [1:0]  edge_rresp;
  logic [31:0] edge_rdata;

  // Sample the handshakes at the edge, then drive a little after it
  task automatic axi_edge();
    @(posedge axi_clk);
    edge_reset = !axi_rst_n;
    edge_aw = awvalid && awready;
    edge_w = wvalid && wready;
    edge_b = bvalid && bready;
    edge_ar = arvalid && arready;
    edge_r = rvalid && rready;
    edge_bresp = bresp;
    edge_rresp = rresp;
    edge_rdata = rdata;
    #(DRIVE_PS);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output bit dropped);
    int aw_wait;
    int w_wait;
    int b_wait;
    int guard;
    bit aw_done;
    bit w_done;

    aw_wait = $urandom_range(0, aw_delay_max);
    w_wait = $urandom_range(0, w_delay_max);
    b_wait = $urandom_range(0, response_delay_max);
    aw_done = 1'b0;
    w_done = 1'b0;
    dropped = 1'b0;
    resp = 2'b11;
    guard = 0;

    // Address and data
    while (!(aw_done && w_done)) begin
      if (!aw_done && aw_wait == 0) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (!w_done && w_wait == 0) begin
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
      end
      axi_edge();
      if (edge_reset) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        dropped = 1'b1;
        return;
      end
      if (edge_aw) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (edge_w) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      if (aw_wait > 0) begin
        aw_wait--;
      end
      if (w_wait > 0) begin
        w_wait--;
      end
      guard++;
      if (guard > TIMEOUT_EDGES) begin
        fail($sformatf("write to %h never accepted", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        dropped = 1'b1;
        return;
      end
    end

    // Response
    bready = b_wait == 0;
    forever begin
      axi_edge();
      if (edge_reset) begin
        bready = 1'b0;
        dropped = 1'b1;
        return;
      end
      if (edge_b) begin
        resp = edge_bresp;
        bready = 1'b0;
        return;
      end
      if (b_wait > 0) begin
        b_wait--;
        bready = b_wait == 0;
      end
      guard++;
      if (guard > TIMEOUT_EDGES) begin
        fail($sformatf("write to %h never answered", address));
        bready = 1'b0;
        dropped = 1'b1;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit dropped);
    int ar_wait;
    int r_wait;
    int guard;

    ar_wait = $urandom_range(0, aw_delay_max);
    r_wait = $urandom_range(0, response_delay_max);
    dropped = 1'b0;
    resp = 2'b11;
    data = '0;
    guard = 0;

    // Address
    forever begin
      if (ar_wait == 0) begin
        arvalid = 1'b1;
        araddr = address;
      end
      axi_edge();
      if (edge_reset) begin
        arvalid = 1'b0;
        dropped = 1'b1;
        return;
      end
      if (edge_ar) begin
        arvalid = 1'b0;
        break;
      end
      if (ar_wait > 0) begin
        ar_wait--;
      end
      guard++;
      if (guard > TIMEOUT_EDGES) begin
        fail($sformatf("read of %h never accepted", address));
        arvalid = 1'b0;
        dropped = 1'b1;
        return;
      end
    end

    // Response
    rready = r_wait == 0;
    forever begin
      axi_edge();
      if (edge_reset) begin
        rready = 1'b0;
        dropped = 1'b1;
        return;
      end
      if (edge_r) begin
        resp = edge_rresp;
        data = edge_rdata;
        rready = 1'b0;
        return;
      end
      if (r_wait > 0) begin
        r_wait--;
        rready = r_wait == 0;
      end
      guard++;
      if (guard > TIMEOUT_EDGES) begin
        fail($sformatf("read of %h never answered", address));
        rready = 1'b0;
        dropped = 1'b1;
        return;
      end
    end
  endtask

  // Shorthands for single transfers
  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    bit dropped;
    axi_write(address, data, strobe, resp, dropped);
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit dropped;
    axi_read(address, data, resp, dropped);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    read_word(address, data, resp);
    if (data != expected || resp != expected_resp) begin
      fail($sformatf("read of %h gave %h/%b, expected %h/%b", address, data, resp, expected, expected_resp));
    end
  endtask

  // Read every register, the monitor comparing each answer with the model
  task automatic read_all();
    logic [31:0] data;
    logic [1:0] resp;
    for (int word = 0; word < 18; word++) begin
      read_word(12'(4 * word), data, resp);
    end
    for (int word = 32; word < 48; word++) begin
      read_word(12'(4 * word), data, resp);
    end
  endtask

  // Random register traffic, window commands included
  task automatic random_transfer();
    int choice;
    int word;
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    logic [3:0] strobe;

    choice = $urandom_range(0, 99);
    strobe = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'hF;
    if (choice < 35) begin
      word = $urandom_range(0, 17);
      axi_read(12'(4 * word), data, resp, dropped);
    end else if (choice < 45) begin
      word = $urandom_range(32, 47);
      axi_read(12'(4 * word), data, resp, dropped);
    end else if (choice < 70) begin
      word = $urandom_range(1, 16);
      axi_write(12'(4 * word), $urandom, strobe, resp, dropped);
    end else if (choice < 82) begin
      word = $urandom_range(32, 47);
      axi_write(12'(4 * word), $urandom, strobe, resp, dropped);
    end else if (choice < 92) begin
      standin_wait = ($urandom_range(0, 3) == 0) ? WINDOW_WAIT_MAX : $urandom_range(1, 40);
      axi_write(12'h044, 32'($urandom_range(1, 2)), 4'hF, resp, dropped);
    end else if (choice < 96) begin
      axi_write(12'(4 * $urandom_range(12, 13)), $urandom & $urandom, strobe, resp, dropped);
    end else begin
      word = $urandom_range(48, 1023);
      if ($urandom_range(0, 1) == 0) begin
        axi_read(12'(4 * word + $urandom_range(0, 3)), data, resp, dropped);
      end else begin
        axi_write(12'(4 * word), $urandom, strobe, resp, dropped);
      end
    end
  endtask

  // Reset pulses on the pins, timed from the task call
  task automatic core_reset_pulse(input int cycles, input int offset_ps = 0);
    #(offset_ps);
    rst_n = 1'b0;
    #(cycles * CLK_PS);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int cycles, input int offset_ps = 0);
    #(offset_ps);
    axi_rst_n = 1'b0;
    #(cycles * AXI_PS);
    axi_rst_n = 1'b1;
  endtask

  // Keep a pin edge clear of the rising clock edges, where the simulation would race the synchronizers
  task automatic avoid_edges();
    int phase;
    phase = int'(($time + CLK_PS - CLK_HALF_PS) % CLK_PS);
    if (phase < 100) begin
      #(100 - phase);
    end else if (phase > CLK_PS - 100) begin
      #(CLK_PS - phase + 100);
    end
  endtask

  // First clk edge after now, and the first transfer accepted after a release now
  function automatic time next_clk_edge();
    return $time + (CLK_PS - ($time + CLK_PS - CLK_HALF_PS) % CLK_PS);
  endfunction

  function automatic time next_axi_edge();
    time edge_time;
    edge_time = next_clk_edge();
    if ((edge_time - CLK_HALF_PS) % AXI_PS != 0) begin
      edge_time += CLK_PS;
    end
    return edge_time;
  endfunction

  function automatic time first_accept_after_core_release();
    time edge_time;
    edge_time = next_clk_edge();
    return ((edge_time - CLK_HALF_PS) % AXI_PS == 0) ? edge_time + 6 * CLK_PS : edge_time + 5 * CLK_PS;
  endfunction

  function automatic time first_accept_after_axi_release();
    return next_axi_edge() + 3 * AXI_PS;
  endfunction

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (current_open || slot_busy || standin_busy || !core_ready || rst || !axi_rst_n) begin
      axi_edge();
      guard++;
      if (guard > TIMEOUT_EDGES) begin
        fail("port never became idle");
        return;
      end
    end
    repeat (2) axi_edge();
  endtask

  // Test bookkeeping
  int passed = 0;
  int failed = 0;
  int errors_at_start;

  task automatic begin_test(input string name);
    errors_at_start = errors;
    $display("test %s", name);
  endtask

  task automatic end_test();
    if (errors == errors_at_start) begin
      passed++;
      $display("  ok (%0d transfers so far, %0d SLVERR, %0d dropped)", responses, slverr_responses, dropped_transfers);
    end else begin
      failed++;
      $display("  FAILED with %0d errors", errors - errors_at_start);
    end
  endtask

  // Tests
  task automatic test_reset_values();
    logic [31:0] data;
    logic [1:0] resp;
    begin_test("reset_values");
    read_check(12'h000, BLOCK_ID);
    read_check(12'h004, 32'h0000_0005);
    read_check(12'h008, 32'h0002_0098);
    read_check(12'h00C, 32'h0000_0000);
    read_check(12'h010, 32'h00DA_C00A);
    for (int word = 5; word < 18; word++) begin
      if (word != 10 && word != 14 && word != 15) begin
        read_check(12'(4 * word), 32'd0);
      end
    end
    read_word(12'h028, data, resp);
    if (resp != OKAY || data < 32'd10 || data > 32'd2000) begin
      fail($sformatf("TIME_LO after reset reads %0d", data));
    end
    if (acq_shift != 4'd8 || track_shift != 4'd9 || acq_length != 16'd512 || track_step != 16'd0
        || lock_avg_shift != 4'd10 || lock_on != 8'd192 || lock_off != 8'd218 || track_enable) begin
      fail("tuned settings not at their reset values");
    end
    end_test();
  endtask

  task automatic test_register_access();
    begin_test("register_access");
    for (int round = 0; round < 300; round++) begin
      int word;
      word = $urandom_range(1, 16);
      write_word(12'(4 * word), $urandom, ($urandom_range(0, 1) == 0) ? 4'hF : 4'($urandom));
      read_all_one(word);
      if (last_accept_time - previous_accept_time != 5 * AXI_PS) begin
        fail($sformatf("back-to-back transfers accepted %0t ps apart", last_accept_time - previous_accept_time));
      end
    end
    read_all();
    end_test();
  endtask

  task automatic read_all_one(input int word);
    logic [31:0] data;
    logic [1:0] resp;
    read_word(12'(4 * word), data, resp);
  endtask

  task automatic test_holes();
    logic [1:0] resp;
    bit dropped;
    logic [31:0] data;
    int holes [12] = '{14, 15, 18, 31, 48, 63, 64, 255, 256, 512, 1022, 1023};
    begin_test("holes_and_read_only");
    foreach (holes[n]) begin
      read_check(12'(4 * holes[n]), 32'd0, SLVERR);
      axi_write(12'(4 * holes[n]), 32'hFFFF_FFFF, 4'hF, resp, dropped);
      if (resp != SLVERR) begin
        fail($sformatf("write to hole %h answered %b", 4 * holes[n], resp));
      end
    end
    read_check(12'h03B, 32'd0, SLVERR);
    foreach (holes[n]) begin
      axi_read(12'(4 * holes[n] + 3), data, resp, dropped);
    end
    axi_write(12'h000, 32'h1234_5678, 4'hF, resp, dropped);
    if (resp != OKAY) begin
      fail("write to ID not OKAY");
    end
    axi_write(12'h020, 32'hFFFF_FFFF, 4'hF, resp, dropped);
    axi_write(12'h028, 32'hFFFF_FFFF, 4'hF, resp, dropped);
    axi_write(12'h02C, 32'hFFFF_FFFF, 4'hF, resp, dropped);
    read_check(12'h000, BLOCK_ID);
    read_check(12'h044, 32'd0);
    read_word(12'h006, data, resp);
    read_all();
    end_test();
  endtask

  task automatic test_status_and_errors();
    logic [31:0] data;
    logic [1:0] resp;
    begin_test("status_and_errors");
    status_random = 1'b1;
    for (int round = 0; round < 150; round++) begin
      read_word(12'h020, data, resp);
    end
    error_rate = 3;
    for (int round = 0; round < 300; round++) begin
      if ($urandom_range(0, 1) == 0) begin
        read_word(12'h024, data, resp);
      end else begin
        write_word(12'h024, $urandom, 4'($urandom));
      end
    end
    error_rate = 0;
    repeat (4) axi_edge();
    write_word(12'h024, 32'hF);
    read_check(12'h024, 32'd0);
    error_rate = 100;
    write_word(12'h024, 32'hF);
    error_rate = 0;
    repeat (4) axi_edge();
    read_check(12'h024, 32'hF);
    write_word(12'h024, 32'h5);
    read_check(12'h024, 32'hA);
    write_word(12'h024, 32'hF, 4'hE);
    read_check(12'h024, 32'hA);
    write_word(12'h024, 32'hF);
    read_check(12'h024, 32'h0);
    status_random = 1'b0;
    end_test();
  endtask

  task automatic test_time();
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] resp;
    logic [63:0] value;
    begin_test("time_latch");
    for (int round = 0; round < 40; round++) begin
      now_load_value = {32'($urandom_range(0, 7)), 32'hFFFF_FFFF - 32'($urandom_range(0, 60))};
      now_loads_asked++;
      repeat (2) axi_edge();
      read_word(12'h028, low, resp);
      read_word(12'h02C, high, resp);
      value = {high, low};
      if (value < now_load_value || value > now_load_value + 64'd40) begin
        fail($sformatf("TIME read %h after loading %h", value, now_load_value));
      end
    end

    // The high word holds across the carry and across other reads
    for (int round = 0; round < 20; round++) begin
      logic [31:0] held;
      now_load_value = {32'($urandom), 32'hFFFF_FFF0 - 32'($urandom_range(0, 20))};
      now_loads_asked++;
      repeat (2) axi_edge();
      read_word(12'h028, low, resp);
      held = now[63:32] - ((now[31:0] < low) ? 32'd1 : 32'd0);
      repeat (20) axi_edge();
      read_word(12'h000, low, resp);
      read_word(12'h020, low, resp);
      read_word(12'h02C, high, resp);
      read_word(12'h02C, high, resp);
      if (high != held || now[63:32] == held) begin
        fail($sformatf("TIME_HI reads %h, latched %h, counter now %h", high, held, now[63:32]));
      end
    end
    end_test();
  endtask

  task automatic test_valid();
    logic [31:0] data;
    logic [1:0] resp;
    begin_test("valid_bits");
    for (int round = 0; round < 60; round++) begin
      valid_load_value = {$urandom, $urandom};
      valid_loads_asked++;
      repeat (2) axi_edge();
      read_word(12'h030, data, resp);
      read_word(12'h034, data, resp);
      write_word(12'(($urandom_range(0, 1) == 0) ? 12'h030 : 12'h034), $urandom, 4'($urandom));
      read_word(12'h030, data, resp);
      read_word(12'h034, data, resp);
    end
    write_word(12'h030, 32'hFFFF_FFFF);
    write_word(12'h034, 32'hFFFF_FFFF);
    read_check(12'h030, 32'd0);
    read_check(12'h034, 32'd0);
    end_test();
  endtask

  task automatic test_window();
    logic [1:0] resp;
    bit dropped;
    logic [511:0] expected;
    int waits [8] = '{1, 2, 3, 7, 30, 99, 150, 200};
    int accesses;
    begin_test("record_window");
    foreach (waits[n]) begin
      logic [5:0] index;
      index = 6'($urandom);
      for (int word = 0; word < 16; word++) begin
        expected[32*word +: 32] = $urandom;
        write_word(12'(12'h080 + 4 * word), expected[32*word +: 32]);
      end
      write_word(12'h040, 32'(index));
      standin_wait = waits[n];
      accesses = standin_accesses;
      axi_write(12'h044, 32'd2, 4'hF, resp, dropped);
      if (resp != OKAY || standin_accesses != accesses + 1) begin
        fail("window write not answered after the access");
      end
      if (last_response_time - last_accept_time < time'(waits[n] * CLK_PS)) begin
        fail($sformatf("window write answered %0t ps after acceptance with a wait of %0d cycles",
                       last_response_time - last_accept_time, waits[n]));
      end
      repeat (2) @(posedge clk);
      if (record[index] != expected || !context_valid[index]) begin
        fail($sformatf("record %0d not written by the window", index));
      end
      read_all();

      index = 6'($urandom);
      write_word(12'h040, 32'(index));
      axi_write(12'h044, 32'd1, 4'hF, resp, dropped);
      if (resp != OKAY) begin
        fail("window read not OKAY");
      end
      for (int word = 0; word < 16; word++) begin
        read_check(12'(12'h080 + 4 * word), record[index][32*word +: 32]);
      end
    end

    standin_wait = 3;
    accesses = standin_accesses;
    axi_write(12'h044, 32'd0, 4'hF, resp, dropped);
    axi_write(12'h044, 32'd3, 4'hF, resp, dropped);
    axi_write(12'h044, 32'h104, 4'hF, resp, dropped);
    axi_write(12'h044, 32'hFF, 4'hF, resp, dropped);
    axi_write(12'h044, 32'd1, 4'hE, resp, dropped);
    if (resp != SLVERR || standin_accesses != accesses) begin
      fail("bad window command started an access");
    end
    for (int word = 0; word < 16; word++) begin
      write_word(12'(12'h080 + 4 * word), $urandom, 4'($urandom));
    end
    read_all();
    end_test();
  endtask

  task automatic test_handshakes();
    begin_test("handshake_orders");
    aw_delay_max = 6;
    w_delay_max = 6;
    response_delay_max = 5;
    for (int round = 0; round < 400; round++) begin
      random_transfer();
    end
    aw_delay_max = 0;
    w_delay_max = 0;
    response_delay_max = 0;
    read_all();
    end_test();
  endtask

  task automatic test_read_write_together();
    logic [31:0] data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_dropped;
    bit write_dropped;
    begin_test("read_and_write_together");
    for (int round = 0; round < 20; round++) begin
      logic [31:0] value;
      value = $urandom & 32'h00FF_FFFF;
      axi_edge();
      fork
        axi_write(12'h018, value, 4'hF, write_resp, write_dropped);
        axi_read(12'h018, data, read_resp, read_dropped);
      join
      if (last_read_ready_time <= last_write_ready_time) begin
        fail("read accepted ahead of a write that arrived with it");
      end
      if (data != value || read_resp != OKAY || write_resp != OKAY) begin
        fail($sformatf("read arriving with a write returned %h, expected the written %h", data, value));
      end
    end
    end_test();
  endtask

  // Core reset with the master holding a transfer, then the first access
  task automatic test_core_reset_first_access();
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    time expected;
    begin_test("core_reset_first_access");
    for (int phase = 0; phase < 4; phase++) begin
      wait_idle();
      write_word(12'h00C, 32'h0000_1234);
      @(posedge clk);
      #(200 + 463 * (phase % 2));
      rst_n = 1'b0;
      #(CORE_RESET_CYCLES * CLK_PS + (phase / 2) * CLK_PS);
      rst_n = 1'b1;
      expected = first_accept_after_core_release();
      axi_read(12'h00C, data, resp, dropped);
      if (last_accept_time != expected) begin
        fail($sformatf("first transfer after the core reset accepted at %0t, expected %0t", last_accept_time, expected));
      end
      if (data != 32'h0000_0000 || resp != OKAY) begin
        fail("TRACK not at its reset value after the core reset");
      end
    end
    for (int phase = 0; phase < 4; phase++) begin
      wait_idle();
      fork
        axi_read(12'h00C, data, resp, dropped);
        begin
          #(100 + 463 * phase);
          rst_n = 1'b0;
          #(CORE_RESET_CYCLES * CLK_PS);
          rst_n = 1'b1;
        end
      join
      read_all();
    end
    end_test();
  endtask

  // AXI reset while a window write waits behind the state memories
  task automatic test_axi_reset_window();
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    logic [511:0] expected;
    logic [5:0] index;
    int accesses;
    time first_edge;
    begin_test("axi_reset_during_window_access");
    for (int round = 0; round < 6; round++) begin
      wait_idle();
      index = 6'($urandom);
      for (int word = 0; word < 16; word++) begin
        expected[32*word +: 32] = $urandom;
        write_word(12'(12'h080 + 4 * word), expected[32*word +: 32]);
      end
      write_word(12'h040, 32'(index));
      write_word(12'h030, 32'hFFFF_FFFF);
      write_word(12'h034, 32'hFFFF_FFFF);
      standin_wait = WINDOW_WAIT_MAX;
      accesses = standin_accesses;
      fork
        axi_write(12'h044, 32'd2, 4'hF, resp, dropped);
        begin
          wait (window_request);
          repeat (round) @(posedge clk);
          #(150);
          if (round < 3) begin
            axi_reset_pulse(AXI_RESET_CYCLES);
          end else begin
            axi_reset_pulse(4 + 20 * round);
          end
        end
      join
      if (!dropped) begin
        fail("window write answered although the AXI reset came first");
      end

      // First access at the first edge after the release
      axi_edge();
      first_edge = $time - DRIVE_PS;
      axi_read(12'h040, data, resp, dropped);
      if (round < 3 && last_accept_time != first_edge + 3 * AXI_PS) begin
        fail($sformatf("first transfer after the AXI reset accepted at %0t, expected %0t", last_accept_time, first_edge + 3 * AXI_PS));
      end
      if (data != 32'(index) || resp != OKAY) begin
        fail("first read after the AXI reset returned a stale answer");
      end
      if (standin_accesses != accesses + 1 || record[index] != expected || !context_valid[index]) begin
        fail("window write handed to the core did not take effect");
      end
      read_all();
    end
    end_test();
  endtask

  // Resets in every clk cycle of one transfer
  task automatic test_reset_sweep(input int kind, input int which);
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    int last_offset;
    time expected;
    string kinds [5] = '{"write", "read", "window_word", "window_read", "window_write"};
    string resets [3] = '{"core", "axi", "both"};
    begin_test($sformatf("reset_sweep_%s_%s", resets[which], kinds[kind]));
    last_offset = (kind == 4) ? WINDOW_WAIT_MAX + 30 : 40;
    for (int offset = 0; offset < last_offset; offset++) begin
      wait_idle();
      standin_wait = (kind == 4) ? WINDOW_WAIT_MAX : 12;
      write_word(12'h014, 32'h0000_0ABC);
      axi_edge();
      fork
        begin
          case (kind)
            0:       axi_write(12'h014, 32'h0000_1555, 4'hF, resp, dropped);
            1:       axi_read(12'h014, data, resp, dropped);
            2:       axi_write(12'h090, $urandom, 4'hF, resp, dropped);
            3:       axi_write(12'h044, 32'd1, 4'hF, resp, dropped);
            default: axi_write(12'h044, 32'd2, 4'hF, resp, dropped);
          endcase
        end
        begin
          #(offset * CLK_PS + 300);
          fork
            if (which != 1) begin
              core_reset_pulse(CORE_RESET_CYCLES);
            end
            if (which != 0) begin
              axi_reset_pulse(AXI_RESET_CYCLES);
            end
          join
          expected = (which == 0) ? first_accept_after_core_release() : first_accept_after_axi_release();
        end
      join

      // First access in the first cycle after the release, or once the master is free
      if (which != 0) begin
        axi_edge();
      end else if (next_axi_edge() + AXI_PS > expected) begin
        expected = next_axi_edge() + AXI_PS;
      end
      axi_read(12'h014, data, resp, dropped);
      if (last_accept_time != expected) begin
        fail($sformatf("offset %0d: first transfer after the reset accepted at %0t, expected %0t", offset, last_accept_time, expected));
      end
      if (dropped || resp != OKAY) begin
        fail("first access after the reset failed");
      end
      if (which == 1 && data != 32'h0000_0ABC && data != 32'h0000_1555) begin
        fail($sformatf("DEFAULT_DELAY reads %h after the AXI reset", data));
      end
      if (which != 1 && data != 32'd0) begin
        fail($sformatf("DEFAULT_DELAY reads %h after the core reset", data));
      end
      read_all();
    end
    end_test();
  endtask

  // Random traffic with resets at their minimum length from random states
  task automatic test_random_resets();
    begin_test("random_traffic_with_resets");
    status_random = 1'b1;
    error_rate = 1;
    aw_delay_max = 3;
    w_delay_max = 3;
    response_delay_max = 3;
    for (int round = 0; round < 150; round++) begin
      int which;
      int start;
      which = $urandom_range(0, 2);
      start = $urandom_range(0, 400 * CLK_PS);
      fork
        begin
          repeat ($urandom_range(5, 40)) begin
            random_transfer();
          end
        end
        begin
          #(start);
          avoid_edges();
          fork
            if (which != 1) begin
              core_reset_pulse(CORE_RESET_CYCLES);
            end
            if (which != 0) begin
              axi_reset_pulse(AXI_RESET_CYCLES);
            end
          join
        end
      join
      read_all();
    end
    status_random = 1'b0;
    error_rate = 0;
    aw_delay_max = 0;
    w_delay_max = 0;
    response_delay_max = 0;
    end_test();
  endtask

  // Watchdog
  initial begin
    while (running && $time < 64'd3_000_000_000) begin
      #(100_000);
    end
    if (running) begin
      $display("watchdog: simulation did not finish");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  initial begin
    $display("register port testbench");
    #(3 * AXI_PS + 100);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int word = 0; word < 16; word++) begin
      model_window_known[word] = 1'b0;
    end
    repeat (10) axi_edge();

    test_reset_values();
    test_register_access();
    test_holes();
    test_status_and_errors();
    test_time();
    test_valid();
    test_window();
    test_handshakes();
    test_read_write_together();
    test_core_reset_first_access();
    test_axi_reset_window();
    for (int which = 0; which < 3; which++) begin
      for (int kind = 0; kind < 5; kind++) begin
        test_reset_sweep(kind, which);
      end
    end
    test_random_resets();

    $display("%0d transfers, %0d SLVERR, %0d dropped by the AXI reset, %0d executed, %0d window accesses",
             responses, slverr_responses, dropped_transfers, executions, standin_accesses);
    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
