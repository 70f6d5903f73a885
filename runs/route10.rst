Tenth route of the full design: the gated layout with trial 20's tree stage
=========================================================================

This run took the release 1.2 flow at commit ``8cc3906`` (the tree stage of trial 20,
:doc:`gate_trials`) from an empty build folder, as ``make signoff`` on a clean clone of that
commit, with OpenROAD on 12 threads and 14 for the detailed route, as the Makefile pins them.
Nothing was copied into its build folder. Slack is in ps, at SS with 5% OCV unless a corner is
named.

Placement
---------

Synthesis, floorplan, grid, scan insertion and placement gave the same figures as run route9
(:doc:`route9`), whose stage keys up to the placement equal this run's: 96,686 cells, -19.4 ps
of setup slack with ideal clocks (TNS -338.9 ps) and 26,493 um2 of design area (53% of the
core). The placement ended 25 minutes after the start.

Tree stage
----------

The stage took 30 memory gates and 783 register gates (648 of them copies) off the clock net and
hung them back on the trees. Its splits ran three passes (17, 10 and 2 branches over 60 ps) and
left none in the fourth. It then found 53 groups clocked more than 35 ps before the mean of all
``clk`` registers (317.2 ps, latest sink 355.5 ps) and kept a delay ahead of each of them, and
the splits after the delays found nothing to split. On the placement estimates, after the tree
and before its repairs::

    tree: 18945 clock pins, worst 59.7 ps, 0 over the 74 ps clock-path limit
    tree SS: setup WNS -95.1 ps, hold WNS -59.3 ps
    tree FF: setup WNS 259.0 ps, hold WNS -48.3 ps
    tree: setup TNS -5356.3 ps

The stage's repairs added 349 delay cells on the shared memory input nets (326 and 23 in two
rounds) and left 103,007 cells::

    cts SS: setup WNS -7.2 ps, hold WNS 23.8 ps
    cts FF: setup WNS 228.3 ps, hold WNS 8.9 ps
    cts: setup TNS -11.4 ps

The project's clock report on the tree stage's database, with placement estimates
(``scripts/clock_report.tcl``, ``CLOCK_DB`` set to it), at SS::

    group                   sinks earliest     mean   latest     skew
    clk flops               15637    267.2    318.2    356.0     88.8  OVER
    axi_clk flops              88    301.5    313.9    319.1     17.6  ok
    history memories            4    293.4    294.4    295.2      1.7  ok
    register files             24    286.1    299.6    328.9     42.8  ok
    context memories            2    298.9    313.9    329.0     30.0  ok
    clk, all sinks          15667    267.2    318.1    356.0     88.8  OVER

and at FF 187.1 to 255.9 ps over all ``clk`` sinks, 68.8 ps of skew. On 12 threads the same
stage on a placement that differs from route8's only by the scan stage's tie cells thus gave
8.8 ps more skew than the 80 ps target and a latest sink 6.0 ps after the 350 ps target, where
trial 20 on 1 thread met both (68.2 ps and 343.1 ps). The two runs differ from the tree
builder's result on: 53 early groups against 50, and a latest sink of 355.5 ps before the delays
against 344.6 ps. Release 1.1's tree went from 54.8 ps of skew and a latest sink of 346.2 ps on
these estimates to 59.0 and 317.1 ps routed (:doc:`route7`), so the routed figures, not these,
decide the targets. The tree stage took 55 minutes by its files' times, against 19 in release 1.1's run: 33 until
the tree with its splits and delays was timed, and 22 in its repairs.

Global route
------------

The global route left no overflow (total 0 on every layer, 22.04% of the resources used,
944,951 um of wire) and read, before its repairs::

    grt_before_repair SS: setup WNS -43.1 ps, hold WNS 21.6 ps
    grt_before_repair FF: setup WNS 218.5 ps, hold WNS 1.4 ps
    grt_before_repair: setup TNS -9615.0 ps

