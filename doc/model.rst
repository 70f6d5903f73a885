Reference model
===============

The reference model is a Python program that computes the canceller's residual slot by slot
with the integer arithmetic of :doc:`spec` (section Arithmetic), runs it over a workload of hop
dwells, and measures the cancellation that the testbench reports as ``FIGURE
cancellation_db``. It also writes the workload that the testbench reproduces. It needs only
Python 3 and numpy.

Running the model
-----------------

You run the model from the repository root. With no options it runs the testbench workload
for ``NUM_TAPS`` = 8 with the default register values, prints one line per dwell as it goes
and ends with the worst dwell::

    python3 model/pcc_model.py

A run over one workload takes about 5 s. A range of seeds (``--seeds 1-6``) runs one
workload per seed in 4 processes and prints one summary line per workload and one over all
of them. The options are listed below.

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``--taps N``
     - ``NUM_TAPS`` (6, 8 or 10)
   * - ``--seeds LIST``
     - workloads to run, for example ``1-6`` or ``1,4``
   * - ``--workload KIND``
     - ``bench`` (default), ``long`` (4 contexts, gaps of 2,000 slots or more, revisits of up
       to 590,000 slots) or ``cross`` (the echo moves across the point where the main tap
       changes)
   * - ``--acq-shift``, ``--track-shift``, ``--acq-length``
     - fields of ``STEP``
   * - ``--track-step``
     - ``TRACK.STEP``
   * - ``--avg-shift``, ``--lock-on``, ``--lock-off``
     - fields of ``LOCK``
   * - ``--cold``
     - start the first dwell of each context from zero taps
   * - ``--least-squares``
     - print the least-squares bound of a zero-tap first dwell
   * - ``--ref-drop RATE``
     - drop isolated reference samples (``ref_valid`` low) at this rate
   * - ``--ref-gap OFFSET:LENGTH``
     - hold ``ref_valid`` low for ``LENGTH`` slots from slot ``OFFSET`` of every dwell
   * - ``--forward qpsk``
     - forward signal of unfiltered QPSK symbols instead of Gaussian samples
   * - ``--restore motion``, ``--doppler-bits 32``, ``--predictor phase``
     - changes to the specification that are evaluated below (Faults in the arithmetic)
   * - ``--loop-delay``
     - slots from an error sample to the first filter output that uses its update (7)
   * - ``--write-cases DIR``
     - write the workload files for the testbench and stop

What the model contains
-----------------------

The datapath is modelled bit for bit. That covers the rotator table and 32-bit accumulator,
the tap line, the filter sum, the saturated residual, the sign-error update of the 24-bit
accumulators with the acquisition and tracking shifts, the update gating by valid and epoch
bits, the main tap search, the frequency tracker and the lock detector. The filter runs in
blocks of the loop delay, so numpy can process a block at once. Complex values hold exact
integers in float64, since no sum exceeds 2\ :sup:`40`. A plain slot-by-slot version of the
same equations agrees with it on every output slot of a 6,000-slot dwell, tracker included.

Dwell sequencing is behavioural. The model takes the dwell list directly (no notice queue),
switches delay and rotator at ``W = max(S - (NUM_TAPS - 1), F_previous)``, keeps the outgoing
dwell's samples on the tap line during the fill transient, holds adaptation until the update
line holds only samples of the new epoch, freezes at ``F``, appends a history record when lock
is high for slot ``F - 1``, and takes the same-context path when a context follows itself
after a gap under 64 slots, or with its prefetch (slot ``S - 64``) less than 1,024 slots after
the freeze, which is the time that the model allows for the fit.
The predictor fits delay and Doppler in floating point (constant, linear, then least-squares
quadratic over up to 16 records), evaluates the fit at ``W``, integrates the fitted Doppler
from the freeze to ``W`` for the phase, and shifts the restored taps by ``D_new - D_frozen -
(P - M)``.

The specification leaves a few points of timing and rounding open. The model makes the
choices below, and the RTL must state its own.

