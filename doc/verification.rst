Verification
============

The top-level testbench ``tb/pcc_tb.sv`` (module ``pcc_tb``) checks ``pcc`` at its ports
against :doc:`spec` and :doc:`interface`. It instantiates the design as ``dut`` with its
default parameters, together with the memory models in ``models/``. It uses no DPI, writes no
file and does not look inside the design. Each run is chosen with ``+test=NAME`` and ends with
the line ``BENCH PASS``, or prints ``BENCH FAIL`` and raises ``$error``. All twelve runs take
about 10 seconds together on the RTL.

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

How the bench judges
--------------------

Inputs change at the falling edge of ``clk`` and outputs are read there, so no race with the
design's sampling edge is possible. The bench counts rising ``clk`` edges from time zero and
uses that count as its slot number. A sample driven before edge ``t`` belongs to slot ``t``,
and the output read after edge ``n`` belongs to output slot ``n - 30``. Every rule of the
specification is relative (leads, switch slots, latency), so the offset between this count
and ``TIME`` does not matter.

The streams are judged in every slot after the core reset has acted. ``out_valid`` must equal
the ``rx_valid`` of its slot. ``out_i`` and ``out_q`` are compared with a bit-exact model of
the datapath written from the Arithmetic and Dwell sequencing sections: the rotator table and
accumulator, the reference ring with its delay switch and epoch, the tap line, the filter and
residual, the sign-error update with the step shifts and the seven-slot update latency, the
fill rule, the freeze with its write-back values and the restore of the next bank. The model
also keeps every context record, so each record read back through the window is compared word
by word. Slots of invalid composite are compared too, since the specification processes them
as a zero composite. The model runs in every directed run with ``CTRL.TRACK`` and
``CTRL.PREDICT`` at zero, where the restored state is exactly the frozen state. The workload
uses prediction and is judged by its figures. The second parts of the ``converge`` and
``cold`` runs turn the model off and judge the predictor, the tracker and the lock detector
through the records and ``out_lock`` instead (see Predictor, tracker and lock checks).

