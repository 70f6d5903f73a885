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
     - The port takes the synchronized core reset at the first ``axi_clk`` edge after it rises,
       the core takes it at that same edge (at the first ``clk`` edge after the rise while the
       AXI front end is in reset) and the register file at the third ``clk`` edge after the
       rise, so READY is low after the edge at which ``out_valid`` falls. A transfer that meets
       the reset is answered with SLVERR.
     - ``core_reset``, ``resets``, ``reset-port``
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

Clock gating of release 1.2
---------------------------

The plan for release 1.2 (clock gates in front of the memory clock pins, gated capture registers
and register banks) was reviewed by reading, by a reviewer who had the requirements, the plan and
the signed-off design of release 1.1. Findings 11 to 14 are that review's. Findings 15 to 18 come
from a second reviewer who had no part in the change and was given the requirements, the changed
RTL units, the synthesis, scan and tree-stage scripts and the clock section of :doc:`floorplan`,
and who worked delay switches across register files, back-to-back dwells, a register access
meeting a prefetch, resets in mid-traffic and scan capture through them, by reading, by a
lockstep simulation of the release 1.2 RTL against release 1.1's under the locked bench, by a
gate simulation of the netlist after the gating step and by a run of the flow to the tree stage.
The trials named are those of ``runs/gate_trials.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 11
     - The design's clock gate maps to ``ICGx1``. Into a 25 fF memory clock pin at SS it takes
       about 150 ps with about 300 ps of slew, so every gated memory pin is over the 74 ps
       clock-path limit, the memories move to about 424 to 462 ps against 350, and the skew
       to the earliest flop becomes 150 to 190 ps against 80.
     - serious
     - The 30 memory gates are ``pcc_clock_gate #(.DRIVE(8))``, which synthesis maps to
       ``ICGx8DC``: 37.1 ps and 41.1 ps of slew into a 25 fF pin at SS with 50 ps at its
       input, by OpenSTA on the kit's Liberty.
     - Clock report per memory group and clock-path slew at the gates' pins and the gated
       pins, SS, TT and FF, both modes, at the tree stage, global route and the final layout
   * - 12
     - The tree stage took every memory clock pin off its net and hung the memory on a buffer
       of its own, which with gates would leave the gates driving nothing and the memories
       ungated. Gates in the closed channels between memory columns, hung on the core tree,
       would bring back the branches round the columns.
     - serious
     - The tree stage takes each memory gate off the clock net instead, places it beside its
       memory pin, and hangs it on the leaf net nearest to it, a leaf of the channel's own
       tree inside a channel. The net from the gate to its pin is left alone. Register gates
       inside a channel are sinks of the channel's root.
     - ``make clock-gates``: 30 of 30 memory clock pins driven by a gate of their own in the
       final netlist (``make clock-gates-selftest`` fails with one pin wired round its gate);
       sign-off rtl and power; the guide reading of route7 repeated
   * - 13
     - A bank gate taken from the synthesized enable loses a synchronous reset that wins over
       the load. The AXI side holds READY low during reset, so the gate would never open and
       the settings would keep their written or power-up values.
     - serious
     - Synthesis turns each such register into one whose load enable is the enable OR the
       reset before the banks are gated, so the gate opens for the reset.
     - The bench's ``core_reset``, ``axi_reset`` and ``resets`` runs on RTL and netlists, gate
       simulation from random and all-ones starts, and the four-state reset simulation
   * - 14
     - The plan's estimate of the power was 112 mW where its own parts give 107 mW, and the
       context and history chip enables are a few gates after their state flops, not registered.
     - minor
     - The estimate is taken by part in :doc:`integration` (Memory clock gating), 107 mW.
     - The release's power figure by part against the estimate
   * - 15
     - The tree stage stops on the clock-path limit: 68 pins over 74 ps, worst 157.6 ps, 29 of
       them on nets that ten ``ICGx1`` gates drive (bank gates and capture gates), the rest on
       leaves below bank gates.
     - serious
     - The register gates are ``ICGx3`` at the tree stage, and each gate is split into copies
       that clock at most 16 registers within 40 um directly, as a leaf buffer does.
     - trials 1 to 6; the tree stage's slew check, and ``make clock-slew`` on the final layout
   * - 16
     - The tree builder puts the gates on a tree of their own and balances it against the
       register tree with delay buffers (131 of them, nine ``BUFx16f`` stages ahead of the
       register tree's root), so ``clk`` sinks spread from 247.3 to 528.9 ps, 281.7 ps of skew.
       57 gated groups are more than 15 ps early, which the tree stage cannot correct.
     - serious
     - The register gates are taken off the clock net before the tree is built, as the memory
       gates are, and hung on the register tree in the place of a leaf buffer.
     - trials 1 to 6; the clock report at the tree stage and on the final layout
   * - 17
     - 340 of the 1,581 gated flops in the channels hang below a gate outside their channel, so
       their trees must cross the memory columns or go round them.
     - serious
     - A gate's copies are formed per channel, so that no copy clocks registers in two
       channels or in a channel and the core, and a copy in a channel hangs on a leaf of that
       channel's tree.
     - trial 6; the guide reading of route7 repeated at global route
   * - 18
     - The ``axi_clk`` gates are compared with the free ``clk`` registers when the tree stage
       moves gates up, and read 211 ps early.
     - minor
     - Each gate is hung on the tree of its own clock, found from its clock input before the
       tree is built. The comparison for moves is still against the ``clk`` registers.
     - trial 6; the ``axi_clk`` skew in the clock report
