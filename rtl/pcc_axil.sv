// AXI4-Lite front end
module pcc_axil (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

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

  // request slot in the core, on clk
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  output logic        axi_phase,
  input  logic        core_reset,
  input  logic        core_ready,
  input  logic        slot_busy,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Synchronize the AXI reset
  logic reset;

  pcc_reset_sync u_reset_sync (
    .clk     (axi_clk),
    .reset_n (axi_rst_n),
    .reset   (reset)
  );

  // Toggle at each axi_clk edge, so that the core can tell which clk edges are also axi_clk edges
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  // Offer one transfer at a time, a complete write ahead of a read
  logic write_ready;
  logic read_ready;
  logic idle;
  logic port_open;
  logic write_waiting;

  assign idle          = !(write_ready || read_ready || request || s_axi_bvalid || s_axi_rvalid);
  // Close on the synchronized core reset. The core takes it at the first axi_clk edge after it
  // rises, at which the port closes, and the register logic at least one clk cycle later.
  assign port_open     = idle && core_ready && !core_reset && !slot_busy;
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= port_open && write_waiting;
      read_ready  <= port_open && !write_waiting && s_axi_arvalid;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;

  // Capture the accepted transfer
  always_ff @(posedge axi_clk) begin
    if (write_ready) begin
      request_address <= s_axi_awaddr[11:2];
      request_data    <= s_axi_wdata;
      request_strobe  <= s_axi_wstrb;
    end else if (read_ready) begin
      request_address <= s_axi_araddr[11:2];
    end
  end

  // Decide the response
  logic accepted;
  logic finish;
  logic finish_write;
  logic [1:0] finish_resp;

  logic core_down;

  assign core_down    = core_reset || !core_ready;
  assign accepted     = write_ready || read_ready;
  assign finish       = ((accepted || request) && core_down) || (request && response);
  assign finish_write = accepted ? write_ready : request_write;
  assign finish_resp  = (core_down || response_error) ? SLVERR : OKAY;

  // Hand the transfer to the core and return its answer
  // A transfer that meets the core reset ends here with SLVERR at the first edge that sees it,
  // and a request dropped by the AXI reset is never answered, because the port reopens only on
  // an empty slot.
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= OKAY;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= OKAY;
      s_axi_rdata   <= '0;
    end else begin
      if (accepted) begin
        request_write <= write_ready;
      end

      if (finish) begin
        request <= 1'b0;
      end else if (accepted) begin
        request <= 1'b1;
      end

      if (finish && finish_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= finish_resp;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (finish && !finish_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= finish_resp;
        s_axi_rdata  <= core_down ? '0 : response_data;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
