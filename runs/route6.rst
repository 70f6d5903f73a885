Sixth route of the full design: branch split in the ECO
=======================================================

This run took route5's detailed route (:doc:`route5`, commit ``44d1dd0``) through a changed ECO,
the final stage and the whole sign-off, with OpenROAD on 12 threads. The only change is in the
ECO (commit ``b0e6b7b``): it now splits slow clock branches as it split slow leaves. The stages
from synthesis to the detailed route were not run again: their keys, made from the content of
their inputs, matched those of route5's databases in the build folder. The sign-off was run
with ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``b0e6b7b`` whose ``build``
link led to that folder, and ``make`` found every stage up to the final layout up to date.
Slack is in ps, at SS with 5% OCV unless a corner is named.

Cause
-----

Route5's latest flops hung on branch ``clknet_6_62__leaf_clk_regs``, whose far leaf buffers saw
134 to 141 ps of slew (:doc:`closure_trials`, east-edge branch). Its routed wire, read from
route5's detailed route by layer, was about 120 um long (79 um on M5, 33 um on M4, 6.5 um on
M6) for loads within a box of 33 by 15 um. Its long segments ran south from the branch buffer
at (244, 146) um to y = 109 um, east on M4 along the south edge of the register files to
x = 266 um, and north again in the channel at x = 269 um. The branch above it,
``clknet_4_15_0_clk_regs``, had about 207 um of wire (82 um on M7, 56 um on M6, 41 um on M5,
21 um on M3), also through y = 104 to 121 um, and gave 141 to 144 ps at four of its six loads.
Clock nets are routed on M4 to M7, and the register-file columns block M1 to M4, so a branch
whose buffer stands in one channel between columns and whose loads stand in another crosses
the columns above M4 or goes round them; these went round. Their resistance, 3.0 and 4.2 kOhm
in the extracted parasitics, made the slow edges. Why the global route took the detour rather
than M6 over the columns was not found; the M5 to M8 via stacks of the memories' grid stand on
M6 under each M8 strap, which takes part of M6 over the memories.

Change
------

``flow/eco_slew.tcl`` finds, on the ECO's own extraction, every clock net driven by a buffer
whose loads are all buffers (the branches) and whose loads see more than 60 ps at SS. Most
branches of route5 gave 38 to 50 ps at their loads. A copy of the branch buffer, fed from the
same input net and placed at the centre of the slow loads, takes those loads on a net of its
own. A branch whose loads are all slow is left, since its slow edge comes from its input; the
split of its parent, if that is slow, moves it. The split comes before the leaf split, so a
leaf copy is fed from the branch copy where both apply.

ECO
---

The first pass read the extracted detailed route (the same figures as in route5)::

    eco_1_before SS: setup WNS 5.8 ps, hold WNS 13.8 ps
    eco_1_before FF: setup WNS 232.9 ps, hold WNS 1.3 ps
    7 clock branches over 60.0 ps, 6 clock leaves over 48.0 ps and 5 signal nets over 280.0 ps
    Branch clknet_6_63__leaf_clk_regs: 94.2 ps at its loads; 2 of its 9 loads moved to eco_1_branch_1
    Branch clknet_6_62__leaf_clk_regs: 140.5 ps at its loads; 5 of its 9 loads moved to eco_1_branch_2
    Branch clknet_6_21__leaf_clk_regs: 85.8 ps at all its 7 loads; left, since the slow edge comes from its input
    Branch clknet_6_20__leaf_clk_regs: 113.4 ps at all its 5 loads; left, since the slow edge comes from its input
    Branch clknet_6_18__leaf_clk_regs: 74.0 ps at all its 8 loads; left, since the slow edge comes from its input
    Branch clknet_6_17__leaf_clk_regs: 82.6 ps at its loads; 5 of its 6 loads moved to eco_1_branch_3
    Branch clknet_4_15_0_clk_regs: 144.6 ps at its loads; 4 of its 6 loads moved to eco_1_branch_4

It split the same 6 leaves and buffered the same 5 signal nets as route5's ECO. The hold
repair, with the scan enable free, found 321 endpoints, most of them scan inputs whose clocks
the splits had moved, and added 314 delay cells; 658 nets were routed again. The route took
23 min and peaked at 45.3 GB by the router's count, 1.1 GB over route5's ECO route and 1.7 GB
under the machine's 47 GB. It left no marker::

    eco_1_after SS: setup WNS -0.6 ps, hold WNS 7.8 ps
    eco_1_after FF: setup WNS 230.4 ps, hold WNS -3.4 ps

