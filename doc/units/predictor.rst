Motion predictor
================

The motion predictor (``pcc_predictor``) keeps a history of the measured delay and total echo
phase of each of the 64 contexts, fits a polynomial in time to that history after every freeze,
and evaluates the fit at the switch slot of the context's next dwell. The echo measure
(``pcc_echo``) gives it the phase and the delay of the frozen taps. The fit runs in the
background after a freeze and writes a 192-bit fit state that the sequencer stores in the
context record. The evaluation reads only that fit state, the frozen values of the record and
the newest history record, so you get its answer within a few cycles of the prefetch.

The Doppler that is restored is the slope of the fitted phase. The phase that is restored is
the frozen phase plus the fitted phase advance from the freeze to the switch slot, so the
restored taps, whose own angle is part of the measured phase, keep their place on the echo.
The delay that is restored centres the tap window on the fitted delay, and the taps move by the
change of ``D`` alone.

One shared 32 by 32 bit multiplier and one divider serve both jobs. An evaluation takes the
multiplier from a running fit, which holds its place and resumes after the answer.

Handshake
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``fit_request``
     - one-cycle pulse with the ``fit_*`` inputs, which are sampled only in that cycle. A
       request while ``fit_busy`` is high is ignored.
   * - ``echo_done``, ``echo_angle``, ``echo_offset``
     - the echo measure of the frozen bank. The fit waits for ``echo_done`` before it writes
       the history record.
   * - ``fit_busy``
     - rises at the edge that takes the request and falls at the edge that raises ``fit_done``
   * - ``fit_done``, ``fit_state_new``
     - one-cycle pulse. ``fit_state_new`` is valid from ``fit_done`` until the next request is
       taken.
   * - ``eval_request``
     - one-cycle pulse with ``eval_context``, ``eval_time`` and ``eval_record``, which are
       sampled only in that cycle. A request during a running evaluation is ignored.
   * - ``eval_done``
     - one-cycle pulse, 25 clock edges after the edge that samples ``eval_request``. The
       ``eval_*`` outputs hold their values until the next ``eval_done``.

``eval_record`` carries record bits 256 to 511. The predictor reads the frozen delay from
bits 12 to 0, the phase from bits 31 to 16, the Doppler from bits 55 to 32 (word bits 31 to 8)
and 63 to 56 (word bits 7 to 0), and the fit state from bits 255 to 64, so fit state bit ``k``
is context record bit ``320 + k``.

Echo measure
------------

At a freeze, ``pcc_echo`` forms ``S0``, the sum of the frozen taps, and ``S1``, the sum of
``(k - NUM_TAPS / 2)`` times tap ``k``. The angle of ``S0`` is the phase of the echo path at band
centre, and ``Re(S1 conj(S0)) / |S0|^2`` is its group delay from the centre tap. Both are
continuous as the echo moves across a tap boundary, unlike the index of the largest tap.

.. list-table::
   :header-rows: 1

   * - Output
     - Format
     - Accuracy
   * - ``echo_angle``
     - turns times 2\ :sup:`16`
     - within 4 LSB of the angle of ``S0``
   * - ``echo_offset``
     - signed samples times 2\ :sup:`8`, limited to plus or minus 2,047, zero when ``S0`` is zero
     - within 2 LSB of the group delay

The unit runs on four shared adders. It sums the taps one a cycle, the weighted sum as a running
total of the partial sums, takes ``NUM_TAPS / 2`` times the sum from it, turns both sums into the
right half plane, and rotates ``S0`` onto the real axis in 16 CORDIC steps that rotate ``S1``
with it. The rotated ``S1`` divided by the rotated ``S0`` is the group delay, because both carry
the same CORDIC gain. The division gives 12 quotient bits, one a cycle, the top one marking an
offset beyond eight samples. A start clears the unit and begins a new measure, and ``done`` stays
high from the end of a measure until the next start. A measure takes 46 cycles with six taps.

History record
--------------

Record ``j`` of context ``n`` lies in bank ``j mod 4`` at row ``4 n + j / 4`` of the four
256 by 128 history memories. A record is written only when ``fit_lock`` is high.

