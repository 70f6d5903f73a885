Motion predictor
================

The motion predictor (``pcc_predictor``) keeps a history of measured delay and Doppler for
each of the 64 contexts, fits a polynomial in time to that history after every freeze, and
evaluates the fit at the switch slot of the context's next dwell. The fit runs in the
background after a freeze and writes a 200-bit fit state that the sequencer stores in the
context record. The evaluation reads only that fit state, the frozen values of the record and
the newest history record, so you get its answer within a few cycles of the prefetch.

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
bits 12 to 0, the phase from bits 31 to 16, the Doppler from bits 55 to 32 and the fit state
from bits 255 to 56, so fit state bit ``k`` is context record bit ``312 + k``.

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
   * - 13 to 10
     - main tap index at freeze
     - 0 to ``NUM_TAPS - 1``
   * - 77 to 14
     - freeze time ``F``
     - 64-bit slot count
   * - 99 to 78
     - ``a0``, delay at ``F``
     - signed, samples times 2\ :sup:`8`
   * - 117 to 100
     - ``a1``, delay rate
     - signed, samples per 2\ :sup:`16` slots times 2\ :sup:`8`
   * - 135 to 118
     - ``a2``, delay curvature
     - signed, samples per 2\ :sup:`32` square slots times 2\ :sup:`8`
   * - 163 to 136
     - ``b0``, Doppler at ``F``
     - signed, Doppler LSB times 2\ :sup:`4`
   * - 180 to 164
     - ``b1``, Doppler rate
     - signed, LSB per 2\ :sup:`16` slots times 2\ :sup:`4`
   * - 198 to 181
     - ``c2``, one third of the Doppler curvature
     - signed, LSB per 2\ :sup:`32` square slots times 2\ :sup:`5`
   * - 199
     - reserved
     - zero

With ``tau = (t - F) / 2^16``, the fitted delay is ``a0 + a1 tau + a2 tau^2`` and the fitted
Doppler is ``b0 + b1 tau + 3 c2 tau^2``. Storing a third of the curvature makes the phase
integral exact in the same coefficients. A coefficient that leaves its range saturates. The
ranges are plus or minus 8,192 samples for ``a0``, 512 samples per 2\ :sup:`16` slots for
``a1``, 512 for ``a2``, 2\ :sup:`23` LSB for ``b0``, 4,096 for ``b1`` and 4,096 for ``c2``.
They cover the motion of a moving terminal many times over, and also the curvature that
integer quantization of ``M`` produces with three records 5,000 slots apart.

History record
--------------

Record ``j`` of context ``n`` lies in bank ``j mod 4`` at row ``4 n + j / 4`` of the four
256 by 128 history memories. A record is written only when ``fit_lock`` is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63 to 0
     - freeze time (``fit_time``)
   * - 77 to 64
     - measured delay ``M = fit_delay + fit_main_index - NUM_TAPS / 2``, signed
   * - 101 to 78
     - Doppler
   * - 117 to 102
     - phase
   * - 127 to 118
     - zero

Fit
---

After a locked freeze the record is written at the head of the ring. The fit then uses every
record in the ring that is at most 2\ :sup:`30` slots older than the newest record. If there
are none, or the newest record is more than 2\ :sup:`30` slots older than ``F``, the
coefficients are written as zero and the head, count, main tap and freeze time are still
updated.

Time inside the fit is normalized to the span of the records. With ``E`` the larger of 16
and the bit length of the oldest used record's age ``F - t``, each record gets
``x = (t - F) / 2^E``, a fraction between -1 and 0 held with 31 fraction bits. The values are
taken relative to the newest record (``y = M - M_newest``, ``z = f - f_newest``), so that
their products stay narrow.

The least-squares fit is built from orthogonal polynomials over the used records, in four
passes over the ring (4 records are read per cycle, one is processed at a time):

#. Count the records, find ``E`` and sum ``y`` and ``z``.
#. Sum ``x``. The means ``alpha1`` of ``x``, ``c0y`` of ``y`` and ``c0z`` of ``z`` follow by
   multiplication with a table of ``2^31 / n``.
#. With ``p1 = x - alpha1`` and the data centred on their rounded means, accumulate
   ``sum p1^2``, ``sum p1^3``, ``sum y p1`` and ``sum z p1``. The divider gives
   ``alpha2 = alpha1 + sum p1^3 / sum p1^2`` and the linear coefficients ``c1y`` and ``c1z``.
#. With ``p2 = (x - alpha2) p1 - beta1`` (``beta1 = sum p1^2 / n``), accumulate
   ``sum p2^2`` and the projections of the linear residuals ``y - c1y p1`` and ``z - c1z p1``
   on ``p2``. The divider gives ``c2y`` and ``c2z``.

A record that is processed takes at least three cycles in each pass. In the first, its time,
delay and Doppler are copied from the memory output into registers. From pass 2 on, the record
time and ``F`` are shifted left by ``31 - E`` places on the way, so that their difference is
``x`` (with ``E = 32`` the difference is shifted right by one place instead). In the second
cycle the differences from ``F`` and from the base values are formed, and in the third the
record is accumulated. The compares that decide whether a record is at most 2\ :sup:`30` slots
older than the newest are registered, so that this is known only in the third cycle. The check
of the newest record against ``F`` before the first pass takes one cycle more for the same
reason.

