Seventh route of the full design: the release 1.1 clock tree
=============================================================

This run took the release 1.1 flow (commit ``c5bc003``, flow as in ``6d595aa``) from the
placement to the final layout, with OpenROAD on 12 threads, and 14 for the detailed route. It
ran in the project's build folder from a copy of the checkout, so that no stage script changed
under a running session. The placement was run again, since its key follows the constraints,
which now carry the clock-path slew limit. It is a development run: it was not made from a
clean checkout with an empty build folder. The sign-off was run on its layout afterwards (Sign-off
and views). Slack is in ps,
at SS with 5% OCV unless a corner is named.

Changes
-------

Against route6 (:doc:`route6`, the layout of release 1.0), the run carries these changes:

* a root buffer in each of the five channels between memory columns, a trunk of 100 um stages
  to the tree roots, and the tree builder's long-wire repair after the trunk
  (:doc:`tree_trials`, trials 2 to 6);
* the ECO's branch and leaf splits at the tree stage on placement estimates, with each copy
  placed halfway from its buffer toward the loads it takes, up to four passes and a judging
  pass after the last, and a stop on any tree pin over the 74 ps clock-path limit (trial 8);
* clock nets named apart from their buffers where the tree stage makes them;
* the ECO's setup and hold repairs ahead of its splits, whose nets keep only part of their
  extracted wire (see below).

Tree stage and global route
---------------------------

The tree stage split 14 branches and then 2, and left no pin over the limit (worst 62.8 ps on
estimates). On the placement estimates the latest ``clk`` sink came at 346.2 ps with 54.8 ps of
skew at SS (trial 8). The global route, with no overflow, read 66.0 ps at the worst tree pin on
its own estimates, and no pin over the limit::

    grt SS: setup WNS 15.5 ps, hold WNS 15.4 ps
    grt FF: setup WNS 239.3 ps, hold WNS 1.8 ps
    grt: 17145 clock pins, worst 66.0 ps, 0 over the 74 ps clock-path limit

The detour round the register-file columns is gone at global route. Read from the guides of
clock nets with at most eight pins, the longest against its pins' box is 48.5 um of guide for a
31.8 um box (``clknet_5_18__leaf_clk_regs``). In route6's detailed route the same reading gave
208.6 um for 92.7 um (``clknet_4_15_0_clk_regs``, the level-2 net that fed the east edge) and
116.8 um for 60.6 um.

Detailed route
--------------

The route took 1 h 38 min on 14 threads and left no marker. Its memory rose to 30 GB in the
first minutes of the first iteration, to 38 GB by its end, and peaked at 43.5 GB (the router's
own figure) in the second iteration, against 42.7 GB on 12 threads in the release 1.0 rebuild.
What the router holds was not found in this run either.

ECO
---

The first pass read the extracted detailed route, repaired before it split, and found one
branch over 60 ps::

    eco_1_before SS: setup WNS 6.3 ps, hold WNS 9.9 ps
    eco_1_before FF: setup WNS 246.8 ps, hold WNS -0.9 ps
    1 clock branches over 60.0 ps, 0 clock leaves over 48.0 ps and 0 signal nets over 280.0 ps
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 324 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 229 hold buffers.
    Branch clknet_5_27__leaf_clk_regs: 62.7 ps at its loads; 3 of its 11 loads moved to eco_1_branch_1

So the ECO still made one clock split, against none aimed for. Its route stopped on a pin
without an access point (DRT-1231 at ``u_refbuf.ring_data[4][21]`` SE, whose net was then
unrouted and routed again, as the stage provides). The first try had 535 markers when it
stopped, and the second went from 1,209 markers after its first iteration to the same 535 by
its fifth, which it did not clear up to its 64th: 243 shorts (91 of them against VDD or
VSS), 156 end-of-line keep-outs and 94 spacing markers, 419 of the 535 on M2 and M3, spread over the
core. The fifth iteration took 4 s and each later one under a second, so the router ran
almost no work on them after the fourth. The markers name 473 nets; 57 of them involve VSS and 34
VDD, and among the nets are the split branch's (12 markers) and the roots of two gated trees.
Route6's first ECO route left none. The cause was not found in this run.
The pass's extraction read::

    eco_1_after SS: setup WNS 6.0 ps, hold WNS 17.5 ps
    eco_1_after FF: setup WNS 247.1 ps, hold WNS 5.8 ps

The second pass took the wires off the 473 nets with markers, found no clock net over its
limits, added 11 hold delay cells for 15 endpoints, and routed 499 nets again.

