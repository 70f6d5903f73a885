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
     - core reset, active low, asynchronous, synchronized into ``clk``
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, asynchronous, synchronized into ``axi_clk``

Resets
~~~~~~

Each reset pin passes through a synchronizer of two flops on its own clock, so you can
assert and release it at any time. Inside the block every flop has a synchronous reset or
none.

``rst_n`` clears the control state of the datapath, the sequencer and the register file. The
registers return to their reset values, every context valid bit is cleared and the cycle
counter restarts from zero. While the core is in reset, the streams are not processed
(``out_valid`` is low), hop notices are not accepted and the AXI port holds every READY low. A
live dwell ends at once with no freeze or write-back, the notice queue is emptied and a running
fit is lost. Because every valid bit is clear, every context is cold after the reset whatever
its record holds. The record window and the context records have no reset, so their contents
are undefined after ``rst_n``.

``rst_n`` does not clear the tap banks, so ``out_i`` and ``out_q`` are undefined from ``rst_n``
until the first dwell starts. ``out_lock`` and ``STATUS.lock`` stay low from ``rst_n`` until
that dwell start, and then follow the lock detector, which can raise lock only
2\ :sup:`LOCK.AVG_SHIFT` slots after it.

The AXI front end is not reset by ``rst_n``, so a response that it already presents stays
until you take it. The port sees the core reset at the first ``axi_clk`` edge after the
synchronizer output rises, and keeps every READY low from that edge until the core has left
reset. The core takes the reset at that same edge: the first ``clk`` edge after the synchronizer
output rises if ``axi_clk`` rises with it, the second otherwise. The core tells the two cases from
a flop that the AXI front end toggles at each ``axi_clk`` edge. That flop does not toggle while
the AXI front end is in reset, so a core reset whose synchronizer output rises then is taken at
the first ``clk`` edge after the rise whatever the phase. The register file takes the reset at
the third ``clk`` edge after the rise. So ``out_valid`` falls no later than the edge at which the
port sees the reset, READY is low after it, and no transfer is accepted while the register file
is in reset. Counted from the first ``clk`` edge that samples ``rst_n`` low, ``out_valid`` falls
at the third edge if ``axi_clk`` rises at it or the AXI front end is in reset, and at the fourth
otherwise. A transfer that meets a core reset completes with ``SLVERR`` (a read returns zero).
That is a transfer whose handshake is at the edge at which the port sees the reset, or one that
the core has not yet answered by then. It is answered with ``SLVERR`` at the first ``axi_clk``
edge at which the port sees the reset, which can be the edge of its handshake or come before the
second edge after it. Such a transfer changes no register. A ``WINDOW_CMD`` write among them may
or may not have reached the record, which is undefined in either case.

The first slot that the core processes after ``rst_n`` rises is the slot of the third rising
``clk`` edge after the rise. Its output has ``out_valid`` high and a notice in it is accepted.
A notice in the slot before is ignored and sets no ``ERROR`` bit.

``axi_rst_n`` clears the AXI front end. READY, BVALID and RVALID go low and the transfer in
progress is forgotten, so you must treat it as lost. The reset also empties the core's request
slot. The port hands every transfer to the core in the ``clk`` cycle after its handshake, so
a transfer that it has accepted completes in the core and takes effect, including the memory
access of a ``WINDOW_CMD`` write. Its response is dropped and never answers a later transfer,
and a transfer that was offered but not yet accepted is dropped. After the reset the port keeps
READY low until the core reports its request slot empty. The AXI reset does not act on the
core, so the registers, the record window, the records, the notice queue, the dwells and the
fits go on.

Each reset must be held low for the time given below, which is derived from the longest
path that it must clear. You can assert both resets together or overlapping in any way, each
for at least its own minimum.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - 4 ``clk`` cycles (3.7 ns)
     - The register file must take the reset at least once. It takes it from the third
       ``clk`` edge after the synchronizer output rises, after the port has seen the reset at
       an ``axi_clk`` edge. One more cycle covers a pin edge that meets a sampling edge.
   * - ``axi_rst_n``
     - 102 ``axi_clk`` cycles (188.9 ns)
     - A ``WINDOW_CMD`` write handed to the core just before the front end clears can wait
       200 ``clk`` cycles (100 ``axi_clk`` cycles) for the state memories. The core needs one
       more ``axi_clk`` cycle to take the request and report the slot empty, and one cycle
       covers a pin edge that meets a sampling edge.

A shorter ``axi_rst_n`` still clears the port, but the first transfer after it can then be
accepted up to 101 ``axi_clk`` cycles later than the table below gives, while the access in
the core finishes. A shorter ``rst_n`` is not supported, because a transfer started after
its release can still meet the reset and end with ``SLVERR``.