.. list-table::
   :header-rows: 1

   * - Point
     - Choice in the model
   * - Loop delay
     - the update from the error of slot ``t`` is first used by the filter output of slot
       ``t + 7``
   * - Tracker timing
     - a decision is taken when the count of adapted slots in the dwell reaches a multiple of
       256, on the taps that include that slot's update, and the new Doppler word is first
       added in the accumulator step after slot ``t + 7``, or after slot ``F`` if that is
       earlier. The first decision of a dwell only records the main tap
   * - Lock averages
     - unbounded integers, restarted at zero at the dwell start
   * - Restored taps
     - 16-bit taps, loaded with the 8 low accumulator bits cleared. The same-context path
       keeps the live accumulators
   * - Predictor rounding
     - ``P``, the Doppler word and the phase are rounded to the nearest integer
   * - Context without history
     - delay, Doppler, phase and taps of the record are restored unchanged, so the software
       start state holds the phase for the context's first switch slot

Workload
--------

The workload is built from a seed. It has 3 contexts and 24 dwells of 4,096 to 20,000 slots,
with gaps drawn from 0, 8, 56, 200, 2,000, 20,000 and 100,000 slots. Dwells 4 to 14 include a
gap of 0, 8 and 56 slots both to the same context (the same-context path) and to another
context (the fill transient). Each context is revisited within about 200,000 slots. The
first dwell of each context starts from the software start state, which the model makes with
a 65,536-slot training run from zero taps
(``STEP`` 4/10/8192) that ends 50,000 slots before the dwell. Its delay is the measured delay,
its Doppler word is the true Doppler rounded to the word, and its phase is the trained phase
advanced to the first switch slot at that Doppler.

.. list-table::
   :header-rows: 1

   * - Signal
     - Model
   * - Reference
     - white complex Gaussian samples, 128 LSB rms per component, rounded and clipped to 10 bits
   * - Forward signal
     - white complex Gaussian samples, 80 LSB rms per component
   * - Echo
     - 3 complex coefficients (relative amplitudes 0.12, 1 and 0.35, random phases) at delay
       ``delay(t)``, the fraction applied by 4-point Lagrange interpolation, so the echo spans
       6 samples, 80 LSB rms per component at an integer delay
   * - Composite
     - echo plus forward signal, rounded and clipped to 10 bits
   * - Delay
     - ``d0 + d1 t + d2 t^2`` samples with ``|d1|`` up to 4e-8 and ``|d2|`` up to 1e-15 (slots)
   * - Doppler and phase
     - a carrier offset of up to 600 Doppler LSB less the delay rate times a carrier-to-sample
       ratio of 12, and the phase is the integral of the Doppler

One Doppler LSB is 2\ :sup:`-24` cycles per slot, or 64 Hz at 1.08 GHz. The delay rates are
those of a satellite whose range changes by a few metres per second, and the curvature is
larger than any real pass so that the fit has work to do. Cancellation is the echo power over
the power of the output minus the forward signal (at the input scale) over slots 1,792 to
2,047 of each dwell, and the figure is the worst dwell.

Default register values
-----------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Value
     - Reason
   * - ``STEP.ACQ_SHIFT``
     - 8
     - corrects the start error of a restored dwell (time constant about 6,400 slots)
       and adds only about -35 dB of tap noise by slot 2,047
   * - ``STEP.TRACK_SHIFT``
     - 9
     - steady tap noise about -33 dB, so the frozen taps start the next dwell clean
   * - ``STEP.ACQ_LENGTH``
     - 1,024
     - 512 and 2,048 move the worst dwell by less than 0.5 dB either way
   * - ``TRACK.STEP``
     - 0
     - any step makes the Doppler word wander (see Faults in the arithmetic)
   * - ``LOCK.AVG_SHIFT``
     - 10
     - averages over about 1,000 slots (power known to about 3%), and lock can rise long
       before the end of the shortest dwell
   * - ``LOCK.ON``
     - 192
     - residual over composite below 0.75. A converged dwell gives 0.5 to 0.65, an
       unconverged one 1 or more
   * - ``LOCK.OFF``
     - 218
     - residual over composite above 0.85

