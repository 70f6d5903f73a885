Eleventh route of the full design: the RTL of the reset mend
============================================================

This run took the RTL of commit ``dc919c7``, which closes the register port before the core
reset acts and holds lock low from a core reset to the first dwell start, from an empty build
folder, as ``make signoff`` on a clean clone, with OpenROAD on 12 threads and 14 for the
detailed route, as the Makefile pins them. The tree stage stopped twice, and the flow was
mended between the tries (commits ``1013395`` and ``d1850f0``); the stages before it were kept,
since their keys did not change. Slack is in ps, at SS with 5% OCV unless a corner is named.

Placement
---------

The mend adds five flops and a few gates, and the netlist places differently from route10's:
96,453 cells, 26,481 um2 of design area (53% of the core) and, with ideal clocks::

    worst slack max -47.73
    tns max -531.76

against -19.4 ps and -338.9 ps in route10. The worst paths end in the filter's live bank and its
tap arithmetic (``u_filter.live_i[5][20]`` at -47.7 ps, ``u_filter.half_k1_high[1][21]`` at
-31.7 ps). The placement ended 13 minutes after the start.

Tree stage
----------

The first try stopped on the placement estimates with 9 clock pins over the 74 ps clock-path
limit, from 72.8 to 98.1 ps, at leaf buffer inputs (``clkbuf_leaf_470`` to ``487_clk_regs``),
predictor register gates and one predictor register, although its last split pass had reported
no branch over 60 ps. Its database was
not kept. The branch test of the splits then took only nets whose loads were all buffers or clock
gates; it now takes every buffer-driven clock net that is not a leaf (``1013395``). The stage now
writes its tree to ``cts_failed.odb`` before it stops.

The second try stopped again, with 8 pins over the limit: 4 filter register gates
(``u_filter.u_live_gate.kit_cell.u_cell_15`` to ``_18``) at 147.7 to 178.7 ps and 4 ring
register-file gates at 72.6 to 78.8 ps. Read on ``cts_failed.odb``, the 4 filter gates hang on
``clknet_4_15_0_clk_regs``, whose buffer stands at (189.6, 71.0) um while they lie 40 to 75 um
east of it at y = 106 um; the balance step had moved them up two buffers. The log showed why the
splits had passed them: in the second pass every copy made in the first read exactly the slew
that its branch had read in the first (134.4, 104.5, 94.0, 89.9, 87.5, 84.1 and 73.4 ps), since
reading a pin's slew does not bring the timing up to date after the passes' changes. Each pass
now times the tree before it reads (``d1850f0``). Whether the first try's 9 pins had the same
cause was not read, since its database was not kept.

The third try split 11, 3 and 1 branches in three passes (``clknet_4_15_0_clk_regs`` at 199.7 ps
among them), delayed 17 early groups against a mean of 313.5 ps and a latest sink of 346.7 ps,
and found nothing to split after the delays. On the placement estimates, before its repairs::

    tree: 18838 clock pins, worst 59.3 ps, 0 over the 74 ps clock-path limit
    tree SS: setup WNS -62.7 ps, hold WNS -54.5 ps
    tree FF: setup WNS 261.8 ps, hold WNS -50.6 ps

It took 30 memory gates and 780 register gates (645 of them copies) off the clock net. Its
repairs added 327 delay cells on the shared memory input nets and left 102,383 cells::

    cts SS: setup WNS -1.1 ps, hold WNS 20.4 ps
    cts FF: setup WNS 245.8 ps, hold WNS 8.9 ps
    cts: setup TNS -2.6 ps

The project's clock report on the stage's database (``scripts/clock_report.tcl`` with
``CLOCK_DB`` set to it), on placement estimates, at SS::

    group                   sinks earliest     mean   latest     skew
    clk flops               15642    275.9    312.1    341.3     65.3  ok
    axi_clk flops              88    323.0    336.2    341.2     18.1  ok
    history memories            4    301.9    310.4    318.9     17.1  ok
    register files             24    279.6    294.1    312.3     32.6  ok
    context memories            2    308.1    312.7    317.3      9.3  ok
    clk, all sinks          15672    275.9    312.0    341.3     65.3  ok

