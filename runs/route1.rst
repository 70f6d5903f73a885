First route of the full design
==============================

This run took the placed database of the full design (104,280 cells after placement,
18 memories, core clock 925.926 ps) through the stages after placement for the first time.
The stage scripts had been tried only on a small stand-in before. The run was made in
``build/route1`` with 6 threads for OpenROAD. Slack is in ps, at SS with 5% OCV unless a
corner is named.

The copied placement was up to date when the run began, and ``make BUILD=build/route1
THREADS=6 cts`` built the tree. While the tree was built, the placement scripts changed, so
the placement key no longer matched and make started to place the design again for ``grt``.
That run was stopped, and the later stages were run by hand as make runs them
(``BUILD_DIR=build/route1 openroad -threads 6 -exit flow/grt.tcl``), without stage keys.

Clock tree
----------

The first run of ``flow/cts.tcl`` stopped with a crash in the new step that puts delay cells
on the memory inputs (see below)::

    Signal 11 received
     3# odb::_dbBlock::makeNewName[abi:cxx11](odb::dbModInst*, char const*, ...)
     9# rsz::Resizer::insertBufferBeforeLoads(sta::Net*, sta::PinSet*, ...)

``insert_buffer`` crashes on this database when it has to make up the new names. With
``-buffer_name`` and ``-net_name`` given it runs. Three other changes were made to the script
before the run.

* Synthesis had left one ``BUFx2`` on each of the nets named ``scan_out[k]``. Stitching had
  moved the ports to new nets, so the buffers drove nothing, and the netlist would have had
  two drivers for each scan output. The stage now removes them (8 buffers).
* Hold repair put a chain of delay cells on each memory pin. The stage now first puts
  ``HB4xp67`` cells on the nets that feed memory inputs, one cell for all the memory pins of a
  net, until the net's worst hold slack passes the margin, and only then runs hold repair. Of
  1,932 such nets, about 490 feed 2 to 4 memory pins. It added 603 cells in the first round and 37
  in the second.
* The stages took 8 threads from the placement settings whatever make asked for. They now
  use the count that OpenROAD was started with.

The tree itself was built as planned::

    [INFO CTS-0011]  Clock net "clk_regs" for registers has 14171 sinks.
    [INFO CTS-0019]  Total number of sinks after clustering: 473.
    Trunk of clk: 2 buffers over 184.3 um to the tree roots at (121.8, 76.2)
    Trunk of axi_clk: 4 buffers over 319.4 um to the tree roots at (160.2, 173.1)
    Flops at 359.9 ps on average; 3 memory buffers moved a level up
    Crossing registers: clk 359.2 ps, axi_clk 365.7 ps

Five ``BUFx4`` cells were put at the root of ``axi_clk`` to bring its crossing registers from
225.1 ps to 365.7 ps. ``repair_design`` then buffered ``scan_en`` (612 buffers in 6 nets).

.. list-table:: Clock tree stage
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Hold WNS, SS
     - Hold WNS, FF
   * - tree built, before repair
     - -66.9
     - -7,351
     - -57.7
     - -47.7
   * - after setup and hold repair
     - -1.0
     - -2.4
     - 23.4
     - 7.9

Setup repair resized 465 cells (339 of them by Vt) and added 12 buffers. After hold repair
the design holds 3,054 hold cells (delay cells and cells named as hold buffers), 311.6 um2 or
2.0% of the cell area (``scripts/cell_mix.tcl`` on the database), against the limit of 10%.
SLVT cells are 0.4%.
Hold repair stopped with ``RSZ-0064`` at -54.5 ps on ``rx_q_pin[1]$_DFF_P_/SE``. The
``scan_en`` port drives that pin directly, and the check exists only while the stage frees
``scan_en``. Both modes hold ``scan_en`` by case analysis, so sign-off does not time it.

``scripts/clock_report.tcl`` on the tree, with wires estimated from placement:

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
     - 362.9
     - 397.3
     - 52.7
     - 283.6
     - 51.3
   * - axi_clk flops
     - 88
     - 368.7
     - 369.6
     - 2.0
     - 233.2
     - 2.1
   * - history memories
     - 4
     - 359.0
     - 363.8
     - 9.3
     - 245.9
     - 4.5
   * - register files
     - 24
     - 360.3
     - 380.6
     - 77.9
     - 258.5
     - 48.5
   * - context memories
     - 2
     - 368.9
     - 369.2
     - 0.4
     - 252.1
     - 0.9
   * - clk, all sinks
     - 15,385
     - 362.9
     - 397.3
     - 94.5
     - 283.6
     - 73.7

The tree misses both targets at SS. The insertion delay reaches 397 ps against 350, and the
skew over all core sinks is 94.5 ps against 80. Clock slew is at most 114 ps
(``clkbuf_0_clk/A``). Three causes are visible in the paths.

* The register tree has eight levels of ``BUFx16f`` under the trunk, 23 to 40 ps each at SS,
  and 62 ps for the first, which drives the wire from the trunk's end.
* The tree builder puts the four clock gates on a tree of their own, balanced with delay
  buffers (``delaybuf_*``). The gated registers sit one gate and two buffer levels below it, so
  they are clocked about 55 ps after the plain registers (411.8 against 355.0 ps on the worst
  path below).
* Register file ``ring[2]`` was hung on ``delaynet_0_clk``, the input of a delay buffer that the
  tree builder had put in, so it is clocked about 60 ps before the registers around it
  (302.8 ps).