Where the specification leaves a detail to the design, the model carries each allowed choice
as a candidate and drops a candidate at its first mismatch. A run fails only when no candidate
is left, and it prints the candidates that still match. The choices are whether a same-context
restore keeps the eight fraction bits of the accumulators, and which restore path a
same-context dwell takes when its gap lies between 64 slots and the fit time.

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
     - Five contexts with moving delay and Doppler, 18 dwells of 4,096 to 5,600 slots with
       gaps of 0 to 3,000 slots, one context following itself, leads of 64 to 20,000 slots,
       start states through the window while other dwells run, status and record reads
     - ``FIGURE samples_per_cycle`` at least 1.0, ``FIGURE cancellation_db`` at least 25 dB
       over the worst dwell including each context's first, lock at the end of each dwell,
       ``ERROR`` clear, valid bits set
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
       with adaptation off, each visit given its own main tap and Doppler through the window,
       followed by one predicted dwell of each
     - each frozen tap within 64 LSB of its own coefficient, and bit-exact against the model.
       Every fit state against a least-squares fit of its records, the record read between the
       freeze write-back and the fit store, the restored delay, Doppler, phase and tap shift
       against the stored fit, and a fit more than 2\ :sup:`30` slots old left unused
     - 8
   * - ``gaps``
     - Context 20 following itself after gaps of 0, 8, 56 and 300 slots, then contexts 21,
       22 and 23 after gaps of 0, 8 and 56, then context 20 again
     - the model through every boundary, records after the last dwell, status inside dwells
       and gaps, at least 25 dB at slots 1,792 to 2,047 of every dwell
     - 1, 7, 13
   * - ``queue``
     - A lead of 63, a lead of 64, an overlapping notice, then 16 notices with lead 65,535
       ahead of 4,096-slot dwells and one more
     - ``ERROR.LEAD``, ``ERROR.OVERLAP`` and ``ERROR.FULL``, queue entries after each notice
       and in each dwell, the live context, every queued dwell starting at its slot (model)
     - 2
   * - ``axi_reset``
     - An AXI reset of minimum length with a ``WINDOW_CMD`` access waiting behind a prefetch,
       four times, then a write presented at the release
     - first transfer at ``axi_clk`` edge 4, no stale response, the window loaded by the new
       command, the interrupted write in the record, the streams untouched (model)
     - 3
   * - ``core_reset``
     - A 40-cycle core reset in a dwell, with AXI traffic running and a hop notice during the
       reset
     - READY low in reset, ``SLVERR`` only for transfers that meet the reset, first transfer
       within 8 cycles, reset values, the notice ignored, ``out_valid`` low, the next dwell
       against the model
     - 4
   * - ``resets``
     - Random inputs with no reset, both resets at their minimum length, each alone at its
       minimum length, then a reset in each of 24 cycles of a register write (core, AXI and
       both in turn)
     - reset values, first transfer at the edge given, the write either lost to a core reset
       or kept through an AXI reset once accepted, the streams after the last reset (model)
     - 3, 4
   * - ``valid``
     - Missing reference and composite samples, single and in bursts of up to 24, over three
       dwells with a gap of 8 and a back-to-back start
     - ``out_valid`` against ``rx_valid`` in every slot, outputs and updates against the model
     - 14
   * - ``regs``
     - Every register, strobes, unaligned addresses, unmapped addresses, refused window
       commands, a window round trip, a window write after a window read of another record,
       valid and error bits, and a window write to the live context
     - reset values, access types, ``SLVERR`` rules, ``TIME`` counting and latching, the
       buffer unchanged by a window write, W1C, the freeze writing the live state over the
       window write
     - 4
   * - ``back_to_back``
     - Five contexts back to back with ``D`` from 12 to 4,500, then two of them again
     - the outgoing dwell's last slots and the incoming fill transient against the model,
       records, at least 25 dB in first visits
     - 7
   * - ``cold``
     - A context with its valid bit clear and non-zero defaults, then the same context warm,
       then cold again after clearing its valid bit. Then two tracked dwells with a residual
       Doppler of plus and minus 1,000 LSB, and a dwell of large residual followed by a
       cancelled one with ``LOCK.AVG_SHIFT`` 12 and its first composite samples missing
     - ``ERROR.COLD`` set only by the cold starts, the default delay, Doppler and phase with
       zero taps (model), the valid bit set by the freeze. The frozen Doppler moved by 15
       steps of ``TRACK.STEP`` the right way, and ``out_lock`` high 4,396 slots into the
       cancelled dwell
     - 6

Workload
--------

The workload runs at the operating levels of the specification: a reference of 128 LSB rms
per component, and an echo and a forward signal of 80 LSB rms each, with ``STEP``, ``LOCK``
and ``CTRL`` at their reset values. Each echo has a main path and a second path two samples
later, both spread over two taps by linear interpolation at the fractional delay. The delay of
each context follows ``tau(t) = tau0 + v t + a t^2 / 2`` with ``v`` between 2 and 6 times
10\ :sup:`-7` samples per slot, and its Doppler is ``-27.8 (v + a t)`` cycles per slot, the
carrier-to-sample-rate ratio of a 30 GHz return carrier. The phase is the integral of the
Doppler. Each main path stays more than 0.1 sample from the midpoint of two taps, because
the specification lists that case as a limitation of the delay fit.

Each context gets its start state before its first dwell: the delay within the tap span, the
Doppler and phase at the switch slot, and the true coefficients quantized to the tap format as
a longer training run would leave them. ``FIGURE samples_per_cycle`` counts output samples per
clock from the first dwell start to the last freeze. ``FIGURE cancellation_db`` is the echo
power over the residual echo power at output slots 1,792 to 2,047 of each dwell, where the
residual echo is the output minus four times the forward signal, and the figure is the worst
dwell. The run keeps the AXI port busy with start states, status reads and record reads, so
it also gives the activity for power.

Predictor, tracker and lock checks
----------------------------------

