Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and
the plan, and a second set of cases was later worked through the plan by reading alone. Each
row gives the failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named as in :doc:`verification` (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A context freezes at ``T`` and a notice for the same context starts at ``T`` or within
       56 slots. The restore reads the record before the freeze writes it, so the dwell starts
       with another context's state and spoils the history.
     - serious
     - A queue head of the context that froze last, with a gap under the prefetch time, is not
       read from memory. The live state runs on, ``D`` is kept, and write-back and history go
       ahead.
     - ``gaps``: same and different contexts, gaps of 0, 8 and 56 slots
   * - 2
     - Two legal notices with long leads ahead of short dwells, and only one pending notice
       could be held, so the second was dropped.
     - serious
     - A 16-entry queue with absolute start times. A notice is dropped only when the queue is
       full, the lead is under 64, or the dwell overlaps the previous one.
     - ``queue``: 16 notices with lead 65,535 ahead of 4,096-slot dwells, then one more
   * - 3
     - An AXI reset while a window write waits in the core. The write lands after the reset,
       and its completion answers the first read after it.
     - serious
     - The synchronized AXI reset clears the core's request slot and drops completions in
       flight. READY stays low until the slot is empty.
     - ``axi_reset``
   * - 4
     - With the core in reset the AXI port answered with SLVERR, so it accepted transfers while
       the registers behind it were in reset.
     - serious
     - READY is held low while the core is in reset, as seen through the crossing. SLVERR only
       for a transfer accepted before the reset reached the front end.
     - ``core_reset``, ``resets``
   * - 5
     - ``D`` = 0 reads a ring word on the edge that it is written, and the register file
       defines no read-during-write result.
     - serious
     - Write-to-read forwarding, and an own two-port model of the register file that returns a
       wrong word on a collision.
     - ``ring``: ``D`` = 0, 1, 2, 4,606 and 4,607 across a wrap of the ring
   * - 6
     - A first dwell from a register default delay far from the echo never acquires, and
       cancellation was measured only on warm dwells.
     - serious
     - Software gives each context its start state through the record window. History is
       appended only when locked at freeze. The cancellation figure includes first dwells.
     - ``workload`` (first dwell of each context counted), ``cold``
   * - 7
     - Switching ``D`` ahead of the start mixed old and new samples into the outgoing dwell's
       last outputs and updates.
     - serious
     - ``D`` switches at ``max(S - (NUM_TAPS - 1), F_previous)``, so the outgoing dwell is
       exact to its last slot. The incoming fill transient is stated, and adaptation waits for
       samples of the current epoch.
     - ``back_to_back``
   * - 8
     - The update line was to be extended by the whole loop latency, which pairs each tap with
       the wrong reference sample.
     - serious
     - The update line is extended by the error latency, derived from the filter's stage list.
     - ``converge``: white reference, every tap reaches its own coefficient
   * - 9
     - Flops become scan flops after the floorplan, so a core sized from the synthesized
       netlist starts above 53% utilization.
     - minor
     - The outline counts every flop at the scan flop's area, and ``NUM_TAPS`` follows the
       placed cell count.
     - floorplan check (``make check-floorplan``), cell counts in runs/
   * - 10
     - The north band of memories and channels may not fit the core width with channels sized
       from their pins.
     - minor
     - Channel widths come from the pin counts, and the floorplan script checks the band sum.
     - floorplan script report, first placement in runs/
   * - 11
     - Restored taps shifted by the whole change in ``D`` undo the predicted motion of the
       echo, so the main tap lands off centre by the motion.
     - serious
     - Taps are shifted by ``D_new - D_frozen - (P - M)``, which is the main tap's offset at
       freeze when ``D_new = P``.
     - predictor unit test, ``workload`` (moving delay)
   * - 12
     - A first dwell from zero taps cannot reach 25 dB in 2,048 slots against a forward
       signal as strong as the echo, whatever the step.
     - serious
     - Calibrated taps are part of the software start state. The cold-start figure is given
       by the reference model.
     - reference model (:doc:`model`), ``workload``
   * - 13
     - A context that follows itself 64 to about 1,088 slots after its freeze is prefetched
       before its fit is written.
     - serious
     - The same-context rule also applies while the context's fit is not yet written back.
     - ``gaps``: same context 300 slots after the freeze
   * - 14
     - A missing valid on one stream stalled the ring and shifted the pairing for good.
     - serious
     - Every clock is a slot. An invalid sample is stored as zero and marked, and adaptation
       skips errors that depend on it.
     - ``valid``
   * - 15
     - A 32-bit slot count wraps after 3.98 s, so an old context looks recent to the fit.
     - serious
     - 64-bit slot count and history end times, and the age limit applied at prefetch as well
       as in the fit.
     - predictor unit test
