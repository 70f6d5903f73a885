Fifth route of the full design
==============================

This run took the RTL of the release run with its present synthesis (commit ``44d1dd0``) through
every stage of the flow and the whole sign-off, in the project's own build folder, with
OpenROAD on 12 threads. The sign-off passes on its layout; the project's clock report does not. Synthesis to the detailed route ran at commit ``f1a0a0b``; the ECO was
then changed to route in a session of its own (commit ``44d1dd0``, below) and run again from
the detailed route, whose inputs had not changed. Slack is in ps, at SS with 5% OCV unless a
corner is named.

.. list-table:: Changes since the release run
   :header-rows: 1

   * - Change
     - Reason in the release run
   * - Synthesis keeps registers out of memory read ports (``memory -nordff``).
     - 20 bits of ``u_echo.turns`` unmatched in the RTL comparison: the arctangent table
       became a ROM whose read port took the count register, leaving 18 unnamed flops.
   * - The global route stage repairs slew a second time, after its hold repair.
     - A hold delay cell from that repair drove a net over the slew limit.
   * - The tree stage moves a memory's clock buffer up the tree while placement estimates
       clock it over 20 ps after the free registers.
     - Register files ``ring[8]`` and ``ring[9]`` at 365.8 ps, 64 ps after the flops' mean.
   * - The ECO splits clock leaves over 48 ps at SS and buffers signal nets over 280 ps at
       their driver, on its own extraction (:doc:`closure_trials`).
     - 94.1 ps at 27 clock pins at TT; 345.6 ps at 3 pins at SS behind a hold delay cell.
   * - Each ECO pass routes in a session of its own.
     - Not in the release run: this run's first ECO pass ran out of memory (below).

Placement to detailed route
---------------------------

Synthesis gave 100,530 cells in Yosys's count with no unnamed flop. Placement left 108,927
cells (SLVT 0.3%). The tree stage moved the clock buffers of ``ring[8]`` and ``ring[9]`` up one
buffer each (:doc:`closure_trials`, memory clocks) and left setup at -15.5 ps (TNS -15.6 ps),
hold at +19.7 ps at SS and +9.2 ps at FF. Its hold repair with the scan enable free stopped at
-54.0 ps on ``rx_q_pin[4]``'s scan enable pin, which no mode times, since both hold
``scan_en`` constant. Global route had no overflow (1,023,175 um, 23.75% of the resources). Its
repairs took setup from -46.4 ps to +26.2 ps at SS (TNS 0) and hold to +12.4 ps at SS and
+0.2 ps at FF.

