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
