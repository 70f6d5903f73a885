Verification
============

The top-level testbench ``tb/pcc_tb.sv`` (module ``pcc_tb``) checks ``pcc`` at its ports
against :doc:`spec` and :doc:`interface`. It instantiates the design as ``dut`` with its
default parameters, together with the memory models in ``models/``. It uses no DPI, writes no
file and does not look inside the design, and it reads only the case files of the rotating
dwells (Workload). Each run is chosen with ``+test=NAME`` and ends with the line ``BENCH
PASS``, or prints ``BENCH FAIL`` and raises ``$error``. The twelve runs take about 37 seconds
of one core together (Run times).

Building and running
--------------------

You build the bench with Verilator from the project's root::

    verilator --binary --timing --timescale 1ps/1ps -j 4 --top-module pcc_tb \
        rtl/*.sv models/*.v tb/pcc_tb.sv
    obj_dir/Vpcc_tb +test=ring +seed=1 +period_ns=0.926

Take the RTL files in the order that ``design.json`` lists them. ``+period_ns`` sets the
``clk`` period (0.926 when absent). ``axi_clk`` runs at twice that period, with its rising
edges on every second rising edge of ``clk``. ``+seed`` selects the stimulus. The bench draws
its stimulus from generators of its own, so a run repeats exactly whatever seed the simulator
gives ``$urandom``.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Use
   * - ``+test=NAME``
     - run to execute (``workload`` when absent)
   * - ``+seed=N``
     - stimulus seed (1 when absent)
   * - ``+period_ns=X``
     - ``clk`` period in ns
   * - ``+failure_limit=N``
     - failed checks before the run stops (12 when absent)
   * - ``+trace_from=T +trace_to=U``
     - print each output slot from ``T`` to ``U`` beside the model's value
   * - ``+cases=PREFIX``
     - case files of the rotating dwells (``tests/cases/rotate_n6`` when absent)

How the bench judges
--------------------

Inputs change at the falling edge of ``clk`` and outputs are read there, so no race with the
design's sampling edge is possible. The bench counts rising ``clk`` edges from time zero and
uses that count as its slot number. A sample driven before edge ``t`` belongs to slot ``t``,
and the output read after edge ``n`` belongs to output slot ``n - 29``. Every rule of the
specification is relative (leads, switch slots, latency), so the offset between this count
and ``TIME`` does not matter.

The streams are judged from the first slot that the core processes after a core reset, which
:doc:`interface` fixes (Resets). ``out_valid`` must be low in the slots before it and equal the
``rx_valid`` of its slot from it on. ``out_i`` and ``out_q`` are compared with a bit-exact
model of the datapath written from the Arithmetic and Dwell sequencing sections: the rotator
table and accumulator, the reference ring with its delay switch and epoch, the tap line, the
filter and residual, the sign-error update with the step shifts and the seven-slot update
latency, the fill rule, the freeze with its write-back values and the restore of the next bank.
The model also keeps every context record, so each record read back through the window is
compared word by word. Slots of invalid composite are compared too, since the specification
processes them as a zero composite. The model runs in every directed run with ``CTRL.TRACK``
and ``CTRL.PREDICT`` at zero, where the restored state is exactly the frozen state. The
workload uses prediction and is judged by its figures. The second parts of the ``converge`` and
``cold`` runs turn the model off and judge the predictor, the tracker and the lock detector
through the records and ``out_lock`` instead (see Predictor, tracker and lock checks).

Where the specification leaves a detail to the design, the model carries each allowed choice
as a candidate and drops a candidate at its first mismatch. A run fails only when no candidate
is left, and it prints the candidates that still match. The choices are whether a same-context
restore keeps the eight fraction bits of the accumulators, and which restore path a
same-context dwell takes when its gap lies between 103 slots and the fit time.

``out_lock`` is judged against power averages of the bench's own, in the clear cases only: it
must be low for the first ``2^LOCK.AVG_SHIFT`` slots of a dwell, high where the residual power
is under 0.8 times the ``ON`` threshold, and low where it is over 1.25 times the ``OFF``
threshold. The AXI master checks every handshake. A response with no transfer outstanding
fails, and so does READY during a core reset, any handshake signal during an AXI reset, and a
first transfer after a reset that is not accepted at the edge that :doc:`interface` gives.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 30 40 18

   * - Run
     - Drives
     - Checks
     - Review finding
   * - ``workload``
     - Mixed dwells: five contexts with moving delay and Doppler, 18 dwells of 4,096 to 5,600
       slots with gaps of 0 to 3,000 slots, one context following itself, leads of 64 to
       20,000 slots, start states through the window while other dwells run, status and
       record reads. Then the rotating dwells of the model's case files: all 64 contexts twice,
       each revisit at least 260,000 slots later
     - ``FIGURE samples_per_cycle`` at least 1.0, ``FIGURE cancellation_db`` at least 25 dB
       over the worst dwell of both parts including each context's first, lock at the end of
       each dwell, ``ERROR`` clear, valid bits set
     - 6, 11, 12
   * - ``ring``
     - Unit centre tap, no rotation, zero composite, dwells of 4,700 slots at ``D`` = 0, 1, 2,
       4,606 and 4,607, each across a wrap of the 4,608-sample ring
     - every output equals ``-2 x`` of the reference ``D`` slots back, computed directly with
       the table at phase 0, and the model everywhere, lock low
     - 5
   * - ``converge``
     - White reference, an echo of eight distinct complex coefficients at delay 1,500, zero
       start taps, one dwell of 12,000 slots. Then two contexts alternate for nine visits each
       with adaptation off, each visit given its own delay, taps, Doppler and phase through
       the window, with a pause of 80,000 slots after the third, followed by one predicted
       dwell of each, the second with its echo off. Then two dwells of a third context with
       no echo
     - each frozen tap within 64 LSB of its own coefficient, and bit-exact against the model.
       Every fit state against the weighted fit that the specification defines over the
       history that the predictor must hold, the record read between the freeze write-back and
       the fit store, the restored delay, Doppler, phase and tap shift against the stored fit,
       a fit more than 2\ :sup:`30` slots old left unused, an unlocked freeze adding no record,
       and a fit state with no records restoring the phase advanced at the frozen Doppler
     - 8
   * - ``gaps``
     - Context 20 following itself after gaps of 0, 8, 56 and 300 slots, then contexts 21,
       22 and 23 after gaps of 0, 8 and 56, then context 20 again
     - the model through every boundary, records after the last dwell, status inside dwells
       and gaps, at least 25 dB at slots 1,792 to 2,047 of every dwell
     - 1, 7, 13
   * - ``queue``
     - A lead of 63, a lead of 64, an overlapping notice, then 16 notices with lead 65,535
       ahead of 4,096-slot dwells and one more. Notices of lead 65,535 at slots ``S - 2`` and
       ``S + 1`` of the first queued start and ``S - 1`` and ``S + 1`` of the second, then
       notices in the slot of a freeze and 300 slots into its fit
     - ``ERROR.LEAD``, ``ERROR.OVERLAP`` and ``ERROR.FULL``, queue entries after each notice
       and in each dwell, the live context, every queued dwell starting at its slot (model).
       ``FULL`` alone for the notice at ``S - 2``, ``OVERLAP`` alone for the one at ``S - 1``,
       those at ``S + 1`` accepted, and both notices around the freeze accepted
     - 2
   * - ``axi_reset``
     - An AXI reset of minimum length with a ``WINDOW_CMD`` access waiting behind a prefetch,
       four times, then a write presented at the release
     - first transfer at ``axi_clk`` edge 4, no stale response, the window loaded by the new
       command, the interrupted write in the record, the streams untouched (model)
     - 3
   * - ``core_reset``
     - A 40-cycle core reset in a dwell, with AXI traffic running and a hop notice during the
       reset. Then core resets of minimum length with a ``WINDOW_CMD`` write waiting behind a
       prefetch, with notices in the two slots after the release, and 300 slots into a fit
     - READY low in reset, ``SLVERR`` only for transfers that meet the reset, first transfer
       within 8 cycles, reset values, the notice ignored, ``out_valid`` low, the next dwell
       against the model. ``SLVERR`` for the waiting command, no valid bit after a reset, the
       notice of the first processed slot accepted and the one before ignored, the dwell after
       a reset in a fit cold
     - 4
   * - ``resets``
     - Random inputs with no reset, both resets at their minimum length, each alone at its
       minimum length, then a reset in each of 24 cycles of a register write (core, AXI and
       both in turn), and six AXI or double resets while a read waits behind a write
     - reset values, first transfer at the edge given, the write either lost to a core reset
       or kept through an AXI reset once accepted, no response to the dropped read, the
       streams after the last reset (model)
     - 3, 4
   * - ``valid``
     - Missing reference and composite samples, single and in bursts of up to 24, over three
       dwells with a gap of 8 and a back-to-back start
     - ``out_valid`` against ``rx_valid`` in every slot, outputs and updates against the model
     - 14
   * - ``regs``
     - Every register, strobes, unaligned addresses, unmapped addresses, refused window
       commands, a window round trip, a window write after a window read of another record,
       valid and error bits, and a window write to the live context. Then the requests that
       meet (below): a read with a write, a read beside a write address, a clear of ``ERROR``
       against a notice, and window commands and valid clears at the boundary slots of seven
       dwells
     - reset values, access types, ``SLVERR`` rules, ``TIME`` counting and latching, the
       buffer unchanged by a window write, W1C, the freeze writing the live state over the
       window write. Each outcome of Requests that meet in :doc:`interface`, through the
       model and the records
     - 4
   * - ``back_to_back``
     - Five contexts back to back with ``D`` from 12 to 4,500, then two of them again
     - the outgoing dwell's last slots and the incoming fill transient against the model,
       records, at least 25 dB in first visits
     - 7
   * - ``cold``
     - A context with its valid bit clear and non-zero defaults, then the same context warm,
       then cold again after clearing its valid bit. Then two tracked dwells with a residual
       Doppler of plus and minus 1,000 times 2\ :sup:`-24` cycles per slot, and a dwell of
       large residual followed by a cancelled one with ``LOCK.AVG_SHIFT`` 12 and its first
       composite samples missing
     - ``ERROR.COLD`` set only by the cold starts, the default delay, Doppler (``DEFAULT_DOPPLER``
       times 2\ :sup:`8`) and phase with zero taps (model), the valid bit set by the freeze. The
       frozen Doppler moved by 15 steps of ``TRACK.STEP`` times 2\ :sup:`8` the right way, and
       ``out_lock`` high 4,396 slots into the cancelled dwell
     - 6

Workload
--------

The workload run plays two workloads one after the other, the mixed dwells and the rotating
dwells, and forms its figures over both.

Mixed dwells
~~~~~~~~~~~~

The mixed dwells run at the operating levels of the specification: a reference of 128 LSB rms
per component, and an echo and a forward signal of 80 LSB rms each, with ``STEP``, ``LOCK`` and
``CTRL`` at their reset values. Each echo has a main path and a second path one sample later,
both spread over two taps by linear interpolation at the fractional delay. The delay of each
context follows ``tau(t) = tau0 + v t + a t^2 / 2`` with ``v`` between 2 and 6 times
10\ :sup:`-7` samples per slot, and its Doppler is ``-27.8 (v + a t)`` cycles per slot, the
carrier-to-sample-rate ratio of a 30 GHz return carrier. The phase is the integral of the
Doppler. The fraction of each main path is drawn over the whole sample, because the measured
delay of the specification stays continuous where two taps are nearly equal.

Each context gets its start state before its first dwell: the delay that centres the tap window
on the echo's group delay, as a restore does, the 32-bit Doppler word and the phase at the
switch slot, and the true coefficients quantized to the tap format as a longer training run
would leave them. The run keeps the AXI port busy with start states, status reads and record
reads, so it also gives the activity for power.

Rotating dwells
~~~~~~~~~~~~~~~

The mixed dwells revisit a context within about 30,000 slots, while in service every context
waits for the other 63, about 260,000 to 1,300,000 slots with dwells of 4,096 to 20,000 slots.
The second part of the run therefore plays the rotating workload of the reference model: all 64
contexts in a fixed order, twice, every dwell 4,096 slots long with gaps of 0 to 200 slots, so
that every revisit comes at least 260,000 slots after the freeze. Eight contexts move fast
enough that their main tap changes between the two visits.

The bench reads the workload from the four case files ``tests/cases/rotate_n6_*.txt``
(:doc:`model`, Workload files for the testbench). The model writes them, and the first line of
each file gives the command::

    python3 model/pcc_model.py --workload rotate --taps 6 --acq-length 512 --write-cases tests/cases

The option ``--acq-length 512`` only sets the ``STEP.ACQ_LENGTH`` row of the settings file,
which holds the reset value whatever the model's default is, and the bench writes ``STEP`` from
that row. The start states have the 32-bit Doppler word and the window centred on the echo, as
the specification asks of software. The bench checks that the files fit the design: the tap
count is ``NUM_TAPS``, every notice slot plus its lead gives the dwell's start, the notices
come in order, every context has an echo and a start state, and the Doppler word of every start
state lies within one LSB of the context's Doppler at its first dwell. A file for another word
width fails that check (``+test=rotate`` with the files of the 24-bit arithmetic stops at
context 0 with word -572 against -146,338). The run ``rotate`` plays the rotating dwells alone,
which is quicker when you write new case files, and is not one of the twelve runs of the
sign-off.

The echo is the model's: three paths at the context's fractional delay by 4-point Lagrange
interpolation, the delay a quadratic in slots, and the phase following the delay at the carrier
ratio of the settings file. The bench draws its own reference and forward samples at the levels
of the settings file, so its figures differ from the model's by the spread between seeds. In
the gaps the composite holds the forward signal alone. Slot 0 of the files is placed so that
the first notice comes 300 slots after the mixed dwells and every start state can be written
before its context's prefetch. Every notice is then sent at its slot with its lead, so the
queue sees the model's schedule. Software writes the 64 start states through the window before
the first prefetch, the phase of each carried from the switch slot that the file assumes
(``NUM_TAPS - 1`` slots before the start) to the real one, which is the end of the dwell before
when the gap is shorter. The settings file gives ``STEP``, ``TRACK`` and ``LOCK``. During each
dwell the bench reads ``STATUS``, ``ERROR``, the record of the previous dwell's context and
``TIME_LO``.

Figures
~~~~~~~

The cancellation of a dwell is the echo power over the residual echo power at output slots
1,792 to 2,047 of the dwell, where the residual echo is the output minus four times the forward
signal. ``FIGURE cancellation_db`` is the worst dwell over the mixed and the rotating dwells
together, the first dwell of every context included, and the run fails when it is under 25 dB.
``FIGURE samples_per_cycle`` counts output samples per clock from the first mixed dwell to the
last rotating one. The run prints the worst dwell of each part before the figures. It prints no
figure when the case files cannot be read, and then fails, so that the figure never covers the
mixed dwells alone. Note that the sign-off takes figures from a passing run only, so while the
run fails the figures stand in its log and not in the report.

The table gives the run ``test=workload`` of ``signoff run signoff/pcc.toml --only
lock,design,bench`` on the RTL of prefix ``ef5d52641cb0f887`` (files under ``rtl/`` in name
order), which has the echo measure, the 32-bit Doppler word and ``STEP.ACQ_LENGTH`` 512 at
reset. Every dwell of both parts meets 25 dB, and the worst of each part is a revisit.
``FIGURE samples_per_cycle`` is 1.0000.

.. list-table::
   :header-rows: 1

   * - Part
     - Dwells
     - Worst dwell
     - Worst first dwell
     - Mean of first dwells
   * - mixed dwells
     - 18
     - 25.7 dB (context 3, third visit)
     - 34.8 dB (context 44)
     - 37.6 dB
   * - rotating dwells
     - 128
     - 26.0 dB (context 48, second visit)
     - 26.7 dB (context 48)
     - 32.9 dB
   * - ``FIGURE cancellation_db``
     - 146
     - 25.70 dB
     -
     -

The margin is small against the spread between draws of the stimulus. The same bench, in a
version that wrote ``STEP`` once more before the mixed dwells and so drew a different schedule
and different samples, gave 25.5 dB on the mixed dwells and 24.97 dB on the rotating dwells
(context 48 again, second visit), and failed. The reference model gives 25.27 dB for the
rotation with seed 1, and its mean first dwell of 32.8 dB agrees with the bench's.

Predictor, tracker and lock checks
----------------------------------

The second part of the ``converge`` run gives contexts 12 and 45 a start state before each
visit through the window, with the fit state of the previous visit left in place. Adaptation,
tracking and prediction are off, so each frozen record holds the delay, Doppler and taps that
the bench wrote, and the echo on the air matches them well enough for every freeze to add a
history record. The history records cannot be read, so the bench forms them as the predictor
must: it measures the angle and group delay of the frozen taps exactly, takes the measured delay
``D`` plus the group delay, and takes the total phase as the frozen phase plus the angle, with
the whole turns that put it within half a turn of the old fit state's prediction. It then fits
them by the weighted least squares of :doc:`units/predictor` in floating point.

Context 12 follows a smooth delay, which moves by about two samples over the run, and a smooth
phase, and its window is centred on the echo as software would centre it. Only its last visit
has the window one sample late, so that the predicted restore must shift the taps. Context 45
jumps by up to 110 samples in delay, and its Doppler alternates in sign beyond the range of
``b1``, so that ``a0``, ``a1`` and ``b1`` reach their limits both ways. Its phase at each freeze
is drawn within 0.35 turn of the old fit's prediction. The visits of a context are 8,848 slots
apart, with a pause of 80,000 slots after the third. The next three fits hold four to six
records over spans still under 2\ :sup:`17` slots and stay linear, and the last three span
more than 2\ :sup:`17` slots and are quadratic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - fit state fields
     - valid bit, head, count and freeze time exactly as :doc:`units/predictor` defines them
   * - coefficients
     - within 2 LSB, plus 0.1% of a rate or 0.2% of a curvature, plus the change that the
       allowed error of every history value makes to the coefficient. A value may be off by
       the echo measure's accuracy in its own record and in the newest (2 LSB of offset, 4 LSB
       of angle each), by the 2\ :sup:`-12` turn in which the fit holds phase differences, and
       by 2\ :sup:`-4` of a unit in the linear residuals. Exactly the saturated value where the
       fit lies outside the field by more than the tolerance
   * - early record read
     - read 40 slots after the freeze, the record holds the frozen state with the old fit
       state, or else the stored new record. At least nine of the 18 reads must fall before
       the fit store
   * - predicted dwell
     - the delay ``floor(P + 1)`` with ``P`` the fitted delay at the switch slot (or the
       neighbour, where ``P + 1`` lies within the history's allowance of a whole sample), the
       tap shift from it, the Doppler ``b1 + (b2 delta >> 23)`` within 1 LSB, and the phase at
       the freeze within 4 LSB of the restored phase carried forward
   * - stale fit
     - with the freeze time in the fit state moved back by 2\ :sup:`31` slots, the frozen
       delay, Doppler and phase are restored unchanged and the taps are not shifted
   * - tracker
     - with ``CTRL.TRACK`` on and ``TRACK.STEP`` 16, a 4,224-slot dwell makes 15 comparisons,
       so the frozen Doppler is the loaded one plus or minus 15 x 16 x 2\ :sup:`8` = 61,440
   * - lock restart
     - a dwell whose residual power is about six times the next dwell's composite power,
       then a cancelled dwell with ``LOCK.AVG_SHIFT`` 12 whose first composite samples are
       missing. ``out_lock`` must be low at the start and high 4,396 slots in

After the predicted dwell and the stale one, the run checks the fit that follows each. The
stale dwell's echo is taken off the air, so its freeze is not locked, adds no record and fits the
nine records again at its own freeze time. A third context (46) then has one dwell with no echo,
whose fit state must be valid with no records and zero coefficients, and a second dwell with
prediction on, which must restore the frozen delay, Doppler and taps with the phase advanced by
``floor(f delta / 2^16)`` at the frozen Doppler ``f``.

In the run named in Figures every field is exact. Outside saturation the largest differences are
89 LSB of ``a0`` (0.0014 sample), 24 LSB of ``a1``, 2.2 LSB of ``b0`` and 1.7 LSB of ``b1``, and
no difference exceeds 0.36 of its tolerance. Fifteen coefficients hold their saturated value,
``a0``, ``a1`` and ``b1`` of context 45 each both ways. All 18 early reads fall before the fit
store. The predicted dwell restores ``D`` 1,002 against the frozen 1,003, so its taps move by
one place. With ``LOCK.AVG_SHIFT`` 12 the old residual would still keep the averages from
meeting the ``ON`` threshold 4,396 slots into the dwell, so only a restart from zero raises
lock there.

Each check of this section, and the bench's own datapath model of the 32-bit Doppler word, was
seen to fail once on a changed copy of the bench built outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Change to the bench
     - Run
     - Failing check
   * - slope weight of 2\ :sup:`34` in place of 2\ :sup:`35`
     - ``converge``
     - ``a1`` of context 12 after two records (30 against 59.6, tolerance 19.6)
   * - tracker step without the factor 2\ :sup:`8`
     - ``cold``
     - frozen Doppler after both tracked dwells
   * - restored delay ``floor(P + 0.5)``
     - ``converge``
     - restored delay and taps of the predicted dwell
   * - total phase without the whole turns of the prediction
     - ``converge``
     - ``b0`` of context 45 after two records
   * - phase of a fit state with no records not advanced
     - ``converge``
     - phase at the freeze of context 46
   * - model rotator adding the Doppler word without its low byte
     - ``gaps``
     - outputs and records against the model
   * - case files of the 24-bit arithmetic (``+test=rotate``)
     - ``rotate``
     - Doppler word of the start state of context 0

Run times
---------

The table gives the CPU time of each run on the RTL as Verilator reports it, from the bench
check of the same run as the mutation score below, on a machine shared with place-and-route
jobs. Together the runs take 37.0 s, under the 40 s that the sign-off allows for all runs. The
rotating dwells take about 15 s of the workload run. They cover 590,000 slots, and the first
59,000 of them pass while software writes the start states and the first notice's lead of
58,569 slots runs out. The pause of the ``converge`` run costs about 2 s.

.. list-table::
   :header-rows: 1

   * - Run
     - CPU time (s)
   * - ``workload``
     - 18.3
   * - ``converge``
     - 5.7
   * - ``queue``
     - 3.8
   * - ``regs``
     - 2.0
   * - ``gaps``
     - 1.3
   * - ``cold``
     - 1.3
   * - ``back_to_back``
     - 0.9
   * - ``axi_reset``
     - 0.9
   * - ``core_reset``
     - 0.8
   * - ``resets``
     - 0.7
   * - ``ring``
     - 0.7
   * - ``valid``
     - 0.4

Mutation check
--------------

Each mutant is run against the twelve runs that ``design.json`` lists, the shortest first, until
one fails. ``signoff/pcc.toml`` also lists the history testbench (below) as an extra bench, and
its one run is tried as well. An extra bench counts in working runs of the check, but not at a
release (``--release``), where only the runs of ``design.json`` count. The workload run is the
longest and comes last, so it runs for every survivor and for every mutant that only it catches.
The figures below come from ``signoff run signoff/pcc.toml -j 4 --only
lock,design,bench,coverage,mutants`` on the RTL of prefix ``ef5d52641cb0f887``, the set of
checks that CI runs. It took 15.3 minutes on 4 cores of a machine loaded with place-and-route
jobs, 916 s of them in the mutants check, 296 s in coverage and 291 s in the bench check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - coverage, lines
     - 99.15% (2,567 of 2,589)
     - 90%
   * - coverage, branches
     - 96.66% (1,188 of 1,229)
     - 90%
   * - mutants over all modules
     - 27 of 30 caught, 2 more proved equivalent
     - 26 of 30
   * - mutants in control logic
     - 17 of 20 caught, 3 more proved equivalent
     - 14 of 20

A mutant that makes the predictor read the newest record's time from the wrong bank survived a
first draw on this RTL, because no run froze a context that has history without lock. The
stale dwell of the ``converge`` run now freezes without lock, and its refit catches the mutant.
The table gives the survivors and why no run catches them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Reason
   * - reference buffer reads a register file while it forwards
     - The forwarded lane replaces the file output, so the extra read reaches no output.
   * - rotator valid line, one write address bit inverted
     - No run shows a difference. The only write that can move without breaking every run
       is the reset of a valid bit, and that bit leaves the line within five cycles of the
       release, long before a dwell can start and use it.
   * - sequencer reads the record memory at a cold decision
     - The cold path uses default values and zero taps, so the read data reaches no output.
       The read can delay a fit store by one cycle, which moves a waiting window command by
       one cycle within its bound.
   * - sequencer loads the head offset in every cycle
     - A queue entry never changes while it is the head, so the offset is the same value.
   * - predictor forms the evaluated Doppler in every cycle but its own
     - Its operands, ``b1`` and ``b2 delta``, are loaded before that cycle and do not change
       until the next evaluation request, so the value taken at the end of the evaluation is
       the same.
   * - predictor never clears the age excess at the start of a fit
     - Every fit that converts coefficients passes the scaling step, which sets the excess
       from the record ages before any conversion reads it, and an empty fit converts
       nothing.
   * - context memory A loads its capture register in every cycle
     - The macro model changes its output only at a read and holds it until the next one, so
       from the first read on the register holds what its gated load would give. Before that
       read nothing uses it, because taps are restored only after a prefetch read (zero for a
       cold dwell) and the window loads only after a window read. The equivalence proof cuts
       the macro out, so it cannot show this.
   * - history bank 3 output holds phase bit 3 high
     - Survives the main bench and is caught by the history testbench. A locked fit takes the
       newest record from the predictor's registers, and the other records enter as phase
       differences in units of 2\ :sup:`-12` turn, which the bit changes only where it carries.
       Only the refit after an unlocked freeze reads the newest record back from memory, and
       no run of the main bench makes one whose newest record lies in bank 3 with the bit
       clear.

Release 1.2 loads the memory capture registers only in the cycle after a read (Memory clock
test). The two survivors in the memory wrappers above came with it, and the draw then caught
25 of 30 over all modules, under the bar. With the history testbench added, ``signoff run
signoff/pcc.toml -j 4 --only design,bench,mutants`` on the RTL of prefix ``e61f14f94693ad19``
gives the figures below. The mutants check took 956 s on 4 cores of a loaded machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - mutants over all modules
     - 26 of 30 caught (25 by the main bench alone), 2 more proved equivalent
     - 26 of 30
   * - mutants in control logic
     - 17 of 20 caught (17 by the main bench alone), 3 more proved equivalent
     - 14 of 20

Note that the release bar counts the main bench alone, and the check reports 83.3% (25 of 30)
over all modules for it. A release run would therefore fail the mutants check until the main
bench catches one more mutant or the draw changes. No release run was made on this RTL.

On the RTL of the reset mend (``fbf046a``) the draw moved again: the mutant that holds
``axi_edge_next`` at 0 in ``pcc_core_reset`` passes the main bench and is caught by the
register-port sweep (Register port across a core reset). Run route12's sign-off counted 26 of
30 over all modules and 17 of 20 in control logic with all benches; ``signoff run --release``
on its layout, where the main bench alone counts, gave 24 of 30 (survivors 13 and 15 being the
mutants that only the extra benches catch) and 17 of 20, and failed on that check alone
(``runs/route12.rst``, Release bars).

History testbench
~~~~~~~~~~~~~~~~~

The history testbench ``tests/extra/pcc_records_tb.sv`` (module ``pcc_records_tb``) checks the
fit of equal history records at the ports. Like the main bench, it uses no DPI, writes no file,
keeps the default parameters and does not look inside the design. Its one run (``+seed=1``)
takes 55,000 cycles and about 1.2 s of CPU time, and it ends with ``BENCH PASS`` or ``BENCH
FAIL``.

Contexts 5 and 38 get a start state through the window with zero Doppler, a tap sum on the
real axis and phases 4 and 19 (turns times 2\ :sup:`16`). Adaptation, tracking and prediction
are off. The two contexts alternate for six visits each, of 4,096 slots with gaps of 300, and
the composite is the replica of the start taps plus a forward signal of 8 LSB rms. The first
four visits of a context lock, and since the frozen state equals the start state every record
holds the same measured delay and total phase. The fifth visit has no echo, so its freeze is
not locked and refits the four records, reading the newest (record 3, in bank 3) back from
memory. Prediction is then turned on, and the sixth visit is restored from that fit. The fit
that the specification defines is then a constant with zero slope and curvature, so every
coefficient is zero and the restore gives the start state again. The bench needs no model of
the fit arithmetic for that.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - outputs
     - every output slot of every dwell equals the residual of the Arithmetic section of
       :doc:`spec`, from the start taps and the first entry of the rotator table, with
       ``out_valid`` high
   * - lock
     - ``out_lock`` low for the first 1,024 slots of every dwell, high at the end of every
       visit with an echo and low at the end of the unlocked one
   * - record
     - window words 0 to 9 equal the start state, read 1,064 slots after each freeze
   * - fit state
     - valid, head and count of the records added, the freeze time at one offset from the
       bench's slot count that agrees with a ``TIME_LO`` read, and all six coefficients zero
   * - end
     - ``ERROR`` clear and both valid bits set

The two phases lie in the first table entry and 15 LSB apart, so bit 3 of the total phase is
clear in at least one context for any echo angle within the 4 LSB that the specification
allows. On the RTL both contexts record it clear. Run alone against the 55 mutants that the
check simulated, the bench catches 17, and the main bench catches all of them but the history
bank mutant. Each check was seen to fail once, on a copy of the RTL with that mutant made by
hand or on a changed copy of the bench, both built outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change
     - Failing check
   * - history bank 3 output with phase bit 3 held high
     - ``b0`` of both contexts after the unlocked refit (-3 against 0)
   * - the same with gaps of 60,000 slots
     - ``b0``, ``b1`` and ``b2`` after the refit (-1, 2 and 7), and the sixth visit frozen with
       Doppler 2 and a phase 3 LSB high
   * - context memory A capture register loading in every cycle
     - none, the run passes
   * - residual rounded with 2\ :sup:`13` more
     - outputs of dwell 0
   * - one more record expected after the unlocked freeze
     - head and count
   * - start phase one LSB higher in the expected record
     - record word 8
   * - freeze time one slot later
     - freeze time of the second fit
   * - ``TIME_LO`` taken 3 lower
     - freeze time against ``TIME_LO``
   * - lock expected low at the end of the predicted visits
     - lock at the end of dwells 10 and 11
   * - lock expected low for 40 more slots
     - lock 1,024 slots into dwell 0
   * - ``b1`` expected 1 after the predicted visits
     - ``b1``
   * - ``ERROR.COLD`` expected
     - ``ERROR``
   * - valid bit of the next context expected
     - valid bits

The ``TIME_LO`` check only bounds the freeze time, because the read may be executed in any
cycle from its handshake to its response, 6 slots here, and a reading 3 higher still passes.

Requests that meet
------------------

The second part of the ``regs`` run and the additions to ``queue``, ``core_reset`` and
``resets`` check the rules of Requests that meet in :doc:`interface`. A transfer aimed at a
boundary slot is presented at the ``axi_clk`` edge four ``clk`` edges before it, and the run
fails when the port accepts it at any other edge. Each boundary is checked on both sides, with
the dwell placed so that both slots fall on ``axi_clk`` edges. With ``ADAPT`` and ``PREDICT``
off the frozen record equals the restored state, so the model is given a window command only
where the interface says that the dwell uses it, and the outputs of the dwell and the record
read after it show whether the RTL did the same.

The boundaries were measured on the RTL before the change of the arithmetic, and the ``regs``
run of Figures checks each of them on both sides again on the RTL with the echo measure, with
no failure, so none has moved.

Every new check was seen to fail once on a changed copy of the RTL, built outside the
repository, or on a bench aimed at the wrong slot. The table lists the changes.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Change
     - Run
     - Failing check
   * - a valid clear wins over the write-back's set in one cycle
     - ``regs``
     - ``VALID_HI`` after a clear in the cycle of the freeze
   * - an ``ERROR`` clear wins over an event in one cycle
     - ``regs``
     - ``ERROR.LEAD`` after a notice 1 slot before a clearing write
   * - a read taken ahead of a write offered with it
     - ``regs``
     - read with write
   * - a window write that never drops the fit store
     - ``regs``
     - record written at F + 36
   * - a window access allowed in the cycle of a prefetch decision
     - ``regs``
     - record of another context written at S - 67
   * - a full queue that ignores the dwell starting in that cycle
     - ``queue``
     - ``ERROR`` after notices at S - 2 and S - 1
   * - the hop notice pin register without reset
     - ``core_reset``
     - ``STATUS`` in the dwell noticed at R + 2
   * - a transfer that meets a core reset answered ``OKAY``
     - ``core_reset``
     - window command caught by a core reset
   * - the composite valid pin register without reset
     - ``core_reset``
     - ``out_valid`` while the core is in reset
   * - the bench aiming its window writes at S - 67 in place of S - 68 and at F + 37 in place
       of F + 35
     - ``regs``
     - outputs and records against the model

Tolerance of the converge run
-----------------------------

With no forward signal the only noise is the rounding of the composite, 0.29 LSB rms per
component. Sign-error LMS settles where a tap error ``d`` gives a residual comparable to that
noise, which with a reference of 60 LSB rms per component is ``d`` of about 0.29 / 60 of
unity, or 79 LSB of the tap format summed over the taps and about 28 LSB per tap. The final
step of ``TRACK_SHIFT`` 8 moves a tap by about one LSB per slot. The bench allows 64 LSB per
component, about twice the expected spread, while a tap paired with the wrong reference sample
ends hundreds of LSB away from its coefficient.

Readings
--------

The bench takes these readings where the documents are silent.

* With ``CTRL.PREDICT`` at zero the restored delay, Doppler and phase are the frozen values,
  the phase loaded unchanged at the switch slot, and the taps are not shifted.
* A record that software writes with zero fit state is restored in the same way, so the
  software start state gives the phase at the switch slot of the context's first dwell.
* A restore from the record clears the eight fraction bits of each tap accumulator.
* The delay switch at slot ``W`` means that the reference sample on tap 0 uses the new delay
  for every composite slot from ``W`` on, and the phase load sets the accumulator of slot
  ``W``.
* A dwell that follows its own context after a gap under 103 slots takes the same-context
  path, because its prefetch comes before the freeze write-back and so before any fit store.
* ``STATUS`` queue entries do not count a dwell that has started.
* Outputs of slots that were in flight when a core reset arrived are not judged.
* The tracker counts slots of adaptation from the load at the switch slot, so a dwell of
  4,224 slots after a gap of more than ``NUM_TAPS - 1`` slots makes 15 comparisons.
* The history of one context spans at most 127 samples of measured delay. The specification
  gives no range for the delay differences of a fit, and the RTL holds them in 16 bits. Within
  the service envelope the records of one fit differ by at most 43 samples (4 x 10\ :sup:`-8`
  samples per slot over 2\ :sup:`30` slots). A first version of the ``converge`` run, whose
  context 45 moved by 170 samples between its first two records, failed at that fit with
  ``a0`` at 262,143 where the fit gives -5,446,392 and ``a1`` at -49,489 where it gives 91,915,
  because the difference wrapped.

Register port across a core reset
---------------------------------

``tests/extra/pcc_reset_port_tb.sv`` (module ``pcc_reset_port_tb``, ``make reset-port``, run by
``make ci``) checks the rule that no port accepts a transfer while the logic behind it is in
reset. The sign-off also runs it as an extra bench (``signoff/pcc.toml``), so its runs count
for coverage and mutants, though not at a release; it ends with ``BENCH PASS`` or ``BENCH
FAIL``, and a watchdog (``+watchdog=60000`` clk edges, about three times a whole run) fails a
hung run. It was added there because a drawn mutant, ``axi_edge_next`` stuck at 0 in
``pcc_core_reset``, which takes the core reset a cycle late at every phase, passed the main
bench and the records bench, which start from zeros. It builds ``pcc`` with the memory models under Verilator and needs about 30 s. Both
streams carry valid samples, so ``out_valid`` shows the edge at which the core takes the
reset. A core reset of the minimum 4 cycles starts after an even and after an odd ``clk``
edge, against reads of ``CTRL`` or writes of ``TRACK`` offered back to back from 16 cycles
before it to 11 cycles after it, 112 trials in all. At every ``clk`` edge it checks:

* ``out_valid`` falls at the first ``axi_clk`` edge after the synchronizer output rises, the
  third or fourth ``clk`` edge after ``rst_n`` falls, as Resets in :doc:`interface` gives;
* no READY is high after that edge and no handshake comes after it until the core leaves
  reset;
* every transfer gets exactly one response, ``SLVERR`` when it met the reset and its normal
  answer otherwise;
* the first transfer after the release is accepted at the edge that Resets gives.

One more trial locks a dwell of context 5 on an echo at delay 0, keeps the echo on the
composite, resets the core 300 slots after the dwell and then runs 2,500 slots with no notice,
reading ``STATUS`` every 250 slots. ``out_lock`` and ``STATUS.lock`` must stay low. The bench
ends with ``RESET PORT PASS`` or ``RESET PORT FAIL``.

On the RTL before the port took the core reset from the synchronizer, the bench failed every
trial: READY high after the edge at which ``out_valid`` fell in 24 cycles, 16 handshakes in
reset, ``out_valid`` one edge earlier than Resets now gives, and ``out_lock`` high from 1,031
edges after the release, with lock set in 5 of 10 ``STATUS`` reads. The lock detector unit test
also has a case of its own: after a reset, with a residual at one eighth of the composite and
no restart, lock must stay low for 2,000 slots at ``avg_shift`` 4 and 3,000 slots at the reset
value 10, and then rise no earlier than 2\ :sup:`avg_shift` slots after a restart. That case
failed on the same RTL with lock high in 1,985 and 1,977 slots.

Scan flush and reset simulation
-------------------------------

Two simulations of the project's own check what the sign-off does not trace.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Passes when
   * - ``make scan-sim``
     - ``tests/scan/scan_tb.v`` in Icarus on the final netlist with the kit's cell models, the
       flop outputs delayed by 1 ps. Both clocks shift together with ``scan_en`` high, a
       pseudo-random pattern enters every chain, and each chain's output is compared with
       its input one chain length earlier, inverted once per flop since SDFH drives its
       successor from ``QN``. The lengths come from the stitching report.
     - every chain compares at least 256 bits with no mismatch (``SCAN PASS``)
   * - ``make scan-sim-selftest``
     - the same flush with chain 0 taken one flop longer than stitched
     - the flush fails
   * - ``make reset-sim``
     - ``tests/reset/reset_tb.v`` in Icarus on the RTL elaborated by Yosys, four-state, from
       unknown power-up state. Each reset is held for its minimum and released between edges.
       For 400 ``clk`` cycles every valid and ready input is low and the data inputs are left
       unknown. Then for 3,000 cycles both streams carry valid known samples with no hop
       notice, about three times the 1,024 slots of the lock average at the reset value of
       ``LOCK``.
     - no control output (``out_valid``, ``out_lock``, the READYs, BVALID and RVALID) is
       unknown and ``out_lock`` stays low in the 3,400 cycles (``RESET PASS``)
   * - ``make reset-sim-selftest``
     - the same simulation with ``rst_n`` never asserted
     - the simulation fails

Before the lock detector held its settle count from a core reset to the first restart, the
reset simulation failed with ``out_lock`` unknown from 1,031 cycles after the release of
``rst_n`` in the RTL, and from 2,062 cycles in a synthesized netlist; the run is 3,000 cycles
long so that the netlist case fails too.

Give ``NETLIST`` to ``tests/reset/run.sh`` to simulate a netlist in place of the RTL. The
flush on the global-route netlist of ``runs/route2.rst`` first failed with every
``scan_out`` unknown, because synthesis had left a second driver on each scan output. The ECO
stage now removes those buffers, and the flush then passed on all 8 chains.

Memory clock test
-----------------

Every memory clock pin has a clock gate of its own. ``rclk`` and ``wclk`` of the twelve register
files are gated by the file's read and write enables, and ``clk`` of the two context memories
and the four history memories by the memory's chip enable. The unit test
``tests/unit/pcc_memclock_tb.sv`` checks that each of the 30 pins sees exactly the edges that
its macro uses. It instantiates ``pcc_tb`` unchanged as ``bench``, so the design runs the
bench's own stimulus and is judged by it, and it watches every macro through hierarchical
references. At each rising edge of ``clk`` it takes the macro's own enable (``ren_in``,
``wen_in`` or ``ce_in``) as it stood before the edge, and it counts the pin's rising edges up to
the next falling edge of ``clk``. A pin fails when it rises with its enable low, rises twice in
one cycle, or stays low with its enable high. The test also fails when the bench reports a
failed check or does not reach its end.

You run it with ``tests/unit/run.sh memclock``. The runner builds it once with the RTL files of
``design.json``, the three memory models and the bench, and runs it with ``+test=workload`` and
``+test=regs``, both at ``+period_ns=0.926``. ``UNIT_BUILD`` sets the output folder
(``build/unit`` when absent) and ``UNIT_FLAGS`` adds build options. Each run prints, per pin,
the rising edges, the enabled cycles, the cycles with an extra or a missing edge and the share
of cycles in which the pin was clocked, and it ends with ``N passed, M failed`` over the 30 pins
and the bench. The runner passes ``+verilator+error+limit+1000`` because the bench's ``$error``
would otherwise stop the simulation before the summary in the final block prints.

The table gives the shares on the RTL with the gates. Every pin had as many edges as enabled
cycles, and both runs ended with 31 passed. One register file is read in a cycle and one is
written in every third, which gives 1/12 and 1/36 of the cycles.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clocked share, ``workload`` (691,541 cycles)
     - Clocked share, ``regs`` (69,457 cycles)
   * - ``rclk`` of the 12 register files
     - 8.11 to 8.53%
     - 6.95 to 8.36%
   * - ``wclk`` of the 12 register files
     - 2.78%
     - 2.76 to 2.82%
   * - ``clk`` of the 2 context memories
     - 0.07 and 0.09%
     - 0.06 and 0.07%
   * - ``clk`` of the 4 history memories
     - 0.25 to 0.28%
     - 0.02 to 0.04%

On the RTL of release 1.1, which has no memory gates, every pin is clocked in every cycle and
both runs end with 1 passed, 30 failed. ``make memclock-selftest`` builds the test with
``+define+MEMCLOCK_FORCE_OPEN=5``, which forces the latch of ring file 5's read gate open, and
passes only when both runs end with ``30 passed, 1 failed`` and name ``u_refbuf.ring[5].regfile
rclk``. The latch is forced rather than the gate's enable, because the enable shares its net with
the macro's ``ren_in``. A changed copy of the test built outside the repository, with ring file
5's write gate forced shut, failed ``regs`` on that ``wclk`` with 1,920 enabled cycles without an
edge, and on the bench's own datapath check. The workload run with ``+cases`` pointing at missing
files failed on the bench alone.

The test watches the RTL at zero delay and only with ``scan_en`` low, since the bench never
raises it. The expected edges come from the macro's own enables, so an enable that is wrong at
both the gate and the macro is left to the bench's functional checks.