The step shifts depend on the signal levels, because sign-error LMS is not normalized. The
tap noise relative to the echo is about ``N sigma_x^2 2^-(13+mu) sqrt(pi/2) / sigma_e``, and
the amplitude time constant is about ``sigma_e sqrt(pi/2) 2^(12+mu) / sigma_x^2`` slots, with
``sigma_x`` and ``sigma_e`` the rms per component of the reference and of the residual in
input LSB and ``mu`` the shift. Each 6 dB more reference needs both shifts raised by 2, and
each 6 dB less forward signal needs them raised by 1. With the forward signal as strong as the
echo the lock detector tells a converged dwell from an unconverged one. It cannot tell 25 dB
from 15 dB, because the forward signal dominates the residual.

Results
-------

Every figure is the worst dwell over the workloads named by ``--seeds``, each of 24 dwells,
with the first dwell of each context counted. The command is given without ``python3
model/pcc_model.py``.

.. list-table::
   :header-rows: 1

   * - Case
     - Command
     - Worst dwell
     - Worst first dwell
   * - Testbench workload, ``NUM_TAPS`` = 8
     - ``--seeds 1``
     - 27.8 dB
     - 28.7 dB
   * - ``NUM_TAPS`` = 8
     - ``--seeds 1-6``
     - 24.7 dB
     - 27.4 dB
   * - ``NUM_TAPS`` = 8, further workloads
     - ``--seeds 7-12``
     - 26.8 dB
     - 28.5 dB
   * - ``NUM_TAPS`` = 6
     - ``--taps 6 --seeds 1-6``
     - 24.7 dB
     - 26.6 dB
   * - ``NUM_TAPS`` = 10
     - ``--taps 10 --seeds 1-6``
     - 24.5 dB
     - 26.6 dB
   * - ``STEP`` 8/9/512
     - ``--acq-length 512 --seeds 1-6``
     - 24.3 dB
     - 27.6 dB
   * - ``STEP`` 8/9/2048
     - ``--acq-length 2048 --seeds 1-6``
     - 25.2 dB
     - 26.3 dB
   * - ``STEP`` 7/9/1024
     - ``--acq-shift 7 --seeds 1-6``
     - 23.6 dB
     - 25.4 dB
   * - ``STEP`` 9/9
     - ``--acq-shift 9 --acq-length 0 --seeds 1-6``
     - 24.4 dB
     - 27.3 dB
   * - ``STEP`` 8/10/1024
     - ``--track-shift 10 --seeds 1-6``
     - 23.2 dB
     - 27.4 dB
   * - ``TRACK.STEP`` = 1
     - ``--track-step 1 --seeds 1-6``
     - -5.0 dB
     - 10.4 dB
   * - ``LOCK.ON`` = 154, ``LOCK.OFF`` = 179
     - ``--lock-on 154 --lock-off 179 --seeds 1-6``
     - -4.8 dB
     - 27.4 dB
   * - Reference samples missing at a rate of 0.001
     - ``--ref-drop 0.001 --seeds 1-6``
     - 16.9 dB
     - 21.1 dB
   * - 16 reference samples missing in the window
     - ``--ref-gap 1900:16 --seeds 1-6``
     - 9.4 dB
     - 10.3 dB
   * - 200 reference samples missing in acquisition
     - ``--ref-gap 500:200 --seeds 1-6``
     - 24.1 dB
     - 27.3 dB
   * - Forward signal of unfiltered QPSK symbols
     - ``--forward qpsk --seeds 1-6``
     - 11.7 dB
     - 23.1 dB
   * - Revisits of 430,000 to 590,000 slots
     - ``--workload long --seeds 1-6``
     - 18.9 dB
     - 27.6 dB
   * - Echo crossing a main tap change
     - ``--workload cross --seeds 1-6``
     - -2.4 dB
     - 25.5 dB

