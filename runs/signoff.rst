Whole sign-off run on the second route
======================================

``signoff run signoff/pcc.toml`` judged the final layout of :doc:`route2` (``build/pcc/final.odb``,
``final.gds`` and the synthesized netlist) in both modes, ``func`` and ``shift``, at SS, TT and
FF. The project's own checks ran beside it. Times are the tool's own, from the start of the
run.

First run
---------

The first run (``--record``, 33 minutes) still had the pending rows written before any final
layout existed. Every check reached a verdict. Thirteen checks failed only because their
pending row named nothing that failed (``nothing fails under the pending row``): gatesim,
equiv, placement, macros, grid, antenna, power, lvs, corners, parasitics, sdc, constrained and
exceptions, with record, which had no file to compare yet. The run wrote its figures to
``runs/signoff.csv``::

    SIGNOFF FAIL pcc (not signed off): 7 passed; failed: gatesim, equiv, placement, macros,
    grid, antenna, power, lvs, corners, parasitics, sdc, constrained, exceptions, record;
    open: rtl, structure, crossings, routing, ir, drc, slack, clocks, electrical

Two more checks failed on the configuration, and it was changed before the second run.

* ``structure`` found ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant and the two low
  address bits of each AXI channel unread. Both follow from the interface (only ``OKAY`` and
  ``SLVERR``, only aligned words), and are now listed under ``[[allow]]`` with that reason.
* ``crossings`` found that the shift-mode entry for the reset pins matched nothing, since the
  tool does not search the shift mode. The entry was removed.

The checks that miss, with their lines from the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - slack
     - 31 of 36 items
     - setup -165.1 ps at SS (``u_predictor.time_minuend[55]`` to ``ev_recent``, 93 of
       32,871 endpoints); hold -58.3 ps at FF and -27.5 ps at TT
       (``u_refbuf.pack_sample[0][11]`` to ``ring[8]`` ``wdata_in[11]``), in both modes
   * - clocks
     - 11 of 16 items
     - port skew 75.5 ps at SS against 46.3 ps; clock slew 210.7 ps at TT against 60 ps on
       78 of 15,443 pins
   * - electrical
     - 11 of 13 items
     - 104 pins over the 0.32 ns slew limit at SS, worst 0.401 ns
   * - ir
     - 0 of 2 items
     - 5.729% on VDD (36.1 mV at ``memory_clock_14``), 3.823% on VSS (24.1 mV at register
       file ``ring[5]``), against 3%
   * - drc
     - 3 of 9 items
     - M6.W.2 70, M4.W.3 10, M6.W.3 6, M5.AUX.3 4, M7.W.3 4, M5.W.3 2 on 105 of 522
       windows
   * - routing
     - 5 of 7 items
     - 6 ``Rect_Only`` on M5 on ``axi_clk_trunk_2_net``, 1 ``Metal_Spacing`` on M4 at
       ``u_memory_a``
   * - rtl
     - 5 of 6 items
     - 912 of 15,782 registers' next states differ from the RTL

The other checks passed: lock, design, size, bench (16 of 16), coverage, mutants, gatesim on
the final netlist, equiv (synthesized against final netlist, with ``scan_en`` at 0), lvs
(metal and vias traced to the cells' pins, since the kit has no device-level deck), grid,
antenna (the kit has no antenna rules), placement, macros, power (195.9 mW), parasitics,
corners, sdc, constrained and exceptions.

Own checks
----------

Run beside the first sign-off run with ``make -o build/pcc/final.odb -k -j 4`` over the
targets that ``make signoff`` runs, since the final stage had been run by hand and had no
stage key.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``scan-sim``
     - ``SCAN PASS``: 8 chains, 2,193 or 2,194 flops on ``clk`` and 88 on ``axi_clk``, no
       mismatch
   * - ``scan-sim-selftest``
     - the flush failed with chain 0 taken one flop longer, as it should
   * - ``reset-sim``
     - ``RESET PASS``: no control output unknown in 400 cycles after reset
   * - ``reset-sim-selftest``
     - failed without a core reset, as it should
   * - ``clock-report``
     - FAIL at SS: clk flops 143.6 ps skew, latest 422.9 ps; register files 92.4 ps skew;
       axi_clk flops latest 365.8 ps. At FF: 142.2 ps skew, latest 343.1 ps
   * - ``clock-report-selftest``
     - failed on a 1 ps skew limit, as it should
   * - ``cell-mix``
     - PASS: hold cells 2.1% of the cell area (3,267 cells), SLVT 1.5% of the cells
   * - ``cell-mix-selftest``
     - failed on a 0.1% limit, as it should
   * - ``check-floorplan-final``
     - first FAIL on the scan chains, which it did not trace through hold delay cells; after
       the script was changed to follow them, all items passed (8 chains, 15,443 flops)

Second run
----------

The second run (27 minutes, without ``--record``) took the changed configuration and a
pending list with only the misses and their figures. Every failure was on that list, and the
recorded figures matched::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_samples_per_cycle=1 bench_cancellation_db=25.13 synth_cells=97375
    die_area_um2=50808 core_area_um2=49812 cell_area_um2=15767 wire_length_um=8.1827e+05
    power_mw=195.89 period_ns=0.92593 setup_slack_ns=-0.16512 hold_slack_ns=-0.058321
    timed_endpoints=65888 exceptions=10 excepted_endpoints=8 max_delays_ns=12.778
    SIGNOFF OPEN pcc (not signed off): 22 passed; open: rtl, routing, ir, drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

``structure`` (7 of 7) and ``crossings`` (3 of 3) passed with the changed configuration. Lines
were 99.04% and branches 96.68% covered (at least 90), and 26 of 30 mutants (86.7%) and 18
of 20 in control logic (90%) were caught. The misses read as in the first run.

The worst setup path at SS, from the tool's report, is the predictor's time compare into
``ev_recent``, and the worst hold path at FF runs from ``u_refbuf.pack_sample[0][11]`` to
the write data of register file ``ring[8]``, whose delay cell the global-route stage's last
setup repair had resized (:doc:`route2`).