and 196.1 to 242.3 ps at FF (46.2 ps of skew). Route10's tree stage, on 12 threads with the
same stale readings, gave 88.8 ps and 356.0 ps on these estimates, and trial 20 on 1 thread
68.2 ps and 343.1 ps (:doc:`route10`, :doc:`gate_trials`). The third try took 23 minutes.

Global route
------------

The global route left no overflow (total 0 on every layer, 21.88% of the resources used,
936,035 um of wire) and read, before its repairs::

    grt_before_repair SS: setup WNS -88.2 ps, hold WNS 23.8 ps
    grt_before_repair FF: setup WNS 237.8 ps, hold WNS 0.5 ps
    grt_before_repair: setup TNS -7345.8 ps

Its repairs fixed 206 slew misses (304 buffers, 153 resized cells), repaired setup at 525
endpoints (674 resized cells, 505 of them by threshold voltage, 16 buffers), added 401 hold
buffers for 625 endpoints and repaired setup again at 765 endpoints (2,949 resized cells, 2,675
of them by threshold voltage, 46 buffers), holding 4,251 delay cells through that last repair.
It left 103,233 cells and::

    grt SS: setup WNS 14.6 ps, hold WNS 13.0 ps
    grt FF: setup WNS 237.8 ps, hold WNS 2.4 ps
    grt: setup TNS 0.0 ps
    grt: 18838 clock pins, worst 88.6 ps, 7 over the 74 ps clock-path limit

The pins over the limit on the global-route estimates are those of the tree stage's first try:
the inputs of ``clkbuf_leaf_487``, ``472``, ``470`` and ``473_clk_regs`` (88.6 to 73.6 ps), the
register ``u_predictor.high_rows[1][10]`` (86.8 ps) and the register gates ``bank_gate_36``,
``38`` and ``41`` (82.9 to 79.2 ps), which read 56.0 to 59.3 ps on the tree stage's placement
estimates. On the stage's database they all hang on one net, ``tree_1_branch_net_9``, a copy
that the first split pass made of ``clknet_6_8__leaf_clk_regs``: a ``BUFx16f`` at (88.2, 44.0) um
drives 5 leaf buffers, 4 register gates and the register, all within 14 um of it. It is a branch
with a register among its loads, of the kind that the branch test of the first try passed over,
and the same pins were those over the limit in the first try. The stage does not stop on them;
the ECO splits the branches that read over 60 ps on its extraction. The stage took 27 minutes, against 64 in route10.

Detailed route
--------------

The route took 54 minutes 4 seconds in the router on 14 threads (its own figure) and left no
marker, in 31 iterations: 43,198 violations after the first, 8,679 after the second, 7,037
after the third, 442 after the fourth, then 50, 37 and 31, under 40 from there on, and none
after the last. That is the course of route10's route (43,543, 8,620, 7,036, 496, 74, 40),
which took 2 h 4 min 45 s. The router's memory peaked at 42.3 GB by its own figure (41.8 GB in
route10). It left 754,364 um of wire and 27,987 um2 of design area (56% of the core), and the
routed database was written at 21:10, 2 h 45 min after the start.

ECO
---

The first pass read the extracted detailed route::

    eco_1_before SS: setup WNS 8.8 ps, hold WNS 15.4 ps
    eco_1_before FF: setup WNS 238.0 ps, hold WNS 2.9 ps
    eco_1_before: setup TNS 0.0 ps
    2 clock branches over 60.0 ps, 0 clock leaves over 48.0 ps and 1 signal nets over 280.0 ps

It found no setup violation, added 85 hold buffers for 282 endpoints, split the 2 branches
(``tree_1_branch_net_9`` at 73.7 ps, 8 of its 10 loads to a copy, and
``clknet_6_26__leaf_clk_regs`` at 60.3 ps, 2 of its 6 loads) and buffered one signal net
(289.0 ps), then placed the 259 new or resized cells with the other 103,199 locked, and took the
wires off 525 nets. Its route stopped three times on a scan-enable pin with no access point
(``DRT-1231``) beside the new cells, took the wires off that pin's net each time, and in the
fourth try ran its iterations in 20 minutes 45 seconds, 1,413 markers after the first, 805 after
the second, then 1,530, 897 and 887, and 802 from the sixth iteration to the last. The pass
ended at 22:36, 77 minutes after the route started, with::

    802 router markers left after ECO pass 1, listed in build/pcc/reports/eco_1_drc.rpt
    eco_1_after SS: setup WNS 8.3 ps, hold WNS 23.6 ps
    eco_1_after FF: setup WNS 237.3 ps, hold WNS 0.4 ps