The second pass's route cleared every marker, and the final stage read the same figures as the
ECO's last extraction, to the tenth of a picosecond, with no SPEF node dropped (no STA-1652
warning, against 4,004 in release1_0's ECO)::

    0 router markers left after ECO pass 2, listed in build/pcc/reports/eco_2_drc.rpt
    eco_2_after SS: setup WNS 7.9 ps, hold WNS 17.3 ps
    eco_2_after FF: setup WNS 247.2 ps, hold WNS 7.6 ps
    final SS: setup WNS 7.9 ps, hold WNS 17.3 ps
    final FF: setup WNS 247.2 ps, hold WNS 7.6 ps

``scripts/clock_report.tcl`` was also run on the ECO's own layout and extraction
(``CLOCK_DB=build/pcc/eco.odb``, which reads ``eco_SS.spef`` and ``eco_FF.spef``). It gave the
final layout's table below to the tenth of a picosecond at both corners: latest ``clk`` sink
317.1 ps with 59.0 ps of skew at SS, and 232.1 and 50.4 ps at FF.

Final layout
------------

``scripts/clock_report.tcl`` and ``scripts/clock_slew.tcl`` were run on the final layout with
its extracted parasitics, called directly, since the run was not a ``make signoff``. The clock
report at SS::

    group                   sinks earliest     mean   latest     skew
    clk flops               15631    270.5    298.0    317.1     46.6  ok
    axi_clk flops              88    310.9    312.4    314.3      3.5  ok
    history memories            4    258.0    281.6    302.2     44.2  ok
    register files             24    294.7    301.6    311.6     16.9  ok
    context memories            2    309.0    310.5    311.9      2.9  ok
    clk, all sinks          15661    258.0    298.0    317.1     59.0  ok

At FF the latest ``clk`` sink comes at 232.1 ps with 50.4 ps of skew. The clock-slew check read
17,147 pins and passed at every corner in both modes, with no pin over 74 ps and the same
worst pins in shift mode:

.. list-table:: Worst clock tree pin on the final layout, both modes
   :header-rows: 1

   * - Corner
     - Pin
     - Slew (ps)
   * - SS
     - ``clkbuf_leaf_1_clk_regs/A``
     - 59.1
   * - TT
     - ``clkbuf_leaf_172_clk_regs/A``
     - 54.1
   * - FF
     - ``clkbuf_leaf_172_clk_regs/A``
     - 55.2

``make cell-mix`` (hold delay cells 1.9% of the cell area, SLVT 4.2% of 114,136 cells) and
``make check-floorplan-final`` passed on it as well.

Sign-off and views
------------------

``make signoff`` was then run on this layout from a copy of the checkout at ``5baec1f``, whose
stage keys equal route7's, so that no stage was built again. It gave::

    SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check did not apply because the copy had no reference lock beside it; every other class
passed, the record check included, and every own check passed beside it, each self-test failing
on its bad input: ``scan-sim`` (8 chains, 15,719 flops), ``reset-sim``, ``clock-report``,
``clock-slew`` (six sessions, 0 pins over), ``cell-mix`` and ``check-floorplan-final``. The
sign-off's figures:

.. list-table:: Sign-off figures of route7's layout
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func
     - 7.9 ps SS, 200.0 ps TT, 249.0 ps FF
   * - hold WNS, func
     - 17.3 ps SS, 13.8 ps TT, 7.6 ps FF
   * - port skew of ``clk``
     - 22.5 ps SS, 16.3 ps TT, 15.2 ps FF (limit 46.3 ps)
   * - clock pin slew at TT
     - 43.4 ps (limit 60 ps)
   * - worst signal slew and load
     - 276.1 ps and 18.1 fF (limits 320 ps and 23.04 fF)
   * - power at SS, sustained workload
     - 197.0 mW: clock tree 12.4, flops 20.1, combinational logic 15.0, memories 149.5;
       leakage 4.2
   * - static drop at SS
     - 2.02% on VDD (register file ``ring[4]``), 2.71% on VSS (``ring[5]``), limit 3%
   * - cells placed
     - 114,136 (99,645 logic cells at synthesis, buffers and ties aside)
   * - RTL against the netlist
     - 15,925 of 16,049 registers proved; 124 compare points rest on 64 random runs of
       20,000 cycles with no difference

``make views`` and ``make views-selftest`` passed on the same layout. Each mode's constraints
read cleanly in plain OpenSTA at SS and FF::

    Views check: PASS, func mode at SS reads cleanly; setup WNS 7.9 ps, hold WNS 17.3 ps
    Views check: PASS, func mode at FF reads cleanly; setup WNS 248.9 ps, hold WNS 7.6 ps
    Views check: PASS, shift mode at SS reads cleanly; setup WNS 5601.7 ps, hold WNS 22.8 ps
    Views check: PASS, shift mode at FF reads cleanly; setup WNS 5739.9 ps, hold WNS 7.6 ps

Both Liberty views give the outline's area, 50,808.38 um2. ``scan_en`` reaches its farthest pin
after 2,626.9 ps at SS and its nearest after 51.0 ps at FF (doc/integration.rst, Scan). The
latency budget's route7 column takes the latest path apart by stage (doc/floorplan.rst, Clock
tree).

