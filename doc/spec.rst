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
counter reads ``t`` belongs to slot ``t``. The first slot processed after ``rst_n`` is slot 1.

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
     - 32-bit two's complement
     - cycles per sample times 2\ :sup:`32`
   * - Phase ``p``
     - 16-bit unsigned
     - turns times 2\ :sup:`16`

Arithmetic
----------

The datapath is defined by the equations below, and the reference model follows them bit for
bit. ``>>>`` is an arithmetic shift right (floor), and ``sat(v, n)`` clamps ``v`` to the
range of an ``n``-bit two's complement number.

Rotation. The rotator keeps a 32-bit phase accumulator ``P``. In every slot it adds ``f``
(modulo ``2^32``). The table index is ``k = P[31:22]``, and the table holds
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
tie. Only the frequency tracker uses it.

Echo measure. At a freeze, ``S0`` is the sum of the frozen taps and ``S1`` the sum of
``(k - c) h_k``. The echo angle is the angle of ``S0`` in turns times 2\ :sup:`16` (within 4 LSB)
and the echo offset is ``Re(S1 conj(S0)) / |S0|^2`` in samples times 2\ :sup:`8` (within 2 LSB,
limited to plus or minus 2,047, zero when ``S0`` is zero). They are the phase and the group
delay of the echo path at band centre, and both stay continuous when the echo moves across a
tap boundary. The measured delay of a dwell is ``m = D + offset / 256`` and its total phase is
the frozen phase plus the echo angle, with whole turns as :doc:`units/predictor` describes.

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
   * - Echo measure
     - ``pcc_echo``
     - phase and group delay of the frozen taps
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
``TRACK.STEP * 2^8`` to the Doppler word where the tap has turned counterclockwise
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

``pcc_echo``. A ``start`` pulse at ``frozen_ready`` measures the frozen bank as the Echo measure
paragraph of Arithmetic defines, and ``done`` rises within 64 cycles and stays high until the
next start.

``pcc_lockdet``. It averages residual power and composite power, both in residual units,
with ``avg = avg + ((p - avg) >>> LOCK.AVG_SHIFT)``. While lock is low it rises when ``256 P_res <
LOCK.ON * P_comp``, and while it is high it falls when ``256 P_res > LOCK.OFF * P_comp``. At a
dwell start the averages restart and lock falls, and lock can rise only ``2^LOCK.AVG_SHIFT``
slots later. Lock stays low from a core reset until the first dwell start after it.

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

Restored taps. The fit predicts the delay ``P`` (with its fraction) at the switch slot. The
new delay is ``D_new = clamp(floor(P + 1 - (NUM_TAPS mod 2) / 2), 0, 4607)``, which centres the
tap window (delays ``D - c`` to ``D + NUM_TAPS - 1 - c``) on ``P``, and the taps are shifted by
``D_new - D_frozen``. The shift keeps every tap on the echo delay that it learned, so a change of
``D`` by one sample as the echo drifts costs only the tap that leaves the window at one end. The
echo's motion within a sample between the freeze and the new dwell is not applied to the taps,
and adaptation takes it up.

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
``F - 1`` plus ``f >>> 16``, because at a back-to-back start the rotator already loads the next
context's phase for slot ``F``. A history record is appended only if ``out_lock`` was high for slot ``F - 1``.
Between dwells the live bank keeps its taps and the rotator keeps turning at the live Doppler.

Fit. A history record holds the freeze time, the measured delay ``m`` and the total phase of
the echo (rotator phase plus echo angle, whole turns carried from the previous fit). After
every freeze the predictor fits a second-order polynomial in time to the delay and to the total
phase of the context's records, by least squares in which the slope and the curvature are held
towards prior values: the delay rate towards zero, the phase rate towards the Doppler in force
at the freeze, and both curvatures towards zero. One record gives the prior line, and the
records take over as their span grows (:doc:`units/predictor` gives the weights and formats).
The sequencer writes the result into the context record within 1,024 cycles of the freeze. The
fit runs after every freeze, locked or not, and an unlocked freeze refits the same records with
its own time and Doppler. Time is the 64-bit slot count, and every age is the unsigned
difference of two slot counts, so a record whose time lies after the time it is compared with
counts as older than any limit. The fit uses the records that are at most 2\ :sup:`30` slots older
than the newest record. The restore uses the fit when ``CTRL.PREDICT`` is set, the context has
been frozen since its start state was written, it has a history record, and both the last freeze
``F`` and the newest record are at most 2\ :sup:`30` slots older than ``W``. The Doppler restored
is then the slope of the fitted phase at ``W``, and the phase restored is the frozen phase plus
the fitted phase advance from ``F`` to ``W``, modulo one turn.

