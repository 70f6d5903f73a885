Reference model
===============

The reference model is a Python program that computes the canceller's residual slot by slot
with the integer arithmetic of :doc:`spec` (section Arithmetic), runs it over a workload of hop
dwells, and measures the cancellation that the testbench reports as ``FIGURE
cancellation_db``. It also writes the workloads that the testbench reproduces. It needs only
Python 3 and numpy.

Running the model
-----------------

You run the model from the repository root. With no options it runs the testbench workload
for ``NUM_TAPS`` = 8 with the register reset values, except ``STEP.ACQ_LENGTH`` at 1,024
instead of 512 (Results), prints one line per dwell as it goes and ends with the worst dwell. The block is built with ``NUM_TAPS`` = 6, so the figures below
are given with ``--taps 6``::

    python3 model/pcc_model.py --taps 6

A run over the testbench workload takes about 5 s, over ``rotate`` about 40 s and over
``envelope`` about 70 s. A range of seeds (``--seeds 1-6``) runs one workload per seed in 4
processes and prints one summary line per workload and one over all of them. The options are
listed below.

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``--taps N``
     - ``NUM_TAPS`` (6, 8 or 10)
   * - ``--seeds LIST``
     - workloads to run, for example ``1-6`` or ``1,4``
   * - ``--workload KIND``
     - ``bench`` (default), ``long``, ``cross``, ``rotate`` or ``envelope`` (Workloads below)
   * - ``--dwells N``
     - number of dwells (24 for the first three kinds, 128 for ``rotate``, 256 for ``envelope``)
   * - ``--curvature C``
     - bound of the coefficient ``d2`` of the delay (Workloads below) in samples per square slot,
       in place of the workload's own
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
   * - ``--predictor main-tap``, ``--doppler-bits 24``
     - the arithmetic before this specification's: integer main-tap delay, Doppler fitted
       from the Doppler words, 24-bit Doppler word (Changes to the arithmetic)
   * - ``--fraction``
     - move the restored taps by the fitted delay motion within a sample, an alternative that
       was tried and is not specified
   * - ``--set NAME=VALUE``
     - a fit weight as a power of two: ``slope_weight`` (35), ``curve_weight`` (75),
       ``rate_weight`` (35), ``delay_curve_weight`` (75)
   * - ``--unlock LIST``
     - force lock low at the freeze of these dwells (numbered from 0), so that they add no
       history record
   * - ``--loop-delay``
     - slots from an error sample to the first filter output that uses its update (7)
   * - ``--write-cases DIR``
     - write the workload files for the testbench and stop

What the model contains
-----------------------

The datapath is modelled bit for bit. That covers the rotator table and 32-bit accumulator with
its 32-bit Doppler word, the tap line, the filter sum, the saturated residual, the sign-error
update of the 24-bit accumulators with the acquisition and tracking shifts, the update gating by
valid and epoch bits, the main tap search, the frequency tracker, the lock detector, and the
frozen phase of slot ``F`` (the phase of slot ``F - 1`` plus ``f >>> 16``). The filter runs in
blocks of the loop delay, so numpy can process a block at once. Complex values hold exact
integers in float64, since no sum exceeds 2\ :sup:`40`. A plain slot-by-slot version of the
same equations agreed with it on every output slot of a 6,000-slot dwell, tracker included.

Dwell sequencing is behavioural. The model takes the dwell list directly (no notice queue),
switches delay and rotator at ``W = max(S - (NUM_TAPS - 1), F_previous)``, keeps the outgoing
dwell's samples on the tap line during the fill transient, holds adaptation until the update
line holds only samples of the new epoch, freezes at ``F``, appends a history record when lock
is high for slot ``F - 1``, and takes the same-context path when a context follows itself
after a gap under 64 slots, or with its prefetch (slot ``S - 64``) less than 1,024 slots after
the freeze, which is the time that the model allows for the fit.