``scripts/route_markers.py`` on that report::

    802 markers in build/pcc/reports/eco_1_drc.rpt
    By type: Short 331, Lef58EolKeepOut 229, Metal Spacing 192, Lef58SpacingEndOfLine 29, Lef58CutSpacingTable 15, Cut Short 6
    By layer: M2 446, M3 187, M4 83, M1 23, M5 21, M6 21, V3 9, V4 5, V2 5, V5 2
    With a supply net among the sources: none 621, VDD 96, VSS 85
    423 signal and clock nets among the sources
    Spread over 50 um squares: 23 squares hold markers, the most (0, 50) 106, (150, 150) 93, (150, 50) 90, (100, 50) 79, (200, 50) 67

The nets with the most markers are clock nets: ``clknet_4_6_0_clk_regs`` 25,
``clknet_0_axi_clk`` 19, ``delaynet_9_clk`` 14 and two channel roots, 12 and 11. This is the
pattern of route7's first ECO route (535 markers, 419 of them on M2 and M3, spread over the
core, stuck from the fifth iteration on), here with 633 of 802 on M2 and M3. Its cause is still
not found; the ECO reroutes in its second pass the nets that the markers name.

The second pass read the first pass's extraction, cleared the 422 nets named by the markers,
added 4 hold buffers for 31 endpoints and split one branch (``clknet_4_6_0_clk_regs`` at
73.0 ps, 4 of its 6 loads), and took the wires off 478 nets.
Its route ran its iterations in 11 minutes 26 seconds and ended at 23:06 with::

    0 router markers left after ECO pass 2, listed in build/pcc/reports/eco_2_drc.rpt
    eco_2_after SS: setup WNS 8.7 ps, hold WNS 19.0 ps
    eco_2_after FF: setup WNS 233.0 ps, hold WNS -2.9 ps

The 31 endpoints that the pass repaired stood at 0.4 ps or more before it; the miss after it
is on ``u_predictor.rec_x[26]`` to ``u_predictor.age_bits[26]``, 6 endpoints in all, whose
clock the split of ``clknet_4_6_0_clk_regs`` moved after the pass had timed them. The pass
splits after its repairs, so that they read whole extracted wires, and no later extraction fed
a repair, since this was the last pass.

Final stage and sign-off
------------------------

The final stage wrote the layout, netlist, parasitics, GDS, LEF and the two Liberty views by
23:11, and ``make signoff`` ran the command and the project's own checks on them. The command
gave::

    SIGNOFF FAIL pcc (not signed off): 24 passed; failed: gatesim, drc, slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

* ``gatesim``: 2 of 24 items passed. Every run of the locked bench on the synthesized netlist
  and one on the final netlist, each from a random start state, failed one check at edge 3 from
  power-up: ``out_valid 1 out_lock 0 while the core is in reset``. From power-up the bench
  wants the outputs low after the third edge, counting the first edge that samples ``rst_n``
  low as edge 1. Commit ``dc919c7`` delays the core reset by one cycle after the synchronizer
  for the register port's sake, so the output registers took their reset at edge 4 and held
  their random start value at edge 3. The RTL runs of the bench start from zeros and did not
  show it; built from a random start state they fail ``core_reset`` and ``cold`` on seeds 1
  and 3 in the same way.
* ``slack``: hold at FF -2.9 ps in both modes, 6 of 34,246 endpoints, 10.5 ps in all, the miss
  of the second ECO pass above. Setup at SS passed with 8.7 ps.