Its repairs fixed 224 slew misses (354 buffers, 158 resized cells), repaired setup at 677
endpoints (768 resized cells, 585 of them by threshold voltage, 25 buffers), added 493 hold
buffers for 598 endpoints and repaired setup again, holding 4,652 delay cells through that last
repair. It left 103,955 cells and::

    grt SS: setup WNS 21.0 ps, hold WNS 16.9 ps
    grt FF: setup WNS 219.2 ps, hold WNS 1.7 ps
    grt: setup TNS 0.0 ps
    grt: 18945 clock pins, worst 72.9 ps, 0 over the 74 ps clock-path limit

against 9.9 ps of setup slack at SS and a worst tree pin of 72.1 ps in route9. The stage took
64 minutes. ``scripts/clock_guides.tcl``, the script of ``make clock-guides``, read 565 clock
nets of 2 to 8 pins on its database; the largest excess of guide over the pins' box is the same
net and figure as in route9::

    clknet_6_0__leaf_clk_regs                        8       91.8       34.6       57.2
    clknet_4_3_0_clk_regs                            8       88.9       37.8       51.1
    clknet_6_43__leaf_clk_regs                       7       90.1       40.9       49.1

(net, pins, guide um, box um, excess um).

Detailed route
--------------

The route took 2 h 4 min 45 s in the router on 14 threads (its own figure) and left no marker,
in 31 iterations: 43,543 violations after the first, 8,620 after the second, 7,036 after the
third, 496 after the fourth, then 74 and 40, and none after the last. Route9 on trial 13's tree
went from 43,143 to 8,721 and took 1 h 14 min; this route's third iteration cleared only 1,584
of its 8,620 and took 23 minutes, and the iterations after the seventh ran for about
15 minutes on under 40 markers. Which part of the core held the third iteration's markers
was not read. The router's memory peaked at 41.8 GB by its own figure, in the second iteration,
against 41.9 GB in route9 and 43.5 GB in route7. The placed design area after the route is
28,061 um2 (56% of the core), and the database was written at 02:26, 4 h 41 min after the start.

ECO
---

The first pass read the extracted detailed route::

    eco_1_before SS: setup WNS 19.1 ps, hold WNS 16.9 ps
    eco_1_before FF: setup WNS 223.0 ps, hold WNS 1.9 ps
    eco_1_before: setup TNS 0.0 ps
    3 clock branches over 60.0 ps, 0 clock leaves over 48.0 ps and 1 signal nets over 280.0 ps

It found no setup violation, added 73 hold buffers for 251 endpoints, split the 3 branches
(``tree_1_branch_net_9`` at 70.4 ps, 7 of its 13 loads to a copy; two leaf nets at 60.0 and
60.6 ps, 1 and 2 loads) and buffered one signal net (286.2 ps). It placed the 243 new or resized
cells with none moved more than 10.6 um, and cleared 497 nets for the ECO route. So the ECO made
3 clock splits in its first pass, against 7 in route9 and 1 in route7.

The run ended here. Its first ECO route started at 02:33 and was stopped by hand at 02:54, at
38 GB, to leave the machine's memory to the power reading below, since the time left for this
run could not hold the two ECO routes, the final stage and the sign-off (about 2 h 45 min by
route7's and release 1.1's stage times). The first ECO route's markers, the second pass, the
final layout, its clock report and slew check, and the sign-off of this layout were therefore
not read. The build folder keeps the routed database under its stage key, so ``make`` resumes
at the ECO where that folder survives.

Power on the routed database
----------------------------

With the ECO stopped, the sign-off's power check was run on the routed database alone, from the
run's checkout, as ``signoff run CONFIG --only power,ir -j 3`` with ``--out`` a folder of its
own, where CONFIG is a copy of ``signoff/pcc.toml``, kept outside the repository, whose ``odb``
names ``build/pcc/route.odb``. The verdict of such a run is PARTIAL, never a sign-off. The
power check passed in 2,343 s::

    PASS  power        4 of 4 items passed, 2343 s
        note: activity comes from a run without cell delays, so glitch power is left out
        note: activity is counted from 0 to 93363 ns of the run's 640367

