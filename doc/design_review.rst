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

Changed arithmetic
------------------

The change of the restore arithmetic (32-bit Doppler word, echo measure, history of continuous
delay and total phase, weighted phase fit, ``STEP.ACQ_LENGTH`` reset to 512) was reviewed in the
same way, and its cases were worked through the reference model and the RTL. Model figures are the worst dwell of
``python3 model/pcc_model.py --taps 6`` over seeds 1 to 12 with ``--acq-length 512``, unless a row
says otherwise. A restored dwell is one that starts from a context record through the predictor,
and its motion is the change of the echo delay from the context's previous freeze to the start.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Revisits of about 1.1 million slots miss 25 dB even where the echo barely moves. Seed 3
       of ``envelope``, dwell 224: the echo moved 0.0009 sample, the restored phase is off by
       102 mrad, and the dwell gives 20.1 dB. A fit of three records a revisit apart turns the
       record noise of about 0.0025 turn into 3.7 times that in the predicted advance, which is
       the whole 56 mrad that 25 dB allows.
     - high
     - Open. The arithmetic is not changed, and the specification's Limitations state the
       revisits that hold 25 dB. The rms phase error at the start grows from 7 mrad at the
       first visit to 16, 30 and 45 mrad at the second to fourth, and 32 of the 471 restored
       dwells that moved less than 0.01 sample fall under 25 dB (worst 19.2 dB).
     - ``--workload envelope --seeds 1-12 --acq-length 512``: 13.5 dB
   * - 2
     - Revisits of 260,000 slots miss 25 dB where the echo moves by about 0.01 sample or more,
       not only over 500,000 slots. Seed 10 of ``rotate``, dwell 96: the echo moved 0.0101
       sample, and the restored taps start at -25.1 dB of shape error (24.49 dB).
     - high
     - Open. The restored taps are not moved within a sample. Limitations now give the motion
       of 0.01 sample between visits. Seeds 7 and 10 miss at 512, seeds 4 and 10 at 1,024.
     - ``--workload rotate --seeds 1-12 --acq-length 512``: 24.5 dB, 24.6 dB at 1,024
   * - 3
     - The reset of ``STEP.ACQ_LENGTH`` to 512 rested on seeds 1 to 6 only. On seeds 7 to 12
       of ``rotate``, 512 is worse than 1,024 in five seeds of six.
     - medium
     - Both values are now given on 12 seeds per workload, with the seeds on which each is
       better. 512 is better on 8 or 9 seeds of 12 of the testbench, long and crossing
       workloads, on 6 of 12 of the rotation and on none of ``envelope``. The reset stays 512.
     - ``--seeds 1-12`` of each workload at ``--acq-length`` 512 and 1,024 (:doc:`model`,
       Results)
   * - 4
     - The specification did not say what a context without a usable fit restores. With lock
       forced low at the freeze of context 0's first dwell in the testbench workload, the RTL
       advances the phase at the frozen Doppler, while the model kept the frozen phase, so its
       dwell 3 started at +6.0 dB and gave -5.1 dB.
     - medium
     - The specification now states the RTL's restore without a usable fit (Dwell sequencing,
       Restore without a usable fit), and the model computes it. Only a start state written by
       software, a freeze more than 2\ :sup:`30` slots back and a clear ``CTRL.PREDICT`` keep
       the phase.
     - ``--seeds 1 --acq-length 512 --unlock 0``: 28.1 dB at dwell 3. ``--lock-on 154 --lock-off 179 --seeds 1-12``: 26.6 dB (-4.8 dB on seeds 1 to 6
       with the phase kept). Predictor unit test scenarios 3 and 4 (6,464 checks, none failed)
   * - 5
     - The workload descriptions did not match the workloads. ``envelope`` revisits are 0.99 to
       1.26 million slots, ``long`` revisits 2,000 to 734,000, ``rotate`` holds one record per
       context and ``envelope`` at most three. The service envelope claimed 25 dB that its own
       Limitations deny.
     - low
     - The workload table, the revisits, the figures (12 seeds) and the service envelope text
       are corrected. The 16-record ring and its wrap are not exercised at the envelope's
       revisits by any workload of the model.
     - workload generator of the model, seeds 1 to 12
   * - 6
     - The envelope's curvature of 16 m/s\ :sup:`2` is a second derivative of 10\ :sup:`-16`
       samples per square slot, while the model bounds the coefficient of ``t^2`` at that
       value. 3.6 x 10\ :sup:`-5` cycles per slot is 38.9 kHz, not 38.6 kHz.
     - low
     - The envelope states the second derivative and 38.9 kHz. The model's workloads keep
       their bound, twice the envelope's curvature, and their carrier offset of up to 600
       LSB of a 24-bit word, just inside 3.6 x 10\ :sup:`-5`.
     - none (text only)
   * - 7
     - Records up to 2\ :sup:`30` slots older than the newest are fitted, but the record phase
       can span only 32,768 turns, which the largest Doppler covers in 8.98 x 10\ :sup:`8`
       slots. The whole turns of a new record also slip once the prediction error over the gap
       reaches half a turn (a 4 LSB Doppler error over 5.4 x 10\ :sup:`8` slots).
     - low
     - Open, no RTL change. Both gaps lie far beyond the envelope's revisits of 1.3 million
       slots. Limitations state them and how a context recovers.
     - none (read from the RTL)
   * - 8
     - The specification did not say when a context's history is emptied, or what records from
       before a core reset do, whose times lie after the new slot count.
     - low
     - Dwell sequencing now states it. The history restarts at a start state or a cold dwell,
       and every age is an unsigned difference, so a record later than the time it is compared
       with counts as too old.
     - none (read from the RTL), predictor unit test scenario 4 for stale history
   * - 9
     - A negative 24-bit Doppler written sign-extended into word 9 reads 255 LSB off (-5 as
       ``0xFFFFFFFB`` is -1,025 instead of -1,280), 0.077 turn over 1.3 million slots.
     - low
     - The start state paragraph states that bits 31 to 24 of word 9 are Doppler bits 7 to 0
       and must be zero for a 24-bit word. Limitations list it.
     - ``workload``: negative 32-bit start Doppler words through word 9