The next table gives the rising ``axi_clk`` edge at which the first transfer after a reset is
accepted. It assumes that VALID is high at the release or rises at the first ``axi_clk`` edge
after it, counted as edge 1, and that no response is waiting to be taken. READY rises one edge
earlier. When a pin edge meets a sampling edge of its synchronizer, everything moves one cycle
of that clock later. When you release both resets, the transfer is accepted at the later of
the two edges.

.. list-table::
   :header-rows: 1

   * - Reset released
     - First transfer accepted at
   * - ``rst_n``
     - ``axi_clk`` edge 3, or edge 4 when the first ``clk`` edge after the release is also an
       ``axi_clk`` edge
   * - ``axi_rst_n``
     - ``axi_clk`` edge 4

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

Output slot ``t`` leaves the output registers ``OUTPUT_LATENCY`` = 26 + ``NUM_TAPS`` / 2 clock
edges (29 with the 6 taps of the block) after the edge that sampled composite slot ``t``. A hop notice sampled at the edge of slot ``T`` with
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

Transfers
~~~~~~~~~

The port handles one transfer at a time. It takes a write only when its address and its data
are both valid, and then raises AWREADY and WREADY together for one cycle, one cycle after it
sees them. It takes a read the same way with ARREADY. Every READY stays low from then on until
the response has been taken.

Each transfer is executed in the core on ``clk``, and its response comes after its effect.
BVALID or RVALID rises at the second ``axi_clk`` edge after the handshake, when the written
value is in force or the read value has been captured. A transfer that meets a core reset is
answered earlier, as Resets gives. A write to ``WINDOW_CMD`` is answered
only after the sequencer has finished the memory access, which can add up to 200 ``clk``
cycles. The next transfer can be accepted at the second ``axi_clk`` edge after the response
handshake, so with VALID and BREADY or RREADY held high the port takes one transfer every 5
``axi_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
     - Effect
   * - read or write of a register
     - ``OKAY``
     - a read returns the register, a write changes the writable fields in the bytes that
       ``s_axi_wstrb`` enables
   * - write to ``ID``, ``STATUS``, ``TIME_LO`` or ``TIME_HI``
     - ``OKAY``
     - none
   * - read of ``WINDOW_CMD``
     - ``OKAY``
     - returns zero
   * - read or write of an address that holds no register
     - ``SLVERR``
     - a read returns zero, a write has no effect
   * - write to ``WINDOW_CMD`` with byte 0 disabled, or with neither 1 nor 2 in bits 7 to 0
     - ``SLVERR``
     - none
   * - transfer that meets a core reset (see Resets)
     - ``SLVERR``
     - no register changes, a read returns zero

Where a transfer meets another transfer, an event in the core or a reset, the outcome is given
in Requests that meet.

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
zero with ``SLVERR``, and a write to it has no effect and returns ``SLVERR``. Bits outside the
fields read as zero and ignore writes. In a W1C register a write of 1 clears a bit in the
bytes that ``s_axi_wstrb`` enables. ``WINDOW`` has no reset value.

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
     - 00000005
     - [0] ``ADAPT`` adaptation enable, [1] ``TRACK`` frequency tracking enable, [2]
       ``PREDICT`` extrapolate restored state (else restore the frozen values)
   * - 0x008
     - ``STEP``
     - RW
     - 00020098
     - [3:0] ``ACQ_SHIFT``, [7:4] ``TRACK_SHIFT``, [23:8] ``ACQ_LENGTH`` slots
   * - 0x00C
     - ``TRACK``
     - RW
     - 00000000
     - [15:0] ``STEP``, added to or taken from the Doppler word per tracker decision
   * - 0x010
     - ``LOCK``
     - RW
     - 00DAC00A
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
     - cycle counter bits 31 to 0; a read accepted at the edge of slot ``t`` returns ``t + 1``
       and latches bits 63 to 32 into ``TIME_HI``
   * - 0x02C
     - ``TIME_HI``
     - RO
     - 00000000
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
       done, and any other value returns ``SLVERR``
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
     - tap ``k`` in word ``k``: [15:0] I, [31:16] Q (a freeze writes taps above ``NUM_TAPS - 1`` as
       zero, a window write stores them as given, and they are never restored)
   * - 8
     - [12:0] delay ``D``, [31:16] phase
   * - 9
     - [23:0] Doppler bits 31 to 8, [31:24] Doppler bits 7 to 0 (cycles per slot times 2\ :sup:`32`)
   * - 10 to 15
     - fit state, record bit ``320 + k`` holding its bit ``k`` (:doc:`units/predictor`, Fit
       state)