The detailed route took 28 iterations in 1 h 7 min and left no marker, at a peak of 43.4 GB
(the release run's: 54 min, 42.8 GB)::

    [INFO DRT-0267] cpu time = 11:44:15, elapsed time = 01:07:28, memory = 38408.04 (MB), peak = 43351.02 (MB)
    0 router markers left
    Total wire length = 819411 um.

ECO
---

The ECO read the extracted routed layout::

    eco_1_before SS: setup WNS 5.8 ps, hold WNS 13.8 ps
    eco_1_before FF: setup WNS 232.9 ps, hold WNS 1.3 ps

Its slew repair split 6 clock leaves and buffered 5 signal nets::

    Leaf clknet_leaf_123_clk_regs: 73.5 ps at its sinks; 15 of its 30 sinks moved to eco_1_leaf_1
    Leaf clknet_leaf_369_clk_regs: 48.6 ps at its sinks; 15 of its 29 sinks moved to eco_1_leaf_2
    Leaf clknet_leaf_228_clk_regs: 98.1 ps at its sinks; 15 of its 30 sinks moved to eco_1_leaf_3
    Leaf clknet_leaf_218_clk_regs: 82.5 ps at its sinks; 15 of its 30 sinks moved to eco_1_leaf_4
    Leaf clknet_leaf_207_clk_regs: 51.9 ps at its sinks; 15 of its 30 sinks moved to eco_1_leaf_5
    Leaf clknet_leaf_125_clk_regs: 98.0 ps at its sinks; 15 of its 30 sinks moved to eco_1_leaf_6
    Net _53341_: 289.5 ps behind u_predictor.cell6000 (AOI211x1_ASAP7_75t_L); eco_1_slew_1 now drives its 1 loads
    Net _69256_: 294.5 ps behind u_refbuf.ring_data\[10\]\[38\]$_DFF_P_ (SDFHx1_ASAP7_75t_L); eco_1_slew_2 now drives its 2 loads
    Net _69264_: 295.4 ps behind u_refbuf.ring_data\[10\]\[30\]$_DFF_P_ (SDFHx1_ASAP7_75t_L); eco_1_slew_3 now drives its 2 loads
    Net _69267_: 282.2 ps behind u_refbuf.ring_data\[10\]\[27\]$_DFF_P_ (SDFHx1_ASAP7_75t_L); eco_1_slew_4 now drives its 2 loads
    Net _82872_: 288.8 ps behind u_sequencer.notice_length\[10\]$_DFF_P_ (SDFHx1_ASAP7_75t_L); eco_1_slew_5 now drives its 2 loads

Unlike the release run, no global-route delay cell was over 280 ps: the second slew repair at
global route had held them. The hold repair added one delay cell, and 584 nets were taken off
for the ECO route.

The first attempt routed them in the same session, as the release run did. Its detailed route
grew from 7.3 GB before the first iteration to 46.7 GB (resident, sampled each minute), and
the kernel ended it when out of memory, 31 minutes into the pass::

    Out of memory: Killed process 17129 (openroad.bin) total-vm:50419176kB, anon-rss:48989720kB

The repair session held 5.4 GB before the route began: the layout, the timing views of both
corners and both corners' extracted parasitics. The detailed route stage, in a session that
holds only the layout and the views, peaked at 43.4 GB in this run. Each ECO pass now writes
its repaired layout, with the touched nets' wires off and their global routes saved in it, and
``flow/eco_route.tcl`` routes that in a new session, which reads the timing views only after
the route. The release run's ECO layout carries a global route on every one of its 115,400
signal nets, those of the ECO's own cells included, so the router of the new session has what
it needs. The ECO was run again from the detailed route.

The second attempt, with the route in a session of its own, began its detailed route at
3.3 GB, where the first had begun at 7.3 GB, and peaked at 44.2 GB by the router's own count
(43.1 GB resident in the minute samples). It took 6 iterations in 25 min and left no marker.
The second pass found no setup or hold miss, no marker, no clock leaf over 48 ps and no signal
net over 280 ps, so the first pass's layout stands::

    0 router markers left after ECO pass 1, listed in build/pcc/reports/eco_1_drc.rpt
    eco_1_after SS: setup WNS 4.6 ps, hold WNS 20.1 ps
    eco_1_after FF: setup WNS 234.4 ps, hold WNS 2.9 ps
    0 clock leaves over 48.0 ps and 0 signal nets over 280.0 ps
    No setup or hold miss at any corner; the routed layout stands
    ECO pass 2 changed nothing; eco.odb stands

The final stage's own timing read +6.6 ps setup at SS and +2.9 ps hold at FF, the sign-off's
figures to 0.1 ps.

.. list-table:: Time of each part
   :header-rows: 1

   * - Part
     - Time
   * - synthesis to scan insertion
     - 3 min
   * - placement
     - 8 min
   * - clock tree
     - 10 min
   * - global route and its repairs
     - 30 min
   * - detailed route
     - 1 h 11 min
   * - ECO, first attempt (ended out of memory)
     - 31 min
   * - ECO, two passes, each routing in a session of its own
     - 36 min
   * - final layout, GDS and the two timing views
     - 5 min
   * - sign-off with the own checks beside it
     - 28 min

Verdict
-------

The first sign-off run failed rtl, clocks and electrical, each on one item only: the pending
rows that named the release run's misses, with nothing left failing under them::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row pcc:electrical: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row pcc:clocks: remove the row
    FAIL  rtl          7 of 8 items passed
            fail pending/*: nothing fails under the pending row pcc:rtl: remove the row
    SIGNOFF FAIL pcc (not signed off): 25 passed; failed: rtl, clocks, electrical

The three rows were removed and ``make signoff SIGNOFF_FLAGS=--record`` was run again on the
same layout::

    PASS  lock, design, size, structure, bench, crossings, equiv, placement, coverage, grid,
          lvs, gatesim, mutants, drc, parasitics, electrical, slack, corners, exceptions,
          constrained, clocks, sdc, power, macros, rtl, ir, routing, goals
    SIGNOFF PASS pcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` still exits with an error, because the project's clock report fails beside it
(below).

.. list-table:: Sign-off figures, release run and route5
   :header-rows: 1

   * - Figure
     - Target
     - Release run
     - Route5
   * - Setup WNS at SS
     - 0
     - +13.7 ps
     - +6.6 ps (context memory address)
   * - Hold WNS
     - 0
     - +6.1 ps at FF, +14.4 at TT, +17.2 at SS
     - +2.9 ps at FF, +11.3 at TT, +20.1 at SS (scan hops in the reference buffer and the
       register port)
   * - Port skew of clk at SS
     - 46.3 ps
     - 28.9 ps
     - 18.2 ps (20.4 at FF)
   * - Clock pin slew at TT
     - 60 ps
     - 94.1 ps on 27 pins
     - 43.5 ps, none over
   * - Slew at SS
     - 320 ps
     - 345.6 ps on 3 pins
     - 267.5 ps, none over
   * - Capacitance
     - 23.04 fF
     - 18.2 fF
     - 16.3 fF
   * - RTL comparison
     - every register
     - 20 of 16,049 registers unmatched
     - none unmatched: 15,923 proved; the next states of 126 registers in the rotator rest
       on 64 random runs of 20,000 cycles with no difference, which the sign-off accepts and
       notes as not a full proof
   * - Router markers
     - 0
     - 0
     - 0
   * - Static drop, VDD and VSS
     - 3%
     - 2.02% and 2.72%
     - 2.03% and 2.72%
   * - Power at SS, sustained workload
     - none
     - 196.9 mW
     - 196.9 mW
   * - Cells placed
     - about 100,000
     - 113,497
     - 114,070
   * - Wire length
     - none
     - 816,488 um
     - 819,175 um

The own checks, run beside the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``, and its self-test
     - pass (8 chains, 15,719 flops); the self-test failed on a wrong chain length, as it should
   * - ``reset-sim``, and its self-test
     - pass; the self-test failed without a core reset, as it should
   * - ``clock-report``, and its self-test
     - **fail**, 12 group figures over the limits; the self-test failed on a 1 ps limit, as it should
   * - ``cell-mix``, and its self-test
     - pass (hold cells 1.8% of the cell area, SLVT 2.8% of the cells); the self-test failed on a 0.1% limit, as it should
   * - ``check-floorplan-final``
     - pass

The clock report at SS with the extracted parasitics (``make clock-report``)::

    group                   sinks earliest     mean   latest     skew
    clk flops               15631    277.4    297.0    379.1    101.7  OVER
    axi_clk flops              88    284.3    285.7    287.6      3.3  ok
    history memories            4    300.9    309.1    315.8     15.0  ok
    register files             24    290.6    312.5    350.3     59.7  OVER
    context memories            2    293.2    297.5    301.9      8.7  ok
    clk, all sinks          15661    277.4    297.0    379.1    101.7  OVER

The register files came 15.5 ps earlier than in the release run: ``ring[8]`` and ``ring[9]``,
moved up the tree, now arrive at 318 ps, and the latest, ``ring[4]``, at 350.3 ps. The flops
came later, though. A scan of every clock net of the final layout for its latest sink found
the five leaves ``clknet_leaf_220`` to ``224`` at 376.6 to 379.1 ps, all under one branch,
``clknet_6_62__leaf_clk_regs`` at the east edge, whose nine leaf buffers see 134 to 141 ps of
slew at their inputs and are clocked 72 ps after the branch buffer's input. The next latest
leaf reads 352.2 ps. The leaf split did not touch this branch, which drives buffers rather
than flops, and no check judges the slew of a branch net. Splitting such branches as the ECO
splits leaves is the next step; it was not tried in this run.

Views and picture
-----------------

``make views`` and ``make views-selftest`` passed on this layout: each mode's constraints read
back in plain OpenSTA at both corners (func at SS: setup +6.6 ps, hold +20.1 ps; func at FF:
hold +2.9 ps), and the self-test failed on both bad constraint files, as it should. ``make
picture`` drew ``runs/pcc_floorplan.png`` from the final layout.

Not run
-------

``signoff run signoff/pcc.toml --release`` was not run. Every stage of this run was rebuilt in
the project's build folder, since the inputs of each had changed, but its ECO ran a second time
on the first attempt's detailed route, and the second sign-off run followed a change to the
pending rows; the own clock report fails as well. A release needs one build from a clean
checkout, which has not been made at commit ``44d1dd0``. Splitting slow branch nets in the ECO
was not tried.

