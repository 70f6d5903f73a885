Route12: the core reset at the port's edge, signed off
======================================================

Run route12 builds the RTL of commit ``fbf046a`` from an empty build folder. That commit takes
the core reset at the first ``axi_clk`` edge after the synchronizer output rises, the edge at
which the register port closes, which route11's sign-off asked for (:doc:`route11`). The run
started at 03:43 with ``make route`` on a clean checkout of ``fbf046a``. Commits up to
``ce7075a`` were pulled into the checkout while the route ran: the ECO's third pass, which
splits no clock net, the cut search in that pass and the cut repair stage (``e15ebb1``), and
the register-port sweep as an extra bench of the sign-off (``ce7075a``). They change only the
inputs of the ECO and later stages and the sign-off's configuration, so no earlier stage's key
moved. ``make signoff SIGNOFF_FLAGS=--record`` then carried the run on from the route to the sign-off. Every stage ran on 12 threads and the detailed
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

ECO
---

The three ECO passes ran from 06:27 to 08:10, each repairing in one OpenROAD session and
routing in another. The first pass cleared 8 nets for its route, inserted 38 hold buffers,
split three clock branches over 60 ps at their loads and one leaf over 48 ps at its sinks, and
routed 638 nets again: 771 router violations after the first iteration and none after the
seventh, with a peak of 41.4 GB, and ``eco_1.odb`` written at 07:06. The splits moved latency,
and the pass's own extraction read::

    eco_1_after SS: setup WNS -34.5 ps, hold WNS 10.6 ps
    eco_1_after FF: setup WNS 203.6 ps, hold WNS -6.3 ps
    eco_1_after: setup TNS -150.4 ps

The second pass found no clock net over its limits, repaired setup, inserted 16 hold buffers
and routed 319 nets again (548 violations after the first iteration, none after the sixth,
40.8 GB), ``eco_2.odb`` at 07:41::

    eco_2_after SS: setup WNS 19.9 ps, hold WNS 25.4 ps
    eco_2_after FF: setup WNS 203.2 ps, hold WNS 9.4 ps
    eco_2_after: setup TNS 0.0 ps

The third pass, which splits no clock net, found 33 router cuts on V1 closer than 23 nm to a
cell's own cut, on 33 nets (``reports/eco_cuts.txt``), blocked V1 there and routed 47 nets
again (303 violations after the first iteration, none after the sixth, 40.5 GB), ``eco.odb`` at
08:10::

    eco_3_after SS: setup WNS 19.9 ps, hold WNS 25.4 ps
    eco_3_after FF: setup WNS 203.4 ps, hold WNS 9.6 ps
    eco_3_after: setup TNS 0.0 ps

Cut repair and final layout
---------------------------

