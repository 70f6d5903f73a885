Second route of the full design
===============================

This run took the design from synthesis to the final layout with ``make`` in ``build/pcc``,
8 threads for OpenROAD. The synthesized netlist keeps its ports as buses, and the clock tree
stage was changed after :doc:`route1` (SLVT clock buffers, clock gates moved up their tree,
memories kept off the gates' delay buffers, the trunk rule on M4 to M7). Slack is in ps, at SS
with 5% OCV unless a corner is named.

Placement
---------

Placement gave 104,511 cells with a worst setup slack of -48.4 ps after repair, with ideal
clocks and wires estimated from placement. The outline is unchanged: die 285.12 x 178.20 um,
core 282.96 x 176.04 um, 53.0% at the floorplan.

Clock tree
----------

The tree builder made a register tree of 473 leaf buffers, 7 levels deep, for 14,171 sinks,
and a tree of its own for the four clock gates. None of the gates needed a move, since each
gate's registers were clocked within 15 ps of the free registers::

    Clock gate u_filter.u_frozen_gate.u_cell: 192 registers, 12.3 ps after the free registers, moved up 0 buffers
    Clock gate u_filter.u_live_gate.u_cell: 288 registers, 8.3 ps after the free registers, moved up 0 buffers
    Clock gate u_filter.u_next_gate.u_cell: 192 registers, 12.9 ps after the free registers, moved up 0 buffers
    Clock gate u_regs.u_window_gate.u_cell: 512 registers, 3.5 ps after the free registers, moved up 0 buffers
    Trunk of clk: 2 buffers over 184.6 um to the tree roots at (122.0, 76.3)
    Trunk of axi_clk: 4 buffers over 318.0 um to the tree roots at (159.9, 171.9)
    Flops at 309.9 ps on average; 1 memory buffers moved a level up
    Crossing registers: clk 309.6 ps, axi_clk 310.4 ps

``scripts/clock_report.tcl`` on ``build/pcc/cts.odb``, with wires estimated from placement:

.. list-table:: Clock arrival at the sinks after the tree (ps)
   :header-rows: 1

   * - Group
     - Sinks
     - SS mean
     - SS latest
     - SS skew
     - FF latest
     - FF skew
   * - clk flops
     - 15,355
     - 312.2
     - 339.9
     - 43.8
     - 260.2
     - 44.3
   * - axi_clk flops
     - 88
     - 313.3
     - 314.0
     - 1.4
     - 208.3
     - 1.5
   * - history memories
     - 4
     - 309.9
     - 314.5
     - 10.7
     - 230.4
     - 8.5
   * - register files
     - 24
     - 324.4
     - 343.7
     - 41.6
     - 257.0
     - 32.6
   * - context memories
     - 2
     - 320.6
     - 323.9
     - 6.6
     - 239.5
     - 7.2
   * - clk, all sinks
     - 15,385
     - 312.2
     - 343.7
     - 47.6
     - 260.2
     - 44.3

Both targets are met with placement estimates, the insertion by 6 ps only. The worst clock
slew is 113.6 ps at ``clkbuf_0_clk/A``.

.. list-table:: Clock tree stage
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Hold WNS, SS
     - Hold WNS, FF
   * - tree built, before repair
     - -86.5
     - -5,896
     - -50.1
     - -46.2
   * - after setup and hold repair
     - -70.4
     - -141
     - 24.3
     - 9.2

Setup repair reached +0.2 ps. Hold repair then put 757 ``HB4xp67`` cells on the shared memory
input nets and 1,271 hold buffers elsewhere, and the delay on the memory address nets left
``addr_in[5]`` of both context memories 70 ps short of setup. ``scripts/cell_mix.tcl`` counts
2,798 hold cells, 285.4 um2 or 1.8% of the cell area, and 0.9% SLVT cells.

Global route
------------

The global route had no overflow (usage 23.19%, 1,044,263 um, 3 min 55 s). Setup then read
-262.9 ps at SS before repair, against +0.2 ps with wires estimated from placement.

.. list-table:: Global route stage
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Hold WNS, SS
     - Hold WNS, FF
   * - routed, before repair
     - -262.9
     - -18,329
     - -38.2
     - -81.3
   * - after all repairs, legalization and incremental route
     - -137.1
     - -1,225
     - 18.7
     - -45.1

Setup repair could not mend 6 endpoints, all in the predictor. The worst path runs from the
shared time subtractor's operand registers through the 34-bit upper difference and the
compares of ``time_recent`` into ``ev_recent``, 23 cell levels, all SLVT after repair. Two of
its nets carry 27.6 fF and 25.5 fF on a single load, against 7.0 fF with placement estimates,
and their cells sit about 27 um apart, so the global route took them round a longer way::

    Startpoint: u_predictor.time_subtrahend[31]$_DFFE_PP_
    Endpoint: u_predictor.ev_recent$_DFFE_PP_
       1   27.6  163.2   70.7  932.2 ^ u_predictor.cell22824/Y (AND5x2_ASAP7_75t_SL)
       1    1.0   28.5  133.3 1065.5 ^ u_predictor.cell22830/Y (AND4x1_ASAP7_75t_SL)
       1   25.5  151.6   63.4 1161.4 ^ u_predictor.cell22833/Y (AND5x2_ASAP7_75t_SL)
                                -137.2   slack (VIOLATED)

The twenty worst endpoints are all in the predictor: ``ev_recent``, ``ev_history_recent``,
``rec_used``, ``zero_fit`` and ``fit_state`` (-137 to -115 ps, the time compare),
``rec_difference`` (-71 to -17 ps) and ``rec_z`` and ``rec_y`` (-23 to -15 ps).

Hold at FF is -45.1 ps at the write data of register files ``ring[8]`` and ``ring[9]``. The
last setup repair of the stage had resized the ``HB4xp67`` delay cell on that net to a
``BUFx2``. The stage should keep the delay cells out of that repair. After the stage
``scripts/cell_mix.tcl`` counts 3,267 hold cells, 333.2 um2 or 2.1% of the cell area, and
1.5% SLVT cells.

The trunk nets' guides lie on M1 to M5, one on M6, and the nets carry their rule of double
width and spacing.

Detailed route was started with these misses, so that the stages after it and the whole
sign-off run could report a figure for every check.

Detailed route
--------------

``make route`` ran for 1 h 46 min on 8 threads and peaked at 40.4 GB. The markers fell from
42,539 after the first pass to 6,627, 4,991, 330 and 49 in the next four iterations, and
stayed between 10 and 21 through the last iteration::

    Total wire length = 818269 um.
    Total number of vias = 1248106.
    7 router markers left
    Error: route.tcl, 39 7 router markers left, listed in build/pcc/reports/route_drc.rpt

The stage wrote the routed database and its parasitics and then failed on the markers, so
make wrote no stage key. Six markers are ``Rect Only`` on M5 at two jogs of the trunk net
``axi_clk_trunk_2``: its rule of double width, which this run extended from M6 and M7 to M4
and M5, gives wide shapes that the M5 rule allows only as rectangles. The seventh is a spacing
marker on M4 between context memory ``u_memory_a`` and a data net of ``u_memory_b``. The ECO
stage takes the wires off the nets with markers and routes them again, without the trunk rule
on a net with a ``Rect Only`` marker.

On the routed layout with its extracted parasitics the stage reads::

    eco_before SS: setup WNS -165.1 ps, hold WNS 16.2 ps
    eco_before FF: setup WNS 208.1 ps, hold WNS -51.0 ps
    eco_before: setup TNS -1345.5 ps

ECO
---

The ECO stage was run by hand (``openroad -threads 8 -exit flow/eco.tcl``), since the route
stage had left no key. The first four tries stopped, and the script was changed after each.

* Setup repair stopped with ``RSZ-0074`` (no global routes to rebuffer from), and then with a
  crash in buffer removal. Setup repair now only resizes and swaps pins. It took the worst
  slack from -165.1 to -96.1 ps on its own estimate with 109 resized cells, and hold repair
  added 203 hold buffers.
* The incremental global route stopped with ``GRT-0116`` (congestion). It now sets the
  global route's layer adjustment and lets the detailed router take the congestion.
* The detailed route of 663 nets then stopped ten minutes in with ``DRT-1231``: the scan
  enable pin of ``u_refbuf.forward_sample_1[4]`` had no access point. A fifth try with
  ``scan_en`` held during hold repair put in the same 203 buffers, and was stopped.

The repair pass is now off in ``flow/eco.tcl`` (``eco_repair`` 0). The stage keeps the routed
wires and removes the eight buffers and eight tie cells that synthesis had left on nets named
after the scan outputs, whose nets and wires go with them. So the 7 router markers, the setup
miss of -165.1 ps at SS and the hold miss of -51.0 ps at FF stand in the final layout.
