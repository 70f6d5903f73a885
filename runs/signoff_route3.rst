Whole sign-off run on the third route
=====================================

``make signoff SIGNOFF_FLAGS=--record`` judged the final layout of :doc:`route3` in both
modes, ``func`` and ``shift``, at SS, TT and FF, and ran the project's own checks beside it.
It found every stage of the flow up to date by its key. The run took 27 minutes and wrote its
figures to ``runs/signoff.csv``::

    figures: bench_samples_per_cycle=1 bench_cancellation_db=25.13 synth_cells=97386
    die_area_um2=50808 core_area_um2=49812 cell_area_um2=15801 wire_length_um=7.7261e+05
    power_mw=196.3 period_ns=0.92593 setup_slack_ns=-0.024674 hold_slack_ns=0.001335
    timed_endpoints=66368 exceptions=10 excepted_endpoints=8 max_delays_ns=12.778
    SIGNOFF FAIL pcc (not signed off): 21 passed; failed: rtl, drc; open: routing, ir, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` and ``drc`` failed only because their pending rows named nothing that failed, and the
rows were removed. The ``ir`` check stopped on a feed point: ``['M9', 10.0, 3.0] lies on no
wire of VDD``. The M9 straps start at y = 8 um, and the floorplan had listed three points of
each bottom-row VDD bump below that. Those 21 points were taken out of ``signoff/pcc.toml``
and ``ir`` was run again on its own (``--only ir --record``), below.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - slack
     - 35 of 36 items
     - setup -24.7 ps at SS (``u_filter.step_q[5][0]`` to ``live_q[5][4]``, 30 of 33,111
       endpoints); hold +25.7 ps at SS, +15.5 ps at TT and +1.3 ps at FF
   * - clocks
     - 11 of 16 items
     - port skew 101.2 ps at SS against 46.3 ps (``u_refbuf.ring_data[5][58]`` at 396 ps
       against a mean of 295 ps); clock slew 74.1 ps at TT against 60 ps on 22 of 15,565
       pins
   * - electrical
     - 3 of 13 items
     - 12 pins over 0.32 ns of slew at SS, worst 0.557 ns at ``u_refbuf.ring_data[4][1]/SI``,
       and 2 at TT; ``hold25348/Y`` at 28.0 fF against 23.04 fF at every corner
   * - routing
     - 5 of 6 items
     - 1 ``Metal_Spacing`` marker on M4 at ``u_memory_a``, net
       ``u_sequencer.u_memory_b.macro_data[0]``
   * - drc
     - no marker
     - on 105 of the 522 windows
   * - rtl
     - no miss
     - every register matched; 139 of 49,946 points rest on random cycles

The other checks passed: lock, design, size, bench (16 of 16), structure, placement,
crossings, equiv, coverage (lines 99.05%, branches 96.60%), mutants (26 of 30, 18 of 20 in
control logic), gatesim, lvs (metal and vias traced to the cells' pins, since the kit has no
device-level deck), grid, parasitics, corners, macros, power (196.3 mW at SS), constrained,
exceptions and sdc. antenna is not applicable, since the kit has no antenna rules.

Static drop
-----------

``signoff run signoff/pcc.toml --only ir --record --out build/signoff/ir3`` ran the power
workload again and judged the drop from the corrected feed points (11 minutes)::

    OPEN  ir           1 of 2 items passed, 669 s
            fail drop/VDD: 4.166 % (at most 3), 26.2 mV at u_refbuf.ring[9].regfile.macro (279.86, 160.152)
            note: static, with ideal supplies: VDD at the 252 points of power.sources; VSS at the 224 points of power.sources

VSS passes at 2.72% (17.1 mV at register file ``ring[5]``). On VDD the worst point moved from
a row between memories (36.1 mV in route2) to the register files on the east edge, which lie
30 um east of the last VDD bump column. The run's ``record`` item reported an error, since
``ir`` gives none of the recorded figures; ``runs/signoff.csv`` holds the whole run's figures.

Second run
----------

A second ``make signoff``, without ``--record``, ran with the corrected feed points and the
pending list above (35 minutes). Every failure was on that list, and the recorded figures
matched::

    OPEN  ir           1 of 2 items passed, 1543 s
    OPEN  routing      5 of 6 items passed, 2076 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pcc (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

The misses read as in the first run. The own checks gave the same results as below.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``scan-sim``
     - ``SCAN PASS``: 8 chains, 15,565 flops, no mismatch
   * - ``scan-sim-selftest``
     - the flush failed with chain 0 taken one flop longer, as it should
   * - ``reset-sim``
     - ``RESET PASS``: no control output unknown in 400 cycles after reset
   * - ``reset-sim-selftest``
     - failed without a core reset, as it should
   * - ``clock-report``
     - FAIL at SS: clk flops 130.2 ps skew, latest 402.5 ps; register files 108.5 ps skew,
       latest 413.0 ps; all clk sinks 140.8 ps. axi_clk flops 2.9 ps, latest 303.9 ps. At FF
       all clk sinks 127.7 ps, latest 326.2 ps. Worst clock pin slew 206.9 ps at SS at
       ``clkbuf_leaf_222_clk_regs/A``
   * - ``clock-report-selftest``
     - failed on a 1 ps skew limit, as it should
   * - ``cell-mix``
     - PASS: hold cells 2.2% of the cell area (3,440 cells), SLVT 1.6% of the cells
   * - ``cell-mix-selftest``
     - failed on a 0.1% limit, as it should
   * - ``check-floorplan-final``
     - all passed (outline, 53.0% at the floorplan, memories, pins, 8 chains of 15,565 flops,
       layers, straps)

``make signoff`` exits with an error, since the clock report fails and the tool's verdict was
FAIL on the two stale pending rows.