The predictor works in floating point. At a freeze it takes the echo angle and group delay of the
frozen taps from ``S0`` and ``S1`` exactly (the RTL is within 4 and 2 LSB of them), forms the
record's delay ``D + offset`` and total phase (frozen phase plus echo angle, whole turns from the
previous fit's prediction at ``F``), and fits the records by the weighted least squares of
:doc:`units/predictor`, without the RTL's fixed-point rounding. At a restore it evaluates the fit
at ``W``, sets ``D_new`` to centre the tap window on the fitted delay, shifts the taps by
``D_new - D_frozen``, takes the Doppler as the fitted phase rate and the phase as the frozen
phase plus the fitted advance from the freeze. Where the specification uses no fit (Restore
without a usable fit), it restores the frozen delay, Doppler and taps and advances the frozen
phase at the frozen Doppler, ``(f (W - F)) >>> 16``, as the RTL does. The model fits
again only after a locked freeze. The RTL also refits after an unlocked freeze, from the same
records with that freeze's time and Doppler as the slope prior, which the model leaves out.

The specification leaves a few points of timing and rounding open. The model makes the
choices below, and the RTL states its own.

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
     - the Doppler word and the phase are rounded to the nearest integer
   * - Start state
     - the software start state gives the phase for the context's first switch slot, which is
       restored as it stands

Workloads
---------

The testbench workload (``bench``) is built from a seed. It has 3 contexts and 24 dwells of
4,096 to 20,000 slots, with gaps drawn from 0, 8, 56, 200, 2,000, 20,000 and 100,000 slots.
Dwells 4 to 14 include a gap of 0, 8 and 56 slots both to the same context (the same-context
path) and to another context (the fill transient). Each context is revisited within about
200,000 slots. The first dwell of each context starts from the software start state, which the
model makes with a 65,536-slot training run from zero taps that ends 50,000 slots before the
dwell, its window centred on the echo as a restore would centre it, and its step shift lowered
from 4 through 6 and 8 to 10 (4,096, 8,192 and 16,384 slots, then the rest). The start state's
delay is the trained delay, its Doppler word is the true Doppler rounded to the word, and its
phase is the trained phase advanced to the first switch slot at that Doppler.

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
     - a carrier offset of up to 600 LSB of a 24-bit word (3.58e-5 cycles per slot, 38.6 kHz)
       less the delay rate times a carrier-to-sample ratio of 12, and the phase is the
       integral of the Doppler

One Doppler LSB of a 24-bit word is 2\ :sup:`-24` cycles per slot, or 64 Hz at 1.08 GHz. The
second derivative of the delay is ``2 d2``. The bound of 1e-16 on ``d2`` in the other workloads
is therefore twice the curvature of the service envelope, and the testbench workload's 1e-15 is
twenty times it, which its short revisits allow. Cancellation is the echo power over the power
of the output minus the forward signal (at the input scale) over slots 1,792 to 2,047 of each
dwell, and the figure is the worst dwell.

The other workloads change the schedule and the motion as below. Their signals are those of
the testbench workload. A revisit is counted from a context's freeze to its next start.

.. list-table::
   :header-rows: 1

   * - Workload
     - Schedule
     - Motion
   * - ``long``
     - 4 contexts, 24 dwells, gaps of 2,000, 20,000 or 100,000 slots, revisits of 2,000 to
       734,000 slots over seeds 1 to 12 (947,000 in seed 13), up to 12 visits of a context
     - ``d2`` up to 1e-16
   * - ``cross``
     - as ``bench``
     - rate 2e-8 to 4e-8, no curvature, each echo placed so that its main tap changes in the
       middle of the run
   * - ``rotate``
     - 64 contexts in a fixed order, visited twice (128 dwells of 4,096 slots), gaps of 0, 8, 56
       or 200 slots, raised where needed so that every revisit is at least 260,000 slots (260,808
       to 263,728 slots over seeds 1 to 12, last dwell of seed 1 ending at slot 531,704). A
       restore therefore fits one record
     - ``d2`` up to 1e-16. Every eighth context from context 3 moves at 4e-8 and changes its
       main tap between its two visits
   * - ``envelope``
     - 64 contexts in a fixed order, visited four times (256 dwells of 20,000 slots or of 4,096
       to 20,000 slots), gaps of 0 to 8,000 slots, revisits of 0.99 to 1.26 million slots over
       seeds 1 to 12. A restore fits at most three records
     - as ``rotate``, the crossing contexts changing their main tap between the second and
       third visit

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
     - 512
     - the RTL's reset value. 512 is better than 1,024 on most seeds of the testbench, long and
       crossing workloads, on half of the rotation's seeds, and worse on every seed of
       ``envelope`` (Results). The model's option defaults to 1,024
   * - ``TRACK.STEP``
     - 0
     - any step makes the Doppler word wander (see Changes to the arithmetic)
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

