Interface
=========

This page gives what you see at the ports and registers of ``pcc``. Every port is registered
next to its pin, and every output comes straight from a flop. There is no back-pressure on
any stream.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 1.08 GHz (925.926 ps)
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 540 MHz, from the same PLL, rising edges aligned with every second
       ``clk`` edge
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion, synchronized into ``clk``
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, asynchronous assertion, synchronized into ``axi_clk``

Sample streams
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rx_valid``, ``rx_i[9:0]``, ``rx_q[9:0]``
     - in
     - received composite, one slot per ``clk``
   * - ``ref_valid``, ``ref_i[9:0]``, ``ref_q[9:0]``
     - in
     - transmitted reference, held back by the bulk round-trip delay
   * - ``out_valid``, ``out_i[11:0]``, ``out_q[11:0]``
     - out
     - residual at the input scale with two more fraction bits, saturated
   * - ``out_lock``
     - out
     - lock detector state, aligned with the output slot

Output slot ``t`` leaves the output registers ``OUTPUT_LATENCY`` = 30 clock edges after the
edge that sampled composite slot ``t``. A hop notice sampled at the edge of slot ``T`` with
lead ``L`` makes slot ``T + L`` the first slot of the dwell.

Hop schedule
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hop_valid``
     - in
     - one notice per slot in which it is high
   * - ``hop_context[5:0]``
     - in
     - context of the dwell
   * - ``hop_lead[15:0]``
     - in
     - slots from the notice to the dwell start, 64 to 65,535
   * - ``hop_length[23:0]``
     - in
     - slots of illumination, at least 4,096

AXI4-Lite
---------

The port has a 12-bit byte address and 32-bit data on ``axi_clk``. Only aligned 32-bit
registers exist. ``s_axi_wstrb`` selects the bytes written. ``s_axi_awaddr`` and
``s_axi_araddr`` bits 1 and 0 are ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
   * - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``, ``s_axi_awready``
     - in, in, out
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wready``
     - in, in, in, out
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``, ``s_axi_bready``
     - out, out, in
   * - ``s_axi_arvalid``, ``s_axi_araddr[11:0]``, ``s_axi_arready``
     - in, in, out
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rready``
     - out, out, out, in

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - shift enable, low in functional mode
   * - ``scan_in[7:0]``
     - in
     - chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``
   * - ``scan_out[7:0]``
     - out
     - chain outputs, low in the RTL

Registers
---------

Reset values are given in hexadecimal. A read of an address that holds no register returns
zero with ``SLVERR``, and a write to it has no effect and returns ``SLVERR``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 50434301
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 00000007
     - [0] ``ADAPT`` adaptation enable, [1] ``TRACK`` frequency tracking enable, [2]
       ``PREDICT`` extrapolate restored state (else restore the frozen values)
   * - 0x008
     - ``STEP``
     - RW
     - see model
     - [3:0] ``ACQ_SHIFT``, [7:4] ``TRACK_SHIFT``, [23:8] ``ACQ_LENGTH`` slots
   * - 0x00C
     - ``TRACK``
     - RW
     - see model
     - [15:0] ``STEP``, added to or taken from the Doppler word per tracker decision
   * - 0x010
     - ``LOCK``
     - RW
     - see model
     - [3:0] ``AVG_SHIFT``, [15:8] ``ON``, [23:16] ``OFF`` (fractions of 256)
   * - 0x014
     - ``DEFAULT_DELAY``
     - RW
     - 00000000
     - [12:0] delay of a cold context
   * - 0x018
     - ``DEFAULT_DOPPLER``
     - RW
     - 00000000
     - [23:0] Doppler of a cold context
   * - 0x01C
     - ``DEFAULT_PHASE``
     - RW
     - 00000000
     - [15:0] phase of a cold context
   * - 0x020
     - ``STATUS``
     - RO
     - 00000000
     - [0] lock, [1] dwell live, [7:2] live context, [12:8] queue entries, [13] fit running
   * - 0x024
     - ``ERROR``
     - W1C
     - 00000000
     - [0] ``FULL`` notice dropped on a full queue, [1] ``LEAD`` lead under 64, [2]
       ``OVERLAP`` dwell starts before the previous one ends, [3] ``COLD`` a cold context
       started
   * - 0x028
     - ``TIME_LO``
     - RO
     - 
     - cycle counter bits 31 to 0; a read latches bits 63 to 32 into ``TIME_HI``
   * - 0x02C
     - ``TIME_HI``
     - RO
     - 
     - cycle counter bits 63 to 32, as latched
   * - 0x030
     - ``VALID_LO``
     - R/W1C
     - 00000000
     - valid bits of contexts 0 to 31; writing 1 clears a bit
   * - 0x034
     - ``VALID_HI``
     - R/W1C
     - 00000000
     - valid bits of contexts 32 to 63
   * - 0x040
     - ``WINDOW_CONTEXT``
     - RW
     - 00000000
     - [5:0] context of the record window
   * - 0x044
     - ``WINDOW_CMD``
     - WO
     - 
     - writing 1 reads the record into the window, 2 writes the window into the record and
       sets the context's valid bit; the write response is given once the memory access is
       done
   * - 0x080 to 0x0BC
     - ``WINDOW[0..15]``
     - RW
     - 
     - the 512-bit record buffer, word ``n`` holding record bits ``32n + 31`` to ``32n``

Context record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Window word
     - Contents
   * - 0 to 7
     - tap ``k`` in word ``k``: [15:0] I, [31:16] Q (taps above ``NUM_TAPS - 1`` read zero)
   * - 8
     - [12:0] delay ``D``, [31:16] phase
   * - 9
     - [23:0] Doppler, [31:24] fit state
   * - 10 to 15
     - fit state

The fit state belongs to the predictor. All zeros means no history and no fit, which is what
software writes with a new start state.