Its table of instances sums to 47.24 mW, of which the memories' kit views are 6.10 mW (5.29 for
the 12 register files, 0.26 for the 2 context memories, 0.54 for the 4 history memories), the
813 clock gates 1.92 mW, the 15,725 flops 11.94 mW and the other cells 27.29 mW; leakage is
4.45 mW. With the 60 mW that the sign-off adds for the memories the block takes 107.2 mW,
against 197.0 mW in route7 and the 120 mW target (doc/integration.rst, Power). The layout lacks
the ECO's cells, 73 hold buffers, 3 clock-split copies and a slew buffer in its first pass, so
the final figure will differ by their power, which was not read.

The check's own split gives 15.1 mW in the clock tree, 11.9 mW in the flops, 14.2 mW in
combinational logic and 66.1 mW in the memories (``power_mw`` 107.24), against 12.4, 20.1, 15.0
and 149.5 mW in route7. The drop check passed at that power in 2,747 s::

    PASS  ir           2 of 2 items passed, 2747 s
        note: static, with ideal supplies: VDD at the 296 points of power.sources; VSS at the 224 points of power.sources
    figures: power_mw=107.24
    SIGNOFF PARTIAL pcc (not signed off): 2 passed; not run: lock, design, bench, ...

with 5.87 mV (0.93%) on ``VDD`` and 9.35 mV (1.48%) on ``VSS``, against 2.02% and 2.72% in
route7.

Against route7
--------------

Route10 did not reach a final layout, so the figures below are those of the stages it reached;
a figure that only the final layout gives is marked as not read.

.. list-table:: Route7 (release 1.1) against route10, SS unless named
   :header-rows: 1

   * - Figure
     - Route7
     - Route10
   * - power, sustained workload
     - 197.0 mW (final layout)
     - 107.2 mW (routed database before the ECO)
   * - memories, kit views, register files / context / history
     - 71.3 / 6.1 / 12.1 mW
     - 5.29 / 0.26 / 0.54 mW
   * - clock tree, flops, combinational, leakage
     - 12.4, 20.1, 15.0, 4.2 mW
     - 15.1, 11.9, 14.2, 4.5 mW
   * - clock gates (memory and register gates, copies included)
     - 4 in the design
     - 30 memory gates and 783 register gates (648 copies), 813 ``ICG`` cells
   * - cells
     - 113,814 after global route; 114,136 placed at the end
     - 103,955 after global route
   * - latest ``clk`` sink and skew, tree stage estimate
     - 346.2 and 54.8 ps
     - 356.0 and 88.8 ps (FF 255.9 and 68.8)
   * - latest ``clk`` sink and skew, final layout
     - 317.1 and 59.0 ps (FF 232.1 and 50.4)
     - not read
   * - worst tree pin slew, tree stage and global route estimates
     - 62.8 and 66.0 ps
     - 59.7 and 72.9 ps
   * - worst tree pin slew, final layout, SS / TT / FF
     - 59.1 / 54.1 / 55.2 ps
     - not read
   * - worst clock gating slack
     - not read
     - not read
   * - setup and hold WNS on the extracted detailed route
     - 6.3 and 9.9 ps; FF hold -0.9
     - 19.1 and 16.9 ps; FF hold 1.9
   * - setup and hold WNS, final layout
     - 7.9 and 17.3 ps; FF hold 7.6
     - not read
   * - hold buffer share of cell area, SLVT share of cells
     - 1.9% and 4.2% (final layout)
     - not read
   * - static drop, VDD and VSS
     - 2.02% and 2.72%
     - 0.93% and 1.48% (routed database before the ECO)
   * - ECO clock splits
     - 1 branch in the first pass, none in the second
     - 3 in the first pass; second pass not run
   * - ECO figure against final figure
     - equal
     - not read
   * - detailed route peak memory (router's figure)
     - 43.5 GB on 14 threads
     - 41.8 GB on 14 threads
   * - router markers after the first ECO route
     - 535
     - not read (route stopped)
