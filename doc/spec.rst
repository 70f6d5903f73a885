Paired-carrier echo canceller
=============================

The canceller removes the echo of the terminal's own return carrier from the received
composite, so that the forward and return carriers can share the band. You feed it two
streams at one complex sample per clock: the received composite and the transmitted
reference, which the memory subsystem has already held back by the bulk round-trip delay.
The reference is written into a ring buffer and read back at an integer delay ``D``, rotated
by the Doppler and phase of the echo, and passed through a complex filter of ``NUM_TAPS``
taps whose output is the replica. The replica is subtracted from the aligned composite, and
the sign of the residual adapts the taps (sign-error LMS). A dwell sequencer saves the state
of each of 64 hop contexts when illumination stops, and restores it at that context's next
dwell, with delay, Doppler and phase extrapolated by a second-order fit over the context's
recent dwells.

The block is one flat level on ASAP7, named ``pcc``. It runs at 1.08 GHz (``clk``) with a
synchronous 540 MHz AXI4-Lite port (``axi_clk``). Ports and registers are given in
:doc:`interface`.

Sample timing
-------------

Every rising edge of ``clk`` is one sample slot on both streams. The slot is numbered by the
64-bit cycle counter (register ``TIME``), which counts every ``clk`` cycle from the end of
the core reset. A sample, a hop notice or any other input sampled at the edge at which the
counter reads ``t`` belongs to slot ``t``.

A slot whose ``ref_valid`` is low stores a zero reference sample marked invalid. A slot whose
``rx_valid`` is low is processed as a zero composite sample and gives an output slot with
``out_valid`` low. The ring, the received delay and the rotator phase advance in every slot
whatever the valid bits, so a missing sample never moves the alignment of later samples.
Adaptation is suspended for every error sample whose composite sample, or any reference
sample in its update line, is invalid.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Units
   * - Composite ``r`` and reference ``s``
     - 10-bit two's complement, I and Q
     - input LSB
   * - Rotated reference ``x``
     - 12-bit two's complement, I and Q
     - 1/2 input LSB
   * - Tap ``h``
     - 16-bit two's complement, I and Q
     - 2\ :sup:`-14` (range -2 to 2)
   * - Tap accumulator ``A``
     - 24-bit two's complement, I and Q, ``h = A[23:8]``
     - 2\ :sup:`-22`
   * - Residual ``e`` (``out_i``, ``out_q``)
     - 12-bit two's complement, saturated
     - 1/4 input LSB
   * - Delay ``D``
     - 13-bit unsigned, 0 to 4,607
     - samples
   * - Doppler ``f``
     - 24-bit two's complement
     - cycles per sample times 2\ :sup:`24`
   * - Phase ``p``
     - 16-bit unsigned
     - turns times 2\ :sup:`16`

Arithmetic
----------

The datapath is defined by the equations below, and the reference model follows them bit for
bit. ``>>>`` is an arithmetic shift right (floor), and ``sat(v, n)`` clamps ``v`` to the
range of an ``n``-bit two's complement number.

Rotation. The rotator keeps a 32-bit phase accumulator ``P``. In every slot it adds
``f * 2^8`` (modulo ``2^32``). The table index is ``k = P[31:22]``, and the table holds
``c(k) = round(2047 cos(2 pi k / 1024))`` and ``sn(k) = round(2047 sin(2 pi k / 1024))``. A
reference sample ``s`` that meets accumulator value ``P`` becomes::

    x_i = (s_i * c - s_q * sn + 2^9) >>> 10
    x_q = (s_i * sn + s_q * c + 2^9) >>> 10

Filter. With ``x_k`` the rotated reference on tap ``k`` (``k = 0`` newest)::

    y_i = sum_k (h_k,i * x_k,i - h_k,q * x_k,q)
    y_q = sum_k (h_k,i * x_k,q + h_k,q * x_k,i)
    e_i = sat((r_i * 2^15 - y_i + 2^12) >>> 13, 12)
    e_q = sat((r_q * 2^15 - y_q + 2^12) >>> 13, 12)

Update. With ``g_i = +1`` where ``e_i >= 0`` and ``-1`` otherwise (``g_q`` alike), and ``mu``
the step shift in force::

    u_k,i = g_i * x_k,i + g_q * x_k,q
    u_k,q = g_q * x_k,i - g_i * x_k,q
    A_k   = sat(A_k + ((u_k * 2^8) >>> mu), 24)     for I and Q

``x_k`` here is the rotated reference sample that sat on tap ``k`` for the slot that gave
``e``, so every tap moves toward its own echo coefficient. The step shift is ``STEP.ACQ_SHIFT``
for the first ``STEP.ACQ_LENGTH`` slots of a dwell and ``STEP.TRACK_SHIFT`` after. The
update made from the error of slot ``t`` is first used by the output of slot ``t + 7``, which
is the length of the adaptation loop (:doc:`units/filter`).