The testbench workload (seed 1) meets 25 dB with 2.8 dB to spare, and so do 10 of the 12
workloads. Seeds 3 and 4 give 24.7 and 25.5 dB. In both the worst context has a true Doppler
about 0.5 LSB from the nearest Doppler word, so its phase drifts by about 30 mrad over each
revisit, and the small steps remove only part of that error in each dwell. The specification's
arithmetic therefore meets 25 dB on the testbench workload but without margin on every
workload. ``NUM_TAPS`` makes little difference, because this phase error dominates. No step
setting does better, because a larger step removes the phase error faster but leaves more tap
noise in the window.

Lock thresholds of 0.6 and 0.7 miss converged dwells whose echo is weaker than the forward
signal. Such a dwell adds no history record, and a context without a usable fit restores its
phase unadvanced (see Faults in the arithmetic), which ruins its next dwell.

A missing reference sample is replaced by zero, so its echo is not cancelled on any of the
``NUM_TAPS`` outputs whose tap line holds it. One such sample in the window leaves as much
residual echo as a cancellation of 24 dB would on its own. Missing samples during acquisition
cost little, since they only hold adaptation for ``NUM_TAPS`` slots each. The testbench must
therefore keep ``ref_valid`` high in and just before the measurement window.

Sign-error adaptation needs a residual whose sign depends on the echo error. Unfiltered QPSK
symbols of constant amplitude as the forward signal leave the sign fixed by the forward
symbol once the residual echo is smaller than the symbol, and adaptation stops. The
testbench must use a Gaussian or pulse-shaped forward signal.

Cold start
----------

A first dwell from zero taps cannot reach 25 dB by slot 2,047. Least-squares taps fitted to
slots 0 to 1,791 with the exact delay and rotation give the bound for any adaptation.

.. list-table::
   :header-rows: 1

   * - First dwell from zero taps
     - Command
     - Mean of 18
     - Worst of 18
   * - Least-squares bound
     - ``--least-squares --seeds 1-6``
     - 21.7 dB
     - 16.2 dB
   * - ``STEP`` 4/9/2048
     - ``--cold --acq-shift 4 --acq-length 2048 --seeds 1-6``
     - 16.4 dB
     - 14.0 dB
   * - ``STEP`` 5/9/2048
     - ``--cold --acq-shift 5 --acq-length 2048 --seeds 1-6``
     - 16.6 dB
     - 15.3 dB
   * - ``STEP`` 6/9/2048
     - ``--cold --acq-shift 6 --acq-length 2048 --seeds 1-6``
     - 9.1 dB
     - 8.0 dB
   * - Default ``STEP``
     - ``--cold --seeds 1-6``
     - 1.6 dB
     - 1.4 dB

Least squares leaves about ``NUM_TAPS`` / 1,792 of the forward power in the echo estimate,
which is 23.5 dB for 8 taps. The model gives 21.7 dB on average, lower where the interpolated
echo is weaker than the forward signal. This confirms the rule of about ``NUM_TAPS`` / 2,048,
or -24 dB. Sign-error LMS is often put 2 dB behind that, at about -22 dB, but only with a step
that shrinks as the taps converge. With one fixed power-of-two step it does 5 dB worse than
least squares, at 16.6 dB on average. A cold first dwell that does not lock also leaves the
context without history, so its next dwell restores an unadvanced phase (worst later dwell
-1.3 dB in the default ``--cold`` run). The calibrated taps of the software start state are
therefore required, as the specification says.

Faults in the arithmetic
------------------------