The second pass split two more branches and left three whose loads were all slow::

    Branch clknet_4_15_0_clk_regs: 80.0 ps at its loads; 2 of its 4 loads moved to eco_2_branch_1
    Branch clknet_4_4_0_clk_regs: 62.3 ps at its loads; 1 of its 5 loads moved to eco_2_branch_2
    Branch clknet_2_3_0_clk_regs: 101.9 ps at all its 5 loads; left, since the slow edge comes from its input

Its hold repair added 151 delay cells on 163 endpoints, and its route took 25.5 min, peaked at
42.8 GB and left no marker::

    eco_2_after SS: setup WNS 0.5 ps, hold WNS 21.0 ps
    eco_2_after FF: setup WNS 226.2 ps, hold WNS 3.1 ps

Read from the first pass's layout with its extraction, the latest flop arrived at 311.6 ps on the
same path as in the final layout (below), 22.2 ps earlier than there. Of the difference, 13.9 ps
lie on the trunk ahead of the tree root, whose wires and extracted resistance are the same in
both. That part is an error of the reading: in every database before the final stage, 26 clock
nets share their names with the buffers that drive them (the two ``clk`` trunk nets, the two
``axi_clk`` trunk nets, its four balance nets and the 18 memory clock nets), and OpenSTA takes
their internal SPEF nodes, such as ``clk_trunk_1:15``, for pins of those cells, so it drops them
(4,004 ``STA-1652`` warnings in the ECO's log). The final stage renames those nets before it
extracts, and its timing and the sign-off's have none of the warnings. The other 6.9 ps lie on
``clknet_2_3_0_clk_regs``, the level-2 net that feeds the first pass's copy ``eco_1_branch_4``
at the east edge: the second pass's copy ``eco_2_branch_1`` hung a second far load on it, and
its delay to ``eco_1_branch_4`` went from 51.3 ps (101.9 ps of slew) to 58.2 ps (125.6 ps). The
second pass's splits were not judged on their own before its route; a pass that keeps only the
splits that bring the latest sinks earlier was not tried.

.. list-table:: Time of each part
   :header-rows: 1

   * - Part
     - Time
   * - ECO, two passes, each repairing and routing
     - 1 h 4 min
   * - final layout, GDS and the two timing views
     - 5 min
   * - sign-off with the own checks beside it
     - 31 min

Clock tree
----------

The clock report at SS with the extracted parasitics (``make clock-report``)::

    group                   sinks earliest     mean   latest     skew
    clk flops               15631    276.1    298.6    333.8     57.7  ok
    axi_clk flops              88    284.4    285.7    287.7      3.2  ok
    history memories            4    279.9    294.7    312.1     32.2  ok
    register files             24    302.1    318.0    330.1     28.0  ok
    context memories            2    301.4    301.6    301.7      0.4  ok
    clk, all sinks          15661    276.1    298.7    333.8     57.7  ok

At FF the skew over all ``clk`` sinks is 56.0 ps and the latest sink 247.8 ps. The path to the
latest flop, ``u_refbuf.ring_data[1][12]``, with each buffer's input arrival and slew::

    clk_trunk_0             (11, 1)     3.8 ps   16.3 ps
    clk_trunk_1             (21, 39)   25.4      16.0
    wire23387               (69, 39)   48.3      19.1
    wire23386               (121, 75)  75.9      38.0
    clkbuf_regs_0_clk       (148, 89)  105.6     29.0
    clkbuf_0_clk_regs       (148, 91)  125.6     11.2
    clkbuf_1_1_0_clk_regs   (192, 91)  148.6     21.9
    clkbuf_2_3_0_clk_regs   (195, 105) 171.2     17.3
    eco_1_branch_4          (267, 150) 229.4    125.6
    clkbuf_6_63__f_clk_regs (243, 162) 270.3     39.9
    clkbuf_leaf_212_clk_regs (239, 174) 303.6    36.9
    u_refbuf.ring_data[1][12] clock pin 333.8

The level-2 net now crosses the register-file columns once, with 58 ps and 125.6 ps of slew to
the ECO's copy at the east edge, and the branches below it have 36 to 40 ps at their loads.
The worst slew on any clock pin that is not a sink, 126.9 ps at ``eco_2_branch_1/A``, is not
judged: the constraints set no limit on clock paths, and the sign-off's clock pin slew judges
the sinks.

Verdict
-------

::

    PASS  lock, design, size, structure, bench, placement, crossings, equiv, coverage, lvs,
          gatesim, grid, drc, electrical, parasitics, slack, corners, mutants, constrained,
          exceptions, clocks, sdc, macros, power, rtl, ir, routing, goals
    SIGNOFF PASS pcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check beside it passed: ``scan-sim`` (8 chains), ``reset-sim``, ``clock-report``,
``cell-mix`` (hold cells 1.9% of the cell area, SLVT 2.8% of 114,262 cells) and
``check-floorplan-final``, and each self-test failed on its bad input, as it should.

.. list-table:: Sign-off figures, route5 and route6
   :header-rows: 1

   * - Figure
     - Target
     - Route5
     - Route6
   * - Setup WNS at SS
     - 0
     - +6.6 ps (context memory address)
     - +0.5 ps (filter tap update, ``u_filter.line_q[6][2]`` to ``u_filter.step_i[2][15]``)
   * - Hold WNS
     - 0
     - +2.9 ps at FF, +11.3 at TT, +20.1 at SS
     - +3.1 ps at FF, +11.9 at TT, +21.0 at SS (at TT and SS a scan hop in the filter)
   * - Port skew of clk at SS
     - 46.3 ps
     - 18.2 ps
     - 22.6 ps (21.7 at FF)
   * - Clock pin slew at TT
     - 60 ps
     - 43.5 ps
     - 43.5 ps, none over
   * - Slew at SS
     - 320 ps
     - 267.5 ps
     - 266.7 ps, none over
   * - Capacitance
     - 23.04 fF
     - 16.3 fF
     - 16.3 fF
   * - RTL comparison
     - every register
     - 15,923 registers proved, 126 on random runs
     - 15,919 of 16,049 registers proved; 130 compare points of the rotator rest on 64 random
       runs of 20,000 cycles with no difference, which the sign-off notes as not a full proof
   * - Router markers
     - 0
     - 0
     - 0
   * - Static drop, VDD and VSS
     - 3%
     - 2.03% and 2.72%
     - 2.03% and 2.72%
   * - Power at SS, sustained workload
     - none
     - 196.9 mW
     - 196.9 mW
   * - Cells placed
     - about 100,000
     - 114,070
     - 114,262
   * - Wire length
     - none
     - 819,175 um
     - 819,604 um
   * - Clock insertion and skew at SS, all ``clk`` sinks (``make clock-report``)
     - 350 and 80 ps
     - 379.1 and 101.7 ps
     - 333.8 and 57.7 ps

Release
-------

With ``runs/signoff.csv`` renewed from this run (commit ``45e8e12``), ``signoff run
signoff/pcc.toml --release`` was run on the same layout from a clean clone of that commit. Its
record check compared the run's figures with the file::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS pcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rebuild from an empty build folder
----------------------------------

To check that the reused databases are what the committed files make, ``make signoff`` was
started on a clean clone of ``45e8e12`` with an empty build folder, on the same 12 threads. Its
synthesis, floorplan, grid, scan, placement and tree databases equal route5's byte for byte.
Its global and detailed route databases have the same size and differ only in the order of some
internal lists: their cells, placements and global-route guides are the same, every wire length
and violation count in the detailed route's log is the same, and the detailed route's extracted
parasitics differ only in the date line. Both of the rebuild's ECO passes printed the same splits,
repairs and figures as route6's, down to ``eco_2_after SS: setup WNS 0.5 ps, hold WNS 21.0 ps``
and ``eco_2_after FF: setup WNS 226.2 ps, hold WNS 3.1 ps``, and its ECO database has the same
size. The rebuild took 3 h 44 min to the end of its ECO, on a machine shared with the sign-off
and test runs above for its first hour. Its final stage and sign-off had not ended when this
record was written, so the rebuild has no verdict of its own.

Not run or not judged
---------------------

- The stages from synthesis to the detailed route were not run again for this record; their
  databases are route5's, found up to date by their content keys. The rebuild above remade
  them from an empty folder.
- The ECO reads back the detailed route's extraction and its own, and so times the 26 clock nets
  named like their buffers without their internal wire (above). Its own figures for the trunks
  and the memory clocks are therefore early. Renaming those nets where the tree stage makes them would mend it; that changes the
  tree stage's key and needs a run from the tree onward, which was not made.
- The setup margin at SS is 0.5 ps. The second ECO pass read -0.6 ps on its extraction before
  its repairs, yet its setup repair reported no violation. The repair times the layout after
  the branch splits, whose new nets carry placement estimates; the difference was not examined
  further.
- The project's requirement of 25 dB of cancellation over the whole service envelope is still
  missed by the reference model (``signoff/pending``, row ``cancellation_envelope``); the
  sign-off does not judge it.
