Verification
============

The top-level testbench ``tb/pcc_tb.sv`` (module ``pcc_tb``) checks ``pcc`` at its ports
against :doc:`spec` and :doc:`interface`. It instantiates the design as ``dut`` with its
default parameters, together with the memory models in ``models/``. It uses no DPI, writes no
file and does not look inside the design. Each run is chosen with ``+test=NAME`` and ends with
the line ``BENCH PASS``, or prints ``BENCH FAIL`` and raises ``$error``. All twelve runs take
about 8 seconds together on the RTL.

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
uses prediction and is judged by its figures.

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
       start taps, one dwell of 12,000 slots
     - each frozen tap within 64 LSB of its own coefficient, and bit-exact against the model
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
       commands, a window round trip, valid and error bits, and a window write to the live
       context
     - reset values, access types, ``SLVERR`` rules, ``TIME`` counting and latching, W1C,
       the freeze writing the live state over the window write
     - 4
   * - ``back_to_back``
     - Five contexts back to back with ``D`` from 12 to 4,500, then two of them again
     - the outgoing dwell's last slots and the incoming fill transient against the model,
       records, at least 25 dB in first visits
     - 7
   * - ``cold``
     - A context with its valid bit clear and non-zero defaults, then the same context warm,
       then cold again after clearing its valid bit
     - ``ERROR.COLD`` set only by the cold starts, the default delay, Doppler and phase with
       zero taps (model), the valid bit set by the freeze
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