Every figure is the worst dwell over the workloads named by ``--seeds``, with the first dwell
of each context counted. The commands are run with ``python3 model/pcc_model.py --taps 6``,
which is left out below. The figures were made by the model at the revision of this document.
The RTL resets ``STEP.ACQ_LENGTH`` to 512, while the model's option defaults to 1,024, the reset
before the change of the arithmetic, so a command below that sets no ``--acq-length`` runs at
1,024. The main cases are run with ``--acq-length 512`` and compared with 1,024 seed by seed.

.. list-table::
   :header-rows: 1

   * - Case
     - Command, with ``--acq-length 512``
     - Worst dwell
     - Worst first dwell
     - Worst dwell at 1,024
     - Seeds better at 512
   * - Testbench workload
     - ``--seeds 1``
     - 28.1 dB
     - 29.2 dB
     - 28.3 dB
     - none of 1
   * - Testbench workload, 12 seeds
     - ``--seeds 1-12``
     - 26.8 dB
     - 29.0 dB
     - 26.2 dB
     - 9 of 12
   * - Revisits of 2,000 to 734,000 slots
     - ``--workload long --seeds 1-12``
     - 25.8 dB
     - 28.3 dB
     - 25.2 dB
     - 8 of 12
   * - Echoes crossing a main tap change
     - ``--workload cross --seeds 1-12``
     - 26.3 dB
     - 27.9 dB
     - 25.6 dB
     - 9 of 12
   * - 64 contexts, revisits of 261,000 to 264,000 slots
     - ``--workload rotate --seeds 1-12``
     - 24.5 dB
     - 26.7 dB
     - 24.6 dB
     - 6 of 12
   * - 64 contexts, revisits of 0.99 to 1.26 million slots
     - ``--workload envelope --seeds 1-12``
     - 13.5 dB
     - 27.0 dB
     - 13.9 dB
     - none of 12

The testbench workload, the long revisits and the crossing echoes meet 25 dB at both values. On
them 512 is better on 8 or 9 seeds of 12 and raises the worst dwell by 0.5 to 0.7 dB, although a
single seed can lose up to 0.75 dB. The rotation misses 25 dB at both values, on seeds 7 and 10
at 512 and on seeds 4 and 10 at 1,024, and 512 is better on only half of the seeds (-0.57 to
+0.88 dB). On ``envelope`` 512 is worse on every seed, by 0.03 to 0.70 dB. With the restored state
close to the echo, a short acquisition helps, but where the restored state is off by the motion of
the echo or by the phase fit, the longer acquisition at the faster step removes more of the error.

The long workload meets 25 dB on seeds 1 to 12 but not on the next twelve
(``--workload long --seeds 13-24 --acq-length 512``: 23.3 dB). Seed 13 misses at a revisit of
947,000 slots over which the echo moved 0.035 sample, and seed 14 at 24.0 dB over 423,000 slots
with a phase error of 53 mrad at the start. The rotation, ``envelope`` and these two dwells miss
25 dB for the two reasons that Where 25 dB is missed explains below. The echo moves within a
sample between visits, which the restored taps do not follow, and the phase fit over a few records
far apart adds noise to the restored phase.