Restored taps. The shift ``D_new - D_frozen - (P - M)`` moves the restored echo by ``P - M``,
the difference of two whole numbers. The measured delay ``M`` comes from the main tap, so it
steps by one sample when the echo's fraction passes the point where two taps are nearly equal,
while the true echo has moved by a few thousandths of a sample. A quadratic through records
such as 1066, 1066 and 1067 then predicts a delay several samples away, the
replica lands on the wrong samples, the dwell does not lock, and the same fit is used again at
every later dwell (``cross`` workload, -2.4 dB). Moving the echo by the fitted motion from the
freeze to ``W``, bounded by a rate of 10\ :sup:`-6` samples per slot and rounded, with ``D_new``
equal to ``M`` plus that motion, removes the failure (``--workload cross --restore motion``,
20.2 dB). The rest of the loss on ``cross`` comes from the fractional motion, which the taps
must relearn.

Doppler resolution. The rotator adds ``f * 2^8``, so the 8 low bits of the accumulator never
change and the Doppler word resolves 64 Hz. The phase at a restore is predicted from that
word, and a word that is 0.5 LSB off loses 2 pi x 0.5 x 2\ :sup:`-24` x 150,000 = 28 mrad
over a revisit of 150,000 slots. A 32-bit Doppler word added straight into the accumulator
removes that limit.

.. list-table::
   :header-rows: 1

   * - 32-bit Doppler word
     - Command
     - Worst dwell
   * - ``NUM_TAPS`` = 8
     - ``--doppler-bits 32 --seeds 1-6``
     - 26.5 dB
   * - ``NUM_TAPS`` = 6
     - ``--doppler-bits 32 --taps 6 --seeds 1-6``
     - 25.5 dB
   * - ``NUM_TAPS`` = 10
     - ``--doppler-bits 32 --taps 10 --seeds 1-6``
     - 25.8 dB
   * - Long revisits, with the restore change
     - ``--workload long --restore motion --doppler-bits 32 --seeds 1-6``
     - 24.1 dB

The Doppler field of the context record and of the history record would grow by 8 bits.

Frequency tracker. Over 256 slots a Doppler error of one LSB turns the main tap by about 0.1
mrad, while the tap noise of sign-error LMS turns it by about 1 mrad. Each decision is then
nearly random, the Doppler word wanders by tens of LSB over a dwell, and the phase predicted
over the next gap is lost (-5.0 dB with ``TRACK.STEP`` = 1). ``TRACK.STEP`` is therefore 0.
Fitting the total phase (rotator phase plus main tap angle) across dwells measures the
Doppler well below one LSB (``--predictor phase --seeds 1-6``, 26.0 dB against 24.7 dB), but
it still restores through the 24-bit word.

Context without history. A record without a usable fit restores its frozen phase unchanged,
which is wrong by the Doppler times the gap. Advancing it at the frozen Doppler from the
freeze slot would need that slot in the context record.

Workload files for the testbench
--------------------------------

``python3 model/pcc_model.py --write-cases tests/cases`` writes the files below for seed 1
and ``NUM_TAPS`` = 8. Add ``--taps`` to write them for another tap count. Slot 0 is the start
of the first dwell, so the testbench starts its reference stream at least 4,700 slots and its
first notice 58,569 slots earlier.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``workload_n8_settings.txt``
     - register values, signal levels and the measurement window
   * - ``workload_n8_contexts.txt``
     - delay polynomial, carrier offset, phase and echo coefficients of each context
   * - ``workload_n8_dwells.txt``
     - each dwell's notice slot, lead, length and start, with the echo delay, Doppler and
       coefficients at its start
   * - ``workload_n8_start.txt``
     - software start state of each context (delay, Doppler, phase and taps)

The testbench draws its own reference and forward samples, so its figure will differ from
the model's by the spread between seeds.

What the model leaves out
-------------------------

The model has no notice queue, prefetch timing, memory arbitration, register port or reset,
and the composite is always valid. The predictor works in floating point, and the fixed-point
predictor of the RTL is specified separately. The echo is white-band and has no interference
or thermal noise besides the forward signal, and the satellite's oscillator adds no phase
noise. The training run stands for software's calibration and is not a model of it.