One record gives a constant, two give a line, and three or more a quadratic, because the
later passes are skipped. Removing the linear part before the last projection keeps the
quadratic coefficient accurate when the records lie in a tight cluster far from ``F``. The
products are accumulated at full width (68 bits) in three parts of 23, 23 and 22 bits, each
part one cycle after the part below it, and quotients have 48 bits. The divider scales divisor
and dividend together so that the divisor fits 48 bits. It has two lanes that share the
divisor, so it runs two divisions at once, ``alpha2`` with ``c1y`` and ``c2y`` with ``c2z``,
and ``c1z`` alone. Each quotient bit takes two cycles, the low 26 bits of the trial difference
in the first and the rest with the choice of the new remainder in the second, and the two
lanes take turns so that the divider still yields one quotient bit per cycle.

The monomial coefficients at ``F`` are

.. code-block:: none

   A2 = c2
   A1 = c1 - c2 (alpha1 + alpha2)
   A0 = c0 - c1 alpha1 + c2 (alpha1 alpha2 - beta1)

and each is converted to the stored units by a right shift of ``E - 16`` places for the rate
and ``2 (E - 16)`` for the curvature. The 48-bit quotients pass the 32-bit multiplier in two
halves. The newest ``M`` and Doppler are added back to ``A0``, and the results are rounded to
the nearest stored LSB and saturated.

Evaluation
----------

The evaluation forms ``delta = eval_time - F`` and reads the newest history record of the
context. It uses the fit only if ``predict_enable`` is high, the state is valid, ``delta`` is
at most 2\ :sup:`30` and the newest record is at most 2\ :sup:`30` slots older than
``eval_time``. With ``tau = delta / 2^16`` it computes, by Horner's rule with exact
``delta``:

.. list-table::
   :header-rows: 1

   * - Output
     - Value with the fit
     - Value without the fit
   * - ``eval_delay``
     - ``D_new = clamp(P, 0, 4607)`` with ``P`` the fitted delay rounded to the nearest
       integer
     - frozen delay
   * - ``eval_shift``
     - ``D_new - P + main - NUM_TAPS / 2``, clamped to plus or minus ``NUM_TAPS - 1``
     - 0
   * - ``eval_doppler``
     - fitted Doppler, rounded and saturated to 24 bits
     - frozen Doppler
   * - ``eval_phase``
     - frozen phase plus ``floor(delta (b0 + b1 tau / 2 + c2 tau^2) / 2^8)``
     - frozen phase plus ``floor(f delta / 2^8)`` with ``f`` the frozen Doppler, or the frozen
       phase when ``predict_enable`` is low, ``delta`` exceeds 2\ :sup:`30` or the state is
       empty

The shift equals ``D_new - D_frozen - (P - M)`` of the specification, because
``M - D_frozen`` is the main tap offset held in the fit state. A negative or very large
``delta`` counts as more than 2\ :sup:`30`.

Time scaling and error budget
-----------------------------

The stored time unit is 2\ :sup:`16` slots, so a gap of 100,000 slots is ``tau = 1.53``.
Half an LSB of each stored coefficient then moves the prediction by at most the amounts
below. The normalized arithmetic of the fit adds less than a tenth of that for record spans
up to 2\ :sup:`30` slots.

.. list-table::
   :header-rows: 1

   * - Term
     - Delay (samples)
     - Doppler (LSB)
     - Phase (degrees)
   * - constant
     - 0.002
     - 0.03
     - 0.07
   * - rate
     - 0.003
     - 0.05
     - 0.05
   * - curvature
     - 0.005
     - 0.11
     - 0.05
   * - evaluation truncation
     - 0.004
     - 0.03
     - 0.01
   * - total
     - 0.014
     - 0.22
     - 0.18

The final rounding to an integer delay or Doppler adds 0.5. The remaining error against the
true motion is that of the least-squares fit itself, set by the integer quantization of ``M``
and of the Doppler word.

Cycle counts
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - record write and newest record
     - 4 to 7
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
     - about 910
   * - evaluation
     - 25

An evaluation during a fit delays the fit by its own 25 cycles and by the reread of one
memory row. The longest fit measured by the testbench, with an evaluation inside it, took
932 cycles, within the 1,024 that the sequencer allows.

Accuracy achieved
-----------------

The testbench fits 24 contexts moving on quadratic trajectories (delay rate up to
5 samples per million slots, curvature up to 4 x 10\ :sup:`-12` samples per square slot),
with records 5,000 to 100,000 slots apart, and compares every evaluation with a
floating-point least-squares fit of the same records.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Requirement
     - Worst measured
   * - delay against the fit
     - 0.5 sample plus quantization
     - 0.499 sample
   * - Doppler against the fit
     - 2 LSB plus 1% of the change over the gap
     - 0.49 LSB beyond 1% of the change
   * - phase against the integral of the fit
     - a few degrees at gaps up to 100,000 slots
     - 0.26 degrees

A bit-accurate model of the same arithmetic was run on 3,000 random cases of each kind
below. It stays within 0.51 sample, 0.7 LSB and 0.5 degrees of the floating-point fit for
records spread over up to 2\ :sup:`30` slots and for a dense cluster after one record
2\ :sup:`29` slots older. After unlocked freezes that put ``F`` 4 million slots past a
cluster 200,000 slots wide, the delay still meets 0.51 sample, but the Doppler reaches
7 LSB and the phase 40 degrees, because the fit is then extrapolated far outside its data.
