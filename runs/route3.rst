Third route of the full design
==============================

This run took the design from synthesis to the final layout with ``make final`` in
``build/pcc``, 8 threads for OpenROAD, after the changes that :doc:`route2` and its sign-off
run called for. Slack is in ps, at SS with 5% OCV unless a corner is named.

.. list-table:: Changes since route2
   :header-rows: 1

   * - Change
     - Reason in route2
   * - The predictor's time compares are registered, and each history record is copied
       before its subtraction (RTL).
     - Setup -165.1 ps on 93 endpoints in the predictor's time compare.
   * - Arrays are mapped to registers a word at a time before synthesis
       (``memory -nowiden``).
     - The rtl check found 912 registers without a partner in widened arrays.
   * - The floorplan holds the core of the RTL freeze.
     - The outline is to join the limits.
   * - M7 risers every 4 um for each net, M5 memory straps 0.312 um wide, at most five cut
       rows on the memory stacks, and each bump fed along its own M9 strap under a 16 um pad.
     - Static drop 5.73% on VDD and 3.82% on VSS; 70 M6 pads 2 um tall (M6.W.2).
   * - The clock trunk rule has double spacing only, and leaf clusters span at most 40 um.
     - 20 width markers and 4 bend markers from the trunk's double width; a leaf net with
       211 ps of clock slew at TT.
   * - The global-route stage holds the delay cells through its last setup repair and keeps
       slews 25% under the limit.
     - Hold -45 ps at FF from a resized delay cell; 104 pins over the slew limit at SS.
   * - The route stage leaves markers to the ECO, whose repair pass is on.
     - ``make`` stopped at the route stage.

Placement and clock tree
------------------------

Synthesis gave 97,404 cells and placement 104,376, with a worst setup slack of -22.3 ps after
repair (ideal clocks, wires estimated from placement), against -48.4 ps in route2. The worst
paths are now in the filter's tap update (``live_q[5]``, 23 cell levels) and the predictor's
time compare is at -7.8 ps. The outline is the frozen one, at 53.0% at the floorplan.

The tree stage built the trunks and balanced the clock gates as before::

    Trunk of clk: 2 buffers over 185.0 um to the tree roots at (121.1, 77.5)
    Trunk of axi_clk: 4 buffers over 318.4 um to the tree roots at (159.6, 172.7)
    Clock gate u_filter.u_frozen_gate.u_cell: 192 registers, 3.2 ps after the free registers, moved up 1 buffers
    Flops at 309.2 ps on average; 3 memory buffers moved a level up

.. list-table:: Stages before detailed route (wires estimated from placement, then from the global route)
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Hold WNS, SS
     - Hold WNS, FF
   * - tree built, before repair
     - -78.2
     - -10,706
     - -45.1
     - -48.1
   * - after the tree stage's repairs
     - -45.7
     - -481
     - 25.9
     - 8.8
   * - global route, before repair
     - -96.9
     - -15,823
     - -43.4
     - -71.4
   * - after the global-route stage
     - -53.0
     - -634
     - 26.5
     - -31.4

The global route had no overflow (usage 22.39%, 968,923 um). Its setup repair reached +0.008
ps with 770 resized cells, hold repair added 604 hold buffers, and the 3,193 delay cells were
held through the last setup repair. Legalization and the incremental route then left -53.0 ps
at SS and -31.4 ps at FF, which the ECO repairs on the extracted layout.

Detailed route
--------------

``make route`` ran for 1 h 21 min on 8 threads and peaked at 41.8 GB (1 h 46 min in route2).
The markers fell from 43,787 after the first pass to 8,200, 6,668, 413, 60 and 33, and one was
left::

    Total wire length = 772521 um.
    Total number of vias = 1243446.
    1 router markers left

The marker is an M4 spacing marker between context memory ``u_memory_a`` and the net
``u_sequencer.u_memory_b.macro_data[0]``, as in route2. No marker came from the clock trunk.

ECO
---

The ECO stage read the routed layout with its extracted parasitics::

    eco_before SS: setup WNS -39.4 ps, hold WNS 22.0 ps
    eco_before FF: setup WNS 190.1 ps, hold WNS -34.7 ps
    eco_before: setup TNS -381.0 ps