Restore without a usable fit. When the fit is not used, the frozen delay, Doppler and taps are
restored unchanged, with no tap shift. The phase is advanced from ``F`` to ``W`` at the frozen
Doppler ``f``::

    p_W = (p_F + ((f * (W - F)) >>> 16)) mod 2^16

This applies whenever ``CTRL.PREDICT`` is set, the context has been frozen since its start state
was written and ``W - F`` is at most 2\ :sup:`30` slots. It covers a context whose dwells have all
ended unlocked, so that it has no history record, and a context whose newest record is more than
2\ :sup:`30` slots old. Otherwise the phase is restored as it stands. That is the case for a start
state written by software, whose phase is given for the first switch slot, for a freeze more than
2\ :sup:`30` slots back, and with ``CTRL.PREDICT`` clear.

History. A context's history ring is emptied when a freeze finds its fit state all zero, which is
the case after software writes a start state (its fit state is zero) and at the freeze of a cold
dwell. A core reset clears every valid bit, so every context's history restarts at its next start
state or cold dwell. An unlocked freeze leaves the ring as it is, and a record leaves the fit only
when it is overwritten or is more than 2\ :sup:`30` slots older than the newest record. If you write
back after a core reset a record that was read before it, its fit state still refers to records
whose times lie after the new slot count. Those records and that freeze count as too old, so the
first restore keeps the record's phase, and later restores take no fit until a locked freeze gives
a new record.

Same context. A queue head whose context is the one that froze last, while that context's fit
is not yet written back or the gap is under 64 slots, is not read from memory, whatever its
valid bit. The live bank
carries on into the dwell, ``D`` is kept, the phase runs on through the gap at the live
Doppler, no switch is made, and the write-back and history record go ahead as usual. Updates
of the outgoing dwell that are still in flight at ``S`` land in the live bank at their usual
slots, so across a gap under 6 slots the update of slot ``t`` is still first used by slot
``t + 7``. Whether the eight fraction bits of the tap accumulators are cleared at ``S`` is left
to the design. Adaptation resumes at ``S`` without a fill transient.

Cold context. A context whose valid bit is clear starts from ``DEFAULT_DELAY``,
``DEFAULT_DOPPLER * 2^8``, ``DEFAULT_PHASE`` and zero taps, and sets ``ERROR.COLD``. Software gives
each context its start state (delay, Doppler, phase and calibrated taps, obtained in a longer
training run before service) through the record window, which sets the valid bit. There is no
hardware delay search: the terminal's ranging gives the delay. The start delay should centre the
tap window on the echo as a restore does, and the start Doppler is the one word that the first
revisit extrapolates over, so it should be known to a few LSB of the 32-bit word (an error of
2\ :sup:`-32` cycles per slot turns the phase by 0.0003 turn over 1.3 million slots). Window word 9
holds Doppler bits 31 to 8 in its bits 23 to 0 and Doppler bits 7 to 0 in its bits 31 to 24. If you
write a 24-bit Doppler, bits 31 to 24 of word 9 must be zero and not a sign extension. A negative
24-bit word written sign-extended reads as a different Doppler (-5 written as ``0xFFFFFFFB`` is
-1,025 LSB of the 32-bit word instead of -1,280), which turns the phase by 0.077 turn over
1.3 million slots.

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
       at row ``4 n + j / 4``, so 4 are read per cycle. A record holds the freeze time in
       bits 63 to 0, the measured delay in bits 85 to 64 (signed, samples times 2\ :sup:`8`),
       the total phase in bits 117 to 86 (turns times 2\ :sup:`16`, modulo 2\ :sup:`16` turns)
       and zero in bits 127 to 118

Every memory output is registered with no logic in between. The memories' write masks are
tied high because every write is a whole word. The context record layout is given in
:doc:`interface` (window words 0 to 15). Its 32-bit Doppler word keeps bits 31 to 8 in word 9
bits 23 to 0, where a 24-bit word stood, and bits 7 to 0 in word 9 bits 31 to 24, so a start
state written with a 24-bit Doppler and zero above it behaves as before. The fit state fills
words 10 to 15.

Service envelope
----------------

