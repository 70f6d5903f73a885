// Dwell sequencer
module pcc_sequencer
  import pcc_pkg::*;
#(
  parameter int NUM_TAPS = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [63:0]              now,

  // hop notices, registered at the pins
  input  logic                     hop_valid,
  input  logic [5:0]               hop_context,
  input  logic [15:0]              hop_lead,
  input  logic [23:0]              hop_length,

  // dwell events, each a pulse in the cycle in which now equals its slot
  output logic                     switch_event,
  output logic                     start_event,
  output logic                     start_restore,
  output logic                     freeze_event,

  // next state for the datapath
  output logic                     load_next,
  output logic [NUM_TAPS*32-1:0]   next_taps,
  output logic signed [4:0]        next_shift,
  output logic [12:0]              next_delay,
  output logic [15:0]              next_phase,
  output logic [31:0]              next_doppler,

  // frozen state from the datapath
  input  logic                     frozen_ready,
  input  logic [NUM_TAPS*32-1:0]   frozen_taps,
  input  logic [15:0]              frozen_phase,
  input  logic [31:0]              frozen_doppler,
  input  logic                     frozen_lock,

  // predictor
  output logic                     eval_request,
  output logic [5:0]               eval_context,
  output logic [63:0]              eval_time,
  output logic [255:0]             eval_record,
  input  logic                     eval_done,
  input  logic [12:0]              eval_delay,
  input  logic signed [4:0]        eval_shift,
  input  logic [15:0]              eval_phase,
  input  logic [31:0]              eval_doppler,
  output logic                     fit_request,
  output logic [5:0]               fit_context,
  output logic [63:0]              fit_time,
  output logic [12:0]              fit_delay,
  output logic [15:0]              fit_phase,
  output logic [31:0]              fit_doppler,
  output logic                     fit_lock,
  output logic [191:0]             fit_state_old,
  input  logic                     fit_done,
  input  logic [191:0]             fit_state_new,
  input  logic                     fit_busy,

  // record window
  input  logic                     window_request,
  input  logic                     window_write,
  input  logic [5:0]               window_context,
  input  logic [511:0]             window_wdata,
  output logic                     window_done,
  output logic [511:0]             window_rdata,
  input  logic [63:0]              valid_clear,
  output logic [63:0]              context_valid,

  // settings and status
  input  logic [12:0]              default_delay,
  input  logic [23:0]              default_doppler,
  input  logic [15:0]              default_phase,
  output logic                     dwell_live,
  output logic [5:0]               live_context,
  output logic [4:0]               queue_count,
  output logic                     error_full,
  output logic                     error_lead,
  output logic                     error_overlap,
  output logic                     error_cold
);

  // The record holds eight taps, so taps above 7 restore as zero and are not saved
  localparam int RECORD_TAPS = (NUM_TAPS < 8) ? NUM_TAPS : 8;

  typedef enum logic [1:0] {
    PREFETCH_WAIT,
    PREFETCH_READ,
    PREFETCH_EVAL,
    PREFETCH_DONE
  } prefetch_state_t;

  typedef enum logic [1:0] {
    WRITEBACK_IDLE,
    WRITEBACK_REQUEST,
    WRITEBACK_FIT,
    WRITEBACK_STORE
  } writeback_state_t;

  // Register a notice with the low part of its start slot
  logic        notice_valid;
  logic        notice_short;
  logic [5:0]  notice_context;
  logic [18:0] notice_lead;
  logic [24:0] notice_span;
  logic [22:0] notice_low;
  logic [41:0] notice_high;
  logic [23:0] notice_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= hop_valid;
    end
  end

  always_ff @(posedge clk) begin
    notice_short   <= hop_lead < 16'(PREFETCH_LEAD);
    notice_context <= hop_context;
    notice_lead    <= 19'(hop_lead) + 19'd1;
    notice_span    <= 25'(hop_lead) + 25'(hop_length);
    notice_low     <= {1'b0, now[21:0]} + 23'(hop_lead);
    notice_high    <= now[63:22];
    notice_length  <= hop_length;
  end

  // Measure the notice against the end of the last accepted dwell. That end is kept as
  // last_ahead = end - now + 2, which stops at 1 once the end has passed, because an end
  // in the past already clears every check for a lead of 64 or more.
  logic               pop;
  logic [4:0]         queue_used;
  logic               queue_full;
  logic [24:0]        last_ahead;
  logic               last_far;
  logic signed [18:0] notice_distance;
  logic               notice_overlap;
  logic [3:0]         notice_offset;
  logic               notice_accept;

  assign pop              = start_event;
  assign queue_full       = (queue_used == 5'(QUEUE_DEPTH)) && !pop;
  assign last_far         = last_ahead[24:17] != '0;
  assign notice_distance  = signed'(notice_lead - last_ahead[18:0]);
  assign notice_overlap   = last_far || notice_distance < 0;
  assign notice_offset    = (!notice_overlap && notice_distance < 19'(NUM_TAPS - 1))
                            ? notice_distance[3:0] : 4'(NUM_TAPS - 1);
  assign notice_accept    = notice_valid && !notice_short && !queue_full && !notice_overlap;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_ahead    <= 25'd1;
      error_lead    <= 1'b0;
      error_full    <= 1'b0;
      error_overlap <= 1'b0;
    end else begin
      if (notice_accept) begin
        last_ahead <= notice_span;
      end else if (last_ahead[24:1] != '0) begin
        last_ahead <= last_ahead - 25'd1;
      end
      error_lead    <= notice_valid && notice_short;
      error_full    <= notice_valid && !notice_short && queue_full;
      error_overlap <= notice_valid && !notice_short && !queue_full && notice_overlap;
    end
  end

  // Carry the start slot into its upper parts
  logic        entry_valid;
  logic [5:0]  entry_context;
  logic [43:0] entry_low;
  logic [19:0] entry_high;
  logic        entry_carry;
  logic [23:0] entry_length;
  logic [3:0]  entry_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= notice_accept;
    end
  end

  always_ff @(posedge clk) begin
    entry_context                   <= notice_context;
    {entry_carry, entry_low[43:22]} <= {1'b0, notice_high[21:0]} + 23'(notice_low[22]);
    entry_low[21:0]                 <= notice_low[21:0];
    entry_high                      <= notice_high[41:22];
    entry_length                    <= notice_length;
    entry_offset                    <= notice_offset;
  end

  // Queue the accepted dwells in order of start
  logic [5:0]  queue_context [QUEUE_DEPTH];
  logic [63:0] queue_start   [QUEUE_DEPTH];
  logic [23:0] queue_length  [QUEUE_DEPTH];
  logic [3:0]  queue_offset  [QUEUE_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  queue_stored;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      queue_context[write_pointer] <= entry_context;
      queue_start[write_pointer]   <= {entry_high + 20'(entry_carry), entry_low};
      queue_length[write_pointer]  <= entry_length;
      queue_offset[write_pointer]  <= entry_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_used    <= '0;
      queue_stored  <= '0;
    end else begin
      if (entry_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      queue_used   <= queue_used + 5'(notice_accept) - 5'(pop);
      queue_stored <= queue_stored + 5'(entry_valid) - 5'(pop);
    end
  end

  assign queue_count = queue_used;

  // Live dwell, or the last one after its freeze
  logic        dwell_exists;
  logic        live_active;
  logic [5:0]  dwell_context;
  logic [63:0] dwell_end;
  logic [23:0] dwell_end_before;
  logic [12:0] dwell_delay;
  logic        dwell_bypass;
  logic        dwell_cold;
  logic        dwell_slot;

  // Load the head of the queue
  logic [3:0]  head_step;
  logic        head_load;
  logic [5:0]  head_context;
  logic [63:0] head_start;
  logic [23:0] head_length;
  logic [3:0]  head_offset;

  assign head_load = !head_step[0] && (queue_stored != '0) && !pop;

  always_ff @(posedge clk) begin
    if (rst || pop) begin
      head_step <= '0;
    end else begin
      head_step <= {head_step[2:0], head_step[0] | head_load};
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_context <= queue_context[read_pointer];
      head_start   <= queue_start[read_pointer];
      head_length  <= queue_length[read_pointer];
      head_offset  <= queue_offset[read_pointer];
    end
  end

  // Measure the head against now. A queued start is at most 65,535 slots ahead, so 17
  // bits of difference are exact.
  logic [16:0] head_distance;
  logic        head_reached;

  assign head_distance = head_start[16:0] - now[16:0];

  always_ff @(posedge clk) begin
    head_reached <= signed'(head_distance) <= 17'sd65;
  end

  // Derive the event slots of the head, less one, as far as the events compare them
  logic [16:0] head_start_before;
  logic [16:0] head_switch_before;
  logic [23:0] head_end_before;

  always_ff @(posedge clk) begin
    head_start_before  <= head_start[16:0] - 17'd1;
    head_switch_before <= head_start[16:0] - 17'(head_offset) - 17'd1;
    head_end_before    <= head_start[23:0] + head_length - 24'd1;
  end

  // Derive the full switch and end slots over three cycles
  logic [63:0] head_switch;
  logic [63:0] head_end;
  logic [1:0]  switch_borrow;
  logic [1:0]  end_carry;

  always_ff @(posedge clk) begin
    {switch_borrow[0], head_switch[21:0]}  <= {1'b0, head_start[21:0]} - 23'(head_offset);
    {switch_borrow[1], head_switch[43:22]} <= {1'b0, head_start[43:22]} - 23'(switch_borrow[0]);
    head_switch[63:44]                     <= head_start[63:44] - 20'(switch_borrow[1]);
    {end_carry[0], head_end[21:0]}         <= {1'b0, head_start[21:0]} + 23'(head_length[21:0]);
    {end_carry[1], head_end[43:22]}        <= {1'b0, head_start[43:22]} + 23'(head_length[23:22])
                                              + 23'(end_carry[0]);
    head_end[63:44]                        <= head_start[63:44] + 20'(end_carry[1]);
  end

  // Decide how the head is prefetched
  prefetch_state_t prefetch_state;
  logic            decide;
  logic            head_same;
  logic            head_warm;
  logic            prefetch_read;
  logic            head_bypass;
  logic            head_cold;
  logic            head_slot;
  logic            slot_select;
  logic            taps_zero;
  logic            fit_unwritten;

  assign decide        = (prefetch_state == PREFETCH_WAIT) && head_step[1] && head_reached
                         && !frozen_ready;

  // A dwell that follows its own context before the fit is stored skips the read. This
  // covers every gap under 64 slots, because the prefetch decision comes at least five
  // cycles before a fit of the previous dwell can be stored.
  assign head_same     = dwell_exists && (head_context == dwell_context)
                         && (live_active || fit_unwritten);
  assign head_warm     = context_valid[head_context];
  assign prefetch_read = decide && !head_same && head_warm;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_state <= PREFETCH_WAIT;
      eval_request   <= 1'b0;
      load_next      <= 1'b0;
      error_cold     <= 1'b0;
      head_bypass    <= 1'b0;
      head_cold      <= 1'b0;
      head_slot      <= 1'b0;
      slot_select    <= 1'b0;
      taps_zero      <= 1'b1;
      next_shift     <= '0;
      next_delay     <= '0;
      next_phase     <= '0;
      next_doppler   <= '0;
    end else begin
      eval_request <= 1'b0;
      load_next    <= 1'b0;
      error_cold   <= 1'b0;
      case (prefetch_state)
        PREFETCH_WAIT: begin
          if (decide) begin
            head_bypass <= head_same;
            head_cold   <= !head_same && !head_warm;
            head_slot   <= slot_select;
            if (!head_same) begin
              slot_select <= !slot_select;
            end
            if (head_same) begin
              prefetch_state <= PREFETCH_DONE;
            end else if (head_warm) begin
              prefetch_state <= PREFETCH_READ;
            end else begin
              next_shift     <= '0;
              next_delay     <= default_delay;
              next_phase     <= default_phase;
              next_doppler   <= {default_doppler, 8'd0};
              taps_zero      <= 1'b1;
              load_next      <= 1'b1;
              error_cold     <= 1'b1;
              prefetch_state <= PREFETCH_DONE;
            end
          end
        end
        PREFETCH_READ: begin
          eval_request   <= 1'b1;
          prefetch_state <= PREFETCH_EVAL;
        end
        PREFETCH_EVAL: begin
          if (eval_done) begin
            next_shift     <= eval_shift;
            next_delay     <= eval_delay;
            next_phase     <= eval_phase;
            next_doppler   <= eval_doppler;
            taps_zero      <= 1'b0;
            load_next      <= 1'b1;
            prefetch_state <= PREFETCH_DONE;
          end
        end
        default: begin
        end
      endcase
      if (pop) begin
        prefetch_state <= PREFETCH_WAIT;
      end
    end
  end

  // Keep the fit state read at prefetch until the dwell's fit, two dwells in flight
  logic [191:0] fit_slot [2];
  logic [255:0] memory_a_data;
  logic [255:0] memory_b_data;

  always_ff @(posedge clk) begin
    if (prefetch_state == PREFETCH_EVAL && eval_done) begin
      fit_slot[head_slot] <= memory_b_data[255:64];
    end
  end

  // Raise the events
  logic start_hit;
  logic switch_hit;
  logic freeze_hit;

  // Compare low bits only, since a pending start or switch lies less than 2^17 slots
  // ahead of now and a live end less than 2^24
  assign start_hit  = head_step[3] && (now[16:0] == head_start_before);
  assign switch_hit = head_step[3] && (prefetch_state == PREFETCH_DONE) && !head_bypass
                      && (now[16:0] == head_switch_before);
  assign freeze_hit = live_active && (now[23:0] == dwell_end_before);

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_event  <= 1'b0;
      start_event   <= 1'b0;
      start_restore <= 1'b0;
      freeze_event  <= 1'b0;
      dwell_live    <= 1'b0;
      live_context  <= '0;
    end else begin
      switch_event  <= switch_hit;
      start_event   <= start_hit;
      start_restore <= start_hit && !head_bypass;
      freeze_event  <= freeze_hit;
      if (start_hit) begin
        dwell_live   <= 1'b1;
        live_context <= head_context;
      end else if (freeze_hit) begin
        dwell_live <= 1'b0;
      end
    end
  end

  // Take over the head as the live dwell
  always_ff @(posedge clk) begin
    if (rst) begin
      dwell_exists  <= 1'b0;
      live_active   <= 1'b0;
      dwell_context <= '0;
      dwell_bypass  <= 1'b0;
      dwell_cold    <= 1'b0;
      dwell_slot    <= 1'b0;
    end else begin
      if (freeze_event) begin
        live_active <= 1'b0;
      end
      if (pop) begin
        dwell_exists  <= 1'b1;
        live_active   <= 1'b1;
        dwell_context <= head_context;
        dwell_bypass  <= head_bypass;
        dwell_cold    <= head_cold;
        dwell_slot    <= head_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dwell_end        <= head_end;
      dwell_end_before <= head_end_before;
      if (!head_bypass) begin
        dwell_delay <= next_delay;
      end
    end
  end

  // Hold the frozen dwell for its write-back and fit
  writeback_state_t writeback_state;
  logic             freeze_bypass;
  logic             freeze_cold;
  logic             freeze_slot;
  logic             fit_cancel;
  logic [191:0]     old_state;
  logic             store_freeze;
  logic             store_fit;
  logic             window_go;

  always_ff @(posedge clk) begin
    if (freeze_event) begin
      fit_context <= dwell_context;
      fit_time    <= dwell_end;
      fit_delay   <= dwell_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freeze_bypass <= 1'b0;
      freeze_cold   <= 1'b0;
      freeze_slot   <= 1'b0;
    end else if (freeze_event) begin
      freeze_bypass <= dwell_bypass;
      freeze_cold   <= dwell_cold;
      freeze_slot   <= dwell_slot;
    end
  end

  // A dwell that followed its own context without a read continues from the previous fit
  assign old_state = freeze_bypass ? fit_state_old
                   : freeze_cold ? '0
                   : fit_slot[freeze_slot];

  always_ff @(posedge clk) begin
    if (frozen_ready) begin
      fit_phase      <= frozen_phase;
      fit_doppler    <= frozen_doppler;
      fit_lock       <= frozen_lock;
      fit_state_old  <= old_state;
    end else if (writeback_state == WRITEBACK_FIT && fit_done) begin
      fit_state_old <= fit_state_new;
    end
  end

  // Store the frozen record, run the fit, then store the new fit state
  logic window_rewrite;

  assign window_rewrite = window_go && window_write && (window_context == fit_context)
                          && (writeback_state == WRITEBACK_REQUEST || writeback_state == WRITEBACK_FIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_state <= WRITEBACK_IDLE;
      fit_request     <= 1'b0;
      fit_unwritten   <= 1'b0;
      fit_cancel      <= 1'b0;
    end else begin
      fit_request <= 1'b0;
      case (writeback_state)
        WRITEBACK_IDLE: begin
          if (frozen_ready) begin
            fit_cancel      <= 1'b0;
            writeback_state <= WRITEBACK_REQUEST;
          end
        end
        WRITEBACK_REQUEST: begin
          if (!fit_busy) begin
            fit_request     <= 1'b1;
            writeback_state <= WRITEBACK_FIT;
          end
        end
        WRITEBACK_FIT: begin
          if (fit_done) begin
            if (fit_cancel || window_rewrite) begin
              fit_unwritten   <= 1'b0;
              writeback_state <= WRITEBACK_IDLE;
            end else begin
              writeback_state <= WRITEBACK_STORE;
            end
          end
        end
        default: begin
          if (store_fit) begin
            fit_unwritten   <= 1'b0;
            writeback_state <= WRITEBACK_IDLE;
          end
        end
      endcase

      // Drop the fit store once the window has rewritten the record
      if (window_rewrite) begin
        fit_cancel <= 1'b1;
      end
      if (freeze_event) begin
        fit_unwritten <= 1'b1;
      end
    end
  end

  // Serve the record window in cycles that the sequencer leaves free
  logic window_pending;
  logic window_read_wait;
  logic prefetch_busy;

  assign prefetch_busy = (prefetch_state == PREFETCH_READ) || (prefetch_state == PREFETCH_EVAL);
  assign window_go     = window_pending && !frozen_ready && !decide && !prefetch_busy
                         && (writeback_state != WRITEBACK_STORE);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_pending   <= 1'b0;
      window_read_wait <= 1'b0;
      window_done      <= 1'b0;
    end else begin
      if (window_request) begin
        window_pending <= 1'b1;
      end
      if (window_go) begin
        window_pending <= 1'b0;
      end
      window_read_wait <= window_go && !window_write;
      window_done      <= (window_go && window_write) || window_read_wait;
    end
  end

  assign window_rdata = {memory_b_data, memory_a_data};

  // Set a valid bit on every record write; a set wins over a clear in the same cycle
  logic [63:0] valid_set;

  always_comb begin
    valid_set = '0;
    if (window_go && window_write) begin
      valid_set[window_context] = 1'b1;
    end
    if (store_freeze) begin
      valid_set[fit_context] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid <= '0;
    end else begin
      context_valid <= (context_valid & ~valid_clear) | valid_set;
    end
  end

  // Arbitrate the memories: freeze store, prefetch read, fit store, window
  logic [5:0]   memory_address;
  logic         memory_a_enable;
  logic         memory_b_enable;
  logic         memory_a_write;
  logic         memory_b_write;
  logic [255:0] taps_record;
  logic [255:0] memory_a_wdata;
  logic [255:0] memory_b_wdata;

  assign store_freeze = frozen_ready;
  assign store_fit    = (writeback_state == WRITEBACK_STORE) && !frozen_ready && !prefetch_read;

  always_comb begin
    taps_record = '0;
    for (int tap = 0; tap < RECORD_TAPS; tap++) begin
      taps_record[32*tap +: 32] = frozen_taps[32*tap +: 32];
    end
  end

  assign memory_address  = (store_freeze || store_fit) ? fit_context
                         : prefetch_read ? head_context
                         : window_context;
  assign memory_a_enable = store_freeze || prefetch_read || window_go;
  assign memory_b_enable = store_freeze || store_fit || prefetch_read || window_go;
  assign memory_a_write  = store_freeze || (window_go && window_write);
  assign memory_b_write  = store_freeze || store_fit || (window_go && window_write);
  assign memory_a_wdata  = store_freeze ? taps_record : window_wdata[255:0];
  // Select the fit data by state alone, because a read that delays the fit store needs no data
  // and the window waits for that store
  // The Doppler word keeps its upper 24 bits where a 24-bit word stood, and its low byte above them
  assign memory_b_wdata  = store_freeze
                           ? {old_state, frozen_doppler[7:0], frozen_doppler[31:8], frozen_phase, 3'b000, fit_delay}
                         : (writeback_state == WRITEBACK_STORE)
                           ? {fit_state_old, fit_doppler[7:0], fit_doppler[31:8], fit_phase, 3'b000, fit_delay}
                         : window_wdata[511:256];

  pcc_ram_64x256 u_memory_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_a_enable),
    .write      (memory_a_write),
    .address    (memory_address),
    .write_data (memory_a_wdata),
    .read_data  (memory_a_data)
  );

  pcc_ram_64x256 u_memory_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_b_enable),
    .write      (memory_b_write),
    .address    (memory_address),
    .write_data (memory_b_wdata),
    .read_data  (memory_b_data)
  );

  // Restore the taps from the record, or zero taps for a cold context
  always_comb begin
    next_taps = '0;
    for (int tap = 0; tap < RECORD_TAPS; tap++) begin
      next_taps[32*tap +: 32] = taps_zero ? 32'd0 : memory_a_data[32*tap +: 32];
    end
  end

  // Hand the head and its record to the predictor
  assign eval_context = head_context;
  assign eval_time    = head_switch;
  assign eval_record  = memory_b_data;

endmodule
