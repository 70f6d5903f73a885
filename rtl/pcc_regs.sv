// Control and status registers
module pcc_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // request slot, from the AXI front end on axi_clk
  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         core_ready,
  output logic         slot_busy,
  output logic         response,
  output logic         response_error,
  output logic [31:0]  response_data,

  // settings
  output logic         adapt_enable,
  output logic         track_enable,
  output logic         predict_enable,
  output logic [3:0]   acq_shift,
  output logic [3:0]   track_shift,
  output logic [15:0]  acq_length,
  output logic [15:0]  track_step,
  output logic [3:0]   lock_avg_shift,
  output logic [7:0]   lock_on,
  output logic [7:0]   lock_off,
  output logic [12:0]  default_delay,
  output logic [23:0]  default_doppler,
  output logic [15:0]  default_phase,

  // status
  input  logic [63:0]  now,
  input  logic         lock,
  input  logic         dwell_live,
  input  logic [5:0]   live_context,
  input  logic [4:0]   queue_count,
  input  logic         fit_busy,
  input  logic         error_full,
  input  logic         error_lead,
  input  logic         error_overlap,
  input  logic         error_cold,

  // record window, served by the sequencer
  output logic         window_request,
  output logic         window_write,
  output logic [5:0]   window_context,
  output logic [511:0] window_wdata,
  input  logic         window_done,
  input  logic [511:0] window_rdata,
  output logic [63:0]  valid_clear,
  input  logic [63:0]  context_valid
);

  // Reset values of the tuned settings
  localparam logic [3:0]  ACQ_SHIFT_RESET   = 4'd8;
  localparam logic [3:0]  TRACK_SHIFT_RESET = 4'd9;
  localparam logic [15:0] ACQ_LENGTH_RESET  = 16'd512;
  localparam logic [15:0] TRACK_STEP_RESET  = 16'd0;
  localparam logic [3:0]  AVG_SHIFT_RESET   = 4'd10;
  localparam logic [7:0]  LOCK_ON_RESET     = 8'd192;
  localparam logic [7:0]  LOCK_OFF_RESET    = 8'd218;

  localparam logic [31:0] BLOCK_ID = 32'h5043_4301;

  // Word addresses
  localparam logic [9:0] ID_WORD              = 10'h000;
  localparam logic [9:0] CTRL_WORD            = 10'h001;
  localparam logic [9:0] STEP_WORD            = 10'h002;
  localparam logic [9:0] TRACK_WORD           = 10'h003;
  localparam logic [9:0] LOCK_WORD            = 10'h004;
  localparam logic [9:0] DEFAULT_DELAY_WORD   = 10'h005;
  localparam logic [9:0] DEFAULT_DOPPLER_WORD = 10'h006;
  localparam logic [9:0] DEFAULT_PHASE_WORD   = 10'h007;
  localparam logic [9:0] STATUS_WORD          = 10'h008;
  localparam logic [9:0] ERROR_WORD           = 10'h009;
  localparam logic [9:0] TIME_LO_WORD         = 10'h00A;
  localparam logic [9:0] TIME_HI_WORD         = 10'h00B;
  localparam logic [9:0] VALID_LO_WORD        = 10'h00C;
  localparam logic [9:0] VALID_HI_WORD        = 10'h00D;
  localparam logic [9:0] WINDOW_CONTEXT_WORD  = 10'h010;
  localparam logic [9:0] WINDOW_CMD_WORD      = 10'h011;
  localparam logic [5:0] WINDOW_BLOCK         = 6'h02;

  localparam logic [7:0] COMMAND_READ  = 8'd1;
  localparam logic [7:0] COMMAND_WRITE = 8'd2;

  // Take a request into the slot
  logic        take;
  logic        execute;
  logic        finish;
  logic        write_op;
  logic [9:0]  address;
  logic [31:0] data;
  logic [3:0]  strobe;

  assign take = request && !slot_busy;

  always_ff @(posedge clk) begin
    if (take) begin
      write_op <= request_write;
      address  <= request_address;
      data     <= request_data;
      strobe   <= request_strobe;
    end
  end

  // Decode the address
  logic        window_hit;
  logic [3:0]  window_index;
  logic        register_hit;
  logic        command_valid;
  logic [31:0] byte_mask;

  assign window_hit    = address[9:4] == WINDOW_BLOCK;
  assign window_index  = address[3:0];
  assign register_hit  = address <= VALID_HI_WORD || address == WINDOW_CONTEXT_WORD
                      || address == WINDOW_CMD_WORD;
  assign command_valid = strobe[0] && (data[7:0] == COMMAND_READ || data[7:0] == COMMAND_WRITE);
  assign byte_mask     = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};

  logic write_strobe;
  logic command_start;
  logic request_error;

  assign write_strobe  = execute && write_op;
  assign command_start = write_strobe && address == WINDOW_CMD_WORD && command_valid;
  assign request_error = !(register_hit || window_hit)
                      || (write_op && address == WINDOW_CMD_WORD && !command_valid);

  // Select the read word
  logic [15:0][31:0] window;
  logic [5:0]        window_context_reg;
  logic [3:0]        error_bits;
  logic [31:0]       time_high;
  logic [31:0]       read_data;

  always_comb begin
    read_data = '0;
    if (window_hit) begin
      read_data = window[window_index];
    end else begin
      case (address)
        ID_WORD:              read_data = BLOCK_ID;
        CTRL_WORD:            read_data = {29'd0, predict_enable, track_enable, adapt_enable};
        STEP_WORD:            read_data = {8'd0, acq_length, track_shift, acq_shift};
        TRACK_WORD:           read_data = {16'd0, track_step};
        LOCK_WORD:            read_data = {8'd0, lock_off, lock_on, 4'd0, lock_avg_shift};
        DEFAULT_DELAY_WORD:   read_data = {19'd0, default_delay};
        DEFAULT_DOPPLER_WORD: read_data = {8'd0, default_doppler};
        DEFAULT_PHASE_WORD:   read_data = {16'd0, default_phase};
        STATUS_WORD:          read_data = {18'd0, fit_busy, queue_count, live_context, dwell_live,
                                           lock};
        ERROR_WORD:           read_data = {28'd0, error_bits};
        TIME_LO_WORD:         read_data = now[31:0];
        TIME_HI_WORD:         read_data = time_high;
        VALID_LO_WORD:        read_data = context_valid[31:0];
        VALID_HI_WORD:        read_data = context_valid[63:32];
        WINDOW_CONTEXT_WORD:  read_data = {26'd0, window_context_reg};
        default:              read_data = '0;
      endcase
    end
  end

  // Run the slot
  // A finished request whose line has already dropped (AXI reset) leaves no response behind.
  logic window_load;
  logic window_store;

  assign window_load  = !rst && window_done && !window_write;
  assign window_store = !rst && write_strobe && window_hit;
  assign finish       = (execute && !command_start) || window_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready     <= 1'b0;
      slot_busy      <= 1'b0;
      execute        <= 1'b0;
      window_request <= 1'b0;
      window_write   <= 1'b0;
      response       <= 1'b0;
      response_error <= 1'b0;
      response_data  <= '0;
    end else begin
      core_ready     <= 1'b1;
      execute        <= take;
      window_request <= command_start;

      if (take) begin
        slot_busy <= 1'b1;
      end else if ((finish || response) && !request) begin
        slot_busy <= 1'b0;
      end

      if (finish) begin
        response <= request;
      end else if (!request) begin
        response <= 1'b0;
      end

      if (execute) begin
        response_error <= request_error;
        response_data  <= (write_op || request_error) ? '0 : read_data;
      end

      if (command_start) begin
        window_write <= data[7:0] == COMMAND_WRITE;
      end
    end
  end

  // Settings
  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_enable       <= 1'b1;
      track_enable       <= 1'b0;
      predict_enable     <= 1'b1;
      acq_shift          <= ACQ_SHIFT_RESET;
      track_shift        <= TRACK_SHIFT_RESET;
      acq_length         <= ACQ_LENGTH_RESET;
      track_step         <= TRACK_STEP_RESET;
      lock_avg_shift     <= AVG_SHIFT_RESET;
      lock_on            <= LOCK_ON_RESET;
      lock_off           <= LOCK_OFF_RESET;
      default_delay      <= '0;
      default_doppler    <= '0;
      default_phase      <= '0;
      window_context_reg <= '0;
    end else if (write_strobe) begin
      case (address)
        CTRL_WORD: begin
          if (strobe[0]) begin
            adapt_enable   <= data[0];
            track_enable   <= data[1];
            predict_enable <= data[2];
          end
        end
        STEP_WORD: begin
          if (strobe[0]) begin
            acq_shift   <= data[3:0];
            track_shift <= data[7:4];
          end
          if (strobe[1]) begin
            acq_length[7:0] <= data[15:8];
          end
          if (strobe[2]) begin
            acq_length[15:8] <= data[23:16];
          end
        end
        TRACK_WORD: begin
          if (strobe[0]) begin
            track_step[7:0] <= data[7:0];
          end
          if (strobe[1]) begin
            track_step[15:8] <= data[15:8];
          end
        end
        LOCK_WORD: begin
          if (strobe[0]) begin
            lock_avg_shift <= data[3:0];
          end
          if (strobe[1]) begin
            lock_on <= data[15:8];
          end
          if (strobe[2]) begin
            lock_off <= data[23:16];
          end
        end
        DEFAULT_DELAY_WORD: begin
          if (strobe[0]) begin
            default_delay[7:0] <= data[7:0];
          end
          if (strobe[1]) begin
            default_delay[12:8] <= data[12:8];
          end
        end
        DEFAULT_DOPPLER_WORD: begin
          if (strobe[0]) begin
            default_doppler[7:0] <= data[7:0];
          end
          if (strobe[1]) begin
            default_doppler[15:8] <= data[15:8];
          end
          if (strobe[2]) begin
            default_doppler[23:16] <= data[23:16];
          end
        end
        DEFAULT_PHASE_WORD: begin
          if (strobe[0]) begin
            default_phase[7:0] <= data[7:0];
          end
          if (strobe[1]) begin
            default_phase[15:8] <= data[15:8];
          end
        end
        WINDOW_CONTEXT_WORD: begin
          if (strobe[0]) begin
            window_context_reg <= data[5:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign window_context = window_context_reg;

  // Latch the high word of the counter on a read of the low word
  always_ff @(posedge clk) begin
    if (rst) begin
      time_high <= '0;
    end else if (execute && !write_op && address == TIME_LO_WORD) begin
      time_high <= now[63:32];
    end
  end

  // Keep error events until software clears them
  // An event in the cycle of the clearing write wins, so that no event is lost.
  logic [3:0] error_set;
  logic [3:0] error_clear;

  assign error_set   = {error_cold, error_overlap, error_lead, error_full};
  assign error_clear = (write_strobe && address == ERROR_WORD && strobe[0]) ? data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // Pulse the valid-bit clears
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_clear <= '0;
    end else begin
      valid_clear <= '0;
      if (write_strobe && address == VALID_LO_WORD) begin
        valid_clear[31:0] <= data & byte_mask;
      end
      if (write_strobe && address == VALID_HI_WORD) begin
        valid_clear[63:32] <= data & byte_mask;
      end
    end
  end

  // Gate the clock of the record window
  logic window_enable;
  logic window_clk;

  assign window_enable = window_load || window_store;

  pcc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Fill the window from the record or from the port
  // The window has no reset, so a load or store that meets the core reset is held off.
  always_ff @(posedge window_clk) begin
    for (int word = 0; word < 16; word++) begin
      if (window_load) begin
        window[word] <= window_rdata[32*word +: 32];
      end else if (window_store && window_index == 4'(word)) begin
        window[word] <= (window[word] & ~byte_mask) | (data & byte_mask);
      end
    end
  end

  assign window_wdata = window;

endmodule