* ``drc``: 2 markers of rule ``V1.S.2`` (corner-to-corner spacing of 23 nm between two V1
  cuts with a 5 nm M2 end-cap) in the 105 windows that the deck ran, at (83.22, 57.95) and
  (81.32, 58.15) um. Both are at the ``CLK`` pin of an ``ICGx8DC`` register gate, on
  ``clknet_leaf_99_clk_regs`` and ``clknet_leaf_98_clk_regs``: the router's V1 on the pin's M1
  lies 10 nm across and 18 nm up from a V1 that the cell's own pin carries under its M2. The
  kit's LEF gives the router no such corner rule. No other rule failed beyond those that stock
  blocks break.
* ``record``: the figures differ from ``runs/signoff.csv``, which holds those of release 1.1:
  power 106.94 mW against 196.88, 89,848 synthesized cells against 100,510, 15,713 um2 of cell
  area against 16,250, 754,580 um of wire against 819,600 and 68,642 timed endpoints against
  66,990. These are the release 1.2 memory gates, which no signed-off run has recorded.

The other 24 checks passed, among them ``rtl`` (equivalence), ``coverage``, ``mutants``,
``lvs``, ``routing``, ``electrical``, ``power`` (106.94 mW at SS on the sustained workload)
and ``ir``. The project's own checks all passed on the final layout: scan chain flush, the
four-state reset simulation (``RESET PASS`` in 3,400 cycles), the clock report (skew 71.7 ps
at SS and 51.9 ps at FF over 15,672 clk sinks against 80 ps, latest arrival 318.8 ps against
350 ps), clock slew at each corner and mode (worst 59.9 ps at SS against 74 ps), clock gates,
cell mix (hold buffers 3.0% of cell area against 10%, SLVT 4.8% of cells against 28%) and the
floorplan rules, and each self-test failed on its bad input as it should.

What follows from it:

* the RTL takes the core reset at the first ``axi_clk`` edge after the synchronizer output
  rises, the edge at which the register port closes, told by a flop that the AXI front end
  toggles at each of its edges (commit ``fbf046a``): from power-up that is edge 3, and mid-run
  the third or the fourth edge after ``rst_n`` falls;
* the ECO runs a third pass, which repairs on the second pass's extraction and splits no
  clock net. The pass run alone on route11's ECO database is below;
* the V1 corner rule at the register gates' clock pins has no fix in the flow; it is listed in
  the README as a risk of the next sign-off.

Third ECO pass, run alone
-------------------------

The third pass of commit ``d454ada`` ran alone on route11's ECO database and its extraction,
in a build folder of its own. It found no marker to clear, no setup miss, no clock branch or
leaf over its limits and 74 endpoints under the 10 ps hold margin at FF, the worst at
-2.9 ps. Its hold repair brought them to the margin, it placed the 53 new or resized cells
with the other 103,487 locked, and took the wires off 105 nets. The route of those nets took
24 minutes 43 seconds in the router and left no marker; the router's memory peaked at
42.4 GB. The pass ended with::

    0 router markers left after ECO pass 3
    eco_3_after SS: setup WNS 8.9 ps, hold WNS 23.6 ps
    eco_3_after FF: setup WNS 231.8 ps, hold WNS 5.8 ps

The cut search of the cut repair stage, run on that layout, placed 250,594 cell cuts on V1 and
listed 23 router cuts closer than 23 nm to one of them, among them the two of the sign-off's
deck: ``clknet_leaf_99_clk_regs`` at ``u_predictor.bank_gate_34_1``, 10 nm across and 18 nm
up (20.6 nm corner to corner), and ``clknet_leaf_98_clk_regs`` at
``u_predictor.bank_gate_32_1``, 4 nm across and 18 nm up (18.4 nm).

The cut repair stage, run on the third pass's layout with the cut search of commit
``d454ada``, blocked V1 at the 23 cuts and routed their 23 nets again: 27 minutes 47 seconds in
the router, no marker left, and no cut within 23 nm of a cell's cut on the search that
followed. The final stage made its GDS, and the sign-off's DRC check alone (``signoff run
--only drc``) on it, with the deck on the same 105 windows, gave::

    PASS  drc          3 of 3 items passed, 770 s
            note: 105059 markers lie in 17 rules that stock blocks break too, and are not judged