The canceller is specified for the service below. The cancellation requirement is 25 dB at slots
1,792 to 2,047 of every dwell over this envelope, and the first dwell of every context from its
software start state counts. The arithmetic of this specification does not meet it over the whole
envelope. The reference model misses 25 dB over long revisits and where the echo moves by about
0.01 sample or more between two visits of a context (Limitations).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
   * - Contexts in use
     - up to 64, each revisited only after the dwells of the others
   * - Dwell length
     - 4,096 to 20,000 slots
   * - Gap between dwells
     - 0 slots or more
   * - Revisit of a context
     - up to a full rotation of 64 contexts at the longest dwell, about 1.3 million slots
   * - Echo delay
     - 0 to 4,607 samples beyond the bulk delay, with the echo spread over up to 6 samples
   * - Delay rate
     - up to 4 x 10\ :sup:`-8` samples per slot (a range rate of about 6 m/s)
   * - Delay curvature
     - second derivative up to 10\ :sup:`-16` samples per square slot (a range acceleration of
       about 16 m/s\ :sup:`2`)
   * - Doppler
     - carrier offset up to plus or minus 3.6 x 10\ :sup:`-5` cycles per slot (38.9 kHz), plus
       the delay rate times the carrier-to-sample ratio of 12
   * - Signal levels
     - reference 128 LSB rms, echo and forward signal 80 LSB rms each, per component; a
       Gaussian or pulse-shaped forward signal
   * - Echo path
     - a gain whose sum over the taps does not vanish, since the echo angle is taken from it
   * - Start state
     - delay centring the tap window, Doppler to a few LSB of the 32-bit word, phase for the
       first switch slot and calibrated taps, given by software for every context

The reference model checks the envelope with the workloads ``rotate`` (64 contexts, revisits of
261,000 to 264,000 slots, echoes crossing a tap boundary) and ``envelope`` (revisits of 0.99 to
1.26 million slots, at most three records in a fit), besides the testbench workload and the
long-revisit and crossing cases (:doc:`model`, Results). Its workloads bound the coefficient of
``t^2`` in the delay at 10\ :sup:`-16`, which is twice the envelope's curvature. Over seeds 1 to 12
with the reset value of ``STEP.ACQ_LENGTH`` (512), the testbench, long-revisit and crossing
workloads meet 25 dB (26.8, 25.8 and 26.3 dB). The rotation misses by 0.5 dB (24.5 dB), and
``envelope`` gives 13.5 dB. Seeds 13 to 24 of the long revisits miss as well (23.3 dB).

Operating levels and defaults
-----------------------------

Sign-error LMS is not normalized, so the step sizes depend on the signal levels. The reset
values of ``STEP`` (``ACQ_SHIFT`` 8, ``TRACK_SHIFT`` 9, ``ACQ_LENGTH`` 512) and ``LOCK``
(``AVG_SHIFT`` 10, ``ON`` 192, ``OFF`` 218) are chosen with the reference model
(:doc:`model`) for a reference of 128 LSB rms per component, and an echo and a forward signal
of 80 LSB rms per component each. Every 6 dB more reference needs both step shifts raised by
2. The forward signal must not be of constant amplitude (unfiltered QPSK fixes the sign of
the residual and stops adaptation). ``TRACK.STEP`` resets to 0 and ``CTRL.TRACK`` to 0,
because over 256 slots the main tap turns by less than its own noise at realistic Doppler
errors, and the tracker's decisions are then close to random. ``STEP.ACQ_LENGTH`` resets to 512
(1,024 before the change of the arithmetic). Over 12 seeds per workload of the model, 512 raises
the worst dwell of the testbench, long-revisit and crossing workloads by 0.5 to 0.7 dB. It leaves
the rotation of 64 contexts at 24.5 dB against 24.6 dB, better on 6 seeds of 12, and lowers
``envelope`` from 13.9 to 13.5 dB, worse on every seed (:doc:`model`, Results). Where the restored
state is far from the echo, 1,024 is the better value.

Limitations
-----------

The reference model shows the following limits of this arithmetic. Each names the model option
that shows it, and the figures are over seeds 1 to 12 with ``--acq-length 512``.

* The predictor holds the delay of each record relative to the newest in 16 bits, so the
  records of one fit must lie within 127 samples of each other. A larger difference wraps
  instead of saturating. Inside the service envelope the records of one fit differ by at most
  43 samples.

* In the model, 25 dB holds for revisits under 300,000 slots over which the echo moves by less
  than 0.01 sample. None of the 1,228 such restored dwells of the testbench, long, rotating and
  ``envelope`` workloads missed (worst 25.2 dB, with seeds 13 to 24 of ``long`` added). At the
  full delay rate of 4 x 10\ :sup:`-8` samples per slot that limits the revisit to 250,000 slots,
  and a revisit of 260,000 slots needs a rate under 3.8 x 10\ :sup:`-8`. Outside that region
  25 dB is missed in 2 of the 130 restored dwells that moved 0.01 to 0.02 sample over such
  revisits, in 2 of 94 over revisits of 300,000 to 1 million slots, and in 940 of 2,299 over
  longer revisits (:doc:`model`, Where 25 dB is missed).