ECO repair order
----------------

In run release1_0 the second ECO pass reported -0.6 ps at SS before its repairs, and its setup
repair then reported RSZ-0098 (no setup violation). The pass was run again on release1_0's first
ECO layout and extraction, in a session of its own with the same steps, to find why. The split
of ``clknet_4_4_0_clk_regs`` moved one load to a new copy. The old branch nets kept their whole
extracted wire but lost the moved pin's capacitance, the new nets had no wire at all, and the
parent net did not see the copy's input, so the failing path's launch clock came 2.64 ps early
(324.06 to 321.42 ps) and its slack read +2.09 ps against -0.55 ps. The same reading put FF hold
at -45.3 ps (a launch clock 50.6 ps early behind the copy with no wire), against -3.4 ps on the
extraction, and the hold repair added its 151 delay cells from there. Without the splits the
same repair found the -0.55 ps endpoint, and with the repair ahead of the splits it fixed it
with one threshold-voltage swap. The ECO now repairs before it splits (``flow/eco.tcl``), and
the next pass's extraction times the splits. Estimating only the changed nets was tried in the
same session and left them with no wire, so it was not taken.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Threads
   * - placement, run again for the constraints
     - 11 min
     - 12
   * - tree stage
     - 12 min
     - 12
   * - global route with its repairs
     - 40 min
     - 12
   * - detailed route with its extraction
     - 1 h 44 min
     - 14
   * - first ECO pass, with a second route try after DRT-1231
     - 1 h 13 min
     - 12
   * - second ECO pass
     - 49 min
     - 12
   * - final layout, GDS and the two timing views
     - 4 min
     - 12

The detailed route's router peaked at 43.5 GB, and the first ECO route at 42.5 GB (43.4 GB
resident, read every 30 s).

The first ECO route's log (``build/pcc/logs/eco.log``) shows where that memory comes. Each try
read the guides of all 115,000 nets (1,131,562 guides) and assigned tracks to 886,291
wires, at 3.4 GB, and in its first iteration visited every part of the core, although only the
nets of 229 new cells and the unrouted ones had to be routed. The memory then rose as in a full
route, to 16.9 GB at 10% of that iteration, 33.4 GB at 20% and 40.2 GB at 40%, with 260 markers
at most. The first try stopped on DRT-1231 at about half the iteration with the router reporting
25.9 GB still held, and the second try began there and peaked at 42.5 GB. So the memory follows
the share of the core that the router's first iteration has visited, not the number of nets that
it routes or the markers it finds. What the router keeps for each visited region is not shown in
its log, and was not found.

Before and after
----------------

.. list-table:: Route6 (release 1.0) against route7, SS unless named
   :header-rows: 1

   * - Figure
     - Route6
     - Route7
   * - worst tree pin slew, tree stage estimate
     - not measured (no limit then)
     - 62.8 ps
   * - worst tree pin slew, global route estimate
     - not measured
     - 66.0 ps
   * - worst tree pin slew, final layout
     - 125.3 ps SS, 124.0 TT, 126.9 FF (release 1.0 rebuild)
     - 59.1 ps SS, 54.1 TT, 55.2 FF
   * - latest ``clk`` sink and skew, tree stage estimate
     - 337.8 and 43.6 ps
     - 346.2 and 54.8 ps
   * - latest ``clk`` sink and skew, final layout
     - 333.8 and 57.7 ps (FF 247.8 and 56.0)
     - 317.1 and 59.0 ps (FF 232.1 and 50.4)
   * - history memories, register files, context memories, latest at SS
     - 312.1, 330.1 and 301.7 ps
     - 302.2, 311.6 and 311.9 ps
   * - setup and hold WNS, final layout
     - 0.5 and 21.0 ps; FF 226.2 and 3.1
     - 7.9 and 17.3 ps; FF 247.2 and 7.6
   * - ECO figure against final figure
     - 14 ps apart on the trunk and memory clocks (4,004 STA-1652)
     - equal (no STA-1652)
   * - ECO clock splits
     - 6 branches and 6 leaves
     - 1 branch in the first pass, none in the second
   * - setup and hold WNS after the first ECO pass
     - -0.6 and 7.8 ps; FF hold 3.1 after the second
     - 6.0 and 17.5 ps; FF hold 5.8
   * - router markers after the first ECO route
     - 0
     - 535
   * - detailed route peak memory
     - 42.7 GB (12 threads)
     - 43.5 GB (14 threads)
   * - cells after global route
     - 113,814
     - 113,842
   * - cells placed, sign-off's count
     - 114,262
     - 114,136
   * - power
     - 196.9 mW (sign-off)
     - 197.0 mW (sign-off)