Each bank is a ``fakeram_256x128`` macro behind ``pcc_ram_256x128``. The wrapper gates the
macro clock with the bank's chip enable and loads the output register only in the cycle after
a read, in the same way as the context memories (:doc:`sequencer`, section Memories). The
predictor passes its ``scan_en`` input to the eight gates as their test enable.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63 to 0
     - freeze time ``F``
     - slot count
   * - 85 to 64
     - measured delay ``m = D + echo_offset / 256``
     - signed, samples times 2\ :sup:`8`
   * - 117 to 86
     - total phase ``phi``
     - turns times 2\ :sup:`16`, modulo 2\ :sup:`16` turns
   * - 127 to 118
     - zero
     -

The total phase is the frozen rotator phase plus ``echo_angle``, the phase of the echo itself at
``F``. Its whole turns come from the previous fit: the predictor evaluates the old fit state at
the new ``F`` and takes the whole number of turns that puts the new phase within half a turn of
that prediction. Without a usable old fit (no records, or the old freeze more than
2\ :sup:`30` slots back) the whole turns are zero. Record phases of one context therefore stay
continuous as long as no prediction over a gap is wrong by half a turn or more, and a dwell
whose phase is that far off does not lock.

Fit state
---------

All zeros means that the context has never been frozen. The fit sets bit 0 on every freeze.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 0
     - valid
     - 1 once the context has been frozen
   * - 4 to 1
     - history head
     - ring index of the next record to write
   * - 9 to 5
     - history count
     - 0 to 16 records in the ring
   * - 73 to 10
     - freeze time ``F``
     - 64-bit slot count
   * - 92 to 74
     - ``a0``, delay at ``F`` less the newest record's ``m``
     - signed, samples times 2\ :sup:`16`
   * - 110 to 93
     - ``a1``, delay rate
     - signed, samples per 2\ :sup:`16` slots times 2\ :sup:`16`
   * - 126 to 111
     - ``a2``, delay curvature
     - signed, samples per 2\ :sup:`32` square slots times 2\ :sup:`16`
   * - 154 to 127
     - ``b0``, phase at ``F`` less the newest record's ``phi``
     - signed, turns times 2\ :sup:`14`
   * - 173 to 155
     - ``b1``, phase rate
     - signed, turns per 2\ :sup:`16` slots times 2\ :sup:`16`
   * - 191 to 174
     - ``b2``, phase curvature
     - signed, turns per 2\ :sup:`32` square slots times 2\ :sup:`24`

With ``tau = (t - F) / 2^16``, the fitted delay is ``m + a0 + a1 tau + a2 tau^2`` and the fitted
phase is ``phi + b0 + b1 tau + b2 tau^2``, with ``m`` and ``phi`` of the newest record. The
Doppler is the phase rate, so ``b1`` is directly the Doppler word at ``F`` (2\ :sup:`-32` cycles
per slot). A coefficient that leaves its range saturates. The ranges are plus or minus 4 samples
for ``a0``, 2 samples per 2\ :sup:`16` slots for ``a1``, half a sample per 2\ :sup:`32` square
slots for ``a2``, 8,192 turns for ``b0``, about 4 turns per 2\ :sup:`16` slots (61 kHz) for
``b1`` and 0.008 turns per 2\ :sup:`32` square slots for ``b2``.

Fit
---

After the record write the fit uses every record in the ring that is at most 2\ :sup:`30` slots
older than the newest record. If there are none, or the newest record is more than
2\ :sup:`30` slots older than ``F``, the coefficients are written as zero and the head, count and
freeze time are still updated.

Time inside the fit is normalized to the span of the records. With ``E`` the larger of 16 and
the bit length of the oldest used record's age ``F - t``, each record gets ``x = (t - F) / 2^E``,
a fraction between -1 and 0 held with 31 fraction bits. The values are taken relative to the
newest record: ``y = m - m_newest`` in units of 2\ :sup:`-8` sample and ``z = phi - phi_newest``
in units of 2\ :sup:`-12` turn (28 bits, so the records used may span up to 32,768 turns).