The second part of the ``converge`` run gives contexts 12 and 45 a start state before each
visit through the window, with the fit state read back after the previous visit left in
place. Adaptation is off, so each frozen record holds the delay, Doppler and main tap that the
bench wrote, and the echo is cancelled well enough for every freeze to add a history record.
Context 12 moves gently. Context 45 jumps between main taps and follows a Doppler of
``900 n - 250 n^2`` LSB at visit ``n``, which drives ``b1`` and ``c2`` into saturation both
ways. The visits are 8,848 slots apart, so nine records span more than 2\ :sup:`16` slots.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - fit state fields
     - valid bit, head, count, main tap and freeze time exactly as :doc:`units/predictor`
       defines them
   * - coefficients
     - ``a0`` and ``b0`` within 2 LSB of a floating-point least-squares fit of the records,
       the rates and curvatures within 2 LSB plus 0.1% or 0.2% of their value, and exactly the
       saturated value where the fit lies outside the field
   * - early record read
     - read 40 slots after the freeze, the record holds the frozen state with the old fit
       state, or else the stored new record. At least nine of the 18 reads must fall before
       the fit store
   * - predicted dwell
     - delay, tap shift and Doppler from the stored coefficients at the switch slot, and the
       phase at the freeze within 4 LSB of the restored phase carried forward
   * - stale fit
     - with the freeze time in the fit state moved back by 2\ :sup:`31` slots, the frozen
       delay, Doppler and phase are restored unchanged and the taps are not shifted
   * - tracker
     - with ``CTRL.TRACK`` on and ``TRACK.STEP`` 16, a 4,224-slot dwell makes 15 comparisons,
       so the frozen Doppler is the loaded one plus or minus 240
   * - lock restart
     - a dwell whose residual power is about six times the next dwell's composite power,
       then a cancelled dwell with ``LOCK.AVG_SHIFT`` 12 whose first composite samples are
       missing. ``out_lock`` must be low at the start and high 4,396 slots in

The largest coefficient difference that the RTL shows is 1 LSB. With ``LOCK.AVG_SHIFT`` 12 the
old residual would still keep the averages from meeting the ``ON`` threshold 4,396 slots
into the dwell, so only a restart from zero raises lock there.

Mutation check
--------------

The bench catches 26 of the 30 mutants drawn over all modules and 18 of the 20 drawn in
control logic. The table gives the survivors and why no run catches them.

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
   * - predictor record age, a carry at bit 20 forced
     - It shows only when a record and the freeze lie on two sides of a multiple of
       2\ :sup:`21` slots of ``TIME``. Reaching that takes about 30 seconds of simulation,
       more than the run time allows.
   * - sequencer reads the record memory at a cold decision
     - The cold path uses default values and zero taps, so the read data reaches no output.
       The read can delay a fit store by one cycle, which moves a waiting window command by
       one cycle within its bound.
   * - sequencer loads the head offset in every cycle
     - A queue entry never changes while it is the head, so the offset is the same value.
   * - predictor sums ``y`` outside pass one
     - The sum differs only where pass one skips a record, which happens for a record more
       than 2\ :sup:`30` slots old or one that an evaluation makes stale during pass one.
       Neither happens in the runs.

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
* A window write to the record of the live context is overwritten by the write-back at the
  dwell's freeze.
* The freeze sets the context's valid bit.
* ``STATUS`` queue entries do not count a dwell that has started.
* Outputs of slots that were in flight when a core reset arrived are not judged.
* The tracker counts slots of adaptation from the load at the switch slot, so a dwell of
  4,224 slots after a gap of more than ``NUM_TAPS - 1`` slots makes 15 comparisons.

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
     - ``tests/reset/reset_tb.v`` in Icarus on the RTL elaborated by Yosys, four-state, with
       every valid and ready input low and the data inputs left unknown. Each reset is held
       for its minimum and released between edges.
     - no control output (``out_valid``, ``out_lock`` and the AXI handshakes) is unknown in
       the 400 ``clk`` cycles after both resets (``RESET PASS``)
   * - ``make reset-sim-selftest``
     - the same simulation with ``rst_n`` never asserted
     - the simulation fails

Give ``NETLIST`` to ``tests/reset/run.sh`` to simulate a netlist in place of the RTL. The
flush on the global-route netlist of ``runs/route2.rst`` first failed with every
``scan_out`` unknown, because synthesis had left a second driver on each scan output. The ECO
stage now removes those buffers, and the flush then passed on all 8 chains.