The fit state belongs to the predictor. All zeros means no history and no fit, which is what
software writes with a new start state.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one register, record or
queue entry, or states that the order is free. Slots are counted as in Sample timing. The
edge of slot ``t`` is the rising ``clk`` edge that samples slot ``t``, and a transfer is
accepted at the edge of slot ``t`` when its handshake happens at that edge, which is always an
``axi_clk`` edge. ``S`` and ``F`` are the first slot of a dwell and the slot after its last
(Hop schedule). The last column names the run of the testbench, and the step within it, that
checks the rule (:doc:`verification`).

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Requests
     - Outcome
     - Check
   * - a complete write and a read, both valid at the same ``axi_clk`` edge
     - The write is taken first and the read after the write's response, so a read of the
       same register returns the written value.
     - ``regs``, read and write at the same edge
   * - a read and a write address whose data is not yet valid
     - The read is taken first. The write is taken once its data is valid.
     - ``regs``, read beside a write address
   * - a write of ``WINDOW``, ``WINDOW_CONTEXT``, ``VALID_LO`` or ``VALID_HI`` and a window
       command
     - They cannot meet, because the port takes one transfer at a time. A window command
       works on the buffer and context as they stand at its handshake.
     - ``regs``, read and write at the same edge
   * - a clearing write of ``ERROR`` and an event
     - An event in the ``clk`` cycle in which the clear acts sets its bit again. A clear
       accepted at the edge of slot ``c`` acts in the cycle in which the ``LEAD``, ``FULL`` or
       ``OVERLAP`` event of a notice of slot ``c - 1`` arrives, so that event is kept. The
       event of a notice of slot ``c - 2`` or earlier is cleared.
     - ``regs``, LEAD event against a clear
   * - a read of ``TIME_LO`` and of ``TIME_HI``
     - ``TIME_HI`` changes only on a read of ``TIME_LO``, so you read ``TIME_LO`` first.
     - ``regs``, cycle counter
   * - a read of ``STATUS`` and a dwell event
     - ``STATUS`` is live and read in the ``clk`` cycle in which the core executes the read.
     - ``gaps`` and ``queue``, status in dwells and gaps

Records and valid bits
~~~~~~~~~~~~~~~~~~~~~~

The state memories serve the sequencer first, and a window command waits for them. For a dwell
of context ``n`` whose notice comes at least 72 slots before ``S``, with the memories otherwise
free, a window command for record ``n`` and a clearing write of its valid bit meet the dwell as
the table gives. The prefetch reads the record 64 slots before ``S``, and the freeze write-back
rewrites the whole record and sets the valid bit about ``W`` + 5 slots after ``F``, where
``W`` = 29 + ``NUM_TAPS`` / 2 + ⌈log\ :sub:`2` ``NUM_TAPS``⌉ (35 with the 6 taps of the block,
38 with 10). A write-back,
prefetch or fit store of another dwell delays a window command by the length of its access, so
its outcome can only move down the table. With a shorter lead the prefetch follows the notice
within a few slots, and the outcome of a command accepted after the notice is then free.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Request for context ``n``
     - Outcome
     - Check
   * - ``WINDOW_CMD`` accepted at or before the edge of slot ``S - 68``
     - Executed before the prefetch. The dwell restores a record that the command writes, and
       a context that the write makes valid is not cold.
     - ``regs``, window write at S - 68
   * - ``WINDOW_CMD`` accepted from ``S - 67`` to ``F + W``
     - Executed after the prefetch and before the write-back. The dwell runs on the record that
       it read. A written record stays in the memory, and a read returns it rather than the
       live state, until the write-back overwrites it.
     - ``regs``, window writes at S - 67 and F + 35, record read in a dwell
   * - ``WINDOW_CMD`` accepted from ``F + W + 1``
     - Executed after the write-back. A written record stays whole, and the fit result of the
       dwell is not stored. A read returns the frozen state with the previous fit state until
       the fit is stored, within 1,024 cycles of ``F``, and the new fit state after.
     - ``regs``, window write at F + 36, and ``converge``, early record read
   * - a dwell of ``n`` whose prefetch comes before the fit of the previous dwell of ``n`` is
       stored
     - The dwell carries on with the live bank (:doc:`spec`, Same context), and its freeze
       overwrites a record that a window command wrote after ``F``.
     - ``regs``, the same context 100 slots after F
   * - ``WINDOW_CMD`` for another context, accepted while a prefetch runs
     - The command waits for the prefetch and its evaluation, then executes. The wait is part
       of the 200 cycles that a window command can take.
     - ``regs``, window write of another context at S - 67, and ``axi_reset``
   * - clear of the valid bit accepted at or before the edge of slot ``S - 67``
     - The dwell is cold (``ERROR.COLD``, default state and zero taps), unless it takes the
       same-context path (:doc:`spec`, Same context), which carries on with the live bank
       whatever the bit. Its write-back sets the bit again.
     - ``regs``, valid clear at S - 67
   * - clear of the valid bit accepted from ``S - 66`` to ``F + W + 2``
     - The dwell is warm, and the write-back sets the bit again. A clear accepted at
       ``F + W + 2`` acts in the cycle of that set, and the set wins.
     - ``regs``, valid clears at S - 66 and F + 37
   * - clear of the valid bit accepted from ``F + W + 3``
     - The bit stays clear.
     - ``regs``, valid clear at F + 38

