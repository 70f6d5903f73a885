First release run
=================

This was the first attempt at release 1.0. It failed, and decided that release 1.0 would not
be made from ``dd15be1``. Release 1.0 was later made from commit ``ff3c19d``, the layout of run
route6 (:doc:`release1_0`), and a checkout of ``ff3c19d`` remakes it with ``make signoff``.
This run was the one made for release 1.0 at the time. It took commit ``dd15be1`` (RTL prefix
``ef5d52641cb0f887``) from a clean checkout with an empty build folder through every stage of
the flow and the whole sign-off, as one command a stage and then
``make signoff SIGNOFF_FLAGS=--record``, with OpenROAD on 12 threads. The continuous
integration run of the same commit ran beside it during placement and the clock tree (about 15
minutes), which changes the times below but not the results. Slack is in ps, at SS with 5% OCV
unless a corner is named.

The verdict is SIGNOFF FAIL, so release 1.0 was not made and ``--release`` was not run. Slack,
routing, static drop, port skew and the outline pass for the first time on the whole design.
Three sign-off classes and the project's clock report still miss, as listed under Verdict.

.. list-table:: Time of each part
   :header-rows: 1

   * - Part
     - Time
   * - synthesis
     - 1 min 8 s
   * - floorplan, power grid, scan insertion
     - 1 min 36 s
   * - placement
     - 7 min 35 s
   * - clock tree
     - 7 min 53 s
   * - global route and its repairs
     - 20 min 20 s
   * - detailed route
     - 54 min 12 s
   * - ECO, two passes
     - 1 h 2 min 46 s
   * - final layout, GDS and the two timing views
     - 4 min 11 s
   * - sign-off with the own checks beside it
     - 24 min 25 s
   * - total
     - 3 h 4 min 6 s

Placement to detailed route
---------------------------

Synthesis gave 100,234 cells (the sign-off's count) and placement 108,254 (27,625 um2 with the memories, 55% of the
core) with a worst slack of -23.4 ps. The tree stage left -105.1 ps (TNS -1,116 ps), with hold
at +10.5 ps at SS and +9.1 ps at FF after 854 delay cells on the shared memory inputs. Global
route had no overflow (1,021,581 um, 23.7% of the resources). Its repairs took setup from
-133.1 ps to +14.1 ps at SS (TNS 0) with 2,619 cells swapped to a faster threshold voltage, and
left hold at -7.0 ps at FF for the ECO.

The detailed route took 27 iterations in 50 min and left no marker, at a peak of 42.8 GB::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:40:20, elapsed time = 00:50:11, memory = 37302.50 (MB), peak = 42820.24 (MB)
    0 router markers left

ECO
---

The ECO reads the extracted routed layout. Before any repair it gave::

    eco_1_before SS: setup WNS 12.1 ps, hold WNS 7.5 ps
    eco_1_before FF: setup WNS 226.9 ps, hold WNS -4.6 ps

The first pass inserted 294 hold cells and routed 594 nets again. Its route stopped on a pin
without access point, as in route4, and the retry took that net's wires off and went on::

    [ERROR DRT-1231] Pin u_predictor.acc_low\[151\]$_SDFFE_PP0P_/SE does not have access point
    ECO route try 1 stopped on net22872; routing those nets again

The second try, in the same OpenROAD session, came down from 1,232 violations to 553 in four
iterations and then stayed at 553 for the remaining iterations, each taking no time. The
markers were 243 shorts, 193 end-of-line keep-outs and 82 spacing markers, 344 of them on M2. The first
try's router state appears to stay in the session (30.9 GB still held when the second try
began), so the retry should run in a new session. The second pass, a new session on the first
pass's layout and extraction, took the wires off the 449 nets with markers, repaired 4 hold
endpoints, and routed 455 nets from 1,499 violations to none::

    553 router markers left after ECO pass 1, listed in build/pcc/reports/eco_1_drc.rpt
    0 router markers left after ECO pass 2, listed in build/pcc/reports/eco_2_drc.rpt
    eco_2_after SS: setup WNS 11.9 ps, hold WNS 17.2 ps
    eco_2_after FF: setup WNS 227.0 ps, hold WNS 9.9 ps

Both ECO routes peaked at 45.2 and 45.3 GB, the highest of any run on this machine of 47 GB.
The final stage's own timing on its extraction read +13.7 ps setup at SS and +6.1 ps hold at FF,
the sign-off's figures to 0.1 ps.

Verdict
-------

The sign-off's summary::

    PASS  lock, design, size, structure, placement, bench, equiv, coverage, grid, lvs,
          crossings, gatesim, macros, drc, parasitics, corners, mutants, constrained,
          exceptions, sdc, power, goals
    OPEN  electrical   11 of 13 items passed
    FAIL  slack        36 of 37 items passed
    OPEN  clocks       14 of 16 items passed
    FAIL  rtl          5 of 6 items passed
    FAIL  ir           2 of 3 items passed
    FAIL  routing      6 of 7 items passed
    SIGNOFF FAIL pcc (not signed off): 22 passed; failed: rtl, routing, ir, slack; open: clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack, ir and routing failed only on their pending rows, which named route3's misses: every
