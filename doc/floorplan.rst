Floorplan
=========

The block is one flat rectangle with the 18 memories along its north edge, the clock pins at
its southwest corner and the datapath in the south and east. The floorplan stage draws it
from the synthesized netlist every time it runs, so its sizes follow the RTL. The sizes below
are those of the current run, which the stage prints and writes to ``build/pcc/reports``. You
rebuild the floorplan with ``make floorplan``, and ``make place`` carries it through scan
insertion and placement.

Outline
-------

The core is sized so that the standard cells and the memories fill 53% of it, with every flop
counted at the area of its scan twin (SDFHx1, 0.3645 um2, against 0.2916 um2 for DFFHQNx1),
because the scan stage swaps the flops after the floorplan is drawn. The core is 1.6 times as
wide as it is tall. Both sides are rounded up to 1.08 um, four rows, and the die adds a
1.08 um margin on every side for the pins.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells
     - 97,393, of which 15,443 flops
   * - Cell area, flops at SDFHx1 area
     - 14,283 um2
   * - Memory area
     - 12,101 um2
   * - Core
     - 282.96 x 176.04 um (aspect 1.61)
   * - Die
     - 285.12 x 178.20 um
   * - Utilization at the floorplan
     - 53.0%

Memories
--------

Every memory has its signal pins on its west edge on M4 and its clock pin near its north end.
Each memory is therefore placed R0 (pins west) or MY (pins east) so that its pins face a
channel, and it is never turned by 90 degrees. Each one is also flipped in Y (MX or R180),
which puts its clock pin at its south end, nearer the clock pins at the southwest corner. The
stage finds the memories by master and checks that they lie in the unit that owns them.

.. list-table::
   :header-rows: 1

   * - Region
     - Memories
     - Arrangement
   * - Northwest
     - 4 history memories (``fakeram_256x128``, ``u_predictor``)
     - two facing pairs on the north edge, the predictor below them
   * - North centre
     - 2 context memories (``fakeram7_64x256``, ``u_sequencer``)
     - stacked 1.08 um apart, pins east into one channel
   * - Northeast
     - 12 ring register files (``fakeregfile_128x64``, ``u_refbuf``)
     - 2 rows of 3 facing pairs, against the east edge

A channel is sized from the nets that leave its memories. Nets that a tie cell drives, such
as the 768 write masks, are left out, and a net shared by several memories counts once. The
vertical layers M3, M5 and M7 give 64.2 tracks per um, and half of them are taken for these
nets, so a channel needs 1 um for every 32.1 nets. The channel must also hold the flops that
register the memory outputs, at half density, inside a 2.16 um keep-out on each side. The
width is rounded up to 1.08 um.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets
     - Output flops
     - Width
   * - Each history pair
     - 395
     - 204
     - 12.96 um
   * - Context stack
     - 1,035
     - 512
     - 32.40 um
   * - Each ring pair column
     - 342
     - 252
     - 10.80 um

The north band adds up the three groups with their channels and a 1.08 um gap between groups.
It measures 245.3 um (history 92.8 um, context 65.7 um, ring 84.7 um) against a core width of
283.0 um. The context stack is centred in what is left, with 19.4 um between it and each
neighbour. If the band is ever wider than the core, the stage moves the ring down the east
edge instead, three pairs to a column, which keeps the south quarter of the east edge free for
the output pins, and it stops with an error if even that does not fit.