Alignment. The centre tap is ``c = NUM_TAPS / 2``. The filter sees the reference sample
``s(t + c - k - D)`` on tap ``k`` for composite slot ``t``. An echo ``r(t) = a s(t - D)``
therefore sits on the centre tap when the delay register reads ``D``, and taps ``0`` to
``NUM_TAPS - 1`` cover echo delays ``D - c`` to ``D + NUM_TAPS - 1 - c``. The phase that
the rotator applies to the sample on tap 0 for composite slot ``t`` is the accumulator value
of slot ``t`` (see Dwell start below for its load).

Main tap. The main tap is the tap with the largest ``|h_i| + |h_q|``, the lowest index on a
tie. The measured delay of a dwell is ``D`` plus the main tap's index minus ``c``.

Latency. Output slot ``t`` (``out_valid``, ``out_i``, ``out_q``, ``out_lock``) leaves the
output registers ``OUTPUT_LATENCY`` clock edges after edge ``t``. The value is fixed by the
RTL and given in :doc:`interface`.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Reference buffer
     - ``pcc_refbuf``
     - packer of 3 samples a word, 12 register files as a ring of 1,536 words, read at the
       write count minus ``D``, write-to-read forwarding, unpacker
   * - Rotator
     - ``pcc_rotator``
     - phase accumulator, sine and cosine table, complex multiply, frequency tracker
   * - Replica filter
     - ``pcc_filter``
     - tap line, update line, complex multiplies, sum, subtractor, sign-error update, live,
       next and frozen tap banks, main tap search
   * - Lock detector
     - ``pcc_lockdet``
     - leaky averages of residual and composite power, thresholds with hysteresis
   * - Received delay
     - in ``pcc``
     - delay line that aligns the composite with the replica
   * - Dwell sequencer
     - ``pcc_sequencer``
     - notice queue, prefetch, dwell events, freeze and write-back, context valid bits,
       context memory and its arbitration
   * - Motion predictor
     - ``pcc_predictor``
     - dwell history, least-squares fit, evaluation at dwell start
   * - Register port
     - ``pcc_axil``, ``pcc_regs``
     - AXI4-Lite slave on ``axi_clk``, registers and the record window on ``clk``

Unit contracts
~~~~~~~~~~~~~~

The block is built with ``NUM_TAPS`` = 6. Every accepted tap count from 6 to 10 synthesizes
to well over the first estimate of 50,000 cells, and 6 comes nearest (the counts are in the run
records). With 6 taps the centre tap is 3, so the taps cover echo delays from 3 before to 2
after ``D``.

The size estimate is corrected from the first synthesis to about 100,000 cells placed. The
table gives the corrected estimate per unit, rounded from the synthesis of run route3 (97,404
cells), and the first estimate beside it. Placement adds about 7,000 cells of buffers, ties and
hold repair (104,376 placed in run route3).

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - Corrected estimate
   * - ``u_filter``
     - 18,000
     - 30,500
   * - ``u_predictor``
     - 9,000
     - 29,000
   * - ``u_sequencer``
     - 3,000
     - 16,000
   * - ``u_lockdet``
     - 2,500
     - 5,500
   * - ``u_rotator``
     - 6,000
     - 5,500
   * - ``u_axil`` and ``u_regs``
     - 3,000
     - 4,500
   * - ``u_refbuf``
     - 2,500
     - 2,500
   * - rest (pins, received delay, event lines)
     - 600
     - 4,500
   * - placement (buffers, ties, hold repair)
     - none
     - 7,000
   * - total placed
     - about 50,000
     - about 105,000

Each unit keeps a fixed latency, published as a ``localparam int LATENCY`` in the module, so
that the top can align events with samples.

``pcc_refbuf``. Input sample ``in`` at edge ``t`` (with its valid bit) is written to the
ring. The output at edge ``t + LATENCY`` is the input sample of edge ``t - D(t)``, with its
valid bit, where ``D(t)`` is the delay in force at edge ``t``. The delay changes to
``delay_next`` at the edge of a ``delay_switch`` pulse, and ``delay_next`` is stable from 16
edges before that pulse until it. ``D = 0`` reads a word in the cycle in which it is
written, which the buffer serves by forwarding the write word. Each output also carries an
``epoch`` bit that toggles with every switch, so that the filter can tell old samples from
new ones.