.. list-table::
   :header-rows: 1

   * - Variation on the testbench workload
     - Command
     - Worst dwell
     - Worst first dwell
   * - ``NUM_TAPS`` = 8
     - ``--taps 8 --seeds 1-12``
     - 26.4 dB
     - 28.3 dB
   * - ``STEP`` 8/9/512
     - ``--acq-length 512 --seeds 1-12``
     - 26.8 dB
     - 29.0 dB
   * - ``STEP`` 8/9/2048
     - ``--acq-length 2048 --seeds 1-12``
     - 24.9 dB
     - 27.7 dB
   * - ``STEP`` 7/9/1024
     - ``--acq-shift 7 --seeds 1-12``
     - 24.4 dB
     - 26.2 dB
   * - ``STEP`` 9/9
     - ``--acq-shift 9 --acq-length 0 --seeds 1-12``
     - 26.8 dB
     - 29.8 dB
   * - ``STEP`` 8/10/1024
     - ``--track-shift 10 --seeds 1-12``
     - 25.9 dB
     - 28.8 dB
   * - ``TRACK.STEP`` = 1
     - ``--track-step 1 --seeds 1-12``
     - -2.1 dB
     - 10.0 dB
   * - ``LOCK.ON`` = 154, ``LOCK.OFF`` = 179
     - ``--lock-on 154 --lock-off 179 --seeds 1-12``
     - 26.6 dB
     - 28.7 dB
   * - Reference samples missing at a rate of 0.001
     - ``--ref-drop 0.001 --seeds 1-12``
     - 16.9 dB
     - 17.4 dB
   * - 16 reference samples missing in the window
     - ``--ref-gap 1900:16 --seeds 1-12``
     - 8.9 dB
     - 10.3 dB
   * - 200 reference samples missing in acquisition
     - ``--ref-gap 500:200 --seeds 1-12``
     - 26.7 dB
     - 28.9 dB
   * - Forward signal of unfiltered QPSK symbols
     - ``--forward qpsk --seeds 1-12``
     - 12.1 dB
     - 27.1 dB
   * - Context 0's first dwell forced unlocked at its freeze
     - ``--unlock 0 --acq-length 512 --seeds 1``
     - 28.1 dB
     - 29.2 dB
   * - Long revisits with twenty times the envelope's curvature
     - ``--workload long --curvature 1e-15 --seeds 1-12``
     - 25.1 dB
     - 28.2 dB

``NUM_TAPS`` makes little difference, because the echo of the model spans six samples. On the
testbench workload a short acquisition is best: ``STEP.ACQ_LENGTH`` of 512 and a shift of 9
throughout both give 26.8 dB. The last row shows the long revisits at the curvature of the
testbench workload, twenty times the envelope's bound.

Lock thresholds of 0.6 and 0.7 miss converged dwells whose echo is weaker than the forward
signal, so in four of the 12 workloads 5 to 16 of the 24 dwells freeze unlocked and add no
history record. Their contexts are restored with the phase advanced at the frozen Doppler, which
holds over the testbench workload's revisits of up to 200,000 slots. With ``--unlock 0`` the
restore of context 0 after about 140,700 slots has no record to fit, and its dwell 3 gives
28.1 dB with the phase advanced at the start state's Doppler.

A missing reference sample is replaced by zero, so its echo is not cancelled on any of the
``NUM_TAPS`` outputs whose tap line holds it. One such sample in the window leaves as much
residual echo as a cancellation of 24 dB would on its own. Missing samples during acquisition
cost little, since they only hold adaptation for ``NUM_TAPS`` slots each. The testbench must
therefore keep ``ref_valid`` high in and just before the measurement window.

Sign-error adaptation needs a residual whose sign depends on the echo error. Unfiltered QPSK
symbols of constant amplitude as the forward signal leave the sign fixed by the forward
symbol once the residual echo is smaller than the symbol, and adaptation stops. The
testbench must use a Gaussian or pulse-shaped forward signal.

Changes to the arithmetic
-------------------------

The arithmetic before this specification restored the delay from the integer position of the
main tap, fitted the Doppler words of the records, integrated that fit for the phase, and
turned a 24-bit Doppler word. The model still runs it (``--predictor main-tap --doppler-bits
24``), at its own reset of ``STEP.ACQ_LENGTH``, 1,024.