* The restored taps move by whole samples only, while the model's echo, a white reference
  interpolated over four samples, changes its shape by about -25 dB over 0.01 sample of motion.
  The acquisition removes only part of that error. The rotation misses by 0.5 dB
  (``--workload rotate``, 24.5 dB) where the echo moved 0.0101 sample, and at the corner of the
  envelope (0.05 sample over 1.3 million slots) the worst dwell is 13.5 dB
  (``--workload envelope``).
* The phase fit passes the phase noise of its records (about 0.0025 turn) into the restored phase.
  With three records about 1.1 million slots apart the predicted advance carries 3.7 times that
  noise, 58 mrad rms, against 56 mrad for 25 dB. In ``envelope`` the rms phase error at the start
  grows from 16 mrad at the second visit to 45 mrad at the fourth, and 32 of the 469 restored
  dwells over revisits of more than a million slots whose echo moved less than 0.01 sample miss
  25 dB (worst 19.2 dB). The model runs only four visits, so it does not show whether a fuller
  history recovers.
* A context without a usable fit is restored at its frozen Doppler (Restore without a usable
  fit), so the phase error grows with the gap at the error of that word. In the testbench
  workload with context 0's first dwell forced unlocked (``--unlock 0``), its next dwell,
  about 140,700 slots later, still gives 28.1 dB.
* A missing reference sample in the measurement window leaves its echo uncancelled on
  ``NUM_TAPS`` outputs (``--ref-gap 1900:16``).
* A first dwell from zero taps cannot reach 25 dB by slot 2,047 (``--cold``), so calibrated
  taps are part of the software start state.
* A fit uses records up to 2\ :sup:`30` slots older than the newest, but it holds phase
  differences of at most 32,768 turns, which the largest Doppler (3.65 x 10\ :sup:`-5` cycles per
  slot with the delay rate) covers in 8.98 x 10\ :sup:`8` slots. Records from 8.98 x 10\ :sup:`8`
  to 2\ :sup:`30` slots apart alias and are still fitted. The whole turns of a new record come
  from the previous fit's prediction, so they slip once that prediction is off by half a turn,
  which a Doppler error of 4 LSB of the 32-bit word reaches after 5.4 x 10\ :sup:`8` slots. Both
  need a context left for about half a second without a locked dwell, far beyond the envelope's
  revisits. The wrong records stay in the fit until they are overwritten or fall 2\ :sup:`30`
  slots behind the newest record. Writing the context's start state again empties its history.
* A 24-bit Doppler written sign-extended into window word 9 is read up to 255 LSB of the 32-bit
  word off (Cold context), 0.077 turn over 1.3 million slots.

RTL freeze
----------

The RTL is frozen. The files under ``rtl/`` have the SHA-256 prefix ``ef5d52641cb0f887`` over their contents
in file-name order (``git ls-files rtl | xargs cat | sha256sum``). The freeze was declared at the version
that the second route of the full design was built from (``runs/route2.rst``, prefix ``6a8953b3d60da6b9``).
One change followed for that route's setup miss: the predictor's time compares are registered, and each
history record is copied before its subtraction (prefix ``34cfc845999ab2b8``, 97,404 cells at synthesis).

A second change replaced the arithmetic of the restore, because the previous one missed 25 dB over the
service envelope in the reference model: 21.0 dB with 64 contexts revisited every 260,000 slots
(``--workload rotate``), -0.2 dB over revisits of up to 734,000 slots (``--workload long``) and -2.1 dB with
echoes crossing a change of main tap (:doc:`model`, Changes to the arithmetic). The Doppler word is 32 bits,
the echo measure (``pcc_echo``) replaces the main-tap search of the frozen bank, the history records hold the
continuous delay and the total phase, the predictor fits them with weighted slopes and curvatures and restores
the Doppler and phase from the phase fit, and ``STEP.ACQ_LENGTH`` resets to 512. Over seeds 1 to 12 the model
then gives 26.8, 25.8 and 26.3 dB on the testbench workload, the long revisits and the crossing echoes, but 24.5 dB
on the rotation and 13.5 dB over the longest revisits of the envelope (Limitations). The synthesis of this RTL
gives 100,253 cells at
``NUM_TAPS`` = 6 (``u_echo`` 3,144, ``u_predictor`` 30,243, against 1,600 for the main-tap search and 28,807
for the predictor before), and 353 um2 (2.7%) more standard-cell area.

The outline below was drawn at 53% starting utilization and an aspect ratio of about 1.6 from the declared
version, and the floorplan stage now holds it (``frozen_core`` in ``flow/config.tcl``). The RTL of the second
change has not yet been placed in it.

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