``pcc_rotator``. The output at edge ``t + LATENCY`` is the input sample of edge ``t``
rotated by the accumulator value of edge ``t``. A ``load`` pulse at edge ``t`` sets the
accumulator of edge ``t`` to ``phase_next * 2^16`` and the Doppler word to
``doppler_next``. The frequency tracker runs while ``track_enable`` is high: every 256
slots of adaptation it compares the main tap with the same tap 256 slots earlier and adds
``TRACK.STEP`` to the Doppler word where the tap has turned counterclockwise
(``Re(h_old) Im(h_new) - Im(h_old) Re(h_new) > 0``), or subtracts it where it has turned
clockwise. A comparison is skipped when the main tap index changed in between.

``pcc_filter``. It takes the rotated reference with its valid and epoch bits, and the
composite aligned to it, and gives the residual. ``load_next`` writes the next bank from
the restored taps, shifted by ``next_shift`` places (new tap ``k`` is old tap ``k +
next_shift``, zero where that is out of range). ``bank_switch`` makes the next bank live for
the output slot that it is aligned with; updates from error samples of earlier slots that are
still in flight are dropped. ``freeze`` stops adaptation from its aligned slot on, and once
all updates from earlier slots have landed the live bank is copied into the frozen bank and
``frozen_ready`` pulses. An update is made only when the error sample's slot is inside the
dwell, adaptation is enabled, the composite sample is valid, and every reference sample of
its update line is valid and of the current epoch.

``pcc_lockdet``. It averages residual power and composite power, both in residual units,
with ``avg = avg + ((p - avg) >>> LOCK.AVG_SHIFT)``. Lock rises when ``256 P_res <
LOCK.ON * P_comp`` and falls when ``256 P_res > LOCK.OFF * P_comp``. At a dwell start the
averages restart and lock falls, and lock can rise only ``2^LOCK.AVG_SHIFT`` slots later.

Dwell sequencing
----------------

A hop notice says that context ``hop_context`` starts its dwell ``hop_lead`` slots after the
notice's slot (64 to 65,535) and stays illuminated for ``hop_length`` slots (at least
4,096). The dwell of a notice in slot ``T`` covers slots ``S = T + hop_lead`` to
``F - 1`` with ``F = S + hop_length``. Notices wait in a queue of 16 entries in order of
start. A notice is dropped, and sets a sticky bit in ``ERROR``, only when the queue is full,
the lead is under 64, or its dwell would start before the previous dwell (queued or live)
ends.

Prefetch. The head of the queue is prefetched from slot ``S - 64``, or at once for a notice
whose lead is 64. Within 40 cycles the sequencer reads the context record, the predictor
evaluates the stored fit at the switch slot (below), and the result is loaded into the next
bank of the filter and the next registers of the buffer and rotator. An evaluation preempts a
fit that is running for another context.

Restored taps. The fit predicts the delay ``P`` at the new dwell. The new delay is ``D_new =
clamp(P, 0, 4607)``, and the taps are shifted by ``D_new - D_frozen - (P - M)``, where ``M``
is the measured delay at the last freeze. When ``D_new = P`` this equals the main tap's
offset at freeze, so the restored main tap sits on the centre tap and the predicted motion of
the echo is kept.

Dwell start. The buffer switches delay and the rotator loads phase and Doppler at the switch
slot ``W = max(S - (NUM_TAPS - 1), F_previous)``, so the outgoing dwell is served with its own
delay to its last sample. The next bank becomes live at slot ``S``. When a gap of at least
``NUM_TAPS - 1`` slots precedes the dwell, the tap line is filled in the gap and the replica
is exact from slot ``S``. Otherwise the first ``W + NUM_TAPS - 1 - S`` output slots of the
dwell are computed with the new taps over a tap line that still holds samples of the old
delay (the fill transient), and adaptation waits until the update line holds only new
samples. The transient is counted inside the 2,048-slot acquisition.

Freeze. At slot ``F`` adaptation stops, and the live bank is copied into the frozen bank and
written back to the context record, with the delay, the rotator's Doppler of slot ``F - 1``,
and the phase of slot ``F``. The phase of slot ``F`` is taken as the rotator phase of slot
``F - 1`` plus ``f >>> 8``, because at a back-to-back start the rotator already loads the next
context's phase for slot ``F``. A history record is appended only if ``out_lock`` was high for slot ``F - 1``.
Between dwells the live bank keeps its taps and the rotator keeps turning at the live Doppler.

Fit. The predictor fits the history of the context (constant with one record, linear with
two, least-squares quadratic with three or more) for delay and Doppler, and the sequencer
writes the result into the context record within 1,024 cycles of the freeze. Time is the
64-bit slot count. Records more than 2\ :sup:`30` slots older than the newest are ignored by
the fit, and a fit whose newest record is more than 2\ :sup:`30` slots older than the dwell
start is not used at prefetch (the frozen values are restored unextrapolated). Phase is
predicted as the frozen phase plus the integral of the fitted Doppler from the freeze to the
switch slot, modulo one turn.