.. list-table::
   :header-rows: 1

   * - Workload
     - Previous arithmetic
     - This specification at 1,024
     - This specification at 512
   * - ``--seeds 1-12``
     - 25.1 dB
     - 26.2 dB
     - 26.8 dB
   * - ``--workload long --seeds 1-12``
     - -0.2 dB
     - 25.2 dB
     - 25.8 dB
   * - ``--workload cross --seeds 1-12``
     - -2.1 dB
     - 25.6 dB
     - 26.3 dB
   * - ``--workload rotate --seeds 1-12``
     - 21.0 dB
     - 24.6 dB
     - 24.5 dB
   * - ``--workload envelope --seeds 1-12``
     - -3.4 dB
     - 13.9 dB
     - 13.5 dB

Delay across a change of main tap. The measured delay was ``D`` plus the offset of the main
tap, a whole number that steps by one sample when the echo's fraction passes the point where
two taps are nearly equal, while the echo has moved by a few thousandths of a sample. A quadratic
through records such as 1066, 1066 and 1067 then predicts a delay several samples away, the
replica lands on the wrong samples and the dwell does not lock (``cross``). The record now holds
``D`` plus the group delay of the taps at band centre, ``Re(S1 conj(S0)) / |S0|^2``, which is
linear in the echo's delay for the model's interpolated echo and continuous across the change
of main tap. The restored taps move by the change of ``D`` alone, so a tap keeps the delay
that it learned, and ``D`` is chosen to centre the six-tap window on the echo. Centring on the
main tap instead left the far tail of the 0.35 path outside the window whenever the echo's
fraction was under one half, worth about -30 dB of residual.

Doppler resolution. The rotator added ``f * 2^8``, so the Doppler word resolved 64 Hz. A word
half an LSB off loses 2 pi x 0.5 x 2\ :sup:`-24` x 500,000 = 0.09 rad over a revisit of
500,000 slots, more than the 0.056 rad that 25 dB allows. The word is now 32 bits and every bit
of the accumulator moves (``--doppler-bits 24`` with everything else of this specification:
22.1 dB on ``--workload rotate --seeds 1-12``).

Doppler measurement. With ``TRACK.STEP`` at 0 nothing measured the Doppler: the records held
the word in force, so the fit of their Doppler only repeated the start state's word, and a
curvature of the delay moved the true Doppler away from it. The records now hold the echo's total
phase, the rotator phase plus the angle of ``S0``, and the fit of that phase gives the Doppler as
its slope. A record's phase has a noise of about 0.0025 turn (the tap noise of the frozen bank),
so two records a few thousand slots apart fix the Doppler far worse than the start state's word.
Even two records 1.3 million slots apart fix it only to about 12 LSB of the 32-bit word (Where
25 dB is missed), no better than a start word known to a few LSB. The weighted fit holds the
slope at the Doppler in force and the curvature at zero, and lets the records take over as their
span grows.
Without the weights (plain least squares, linear with two records and quadratic with three, by
``--set slope_weight=-200 --set curve_weight=-200 --set rate_weight=-200 --set
delay_curve_weight=-200 --seeds 1-12``) the testbench workload falls to 7.5 dB, because close
records then set the Doppler for a long gap.

Software start state. The model's training run now centres its window on the echo and lowers
its step in stages. The earlier start state left the echo's far tail unlearnt in the last tap:
context 11 of ``rotate`` seed 4 started its first dwell 27.7 dB below the echo before and 33.4 dB
after.

Where 25 dB is missed
---------------------

Two effects keep the restore under 25 dB over part of the service envelope. Neither is changed by
the arithmetic of the specification, which lists both in its Limitations.

Echo motion between visits. The restored taps move by whole samples only, and the model's echo,
a white reference interpolated over four samples, changes its shape fast with the fraction of its
delay. A motion of 0.01 sample between the freeze and the next start already changes the taps by
about -25 dB (``rotate`` seed 10, dwell 96: 0.0101 sample, -25.1 dB at the start, 24.49 dB in the
window), and the 1,792 slots of acquisition before the window remove only part of that. At the
corner of the envelope the echo moves by up to 0.052 sample (4 x 10\ :sup:`-8` samples per slot
over 1.3 million slots), and the restored taps start at -13 to -18 dB. Least squares over the
acquisition reaches 22.5 dB on average from nothing (Cold start), so no adaptation of those taps
would reach 25 dB there.