The fit is a least-squares quadratic by orthogonal polynomials in which the slope and the
curvature are held towards prior values. A record holds its phase to about 0.0025 turn, so two
records a few thousand slots apart fix the Doppler far worse than the word already in use. Two
records a full rotation of 1.3 million slots apart fix it to about 12 LSB of the 32-bit word,
which is still worse than the few LSB of a software start state (:doc:`../spec`, Limitations).
The weights below let the records take over as their span grows, and hold the curvature at zero
until the records span enough time to show it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``alpha1``, ``c0``
     - means of ``x`` and of the values
   * - ``p1``
     - ``x - alpha1``
   * - ``c1``
     - ``(sum v p1 + w1 b) / (sum p1^2 + w1)``, with ``w1 = 2^35`` square slots and the prior slope
       ``b`` zero for the delay and the Doppler given with the fit request for the phase
   * - ``alpha2``, ``beta1``
     - ``alpha1 + sum p1^3 / (sum p1^2 + w1)`` and ``sum p1^2 / n``
   * - ``p2``
     - ``(x - alpha2) p1 - beta1``
   * - ``c2``
     - ``sum (v - c1 p1) p2 / (sum p2^2 + w2)``, with ``w2 = 2^75`` slots to the fourth, and zero
       with fewer than three records or a span under 2\ :sup:`17` slots

The weights are given in slots and enter the normalized sums as ``2^(35 - 2E)`` and
``2^(75 - 4E)``. ``w1`` is the square of the ratio of a record's phase noise (0.0025 turn) to
the Doppler uncertainty that is allowed for (0.2 LSB of a 24-bit word, 1.4 times 10\ :sup:`-8`
cycles per slot). ``w2`` is the square of the ratio of the same noise to a phase curvature of
1.2 times 10\ :sup:`-14` turns per square slot, twelve times the curvature of the fastest delay in
the model's workloads. The delay uses the same weights, which only slow a delay rate that a few
close records would otherwise make up from their noise.

The sums are built in four passes over the ring (4 records are read per cycle, one is processed
at a time):

#. Count the records, find ``E`` and sum ``y`` and ``z``.
#. Sum ``x``. The means ``alpha1`` of ``x``, ``c0y`` of ``y`` and ``c0z`` of ``z`` follow by
   multiplication with a table of ``2^31 / n``.
#. With the data centred on their rounded means, accumulate ``sum p1^2`` both from ``w1`` and
   from zero, ``sum p1^3``, ``sum y p1`` and ``sum z p1``, the last starting from the prior term
   ``w1 b``. The divider gives ``alpha2`` and the linear coefficients ``c1y`` and ``c1z``.
#. With fewer than three records or ``E`` under 18, stop here. Otherwise accumulate ``sum p2^2``
   from ``w2`` and the projections of the linear residuals ``y - c1y p1`` and ``z - c1z p1`` on
   ``p2``. The divider gives ``c2y`` and ``c2z``.

The weights are loaded into their accumulators as powers of two, and the prior term enters
through the multiplier as the Doppler word times 2\ :sup:`46 - E`, so the weights cost no adder
of their own. A record that is processed takes at least three cycles in each pass. In the first,
its time, delay and phase are copied from the memory output into registers. From pass 2 on, the
record time and ``F`` are shifted left by ``31 - E`` places on the way, so that their difference
is ``x`` (with ``E = 32`` the difference is shifted right by one place instead). In the second
cycle the differences from ``F`` and from the base values are formed, and in the third the record
is accumulated. The compares that decide whether a record is at most 2\ :sup:`30` slots older
than the newest are registered, so that this is known only in the third cycle.

The products are accumulated at full width (68 bits) in three parts of 23, 23 and 22 bits, each
part one cycle after the part below it, and quotients have 48 bits. The divider scales divisor
and dividend together so that the divisor fits 48 bits. It has two lanes that share the
divisor, so it runs two divisions at once, ``alpha2`` with ``c1y`` and ``c2y`` with ``c2z``,
and ``c1z`` alone. Each quotient bit takes two cycles, the low 26 bits of the trial difference
in the first and the rest with the choice of the new remainder in the second, and the two
lanes take turns so that the divider still yields one quotient bit per cycle. The residuals of
pass 4 use ``c1`` to 2\ :sup:`-4` of a value unit per unit of ``x``.

The monomial coefficients at ``F`` are

.. code-block:: none

   A2 = c2
   A1 = c1 - c2 (alpha1 + alpha2)
   A0 = c0 - c1 alpha1 + c2 (alpha1 alpha2 - beta1)

and each is converted to the stored units by a right shift of ``E - 16`` places for the rate
and ``2 (E - 16)`` for the curvature. The 48-bit quotients pass the 32-bit multiplier in two
halves. The results are rounded to the nearest stored LSB and saturated.

Evaluation
----------