The slack was close enough to go on. The targets are listed as open below.

Global route
------------

The first global route had no overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          6183733       1390080           22.48%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1014841 um
    [INFO GRT-0303] Global routing runtime = 00:02:13

As written, the stage routed every clock net on M6 and M7, the trunk layers. That put the
leaves of all 15,385 sinks on the two top layers. The stage now routes clocks on M4 to M7, as
placement estimates them. The trunks then went to M4 and M5, where their double-width rule
does not apply (the rule is defined for M6 and M7 only).

.. list-table:: Global route stage, first run
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Hold WNS, SS
     - Hold WNS, FF
   * - routed, before repair
     - -123.6
     - -15,755
     - -25.6
     - -62.5
   * - after setup repair
     - 0.008
     -
     -
     -
   * - after hold repair and incremental route
     - -133.4
     - -1,113
     - 23.9
     - 7.7

Hold repair at this stage added about 780 delay cells (2,414 named ``hold*`` after the tree,
3,196 after), and they undid the setup repair. The worst path after it runs from a gated
register into ``u_maintap`` through four ``HB4xp67`` cells (126.6, 70.4, 92.0 and 80.2 ps)::

    Startpoint: u_filter.frozen_bank[5][18]$_DFF_P_
    Endpoint: u_maintap.magnitude[0][15]$_DFF_P_
      67.63  479.43 ^ u_filter.frozen_bank[5][18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     126.55  654.53 v hold24830/Y (HB4xp67_ASAP7_75t_L)
     ...
                               -129.35   slack (VIOLATED)

The same path read -129.3 ps with wires estimated from placement, so the route itself did not
cause it. The launching register is clocked 57 ps after the capturing one, which leaves the
path short of both setup and hold. The stage now repairs setup once more after hold repair.
That may take some hold delay cells out again; the ECO stage repairs what is left on the
routed layout.

.. list-table:: Global route stage, second run
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Hold WNS, SS
     - Hold WNS, FF
   * - after hold repair, before the new setup repair
     - -108.6
     - -754
     -
     -
   * - after the new setup repair
     - 0.008
     -
     -
     -
   * - after legalization and incremental route
     - -50.3
     - -262
     - 23.9
     - -13.4

The new setup repair found 11 endpoints and mended them by taking out 6 buffers and resizing 12
cells. Legalization and the incremental route then cost 50 ps again on the same paths. With
wires estimated from placement the database reads -49.9 ps (TNS -119) on 4 endpoints, all
``u_maintap.magnitude[0][*]`` fed from the late gated registers ``u_filter.frozen_bank``
through three ``HB4xp67`` cells. Hold at FF is -13.4 ps on the routed estimate. With
placement estimates it is -1.2 ps, at a register file's write data (``ring[7]``,
``wdata_in[47]``).
Overflow stayed 0 (usage 22.48%). Delay cells are now 3,801, 387.8 um2 or 2.5% of the cell
area, and SLVT cells 0.8%.

Since the misses are 4 setup endpoints within about 50 ps and hold within 14 ps, detailed
routing was started, and the ECO stage is left to repair them on the extracted layout.

Detailed route
--------------

The first start stopped at once on a change made to ``flow/route.tcl`` before it ran::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets the routing layers with ``set_routing_layers`` (M2 to M7, clocks M4 to
M7) before ``detailed_route``, so that no signal wire goes above M7. ``flow/eco.tcl`` sets them
the same way before its incremental global route, which had no layers set before.

The second start was stopped unfinished, 28 minutes in, early in its first optimization iteration. Pin access and the first pass
took 25 minutes on 6 threads, and the router held 35 to 38 GB of memory::

    [INFO DRT-0199]   Number of violations = 40331.
    Total wire length = 803308 um.
    Total number of vias = 1265027.

Most of the first pass's markers are on M2 and M3 (``eolKeepOut`` 11,481 on M2, shorts 3,307 on
M2 and 2,103 on M3, and ``Recheck`` markers that later passes look at again). Whether the
later passes bring them to zero, and in what time, was not seen. The router writes
``build/route1/route.odb`` and the two SPEF files when it ends, and the stage fails if any
marker is left.

Not run or not checked
----------------------

* Detailed route did not finish (see above). ECO, final
  views, GDS, the timing views, ``make clock-report`` on extracted parasitics, ``make
  scan-sim`` and ``make reset-sim`` on the routed netlist were not run. The routed picture
  was not made.
* The clock targets are missed at SS with placement estimates (397 ps insertion, 94.5 ps
  skew). The gated registers' tree and the register file hung on a delay buffer's input are
  the next fixes in ``flow/cts.tcl``.
* ``repair_design`` buffered ``scan_en`` as one chain of about 45 ``BUFx24`` and ``BUFx16f``
  cells in series, each driving about 30 pins, 780 ps from the port to the last ``SE`` pin at
  FF. Neither mode times ``scan_en``, since both hold it by case analysis, so the chain's
  delay is not checked anywhere. A tree would suit it better.
* The clock trunks were routed on M4 and M5 without their double-width rule.
* ``flow/gds.py`` was tried on a DEF of the clock tree database. It streamed with no error,
  the 18 memories as black boxes. It has not been run on a routed layout.
* The netlist of the final stage was not written. A netlist written from the global route
  database gives each ``scan_out`` one driver, an ``assign`` from the output buffer's net.
* Stage keys were not written for the global route and later stages, because they were run
  by hand.
