Fourth route of the full design
===============================

This run took the RTL of route3 (prefix ``34cfc845999ab2b8``) through the flow of commit
``1daadb0`` with ``make final`` in a checkout of its own, 8 threads for OpenROAD, starting from
an empty build folder. Slack is in ps, at SS with 5% OCV unless a corner is named. A first
attempt at commit ``6977dcf`` was stopped at the global route and its tree stage rebuilt, since
it moved memory clock buffers up the tree (:doc:`closure_trials`); synthesis to placement were
the same in both and were kept.

.. list-table:: Changes since route3
   :header-rows: 1

   * - Change
     - Reason in route3
   * - The supply grid has a stage of its own, and a column of VDD bumps at the east edge.
     - VDD drop 4.17% at the east register files, 30 um from the last VDD bump column.
   * - The stacked context memories are 1.08 um apart.
     - One M4 spacing marker at a pin 0.048 um under the other memory's obstruction.
   * - Trunk stages every 60 um, branch buffers every 50 um, obstruction-aware tree, long
       clock nets repaired.
     - 413.0 ps insertion and 140.8 ps skew at SS, from a branch of 81.5 ps and a leaf of
       98.1 ps at the east edge.
   * - Scan chains enter each column at the nearer end and end on output registers.
     - Port skew 101.2 ps at a chain end in the register files; scan hops of up to 72 um.
   * - The last setup repair before routing keeps 30 ps; the ECO repairs in two passes, the
       second on the first one's extraction.
     - The ECO estimated +1.1 ps and the final extraction read -24.7 ps.

Placement and clock tree
------------------------

Synthesis gave 97,404 cells as before, and placement 104,410 cells (27,170 um2, 55% of the core)
with a worst setup slack of -28.9 ps (TNS -1,266 ps), against -22.3 ps in route3. The chains
now end on ``out_i`` and ``out_q`` registers::

    Chain 0 on clk: 2212 flops, u_reset_sync.first$_DFF_P_ to out_i\[4\]$_DFF_P_
    Chain 6 on clk: 2212 flops, u_predictor.g_bank\[1\].u_history.read_data\[93\]$_DFF_P_ to out_q\[7\]$_DFF_P_

The tree builder repaired the long clock nets itself, so the trunk that the stage then adds
runs to the repair's buffers rather than to the sinks' centroid::

    Trunk of clk: 2 buffers over 94.7 um to the tree roots at (69.1, 39.3)
    Clock gate u_filter.u_live_gate.u_cell: 288 registers, -0.8 ps after the free registers, moved up 0 buffers
    901 delay cells on the shared memory input nets

.. list-table:: Stages before detailed route (wires estimated from placement, then from the global route)
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Hold WNS, SS
     - Hold WNS, FF
   * - tree built, before repair
     - -70.2
     - -7,561
     - -51.3
     - -58.4
   * - after the tree stage's repairs
     - -89.6
     - -171
     - 24.9
     - 9.1
   * - global route, before repair
     - -122.8
     - -12,817
     - 6.0
     - -51.2
   * - after the global-route stage
     - 18.1
     - 0
     - 19.4
     - -11.6

The tree stage's worst path, -89.6 ps, ends at the address input of context memory
``u_memory_a``. The memory hold stage put an ``HB4xp67`` delay cell on the address net that
both context memories share, and that cell drives 18.8 fF at 352 ps of slew (214.7 ps of
delay). The global route stage repaired 417 slew violations with 781 buffers, and its first
setup repair left no path below 0 ps. The global route had no overflow (965,472 um, 22.3% of the resources). Its setup
repair reached 0 ps, and the last repair, with the 30 ps margin, left +18.1 ps at SS after
2,609 resized cells, 2,284 of them swapped to a faster threshold voltage. The 2,890 delay
cells were held through it. The cell area rose to 28,071 um2.

Detailed route
--------------

The detailed route ran 7 iterations in 1 h 36 min and left no marker, where route3 had needed
64 iterations and kept one M4 spacing marker at the context memories. The gap between them
removed the cause. The memory peaked at 41.0 GB, as in route3 (41.8 GB)::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:14:10, elapsed time = 01:36:29, memory = 38303.46 (MB), peak = 41045.20 (MB)
    0 router markers left

The total wire length is 774,388 um. The extracted routed layout, read by the ECO before any
repair, gives::

    eco_1_before SS: setup WNS 17.0 ps, hold WNS 18.9 ps
    eco_1_before FF: setup WNS 233.1 ps, hold WNS -8.5 ps
    eco_1_before: setup TNS 0.0 ps

Setup is met at SS on the routed layout, against -39.4 ps at the same point of route3. The
global route estimate (+18.1 ps) and the extraction (+17.0 ps) now agree within 1.1 ps. Hold
at FF misses by 8.5 ps, which the ECO repairs.

ECO
---

The first ECO pass read the routed layout with its extraction. Setup needed no repair, and
hold repair found 258 endpoints under the 10 ps margin at FF, the worst at a register file's
write data input (-8.5 ps), and inserted 165 delay cells. The pass then took the wires off
514 nets and routed them again. At 90% of the router's first iteration it stopped::

    [ERROR DRT-1231] Pin u_sequencer.queue_length\[4\]\[21\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 192 the ECO route stopped: DRT-1231

The ECO had a retry for this message, which takes the wires off the net of the named pin and
routes again. It never ran, because the error that the command returns holds only
``DRT-1231``, and the retry looked for the pin there. The retry now reads the pin from the
router's own output (commit ``ee5abd8``). The ECO stage was run again with that change, on
the same routed layout, from a branch of ``1daadb0`` that carries only this change. It
repaired the same 165 hold endpoints, stopped at the same pin, and then went on::

    ECO route try 1 stopped on net22460; routing those nets again
    [INFO DRT-0199]   Number of violations = 1235.
    [INFO DRT-0195] Start 1st optimization iteration.

Taking the wires off the pin's net (``net22460``) let the second try through its first
iteration. When this record was written it was in its third iteration, with 650 violations
left after the second, and it ends with the session, so whether the pass closes its markers
and what the second pass finds are not known.

Not run
-------

The final stage, the hand-off views and the whole sign-off run on this layout were not run,
so the clock report, port skew, slew, static drop and power of route4 are not known. The
figures that the README's table gives are those of route3's whole run.