The table sorts the restored dwells of the testbench, long, rotating and ``envelope`` workloads
(seeds 1 to 12, and 1 to 24 of ``long``, all with ``--acq-length 512``) by their revisit and by
the motion of the echo since the context's previous freeze. Each entry gives the worst dwell and
how many of the dwells miss 25 dB.

.. list-table::
   :header-rows: 1

   * - Revisit (slots)
     - Motion under 0.01 sample
     - 0.01 to 0.02 sample
     - 0.02 sample or more
   * - under 300,000
     - 25.2 dB, 0 of 1,228
     - 24.5 dB, 2 of 130
     - none
   * - 300,000 to 1,000,000
     - 24.0 dB, 1 of 49
     - 25.2 dB, 0 of 38
     - 23.3 dB, 1 of 7
   * - over 1,000,000
     - 19.2 dB, 32 of 469
     - 16.4 dB, 62 of 495
     - 13.5 dB, 846 of 1,335

Two changes were tried on the motion at the corner, against the specification at ``STEP.ACQ_LENGTH`` 1,024.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Command
     - Worst dwell
   * - Phase fit and continuous delay of the specification
     - ``--workload envelope --seeds 1-12``
     - 13.9 dB
   * - Taps moved by the fitted motion within a sample (five-point derivative)
     - ``--workload envelope --fraction --seeds 1-12``
     - 11.8 dB
   * - A faster acquisition, ``STEP`` 7/9/1024
     - ``--workload envelope --acq-shift 7 --seeds 1-12``
     - 15.4 dB

Moving the taps within a sample needs the delay rate, and the records' delay carries a noise
of about 0.02 sample, so two or three records give a rate far too rough, and a derivative of the
taps matches the change of the interpolated echo only to 2 to 4 dB even with the true motion.
A faster acquisition raises the corner by 1.5 dB, but its tap noise takes the worst first dwell
down to 23.4 dB there and the testbench workload to 24.4 dB (Results), so it trades a miss at the
corner for misses inside the envelope. The taps' angle also follows a
phase error only with the time constant of adaptation (about 12,800 slots at a shift of 9), so
the phase records of short dwells understate the prediction error.

Phase fit over long revisits. A record's phase carries a noise of about 0.0025 turn, and the
weighted fit passes that noise into the predicted advance over the next revisit. The model's fit,
fed with records a revisit of 1.1 x 2\ :sup:`20` slots apart that hold nothing but that noise
(4,000 trials each), predicts the advance with the rms error below.

.. list-table::
   :header-rows: 1

   * - Records in the fit
     - 2
     - 3
     - 4
     - 16
   * - rms advance error, in units of the record noise
     - 1.36
     - 3.67
     - 2.03
     - 0.22

With three records the error is 0.0092 turn (58 mrad) rms, about the 56 mrad that 25 dB allows.
The curvature weight holds little against three records so far apart, so the quadratic is nearly
free. Two records 1.3 million slots apart fix the Doppler only to 0.0025 x sqrt(2) / 1.3 x
10\ :sup:`6` cycles per slot, 11.7 LSB of the 32-bit word, which is no better than a start word
known to a few LSB. In ``envelope`` (seeds 1 to 12, ``--acq-length 512``) the rms phase error at
the start grows with the visit as the table shows, and it is the phase, not the motion, that fails
the slow echoes.

.. list-table::
   :header-rows: 1

   * - Visit
     - Records in the fit
     - rms phase error at start
     - Dwells over 56 mrad
     - Dwells moving under 0.01 sample that miss 25 dB
   * - 1 (start state)
     - none
     - 7 mrad
     - 0 of 768
     - none moved
   * - 2
     - 1
     - 16 mrad
     - 0 of 768
     - 0 of 160
   * - 3
     - 2
     - 30 mrad
     - 39 of 768
     - 5 of 156 (worst 23.5 dB)
   * - 4
     - 3
     - 45 mrad
     - 144 of 768
     - 27 of 155 (worst 19.2 dB)