The cut repair stage found no router cut closer than 23 nm to a cell's cut, so it routed
nothing (``reports/cuts.txt``: "Cut repair, search 1: 0 router cuts on V1 closer than 0.023 um
to a cell's cut"). The final stage wrote the final database at 08:14 and the GDS at 08:16, and
the Liberty views of SS and FF, each in a session of its own.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ended at 08:47 with exit 0::

    SIGNOFF PASS pcc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable there because the run's checkout had no locked folder beside
it; ``signoff run --only lock`` on the project's checkout passed it, 3 of 3. Figures of that
run:

* Setup at SS 19.9 ps (``u_predictor.divide_index[0]`` to ``u_predictor.numerator_scaled[16]``),
  137.2 ps at TT, 199.1 ps at FF; hold 25.4 ps at SS, 14.3 ps at TT and 9.6 ps at FF (a scan
  path inside the reference buffer's ring registers); in the shift mode, setup 5,592 ps at SS
  and hold as in the func mode.
* Port skew at SS 24.4 ps on ``clk`` (122 port registers) and 14.1 ps on ``axi_clk``, against
  46.3 ps; clock pin slew 33.7 ps at TT over 15,732 pins, against 60 ps.
* Slew at most 273.4 ps and capacitance at most 15.9 fF, none over; drop 1.76% on VDD and 1.30%
  on VSS; power 107.3 mW at SS on the sustained workload (internal 29.7 mW, switching 13.1 mW,
  leakage 4.5 mW, clock 15.0 mW, with the memories' estimates on top).
* DRC: no judged marker on the deck's 105 windows, 104,671 markers in 16 rules that stock
  blocks break too; routing 0 opens, 0 shorts, 0 violations, 757,579 um of wire.
* Mutants: 26 of 30 by all benches (2 others proved equivalent and replaced), 80.0% by the main bench alone, which binds at a release;
  17 of 20 in control logic (3 proved equivalent), 85.0% by the main bench alone. Survivors over all modules: 5
  (``u_refbuf.read_enable``), 7 (``u_sequencer.u_memory_a.read_done`` stuck at 1), 21 (a
  constant bit in ``u_rotator.valid_line``'s write address) and 27 (``u_sequencer.head_warm``
  stuck at 1); in control logic: 95, 97 and 108 (``u_predictor`` and ``u_sequencer``).
* Coverage 99.2% of lines and 96.7% of branches by the main bench alone.
* RTL against the final netlist: 15,968 of 16,092 registers' next states proved; 124 compare
  points rest on 64 random runs of 20,000 cycles with no difference, which the sign-off notes
  as not a full proof.
* 89,916 cells at synthesis, 88,934 without buffers and ties; 15,752 um2 of cell area.

The run renewed ``runs/signoff.csv`` with these figures (``--record``). Every own check passed
in the same run: the scan flush of all 8 chains, the four-state reset simulation (no control
output unknown and ``out_lock`` low over 3,400 cycles after reset), the clock report, the
clock-path slew at every tree pin in both modes at SS, TT and FF, the clock gates, the cell mix
and the final floorplan rules, each with its self-test failing as it should. The clock report
gives, at SS, 77.3 ps of skew and 325.9 ps at the latest of the 15,673 ``clk`` sinks, against
80 ps and 350 ps (58.7 ps of skew at FF); the worst clock-path slew over the 18,896 tree pins is 59.0 ps at SS, 57.3 ps at TT and
57.9 ps at FF, at ``tree_3_branch_1/A``, against 74 ps. Hold buffers are 3.0% of the cell area and SLVT cells 4.6% of the cells. The clock gates
cover 9,358 of 15,732 flops and all 30 memory clock pins.

The stages from the route to the sign-off ran without a hand step: 06:26 to 08:47, 2 h 21 min,
of which the three ECO passes took 1 h 43 min.

Release bars
------------

``signoff run signoff/pcc.toml --release`` on the same build folder, with its own output folder
and the locked folder beside the checkout, ended at 15:57 with::

    FAIL  mutants      1 of 2 items passed, 1040 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL pcc (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the main testbench counts. Besides the four survivors of the sign-off above,
it misses survivor 13 (``u_core_reset.axi_edge_next`` stuck at 0, the core reset taken a cycle
late at every phase), which the register-port sweep catches, and survivor 15 (bit 89 of history
bank 3's read data stuck at 1), which the history testbench catches. In control logic it
catches 17 of 20, as in the sign-off. The main testbench is release 1.1's and stays so while
release 1.2's power is recovered, so the main line is signed off and is not a release.

Sign-off at ``c5ff6a5``
-----------------------

After the records above and a fix to the project's own views check, the run's checkout was
brought to ``c5ff6a5`` and ``make signoff`` was run again on the same build folder, with the
locked folder beside the checkout. Every stage reported itself up to date, since none of its
inputs had changed, and the run ended at 19:25 with exit 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1280 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every own check passing and each self-test failing as it should. The record check compared
the figures with ``runs/signoff.csv`` as written by the run above.