other item under them passed, and the rows have been removed. The figures:

.. list-table:: Sign-off figures, route3 and the release run
   :header-rows: 1

   * - Figure
     - Target
     - Route3
     - Release run
   * - Setup WNS at SS
     - 0
     - -24.7 ps on 30 endpoints
     - +13.7 ps (context memory address)
   * - Hold WNS
     - 0
     - +1.3 ps at FF
     - +6.1 ps at FF, +14.4 at TT, +17.2 at SS
   * - Port skew of clk at SS
     - 46.3 ps
     - 101.2 ps
     - 28.9 ps (34.3 at FF)
   * - Clock pin slew at TT
     - 60 ps
     - 74.1 ps on 22 pins
     - 94.1 ps on 27 pins
   * - Slew at SS
     - 320 ps
     - 557 ps on 12 pins
     - 345.6 ps on 3 pins
   * - Capacitance
     - 23.04 fF
     - 28.0 fF on one pin
     - 18.2 fF at most
   * - Router markers
     - 0
     - 1
     - 0
   * - Static drop, VDD and VSS
     - 3%
     - 4.17% and 2.72%
     - 2.02% and 2.72%
   * - Power at SS, sustained workload
     - none
     - 196.3 mW
     - 196.9 mW
   * - Cells placed
     - about 100,000
     - 104,376
     - 113,497
   * - Wire length
     - none
     - not compared
     - 816,488 um

The misses and their causes:

- **rtl**: 20 bits of ``u_echo.turns`` could not be matched to the RTL. Synthesis turned the
  arctangent table of the echo measure into a ROM and merged the ``count`` register into its
  read port, so the table's output became 18 flops with no RTL name. The gate-level runs and
  the bench passed. Synthesis now keeps registers out of read ports (``memory -nordff``), which
  leaves no unnamed flop and 278 more cells in Yosys's count, but that netlist has not been laid out.
- **electrical**: the three pins over the slew limit at SS lie on one net, driven by hold
  delay cell ``hold26666`` (``HB4xp67``), which the global route stage's hold repair put at the
  driver end of a net of 18.0 fF to ``place19298``. The pins are 25.8 by 11.1 um apart, but the
  routed net holds 82.7 um of wire, so the estimate at global route saw no miss
  (:doc:`closure_trials`, slew repair after the hold repair). No pin is over at TT or FF.
- **clocks**: 27 clock pins exceed 60 ps at TT. The worst leaf, ``clknet_leaf_230_clk_regs``
  in the reference buffer, drives 30 flops over a box of 28.8 by 6.2 um with 18.5 fF and
  5.2 kOhm of wire, while its buffer sees 32.9 ps at its input. The routed net holds 116.5 um
  of wire, 80.7 um of it on M3 and 15.4 um on M2, and only 20.4 um on M4, although the global
  route gives clock nets M4 to M7. The leaf wires on the lower metals are the cause, not the
  buffer. The placement estimate, which takes clock wires on M5, gave this layout's worst
  register clock pin 49.7 ps at SS, so the estimate hides the miss until the layout is
  extracted.

The own checks, run beside the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``, and its self-test
     - pass (8 chains, 15,737 flops flushed with no mismatch); the self-test failed on a wrong chain length, as it should
   * - ``reset-sim``, and its self-test
     - pass; the self-test failed without a core reset, as it should
   * - ``clock-report``, and its self-test
     - **fail**, 3 groups over the limits at SS; the self-test failed on a 1 ps limit, as it should
   * - ``cell-mix``, and its self-test
     - pass (hold cells 1.9% of the cell area, SLVT 3.9% of the cells); the self-test failed on a 0.1% limit, as it should, but wrote its report over the real one (the self-test now writes a file of its own)
   * - ``check-floorplan-final``
     - pass

The clock report at SS with the extracted parasitics (``make clock-report``)::

    group                   sinks earliest     mean   latest     skew
    clk flops               15649    280.8    301.5    355.9     75.1  OVER
    axi_clk flops              88    282.9    284.8    286.3      3.4  ok
    history memories            4    301.1    307.1    311.7     10.6  ok
    register files             24    305.7    327.5    365.8     60.1  OVER
    context memories            2    296.0    302.0    308.0     12.0  ok
    clk, all sinks          15679    280.8    301.5    365.8     85.1  OVER

Against route3 (413.0 ps and 140.8 ps), the latest sink came 47.2 ps earlier and the skew fell
by 55.7 ps. It is still 15.8 ps over the 350 ps target at register files ``ring[8]`` and
``ring[9]``, and 5.1 ps over the 80 ps skew target.

Views and picture
-----------------

``make views`` and ``make views-selftest`` passed on the release layout, and ``make picture``
drew ``runs/pcc_floorplan.png`` from it. The hand-off figures are in ``doc/integration.rst``.

Not run
-------

``signoff run signoff/pcc.toml --release`` was not run, since the verdict is not a pass. The
synthesis change above and a retry of the ECO route in a new session have not been run through
a layout.