``envelope`` has only four visits, so the 16-record ring, its wrap and the low gain of a full
ring are not exercised at the envelope's revisits, and the model does not show whether later
visits recover. The long workload does reach 12 visits of a context, at revisits of up to
734,000 slots, and its miss at 24.0 dB (seed 14, dwell 21, sixth visit) comes from the phase
fit as well: the restored Doppler is off by about 115 LSB of the 32-bit word.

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
     - 22.5 dB
     - 16.8 dB
   * - ``STEP`` 4/9/2048
     - ``--cold --acq-shift 4 --acq-length 2048 --seeds 1-6``
     - 17.9 dB
     - 15.3 dB
   * - ``STEP`` 5/9/2048
     - ``--cold --acq-shift 5 --acq-length 2048 --seeds 1-6``
     - 17.5 dB
     - 15.5 dB
   * - ``STEP`` 6/9/2048
     - ``--cold --acq-shift 6 --acq-length 2048 --seeds 1-6``
     - 9.1 dB
     - 8.1 dB
   * - Default ``STEP``
     - ``--cold --seeds 1-6``
     - 1.3 dB
     - 1.2 dB

Least squares leaves about ``NUM_TAPS`` / 1,792 of the forward power in the echo estimate,
which is 24.8 dB for 6 taps. The model gives 22.5 dB on average, lower where the interpolated
echo is weaker than the forward signal. Sign-error LMS is often put 2 dB behind
least squares, but only with a step that shrinks as the taps converge. With one fixed
power-of-two step it does about 5 dB worse. A cold first dwell that does not lock also leaves
the context without history. The calibrated taps of the software start state are therefore
required, as the specification says.

Frequency tracker
-----------------

Over 256 slots a Doppler error of one LSB of a 24-bit word turns the main tap by about 0.1 mrad,
while the tap noise of sign-error LMS turns it by about 1 mrad. Each decision is then nearly
random, the Doppler word wanders by tens of LSB over a dwell, and the phase predicted over the
next gap is lost (0.5 dB with ``TRACK.STEP`` = 1). ``TRACK.STEP`` is therefore 0, and the
Doppler comes from the phase fit across dwells.

Workload files for the testbench
--------------------------------

``python3 model/pcc_model.py --acq-length 512 --write-cases tests/cases`` writes the files below
for seed 1 and ``NUM_TAPS`` = 8, with the prefix ``workload`` and the reset value of
``STEP.ACQ_LENGTH`` in the settings file. Add ``--taps`` for another tap count and
``--workload rotate`` for the rotating workload, whose files have the prefix ``rotate``
(``rotate_n6_*.txt`` with ``--taps 6``). Slot 0 is the start of the first dwell. The testbench
starts its reference stream at least 4,700 slots before the first notice, which comes before
slot 0 (the first notice slot is in the dwell file).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``*_settings.txt``
     - register values, signal levels, the measurement window, and the number of contexts and
       dwells and the slot at which the last dwell ends
   * - ``*_contexts.txt``
     - delay polynomial, carrier offset, phase and echo coefficients of each context
   * - ``*_dwells.txt``
     - each dwell's notice slot, lead, length and start, with the echo delay, Doppler (in LSB of
       a 24-bit word) and coefficients at its start
   * - ``*_start.txt``
     - software start state of each context: delay, Doppler word (32 bits, cycles per slot times
       2\ :sup:`32`), phase for the first switch slot and taps

The testbench draws its own reference and forward samples, so its figure will differ from
the model's by the spread between seeds. That spread is large for a single dwell, since
sign-error adaptation turns a change of one rounding into a different noise path.

What the model leaves out
-------------------------

The model has no notice queue, prefetch timing, memory arbitration, register port or reset,
and the composite is always valid. The predictor and the echo measure work in floating point,
and their fixed-point versions in the RTL are specified and tested separately
(:doc:`units/predictor`). The echo is white-band and has no interference or thermal noise
besides the forward signal, and the satellite's oscillator adds no phase noise. The training run
stands for software's calibration and is not a model of it.