It removed the eight buffers and eight tie cells that synthesis had left on the scan output
nets, and cleared the net with the router's marker. Setup repair, which may only resize and
swap pins on a routed database, took the worst slack on its estimate from -39.4 to +1.1 ps with
three Vt swaps and six pin swaps. Hold repair added 232 delay cells (-34.7 to +10.0 ps at FF,
worst first at the write data of register file ``ring[8]``). The detailed route of the 482
touched nets took 34 min and ended with the same single M4 spacing marker at ``u_memory_a``
after 64 iterations. It did not stop on a pin without an access point, so the retry for
``DRT-1231`` was not exercised.

The first ECO failed on that marker before writing its database. The stage now counts the
markers and leaves them to the sign-off's routing check, and the second ECO, which repeated the
first exactly, wrote the database. The layout then has 110,111 cells, 772,608 um of signal
wire and 1,244,525 vias.

Final stage
-----------

The final stage filled the rows, wrote the hand-off views and a Liberty view for each corner,
each corner in a session of its own. On its own extraction (without OCV) it reads::

    final SS: setup WNS -24.7 ps, hold WNS 25.7 ps
    final FF: setup WNS 183.8 ps, hold WNS 1.3 ps

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` found every stage up to date by its key and ran the
whole sign-off with the own checks beside it (:doc:`signoff_route3`). Against route2:

.. list-table::
   :header-rows: 1

   * - Figure
     - route2
     - route3
   * - Setup WNS at SS
     - -165.1 ps, 93 endpoints
     - -24.7 ps, 30 endpoints
   * - Hold WNS
     - -58.3 ps at FF
     - +1.3 ps
   * - Router markers
     - 7
     - 1
   * - DRC markers on the windows checked
     - 106 in 6 rules
     - none
   * - Registers unmatched against the RTL
     - 912
     - none
   * - Pins over the slew limit at SS
     - 104
     - 12
   * - Port skew at SS
     - 75.5 ps
     - 101.2 ps
   * - Clock slew at TT
     - 210.7 ps on 78 pins
     - 74.1 ps on 22 pins
   * - Clock insertion and skew at SS, routed (``make clock-report``)
     - 422.9 and 143.6 ps
     - 413.0 and 140.8 ps
   * - Static drop, VDD and VSS
     - 5.73% and 3.82%
     - 4.17% and 2.72%
   * - Power
     - 195.9 mW
     - 196.3 mW

What is left
------------

* The static drop on VDD is 4.17% (26.2 mV) at register file ``ring[9]`` on the east edge,
  30 um east of the last VDD bump column. Wider or more M8 and M9 straps toward the east
  edge, or a bump plan that reaches it, would be needed; the risers and memory straps of this
  run took the worst point out of the rows between memories.

* Setup misses by 24.7 ps at SS on 30 endpoints, all in the filter's tap update
  (``step_q[5]`` into ``live_q[5]``, 23 cell levels). The ECO's setup repair may only resize
  on a routed database, and its estimate read +1.1 ps.
* The clock tree still has one late branch in the northeast. The clock report's worst pin is
  the input of ``clkbuf_leaf_222_clk_regs`` at 206.9 ps of slew at SS, and the register
  files there are clocked up to 413 ps, which also gives the port skew miss at
  ``u_refbuf.ring_data[5][58]``. The net above that leaf buffer needs a buffer or a shorter
  route.
* The ECO's hold buffer ``hold25348`` drives a scan input over a long wire (28.0 fF, 0.557 ns
  of slew at SS). The ECO runs no ``repair_design`` after its hold repair.
* The M4 spacing marker at ``u_memory_a`` came back after every route, on a data net of the
  other context memory, ``u_memory_b``. The gap between the two memories was not measured
  in this run.
* The floorplan's feed-point generator puts the bottom row's first three points of each VDD
  bump below the M9 straps' south ends (y = 8 um). ``signoff/pcc.toml`` leaves those 21
  points out, and the generator should stop at the strap's end.
