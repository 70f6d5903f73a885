Ninth route of the full design: the first gated layout
=====================================================

This run took the release 1.2 flow at commit ``9352892`` (trial 13's tree stage,
:doc:`gate_trials`) from synthesis to the final layout, with OpenROAD on 12 threads, and 14 for
the detailed route. It ran in a build folder of its own from a clone of that commit, with the
synthesis, floorplan and grid databases of run route8 copied in under their stage keys, which
equal this commit's; the scan and placement stages ran again, since their key follows the scan
stage's removal of tie cells. It is a development run: it was not made from a clean checkout
with an empty build folder. Slack is in ps, at SS with 5% OCV unless a corner is named.

Placement and tree stage
------------------------

The placement holds 96,686 cells and reads -19.4 ps of
setup slack with ideal clocks (TNS -338.9 ps). The tree stage took 30 memory gates and 783
register gates off the clock net, 648 of them copies, and hung them back on the trees. On the
placement estimates, after the tree and before its repairs::

    tree: 18865 clock pins, worst 62.8 ps, 0 over the 74 ps clock-path limit
    tree SS: setup WNS -90.7 ps, hold WNS -58.9 ps
    tree FF: setup WNS 244.8 ps, hold WNS -49.7 ps

The stage's repairs added 366 delay cells on the shared memory input nets and left::

    cts SS: setup WNS -86.5 ps, hold WNS 24.7 ps
    cts FF: setup WNS 223.3 ps, hold WNS 8.7 ps
    cts: setup TNS -432.9 ps

The project's clock report on the tree stage's database, with placement estimates
(``scripts/clock_report.tcl``, ``CLOCK_DB`` set to it), at SS::

    group                   sinks earliest     mean   latest     skew
    clk flops               15637    267.5    327.5    366.0     98.5  OVER
    axi_clk flops              88    316.2    328.7    333.8     17.6  ok
    history memories            4    291.2    308.1    325.1     33.9  ok
    register files             24    298.6    308.8    319.6     21.0  ok
    context memories            2    282.3    309.0    335.7     53.4  ok
    clk, all sinks          15667    267.5    327.5    366.0     98.5  OVER

and 68.2 ps of skew over the ``clk`` flops at FF (189.8 to 258.0 ps). So the tree misses the
skew target by 18.5 ps and the insertion target by 16.0 ps, as trial 13 did on route8's
placement.

The worst setup paths ran inside the predictor, from registers clocked at about 333 ps to
registers of the same unit clocked at about 276 ps (``u_predictor.rec_x[3]`` to
``u_predictor.rec_u[30]``, 56.6 ps of clock skew against the path, through a 109.4 ps hold
delay cell). The early end of the tree, which trials 15 to 19 then took up, thus also costs
setup slack.

Global route
------------

The global route left no overflow (total 0 on every layer, 21.99% of the resources used) and,
after its repairs::

    grt SS: setup WNS 9.9 ps, hold WNS 18.5 ps
    grt FF: setup WNS 199.3 ps, hold WNS 3.5 ps
    grt: setup TNS 0.0 ps
    grt: 18865 clock pins, worst 72.1 ps, 0 over the 74 ps clock-path limit

Before its repairs it read -109.5 ps of setup slack (TNS -9,957.5 ps). It held 4,569 delay cells
through its last setup repair, and 103,794 cells stand after it.

The guide reading of route7 (longest clock guide against its pins' box) was repeated with
``make clock-guides`` (``scripts/clock_guides.tcl``), which sums the long sides of each guide box
of a clock net of at most eight pins, so that boxes overlapping at a change of layer count
twice. Over 532 such nets the largest excess is::

    clknet_6_0__leaf_clk_regs                        8       91.8       34.6       57.2
    clknet_6_43__leaf_clk_regs                       7       90.1       40.9       49.1
    clknet_4_12_0_clk_regs                           8      102.0       53.3       48.7

(net, pins, guide um, box um, excess um). The script's sum differs from route7's reading, which
is not in the repository, so the two are not compared figure for figure; no guide of a net of at
most eight pins runs more than 57.2 um beyond its box.

Detailed route
--------------

The route took 1 h 14 min in the router on 14 threads and left no marker (43,143 violations
after the first iteration, 8,721 after the second, none after the last). Its memory peaked at
41.9 GB by the router's own figure, in the second iteration, against 43.5 GB in route7. The
placed design area after the route is 28,039 um2 (56% of the core).

ECO
---

The first pass read the extracted detailed route::

    eco_1_before SS: setup WNS 10.2 ps, hold WNS 16.7 ps
    eco_1_before FF: setup WNS 199.2 ps, hold WNS 0.5 ps
    7 clock branches over 60.0 ps, 0 clock leaves over 48.0 ps and 1 signal nets over 280.0 ps

It found no setup violation, added 137 hold buffers for 235 endpoints, split the 7 branches
(60.5 to 69.3 ps at their loads; 1 to 6 loads each to a copy) and buffered one signal net. It
also removed the eight buffers that drive only the scan outputs, which the tree stage's removal
matches by no net.

The run stopped here: the machine that held its build folder was replaced while the first ECO
route ran, and the folder was lost with it. The ECO route's markers, its memory peak, the final
layout and the sign-off of this run were never read. Run route10 (:doc:`route10`) took the
committed flow, with trial 20's tree stage, from an empty build folder instead.