The two context memories are stacked with a 1.08 um gap between them, which becomes 1.104 um
once the memories are snapped to the placement grid. Both are placed R180,
so the lowest pin of the LEF (``rd_out[0]``, 0.048 to 0.072 um above the macro's edge) ends up
at the top of ``u_memory_b``. While the two memories abutted, that pin lay 0.048 um below the
M4 obstruction of ``u_memory_a``, which covers the whole macro. The kit asks for 0.072 um of M4
spacing beside metal wider than 0.024 um, and the obstruction counts as wide metal, so the
router had no legal way onto that pin. Every route so far left an M4 spacing marker there, at (146.467, 130.272) um
on the net ``u_sequencer.u_memory_b.macro_data[0]``. The lowest pins of ``u_memory_a``
(``clk``, ``ce_in`` and ``we_in``, 0.168 to 0.288 um above its edge) face the same obstruction
from the other side. With the gap, each pin is at least 1.152 um from the other memory.

Every memory has a keep-out of 2.16 um on each side, in which the rows are cut. Tap cells are
placed every 25 um along each row.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``clk``, ``axi_clk``, ``rst_n``
     - south, between 3 and 11 um from the southwest corner of the core
   * - ``rx_*``, ``scan_en``, ``scan_in[7:0]``
     - west, below the memories
   * - ``ref_*``
     - south, east of the clock pins
   * - ``out_*``, ``scan_out[7:0]``
     - east, below the ring
   * - ``hop_*``, ``s_axi_*``, ``axi_rst_n``
     - north, between the history memories and the ring

Pins on the west and east edges are on M4 and those on the north and south edges are on M5.
The north pins reach their logic over the memories on M5 to M7. Signals are routed on M1 to M7.

Power grid
----------

The grid has a stage of its own. ``flow/pdn.tcl`` reads ``build/pcc/floorplan.odb``, builds
the grid, checks that every supply pin is on its net and that both nets are connected, and
writes ``build/pcc/pdn.odb``, which the scan stage reads. You rebuild it with ``make pdn``.
Its key follows the floorplan's, and the scan key follows it, so a change of the grid settings
or of the feed points restarts the flow from the grid.

Each row has VDD and VSS rails on M1 and M2. M8 carries horizontal straps and M9 vertical
straps, 2.0 um wide, with one VDD and one VSS strap in every 8 um. M8 runs parallel to the
rails and would cover whole rails, so 0.288 um M7 risers take the via stacks from the rails up
to M8. The risers come every 4 um for each net, half the strap pitch, because a row between
two memories can be as short as 6 um, and with risers every 8 um such a row reached one net
only through its neighbours (36 mV of drop on VDD in run route2). Above each memory, M5 straps
0.312 um wide at a 2.16 um pitch cross the memory's M4 supply pins and are tied up to M8 with
at most five rows of cuts, since a full via stack under a 2 um M8 strap leaves M6 pads taller
than the 640 nm that M6 allows. Every via above M6 is placed on a 0.114 um cut pitch, since
the default arrays break the kit's via spacing.

Bumps
~~~~~

The supply is fed from bumps on M9. The bump and pad assumptions are:

* Each bump has a 16 um square pad, which lies wholly inside the die (285.12 x 178.20 um).
* A pad is joined only to the M9 strap of its own net beneath its centre, over the pad's length.
* Pads keep at least 4 um apart, the gap that the two regular arrays leave between them.

VDD and VSS each have a regular array with a 40 um pitch in both directions, the VSS array
20 um further in x and y than the VDD array. The arrays start from the bump origin in
``flow/config.tcl`` (10, 10 um), but the grid sets its stripes 1 um short of it, so the stage
centres every bump on the crossing of the M8 and M9 straps of its own net that it lands on,
and stops if a bump misses either strap. An array can leave an edge of the die
more than half a pitch from its outer column. In that case the stage adds one column at the
outermost strap of that net whose pad still fits in the die, if the column keeps clear of
every other pad. With the frozen outline this gives VDD a column at the east edge, because the
register files there drew the worst drop of route3, 30 um east of the last VDD column.

.. list-table::
   :header-rows: 1

   * - Net
     - Columns (x, um)
     - Rows (y, um)
     - Bumps
   * - VDD
     - 9 to 249 every 40, and 273
     - 9 to 169 every 40
     - 40
   * - VSS
     - 29 to 269 every 40
     - 29 to 149 every 40
     - 28

The stage writes the feed points of every bump to ``build/pcc/reports/bumps.toml``, at points
every 2 um along its M9 strap over the length of its pad, clipped to the strap's ends. The
sign-off configuration includes the committed copy, ``signoff/pcc_bumps.toml``, and the stage
fails while the two differ. After a change of the grid or of the bumps, you copy the report
over the committed file and rerun ``make pdn``.

Static drop
~~~~~~~~~~~

The grid is sized for 60 mW of memories (3 mW for each register file and 4 mW for each other
memory) plus the logic, at 3% static drop on each net, and the drop is judged on the routed
layout. The sign-off's analysis adds these estimates (``macro_mw`` in ``signoff/pcc.toml``) to
the power that the memories' own Liberty views give at the workload's activity, 5.94 mW for
each register file and 3.03 mW for each other memory in run route3. It therefore draws 149.5 mW
from the memories, well over the 60 mW that the requirement assumes, and its drop figures are
on the safe side.

The table gives the drop on the route3 layout, from ``signoff run signoff/pcc.toml --only ir``
with the route3 feed points and with those of the current bump plan. The grid that the stage
builds from the route3 floorplan matches the route3 grid shape for shape, so only the feed
points differ between the two columns. The release run, routed with the current bump plan, gave
2.02% on VDD (12.7 mV at register file ``u_refbuf.ring[4]``) and 2.72% on VSS (17.1 mV at
``u_refbuf.ring[5]``), at 196.9 mW (``runs/release1.rst``).

.. list-table::
   :header-rows: 1

   * - Net
     - route3 bumps (35 VDD, 28 VSS)
     - Current bumps (40 VDD, 28 VSS)
   * - VDD
     - 4.17%, 26.2 mV at register file ``u_refbuf.ring[9]`` (279.86, 160.15)
     - 2.26%, 14.2 mV at ``clkbuf_6_62_0_clk_regs`` (243.97, 153.63)
   * - VSS
     - 2.72%, 17.1 mV at register file ``u_refbuf.ring[5]``
     - 2.71%, 17.1 mV at register file ``u_refbuf.ring[5]`` (251.26, 160.54)

Scan chains
-----------

The scan stage replaces every flop by its SDFH twin and ties its enable to ``scan_en``.
Placement stitches 8 chains after global placement. Chains 0 to 6 take the ``clk`` flops,
split into seven bands of equal count from south to north, and chain 7 takes the ``axi_clk``
flops, so no chain changes clock. Within a band the chain runs from west to east in 10 um
columns, and enters each column at the end nearer the flop before it, since the memories cut
the columns unevenly. Each core chain ends on the output register (``out_i``, ``out_q``,
``out_valid`` or ``out_lock``) nearest its scan output. That register is a port register
already, so the chain end adds none to the port timing, and it sits beside the scan outputs on
the east edge. The stages of each reset synchronizer stay together in their own order, so
that no chain ends on a first stage. SDFH has only an inverted output, so every chain inverts
at each flop. The order is written to ``build/pcc/reports/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - ``clk``
     - 2,193 or 2,194
   * - 7
     - ``axi_clk``
     - 88

Placement
---------

Global placement is timing and routability driven, at a target density of 0.62. After the
chains are stitched, the ports are buffered and slew, capacitance and fanout (24 at most) are
repaired with LVT cells only. Setup repair may then use SLVT cells, and detailed placement
legalizes the result. The flow times the functional mode at the slow corner with the SDC's
derates and uncertainty, with ideal clocks. At 6 taps the placed design had 104,298 cells,
54.5% of the core, and a worst setup slack of -39.6 ps in run pcc_place_2, and 104,511 cells
and -48.4 ps in run route2, from the synthesis that keeps the ports as buses, and 104,376 cells and -22.3 ps in
run route3, after the predictor's time compare was registered. The cell count of each unit is written to
``build/pcc/reports/cells.txt`` at synthesis, scan insertion, global placement and placement.

Clock tree
----------

``flow/cts.tcl`` builds the tree on the placed design, with wires estimated on M5.

* Every memory clock pin has a clock gate of its own (``u_read_gate`` and ``u_write_gate`` of
  each register file, ``u_clock_gate`` of each context and history memory), a strong kit cell
  (``ICGx8DC``) that takes about 37 ps at SS into the pin's 25 fF. The memory gates are taken off
  the clock net before the tree is built, so that the tree builder does not give the memories a
  tree of their own. Each gate is then placed 3 um outside its memory's edge, level with its
  clock pin, and hung on the register tree from the net that feeds the nearest leaf buffer, a
  leaf of the channel's own tree where the gate stands in a channel. The gate takes the place
  of the buffer that fed each memory up to release 1.1, and the net from the gate to its pin is
  left alone. A memory's heavier pin load clocks it somewhat after the flops around it, which
  the read paths allow, since every memory output is registered with no logic in between, while
  the context memories' inputs need the time. Where placement estimates clock a memory pin more
  than 20 ps after the free registers, its gate's clock input is moved up the tree one buffer at
  a time, as long as each move brings it closer; in route5 this moved the register files
  ``ring[8]`` and ``ring[9]``, which set the release run's insertion, one buffer up.
* The tree builder clusters up to 30 sinks within 40 um and uses SLVT ``BUFx8``, ``BUFx12``
  and ``BUFx16f`` cells. A first tree of LVT buffers had ten levels and 397 ps of insertion
  at SS. Clusters of up to 60 um left a leaf net that spread over 51 by 32 um, whose sinks
  saw 211 ps of slew at TT in run route2.
* The memory columns leave channels that are closed on three sides: two between the history
  memories, 12.96 um wide and 84 um deep, and three between the facing register files, 10.80
  um wide and 67.2 um deep, all open to the south. A clock net with loads in two channels
  must cross the columns above M4 or run round their south end, and in route5 and route6 the
  routes ran round, with 120 to 207 um of wire for loads within 33 to 59 um. Each channel
  therefore gets a root buffer (``channel_root_N``, SLVT ``BUFx16f``) 2 um inside its open
  end, which takes every register clock pin in the channel before the tree is built. The
  tree builder then builds a tree of its own below each root, whose nets stay inside the
  channel, and clocks the root as one sink of the core tree. The stage finds the channels
  from the memories' placement, as gaps of at least 4 um between memories of one kind.
* The register gates (the four of the RTL, the 18 capture gates of the memory outputs and the
  113 bank gates that synthesis adds) are split before the tree is built. Each gate gets a
  copy for every group of at most 16 of its registers within 40 um, and no group spans two
  channels or a channel and the core. The copies are SLVT ``ICGx8DC`` cells at the centre of
  their groups, so that each clocks its registers directly, as a leaf buffer does, and they
  are taken off the clock net. Thirteen flops stand in for each copy at its place while the
  tree is built, since a gate's clock pin loads a leaf as much as 13 flops do, and the copy then
  takes the leaf net of its stand-ins. Left to itself, the tree builder put the gates on a tree
  of its own and balanced it against the register tree with ten delay buffers, about 230 ps
  (``runs/gate_trials.rst``).
* The five channel roots are on a tree of their own. Where the registers below a channel root,
  those behind its gate copies included, are clocked more than 15 ps after the free registers,
  its clock input is moved up its tree one buffer at a time, and a move is kept only where it
  brings them closer. Judged by its gates' clock pins alone, the fifth root read 11.8 ps late
  while the registers behind its gates came 51 ps late (trials 13 and 15). A gate copy moves
  the same way only when its registers are more than 20 ps late, since each move loads a net
  that the tree builder sized without it.
* A trunk of SLVT ``BUFx16f`` cells, one at the pin and one at least every 100 um, the last
  of them driving the roots, leads each clock from its pin at the southwest corner to the tree
  roots that the tree builder placed. Up to trial 15 a buffer stood at the roots' end as well,
  a fourth stage for the 227 um from the pin to the roots. It runs north first and then east, or east first where less of its path lies over
  the memories. A stage takes about 29 ps at SS, and a single load 100 um away on M5 is
  estimated at 46 ps of slew, so fewer and longer stages than the 60 um of route6 give less
  delay within the clock-path limit. The tree builder's own repair of long clock wires runs
  after the trunks. Run ahead of them, as up
  to route6, it buffered the wire to the tree roots with buffers up to 88 um apart, and the
  trunk ended at the first of them, 96 um from the pin in route6. The trunk nets
  carry a rule of double spacing on M4 to M7, the layers that clock nets are routed on. A
  wider trunk is not legal in a useful form. The kit's width table allows only 1, 5, 9 and
  more times the minimum width on M4 to M7, and the rect-only rule on these layers forbids the
  bends that the router makes in a wide wire (``runs/route2.rst``).
* The tree builder places a buffer at least every 50 um along its branches, keeps its buffers
  off the memories and repairs its long nets. In route3 the branch above the latest leaves
  spread over 50 um around the register files and took 81.5 ps.
* ``axi_clk`` is delayed at its root by ``BUFx4`` stages, placed beside the root, until its
  registers that exchange data with ``clk`` registers are clocked within 15 ps of them.
* The finished tree is then judged on the placement estimates with the ECO's slew limits, 60
  ps at the loads of a branch and 48 ps at the sinks of a leaf, in up to eight passes. A slow
  branch or leaf gets a copy of its buffer, fed from the same net, for its slow loads, or for
  the farther half of its loads where all of them are slow but the buffer's input is not. The
  copy is placed halfway from its buffer toward those loads, so that the net above it and the
  copy each drive half the distance. Each pass times the tree again and judges what the last
  one left. Any clock net that a buffer drives and that is not a leaf counts as a branch, whatever
  its loads. The stage stops with an error, and writes its tree to ``cts_failed.odb``, when any
  pin of either tree reads over the clock-path limit after legalization. The ECO makes the same splits on its own extraction, as a fallback for what
  routing adds.
* After the splits, each leaf buffer, gate copy or memory gate whose ``clk`` sinks are clocked
  more than 35 ps before the mean of all ``clk`` registers gets a ``BUFx4`` delay in front of
  its clock input, kept only where it brings the group closer to the mean and its latest sink
  no later than the latest sink before the delays; the splits then run again. A split's copy
  clocks its loads earlier, so the early groups show only after the splits, and a delay, unlike
  a move up the tree, takes no load onto the nets above. One round only: in trial 18 a second
  round made other groups 7.7 ps later. The history memories, early by up to 67 ps, are
  delayed with the rest, since the skew target counts the memory pins.

The insertion target is 350 ps at SS to every ``clk`` sink, memory clock pins included, with
80 ps of skew. The budget below takes each stage's delay from the route3 layout with its
extracted parasitics, on the path to the latest sink. Every stage is a SLVT ``BUFx16f``.

.. list-table:: Clock latency budget at SS, ps
   :header-rows: 1

   * - Stage
     - Budget
     - Route3, latest sink
     - Route6, latest sink
     - Route7, latest sink
   * - clock pin and its wire
     - 5
     - 4.5
     - 3.8
     - 3.9
   * - trunk from the southwest corner to the tree root, about 227 um
     - 110 (100 up to release 1.1)
     - 112.0 (two stages 100 um apart and the root)
     - 121.8 (five buffers up to the root's input)
     - 125.5 (five buffers up to the root's input)
   * - tree levels
     - 125
     - 129.9 (five)
     - 144.7 (four, one of them the ECO's copy of a level-4 buffer at the east edge)
     - 116.1 (four, levels 0, 1, 2 and 4, from the root at (148.8, 90.2) um to (35.3, 53.2) um)
   * - branch to the leaf buffer
     - 40
     - 81.5
     - 33.3
     - 39.1
   * - leaf buffer to the sink
     - 40
     - 98.1
     - 30.2
     - 32.5
   * - gate copy to its registers (gated registers only, release 1.2)
     - 20
     - none
     - none
     - none
   * - total
     - 320, and 340 to a gated register (310 up to release 1.1)
     - 426.0 (428.3 at the clock pin)
     - 333.8
     - 317.1

The trunk's budget is derived again for release 1.2 from what the trunk must span. The clock
pin sits at (11.6, 1.9) um and the tree builder puts the register tree's roots near (147, 96)
um, 227 um away by Manhattan distance, so with a buffer at least every 100 um the trunk needs a
buffer at the pin and two more, three stages of 76 um. At about 36 ps a stage at SS, that is
110 ps; the 100 ps of release 1.1 did not count the third stage. The trunk of release 1.1 also
had a buffer at the roots' end, a fourth stage, which took it to 125.5 ps in route7; the tree
stage now leaves that buffer out. In trial 19 (``runs/gate_trials.rst``) the register tree's
root is reached 112.3 ps after the clock edge on placement estimates, 108.2 ps of them from the
pin's buffer through the trunk, against 133.3 and 129.2 ps with the fourth buffer in trial 15.
A gate copy adds its own stage, 12 to 26 ps from its clock pin to its registers in trial 13,
so a gated register's path has 20 ps more in its budget, and the target stays 350 ps.

The trunk and the tree levels are near their budget, and the last two stages took 180 ps
against 80. Their wires ran around the register files at the east edge, so the tree now
breaks its branches every 50 um. The 40 ps left under the target covers the detours that the
register file columns force on the branches at the east edge. The memories stay where they
are, since the budget closes with the ring in the northeast corner once its branches are
buffered. The memory clocks are not advanced for their read paths, because every read path has over
460 ps of slack at SS (``runs/closure_trials.rst``); the late register files are moved up the
tree for the insertion target only.

The release run's tree, built this way, reached its latest sink, register file ``ring[9]``, at
365.8 ps and its latest ``clk`` flop at 355.9 ps, with 85.1 ps of skew, so it is still 15.8 ps
over the target (``runs/release1.rst``). Its delay per stage has not been taken apart.

Run route5 moved the late register files up the tree and split, in the ECO, the 6 leaves whose
routed wires gave their sinks over 48 ps of slew at SS (``runs/closure_trials.rst``). Its
register files arrived by 350.3 ps and no clock pin was over 60 ps of slew at TT (43.5 ps at
worst), but its latest flops arrived at 379.1 ps, with 101.7 ps of skew over all ``clk`` sinks
(``runs/route5.rst``). They hung on five leaves under one branch at the east edge,
``clknet_6_62__leaf_clk_regs``, whose far leaf buffers saw 134 to 141 ps of slew at their inputs
and were clocked 72 ps after the branch buffer's input, against the 40 ps of the budget's branch
stage. That branch and the one above it crossed the register-file columns by routes round their
south end, about 120 and 207 um of wire for loads within 33 and 59 um.

Run route6 splits such branches in the ECO as well: a clock net that a buffer drives and whose
loads were then all buffers gets a copy of its buffer, fed from the same input net, for the loads that
see over 60 ps at SS on the ECO's extraction. Its tree reaches its latest sink at 333.8 ps with
57.7 ps of skew at SS (56.0 ps at FF), and its register files by 330.1 ps, within the targets
(``runs/route6.rst``). The east-edge loads now hang on a copy of a level-4 buffer at (267, 150)
um, fed across the columns by the level-2 net with 58 ps of delay and 125.6 ps of slew, the
slowest stage left; the branches below it see 36 to 40 ps at their loads. The trunk reads 121.8
ps against its budget of 100.

The channel roots, the trunk of 100 um stages, the tree-stage splits and the clock-path limit
described above were first run to a final layout in run route7 (``runs/route7.rst``), a
development run that was not signed off. At the tree stage it reached its latest ``clk`` sink at
346.2 ps with 54.8 ps of skew on placement estimates, against 337.8 and 43.6 ps for the route6
tree at the same stage, with no pin of the tree over the clock-path limit (62.8 ps at worst), and
the clock nets' guides at global route no longer run round the register-file columns. On the
final layout with its extracted parasitics the latest ``clk`` sink comes at 317.1 ps with 59.0 ps
of skew at SS (232.1 and 50.4 ps at FF), and the worst tree pin reads 59.1 ps at SS. Its latest
``clk`` sink is a flop of the receive input register, ``rx_q_pin[4]``, near the west edge, on
leaf ``clknet_leaf_58_clk_regs`` at (7.3, 71.0) um; the route7 column of the budget takes that
path apart at each buffer's input, on route7's final layout with its extracted parasitics at SS.
The tree levels and the branch now fit their budgets, and the trunk is still 25.5 ps over its
100 ps. Its four buffers stand 80, 79 and 84 um apart by Manhattan distance, and the last, at
(148.8, 108.5) um, feeds two root buffers, ``clkbuf_regs_0_clk`` 19 um south of it and
``clkbuf_0_clk`` 20 um north. The path from the pin to the register tree's root thus runs about
262 um, where the pin and that root are 227 um apart, and the fourth buffer's input sees 36.6
ps of slew.

Clock-path slew limit
~~~~~~~~~~~~~~~~~~~~~

Both modes limit the slew on every clock path to 74 ps (``set_max_transition -clock_path`` on
``clk`` and ``axi_clk``). The limit carries the 60 ps clock pin limit, which the sign-off
applies to the clock pins at TT, over to every pin of the trees at SS, where the tree is built
and timed. The extraction is the same at every
corner, so only the drivers' part of a slew changes between corners, and the limit takes the
smallest ratio of SS to TT output slew of the clock buffers over the range that the tree works
in (input slew 20 to 80 ps, load 23 to 184 fF), read from the kit's Liberty tables:

.. list-table:: Output slew at SS over output slew at TT
   :header-rows: 1

   * - Cell
     - Rising output
     - Falling output
   * - ``BUFx8_ASAP7_75t_SL``
     - 1.41 to 1.45
     - 1.32 to 1.37
   * - ``BUFx12_ASAP7_75t_SL``
     - 1.37 to 1.41
     - 1.28 to 1.35
   * - ``BUFx16f_ASAP7_75t_SL``
     - 1.34 to 1.37
     - 1.24 to 1.30

The smallest ratio, 1.24, takes 60 ps at TT to 74.4 ps at SS, which the constraints round down
to 74 ps, under a tenth of the core period (92.6 ps).

``scripts/clock_slew.tcl`` (``make clock-slew``) reads the slew at every pin of both clock
trees on the final layout, from the clock pins through every buffer and clock gate to the
register and memory clock pins, at SS, TT and FF in both modes, one corner to a session, and
fails where a pin is over the limit that the mode's constraints set, or where a clock has no
limit. ``make clock-slew-selftest`` shows that it fails on a limit of 10 ps and on constraints
without one. ``make signoff`` runs both beside the sign-off and fails when either fails. The
wire's part of a slew does not shrink at the faster corners, and at FF the pins' capacitance is
higher, so a net whose slew is set by its wire reads somewhat more at FF than at SS. The tree
stage therefore splits clock nets at 60 and 48 ps on its estimates, well under the limit.

``scripts/clock_report.tcl`` (``make clock-report``) gives the clock arrival at every sink,
midway between its early and late arrival, in groups: the flops of each clock, each kind of
memory, and all ``clk`` sinks together. It judges each group at each corner against 80 ps of
skew and 350 ps of insertion, and reads the extracted parasitics beside the database when
they exist. ``make clock-report-selftest`` shows that it fails on a skew limit of 1 ps.

Routing and ECO
---------------

The detailed route (``flow/route.tcl``) routes every net and writes the router's markers. The
ECO (``flow/eco.tcl`` and ``flow/eco_route.tcl``) then runs three passes, each on the extracted
layout that the pass before left. A pass repairs setup, then hold with the delay cells, takes
the wires off the nets that the router's markers name, splits the clock branches and leaves
whose loads see over 60 and 48 ps at SS, buffers the signal nets over 280 ps, and routes what
it changed in a session of its own. A pass that finds nothing to fix keeps the layout that it
read. The splits come after the repairs, because a net that gains or loses pins keeps only part
of its extracted wire, so only the next pass's extraction times them. The last pass therefore
splits no clock net: in run route11 the second and then last pass split a branch after its
hold repair, and the final layout missed hold at FF by 2.9 ps on 6 endpoints.

The last ECO pass and the cut repair stage that follows it (``flow/cuts.tcl``, ``make cuts``)
also route past V1 cuts that the router put too close to a cell's own (``flow/cut_search.tcl``).
The kit's LEF gives the router the spacing of V1 cuts but not the deck's corner rules between
them, 23 nm between two
cuts with a 5 nm M2 end-cap (``V1.S.2``) and 27 nm between one with and one without, nor the
27 nm between cuts on neighbouring M2 tracks that are not aligned. The sign-off judges the
first; it does not judge the second, which stock blocks break too (1,091 markers in route11's
windows), and those windows held no marker of the third. Some cells carry V1 cuts in
their own pins: the clock pin of the register gates' ``ICGx8DC`` has six. In route11 the router
put its own V1 on that pin's M1 10 nm beside and 18 nm above one of them, on two register gates
in the windows that the sign-off's deck ran. The search places every cell's own V1 cuts, decodes
the vias of every routed net, and lists in ``build/pcc/reports/cuts.txt`` each router cut that
comes closer than 23 nm to a cell's cut without overlapping it. On route11's ECO layout it
listed 23, the deck's two among them: 7 corner to corner at 18.4 to 20.6 nm, 8 diagonal with
their sides in line, 18 nm apart, and 8 on neighbouring tracks 18 nm apart and not aligned.
Another 2,768 router cuts sit 18 nm across and 18 nm up from a cell's cut, 25.5 nm corner to
corner, which the 23 nm rule allows. The last ECO pass runs the search on the layout that it
reads, blocks V1 at each cut found and takes the wires off its net, so that its route reaches
the pin elsewhere, and takes the blockages off after that route. The cut repair stage runs the
search again on the ECO's layout and, for any cut that the ECO's route left, does the same with
a route of its own, up to three rounds, each of which takes about as long as an ECO route. It
writes ``build/pcc/reports/cuts.txt`` and the layout that the final stage reads.

Checks
------

``make check-floorplan`` holds the placed database and the flow settings to this page. It
checks the aspect ratio and the 53% start, the orientation of every memory and the side its
pins face, its clock pin in the southern half, the keep-outs, the pin edges, the clock pins
near the southwest corner, all 8 chains with their clocks and ends, the routing layers and
the straps on M1, M2, M8 and M9. ``make check-floorplan-selftest`` turns a memory by 90
degrees, moves ``rx_i[0]`` to the east edge and cuts a chain, and shows that the check fails.