The evaluation forms ``delta = eval_time - F`` and reads the newest history record of the
context. It uses the fit only if ``predict_enable`` is high, the state is valid, ``delta`` is
at most 2\ :sup:`30` and the newest record is at most 2\ :sup:`30` slots older than
``eval_time``. With ``tau = delta / 2^16`` it computes, by Horner's rule with exact ``delta``:

.. list-table::
   :header-rows: 1

   * - Output
     - Value with the fit
     - Value without the fit
   * - ``eval_delay``
     - ``D_new = clamp(floor(P + 1 - (NUM_TAPS mod 2) / 2), 0, 4607)`` with ``P`` the fitted
       delay, so that the tap window centres on ``P``
     - frozen delay
   * - ``eval_shift``
     - ``D_new - D_frozen``, clamped to plus or minus ``NUM_TAPS - 1``
     - 0
   * - ``eval_doppler``
     - ``b1 + (((b2 delta >>> 16) + 2^6) >>> 7)``, with ``b2 delta >>> 16`` saturated to 32
       bits and the sum modulo 2\ :sup:`32`
     - frozen Doppler
   * - ``eval_phase``
     - frozen phase plus ``floor(delta (b1 + (b2 delta >> 16) / 2^8) / 2^16)``, the fitted advance
     - frozen phase plus ``floor(f delta / 2^16)`` with ``f`` the frozen Doppler, or the frozen
       phase when ``predict_enable`` is low, ``delta`` exceeds 2\ :sup:`30` or the state is
       empty

The phase advance holds ``b1 + (b2 delta >> 16) / 2^8`` to 2\ :sup:`-8` of ``b1``'s unit and
saturates it to 32 bits, and the Doppler takes ``b2 delta >> 16`` to the same 32 bits. A negative
or very large ``delta`` counts as more than 2\ :sup:`30`. The same two multiplier steps, run on
the old fit state at the start of a fit, give the prediction that unwraps the new record's phase.

Precision
---------

The stored units put the resolution well under what the records resolve. One LSB of ``b1`` is
one LSB of the 32-bit Doppler word, which turns the phase by 0.0003 turn over a revisit of
1.3 million slots. The unit testbench compares every evaluation with a real-number fit of the
same records by the definitions above, over revisits of 4,096 to 1,300,000 slots and Doppler up
to 3.6 times 10\ :sup:`-5` cycles per slot, and requires the delay step exactly (outside 1/64 of a
sample from a step), the Doppler within 8 LSB and the phase advance within 2\ :sup:`-10` turn.
The worst measured errors are 4.5 LSB of Doppler and 0.00066 turn of phase (unit bench, scenario 2
and 5 of ``tests/unit/pcc_predictor_tb.sv``).

Cycle counts
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - newest record and unwrap prediction
     - 21
   * - wait for the echo measure, total phase, record write
     - 2 once the measure is done (it starts at the freeze and takes 46 cycles)
   * - pass 1 and pass 2
     - 56 each with 16 records
   * - means
     - about 10
   * - pass 3
     - 168 with 16 records
   * - three divisions
     - 210
   * - pass 4
     - 216 with 16 records
   * - two divisions
     - 105
   * - conversion and rounding
     - about 56
   * - fit with 16 records
     - about 935
   * - evaluation
     - 25

An evaluation during a fit delays the fit by its own 25 cycles and by the reread of one
memory row. The longest fit measured by the unit testbench, with an evaluation inside it, took
989 cycles, within the 1,024 that the sequencer allows.

Unit tests
----------

.. list-table::
   :header-rows: 1

   * - Testbench
     - Coverage
   * - ``pcc_predictor_tb``
     - an empty context, 24 contexts over 20 dwells each with revisits of 4,096 to 1,300,000
       slots and Doppler up to 3.6 x 10\ :sup:`-5` cycles per slot, unlocked freezes and
       prediction disabled, stale history and 64-bit time, records far apart followed by a
       dense cluster, the delay clamped at both ends of the ring, evaluations inside running
       fits, and the echo measure arriving up to 60 cycles late. Every evaluation is compared
       with the real-number fit, and every fit must end within 1,024 cycles.
   * - ``pcc_echo_tb``
     - zero taps, one tap on every position in every octant, 3,000 echo shapes at fractional
       delays and random full-scale taps, and a start while a measure runs. Every measure is
       compared with the real-number angle and group delay.

You run them with ``tests/unit/run.sh predictor echo``.
