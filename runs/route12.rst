Route12: the core reset at the port's edge, three ECO passes and the cut repair
=================================================================================

Run route12 builds the RTL of commit ``fbf046a`` from an empty build folder. That commit takes
the core reset at the first ``axi_clk`` edge after the synchronizer output rises, the edge at
which the register port closes, which route11's sign-off asked for (:doc:`route11`). The run
started at 03:43 with ``make route`` on a clean checkout of ``fbf046a``. Commits up to
``ce7075a`` were pulled into the checkout while the route ran: the ECO's third pass, which
splits no clock net, the cut search in that pass and the cut repair stage (``e15ebb1``), and
the register-port sweep as an extra bench of the sign-off (``ce7075a``). They change only the
inputs of the ECO and later stages and the sign-off's configuration, so no earlier stage's key
moved. ``make signoff SIGNOFF_FLAGS=--record`` then carried the run on from the route. Every stage ran on 12 threads and the detailed
routes on 14.

Synthesis and placement
-----------------------

Synthesis gave 89,934 cells (89,848 in route11; the toggle of the AXI port and the wider
reset term of the core). Placement ended at 03:59 with 96,582 cells and a worst setup slack of
-24.1 ps at SS on its estimates (TNS -532.4 ps), against -47.7 ps in route11.

Tree stage
----------

The tree stage ran once, from 03:59 to 04:35. Its split passes took 19, 6 and 3 branches over
60 ps and found none in a fourth pass, and 17 early groups were delayed, against a mean of
312.0 ps and a latest sink at 348.4 ps. The worst of the 18,888 tree pins read 59.6 ps on
the estimates, none over the 74 ps limit. The memory hold stage added 204 delay cells, and the
stage ended with::

    cts SS: setup WNS -0.8 ps, hold WNS 22.6 ps
    cts FF: setup WNS 218.3 ps, hold WNS 7.5 ps
    cts: setup TNS -1.1 ps

with 102,449 cells.

Global route
------------

The global route ran from 04:35 to 05:17, 41 minutes, beside other jobs on the machine. It
left no overflow, with 22.06% of the routing resources used and 944,752 um of wire. The timing
on its estimates before the repair, and after it::

    grt_before_repair SS: setup WNS -33.7 ps, hold WNS 18.3 ps
    grt_before_repair FF: setup WNS 209.4 ps, hold WNS 3.4 ps
    grt SS: setup WNS 20.6 ps, hold WNS 16.2 ps
    grt FF: setup WNS 209.4 ps, hold WNS 0.1 ps
    grt: setup TNS 0.0 ps

with 103,397 cells. The worst of the 18,888 tree pins read 69.5 ps, none over the 74 ps limit.
The detailed route started at 05:17.

Detailed route
--------------

The route took 1 hour 0 minutes 26 seconds in the router on 14 threads (its own figure), part
of it beside other jobs on the machine, and left no marker after 32 iterations (7 optimization
iterations, 21 on guide tiles and 4 on stubborn tiles): 43,699 violations after the first,
8,678 after the second, 7,180 after the third, 513 after the fourth, then 68, 41, 36 and 35, and
none after the last. The router's memory peaked at 42.3 GB. It left 756,976 um of wire and
28,006 um2 of design area (56% of the core), and the routed database was written at 06:26. The
ECO's first pass then read its extraction::

    eco_1_before SS: setup WNS 19.7 ps, hold WNS 15.9 ps
    eco_1_before FF: setup WNS 211.6 ps, hold WNS -3.2 ps
    eco_1_before: setup TNS 0.0 ps