Same context. A queue head whose context is the one that froze last, while that context's fit
is not yet written back or the gap is under 64 slots, is not read from memory. The live bank
carries on into the dwell, ``D`` is kept, the phase runs on through the gap at the live
Doppler, no switch is made, and the write-back and history record go ahead as usual. Updates
of the outgoing dwell that are still in flight at ``S`` land in the live bank at their usual
slots, so across a gap under 6 slots the update of slot ``t`` is still first used by slot
``t + 7``. Whether the eight fraction bits of the tap accumulators are cleared at ``S`` is left
to the design. Adaptation resumes at ``S`` without a fill transient.

Cold context. A context whose valid bit is clear starts from ``DEFAULT_DELAY``,
``DEFAULT_DOPPLER``, ``DEFAULT_PHASE`` and zero taps, and sets ``ERROR.COLD``. Software gives
each context its start state (delay, Doppler, phase and calibrated taps, obtained in a longer
training run before service) through the record window, which sets the valid bit. There is no
hardware delay search: the terminal's ranging gives the delay.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Organisation
   * - Reference ring
     - ``fakeregfile_128x64``
     - 12
     - 1,536 words of 3 samples with their valid bits; word ``w`` is row ``w mod 128`` of
       register file ``w / 128``
   * - Context state
     - ``fakeram7_64x256``
     - 2
     - one 512-bit record per context, register file A holding bits 0 to 255 and B 256 to 511
   * - Dwell history
     - ``fakeram_256x128``
     - 4
     - 16 records of 128 bits per context, record ``j`` of context ``n`` in bank ``j mod 4``
       at row ``4 n + j / 4``, so 4 are read per cycle

Every memory output is registered with no logic in between. The memories' write masks are
tied high because every write is a whole word. The context record layout is given in
:doc:`interface` (window words 0 to 15).

Operating levels and defaults
-----------------------------

Sign-error LMS is not normalized, so the step sizes depend on the signal levels. The reset
values of ``STEP`` (``ACQ_SHIFT`` 8, ``TRACK_SHIFT`` 9, ``ACQ_LENGTH`` 1,024) and ``LOCK``
(``AVG_SHIFT`` 10, ``ON`` 192, ``OFF`` 218) are chosen with the reference model
(:doc:`model`) for a reference of 128 LSB rms per component, and an echo and a forward signal
of 80 LSB rms per component each. Every 6 dB more reference needs both step shifts raised by
2. The forward signal must not be of constant amplitude (unfiltered QPSK fixes the sign of
the residual and stops adaptation). ``TRACK.STEP`` resets to 0 and ``CTRL.TRACK`` to 0,
because over 256 slots the main tap turns by less than its own noise at realistic Doppler
errors, and the tracker's decisions are then close to random.

Limitations
-----------

The reference model shows the following weaknesses of this arithmetic. They are listed
rather than fixed, and each names the model option that shows it.

* The Doppler word resolves 2\ :sup:`-24` cycles per slot (64 Hz). Over a revisit of more
  than about 200,000 slots the phase error of half an LSB is more than the acquisition
  step removes within 2,048 slots (``--workload long``: 18.9 dB). A 32-bit Doppler word
  would reach 24.1 dB there (``--doppler-bits 32``).
* ``M`` is a whole number taken from the main tap, so it steps by one sample when two taps
  are nearly equal, and a quadratic fit through such steps can predict a delay several
  samples away (``--workload cross``).
* A missing reference sample in the measurement window leaves its echo uncancelled on
  ``NUM_TAPS`` outputs (``--ref-gap 1900:16``: 9.4 dB).
* A first dwell from zero taps cannot reach 25 dB by slot 2,047 (``--cold``), so calibrated
  taps are part of the software start state.

RTL freeze
----------

The RTL is frozen. The files under ``rtl/`` have the SHA-256 prefix ``34cfc845999ab2b8`` over their contents
in file-name order (``git ls-files rtl | xargs cat | sha256sum``). The freeze was declared at the version
that the second route of the full design was built from (``runs/route2.rst``, prefix ``6a8953b3d60da6b9``).
One change followed for that route's setup miss: the predictor's time compares are registered, and each
history record is copied before its subtraction (:doc:`units/predictor`). The synthesis of the frozen RTL
gives 97,404 cells at ``NUM_TAPS`` = 6. The outline below was drawn at 53% starting utilization and an
aspect ratio of about 1.6 from the declared version, and the floorplan stage now holds it (``frozen_core``
in ``flow/config.tcl``).

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 285.12
     - 178.20
     - 50,808.4
   * - Core
     - 282.96
     - 176.04
     - 49,812.3

From the freeze on, a change to the RTL needs a reason from a report, a review finding or a
failing test, and its commit names that reason.