Clock plan of release 1.1
-------------------------

The clock section of :doc:`floorplan` for release 1.1 (channel roots, trunk, clock-path slew
limit and tree-stage splits) was reviewed in the same way by a reviewer who had no part in it
and had the requirements, that section, the constraints and the tree stage's script. The
reviewer's figures are estimates from the kit's Liberty tables and wire values. Trials are
those of ``runs/tree_trials.rst``, at the tree stage with placement estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The latency budget does not close. A trunk of 185 um with a buffer every 60 um and one
       at its end has five ``BUFx16f`` stages of about 29 ps each, 130 to 139 ps against a
       budget of 100, which leaves 0 to 22 ps under the 350 ps target, not 40.
     - high
     - The trunk stages are now 100 um apart. The end buffer stays, since without it the
       trunk's last net read 79.7 ps at its loads (trial 5). The budget is taken again from
       the first routed run of release 1.1.
     - trials 3 to 6; run route7's clock report on its final layout, 317.1 ps latest sink at
       SS, 32.9 ps under the target. Taken apart by stage (:doc:`floorplan`, route7 column),
       the trunk still takes 125.5 ps against its 100, and the tree levels (116.1 ps) and the
       branch and leaf (39.1 and 32.5 ps) make up for it
   * - 2
     - A channel root's registers sit two stages below its input, about 90 ps, so each root
       must be moved up two or three levels, and each move hangs an unbuffered wire from a
       central net to the channel's mouth.
     - high
     - Not a fault as built. The tree builder gives each channel root a tree of its own and
       balances it, and in trial 6 the channel trees came 13.6 to 20.7 ps before the free
       registers, with no move. Moving roots after the tree was trial 1, rejected. The long
       wire to one root (82.9 ps at ``channel_root_0/A``) is now split at the tree stage.
     - trials 1, 2 and 6; trial 7
   * - 3
     - The wire's part of a slew does not shrink at the faster corners, and pin capacitance
       grows, so a net built to 74 ps at SS reads about 79 ps at FF (``BUFx16f`` driving 88 um
       of M5 to nine ``BUFx12``).
     - medium
     - The tree stage splits clock nets at 60 ps (branches) and 48 ps (leaves) on its
       estimates, and ``make clock-slew`` judges SS, TT and FF.
     - trials 6 and 7 (one pin over at SS and at FF each); the clock-slew check on run
       route7's final layout, both modes: worst 59.1 ps at SS, 55.2 ps at FF
   * - 4
     - Nothing built the tree to the limit at the tree stage. ``repair_design`` skips clock
       nets, and the ECO's splits judged only nets whose loads are all buffers.
     - medium
     - The tree stage runs the ECO's branch and leaf splits on its estimates, and a branch
       with all loads slow but a fast input is halved. Nets whose loads include clock gates
       are split too. ``make signoff`` runs ``make clock-slew``.
     - trials 5 to 7; trial 7 still left one pin at 88.6 ps, the input of a copy made in the
       last pass. Copies now go halfway toward their loads, a pass judges the last split, and
       the stage stops on a pin over 74 ps: trial 8, the tree stage of run route7, left none
       (worst 62.8 ps), and route7's global route read 66.0 ps at worst
   * - 5
     - Registers on a clock gate or on ``axi_clk`` inside a channel stay on their own tree, so
       a gate's net with loads inside and outside a channel keeps the route round the
       columns.
     - low
     - None. The placed design has 23 such registers in the channels, all on
       ``u_filter.live_clk`` and all in one ring channel, and no ``axi_clk`` register. In run
       route7 they hang on one leaf, ``clknet_leaf_6_u_filter.live_clk``, whose buffer stands
       in the channel and whose global-route guides stay within x = 210.3 to 214.9 um, inside
       the channel. The branch above it enters the channel from its open south end.
     - run route7's global route, guides read from its database
   * - 6
     - The plan's figures were not traceable: the requirements hold neither the 60 ps clock
       pin slew at TT nor a bound of a tenth of the core period.
     - low
     - The plan now names the sign-off's clock pin slew limit as the source of 60 ps and
       gives the tenth of the period as the project's own bound.
     - none (text only)