A window write and the write-back are the only requests that set a valid bit, and a clearing
write cannot meet a window write, so the set that wins over a clear in one cycle is always a
write-back's.

Notices
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Requests
     - Outcome
     - Check
   * - a notice and the start of a queued dwell
     - The dwell leaves the queue at its start ``S``. A notice of slot ``S - 1`` or later is
       judged against the queue without it, and a notice of slot ``S - 2`` or earlier against
       the queue with it.
     - ``queue``, notices at S - 2 and S - 1
   * - a notice that breaks more than one rule
     - It sets one ``ERROR`` bit: ``LEAD`` ahead of ``FULL``, and ``FULL`` ahead of
       ``OVERLAP``.
     - ``queue``, notice at S - 2
   * - a notice and a freeze, write-back or fit
     - The notice is judged by the queue rules alone, and its dwell starts at its slot.
     - ``queue``, notices at a freeze and in its fit
   * - a notice for the context whose fit is running
     - The dwell takes the same-context path or reads its record as :doc:`spec` (Same
       context) gives. Which one it takes for a gap from 103 slots to the fit time is left to
       the design.
     - ``gaps``
   * - a notice and a core reset
     - See Resets. The queue is emptied, and notices are ignored up to the first slot that the
       core processes.
     - ``core_reset``, notices in the two slots after a core reset

Settings
~~~~~~~~

The datapath reads ``CTRL.ADAPT``, ``STEP``, ``TRACK`` and ``LOCK`` in every slot, so a write
during a dwell takes effect within that dwell at a slot that this page does not fix. The two
step shifts of a ``STEP`` write take effect at one slot, and ``ACQ_LENGTH`` at a slot of its
own. A ``LOCK`` write reaches the lock detector, also between dwells, at a slot that this page
does not fix, and after a change of ``AVG_SHIFT`` the averages follow the equations again from
the next dwell start. The
sequencer reads ``DEFAULT_DELAY``, ``DEFAULT_DOPPLER`` and ``DEFAULT_PHASE`` for a cold dwell,
and the predictor reads ``CTRL.PREDICT``, at the prefetch, so a write accepted at or before the
edge of slot ``S - 68`` is used by that dwell. The testbench writes every setting outside the
dwells and before the notices that use it, so it does not check the slot at which a write
within a dwell takes effect.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Requests
     - Outcome
     - Check
   * - ``rst_n`` and a window command waiting for the memories
     - The command ends with ``SLVERR``. Every context is cold after the reset, and the record
       may or may not hold what the command wrote.
     - ``core_reset``, window command behind a prefetch
   * - ``rst_n`` and a live dwell, a write-back or a fit
     - The dwell ends with no freeze, and the fit is lost. The context is cold after the reset.
     - ``core_reset``, mid-dwell reset and reset in a fit
   * - ``rst_n`` and the first slots after it
     - The first slot processed is that of the third rising ``clk`` edge after ``rst_n``
       rises. Its output has ``out_valid`` high and a notice in it is accepted, and a notice in
       the slot before is ignored.
     - ``core_reset``, notices in the two slots after a core reset, and every reset of the bench
       for ``out_valid``
   * - ``axi_rst_n`` and a window command waiting for the memories
     - The command executes in the core, and its response is dropped.
     - ``axi_reset``
   * - ``axi_rst_n`` and a read waiting behind a write
     - An accepted write takes effect. The read is dropped whether it was accepted or not, and
       neither response answers a later transfer.
     - ``resets``, resets while a read waits behind a write
   * - ``axi_rst_n`` and the core
     - Dwells, notices, fits, records and registers go on.
     - ``axi_reset``, streams against the model
   * - both resets
     - Each acts as it does alone. The first transfer is accepted at the later of the two
       edges that Resets gives.
     - ``resets``
