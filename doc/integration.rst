Integration
===========

``pcc`` is handed to the chip as one flat hard block of 285.12 by 178.20 um on ASAP7, with its
18 memories inside. It has two clocks from the same PLL (``clk`` at 1.08 GHz and ``axi_clk`` at
540 MHz, rising edges aligned), one supply pair (``VDD`` and ``VSS``) and a power grid that ends
in straps on M9, on which bumps are assumed to land directly. Its signals use M1 to M7. What you
see at the ports and registers is specified in :doc:`interface`, and the block's floorplan and
tree are described in :doc:`floorplan`.

The block is not signed off. The figures on this page come from the release run (run release1,
``runs/release1.rst``), which built commit ``dd15be1`` from a clean checkout with an empty build
folder and ran the whole sign-off and the project's own checks on it. Each table names the run
and the report or command that it comes from.

A later run, route5 (``runs/route5.rst``, commit ``44d1dd0``, the same RTL), passes every class
of the sign-off; its figures are in the README and in its record, and this page has not been
redone from it. Its views differ from the release run's in the tree (two memory clocks moved up,
six leaves split by the ECO), the cells added by the ECO and the scan chains, which hold 15,719
flops there, since synthesis no longer leaves the 18 flops of a ROM read port. The project's
own clock report still misses on that run (379.1 ps insertion, 101.7 ps skew at SS).

Views
-----

``make views`` builds the final layout if it is not up to date and collects the hand-off views
in ``build/pcc/views``. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``pcc.gds``
     - layout, with the kit's cell layouts as instances
     - final stage, streamed by KLayout from the DEF
   * - ``pcc.lef``
     - abstract, pins and an obstruction over the whole outline on M1 to M9
     - final stage (``write_abstract_lef -bloat_occupied_layers``)
   * - ``pcc.v``
     - flat netlist, fill and tap cells included
     - final stage
   * - ``pcc_SS.spef``, ``pcc_FF.spef``
     - extracted parasitics, identical because the kit has one set of extraction rules
     - final stage (OpenRCX)
   * - ``pcc_SS.lib``, ``pcc_FF.lib``
     - timing models of the functional mode, one corner each
     - final stage (``flow/liberty.tcl``, one session a corner)
   * - ``pcc_func.sdc``, ``pcc_shift.sdc``
     - constraints of each mode, with the port delays resolved for the routed tree
     - ``flow/views.tcl``
   * - ``pcc_scan_chains.txt``
     - order of the flops in each scan chain, from scan input to scan output
     - placement stage

The project's constraints (``constraints/func.sdc`` and ``shift.sdc``) place each port
delay against the mean clock arrival at the block's registers through a helper of the sign-off
tool, which you will not have. ``flow/views.tcl`` therefore reads the final database with both
corners' timing views and parasitics in OpenROAD, reads the mode's constraints, and writes them
back with ``write_sdc``. Each port delay then names the register nearest the mean clock arrival
at both corners (``-reference_pin``), so the written files need nothing but the netlist and the
kit's Liberty. The script fails if any port delay is left without a reference register. Because
the register is chosen over both corners together, it can differ from the one that the sign-off
tool picks one corner at a time. In the release run it was within 0.2 ps of the mean at both
corners.

``make views`` then reads each written file in a plain ``sta`` session, with ``pcc.v``, the
kit's Liberty of the corner and ``pcc_CORNER.spef`` (``flow/views_check.tcl``). The check
refuses any ``source`` command, fails on any warning or error while the file is read, and fails
where ``check_setup`` finds a clock or a port delay missing or a combinational loop. The target
``views-selftest`` shows that it fails on ``constraints/func.sdc`` and on a written file with one
constraint on a port that does not exist. Both ``make views`` and ``views-selftest`` passed in
the release run.

.. list-table:: Plain ``sta`` read of the written constraints (``make views``, release run)
   :header-rows: 1

   * - Mode
     - Corner
     - Read
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Untimed endpoints
   * - ``func``
     - SS
     - no warning
     - 13.7
     - 17.2
     - 0
   * - ``func``
     - FF
     - no warning
     - 218.8
     - 6.1
     - 0
   * - ``shift``
     - SS
     - no warning
     - 5,608.7
     - 24.2
     - 1,184
   * - ``shift``
     - FF
     - no warning
     - 5,732.7
     - 6.1
     - 1,184

The setup slack at SS and the hold slacks in ``func`` equal those of the sign-off run. In shift
mode ``scan_en`` is held high, and OpenSTA then passes no clock through the kit's clock gate, so the
1,184 registers behind the four clock gates launch and capture nothing there. The 1,184
endpoints that only they feed are left untimed in plain OpenSTA. The check accepts an
unconstrained endpoint only where all the start points that feed it are such registers. The
sign-off tool times those paths.

The netlist holds fill and tap cells, which have no Liberty view. A plain ``sta`` reads each of
them as a black box with a warning. They have no signal pins.

Pins
----

Each port is registered next to its pin, and each output comes straight from a flop. Pins on
the north and south edges are on M5, pins on the west and east edges on M4. Positions are from
the lower left corner of the outline, as ``pcc.lef`` of the release run gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - south
     - M5
     - ``clk``, ``axi_clk``, ``rst_n``
     - x = 11.63, 11.72 and 11.82
   * - south
     - M5
     - ``ref_valid``, ``ref_i[9:0]``, ``ref_q[9:0]``
     - x = 141.6 to 143.5
   * - west
     - M4
     - ``rx_valid``, ``rx_i[9:0]``, ``rx_q[9:0]``, ``scan_en``, ``scan_in[7:0]``
     - y = 77.5 to 80.3
   * - east
     - M4
     - ``out_valid``, ``out_i[11:0]``, ``out_q[11:0]``, ``out_lock``, ``scan_out[7:0]``
     - y = 87.5 to 90.6
   * - north
     - M5
     - ``hop_*``, ``s_axi_*``, ``axi_rst_n``
     - x = 140.7 to 155.0
   * - north
     - M5
     - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, which are not read
     - x = 197.9 to 198.2

The abstract obstructs M1 to M9 over the whole outline, so the chip cannot
route over the block. You reach the supply on the ``VDD`` and ``VSS`` pin shapes of the M9
straps.

Clocks
------

``clk`` enters at the southwest corner of the south edge. A trunk of SLVT ``BUFx16f`` buffers
carries it north and east to the roots of its tree, because the memories and most of the datapath
lie to the north and east. In the release run the trunk has 2 buffers over 98.3 um and ends at
(71.2, 40.8) um. ``axi_clk`` enters beside it and has a separate trunk and tree, delayed at its
root so that the registers that cross between the clocks are clocked within 15 ps of each other.
Inside the block the crossings are timed as ordinary paths with both pins' rising edges aligned, so
you must deliver ``axi_clk`` with its rising edge at the pin on every second rising edge of
``clk``. Skew between the two pins comes out of the crossing paths' hold slack at FF, which
``make views`` gives as 16.2 ps from ``axi_clk`` to ``clk`` and 50.2 ps from ``clk`` to ``axi_clk``
in the release run. ``clk`` can therefore arrive at most 16.2 ps after ``axi_clk``, and ``axi_clk``
at most 50.2 ps after ``clk``. The crossings have 274.3 ps or more of setup slack at SS.

The port budgets count from the mean clock arrival at the block's registers. You must clock the
chip's registers that exchange data with ``pcc`` at that time, that is at your latency to
the ``clk`` pin plus the figures below, or take the difference out of the budgets. The Liberty
views carry the block's tree in their arcs, so a chip timed with them sees this directly.

.. list-table:: Insertion delay that the chip must match (``make views``, release run)
   :header-rows: 1

   * - Clock
     - Mode
     - Reference register
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - ``func``
     - ``u_sequencer.queue_context[5][3]$_DFFE_PP_``
     - 301.4
     - 215.7
   * - ``clk``
     - ``shift``
     - ``u_predictor.uw_h[2]$_DFFE_PP_``
     - 302.1
     - 216.6
   * - ``axi_clk``
     - both
     - ``u_axil.request_data[1]$_DFFE_PP_``
     - 284.6
     - 189.8

The clock report gives the arrival at each sink of the routed tree with its extracted
parasitics, midway between early and late, grouped into the flops of each clock and the three
kinds of memory. Each group is judged against the specification's 350 ps of insertion and 80 ps
of skew. You renew it with ``make clock-report``, which writes
``build/pcc/reports/clock_report.txt``. The excerpt below is from the final layout of the
release run::

    SS
      group                   sinks earliest     mean   latest     skew
      clk flops               15649    280.8    301.5    355.9     75.1  OVER
      axi_clk flops              88    282.9    284.8    286.3      3.4  ok
      history memories            4    301.1    307.1    311.7     10.6  ok
      register files             24    305.7    327.5    365.8     60.1  OVER
      context memories            2    296.0    302.0    308.0     12.0  ok
      clk, all sinks          15679    280.8    301.5    365.8     85.1  OVER
    FF
      group                   sinks earliest     mean   latest     skew
      clk flops               15649    194.9    215.7    266.9     72.0  ok
      axi_clk flops              88    188.0    189.9    191.6      3.6  ok
      history memories            4    216.0    221.7    227.2     11.3  ok
      register files             24    213.2    235.5    271.4     58.1  ok
      context memories            2    209.9    215.7    221.5     11.5  ok
      clk, all sinks          15679    194.9    215.7    271.4     76.5  ok

Each register file has a read and a write clock pin, both on ``clk``, so the 12 files give 24
sinks. The latest column is the insertion delay. The report fails at SS on three rows. The
latest register file pin is at 365.8 ps and the latest ``clk`` flop at 355.9 ps, against
350 ps, and the skew over all ``clk`` sinks is 85.1 ps, against 80 ps. Every group is within
the limits at FF. The late register files are ``ring[8]`` and ``ring[9]`` (365.1 and 365.8 ps
at SS). The report also lists each memory clock pin.

Port timing
-----------

The budgets below are the specification's, in the functional mode at SS with 5% OCV, 30 ps of
setup and 8 ps of hold uncertainty. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each
output carries 5 fF. The minimum delays are zero, counted from the same mean clock arrival.
The memories have only a typical view, so their cell delays carry a 10% derate in place of 5%.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``rx_*``
     - ``clk``
     - 370
     -
   * - ``ref_*``
     - ``clk``
     - 460
     -
   * - ``hop_*``
     - ``clk``
     - 500
     -
   * - ``out_*``
     - ``clk``
     -
     - 420
   * - ``s_axi_*``
     - ``axi_clk``
     - 930
     - 930
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``, ``rst_n``
     - ``clk``
     - 370.4 (40% of the period)
     - 370.4
   * - ``scan_in[7]``, ``scan_out[7]``, ``axi_rst_n``
     - ``axi_clk``
     - 740.7 (40% of the period)
     - 740.7

``rst_n`` and ``axi_rst_n`` enter only their synchronizers. Their path to the first stage is
bounded by one period of their clock (``set_max_delay -ignore_clock_latency``) and has no hold
check. In the shift mode both clocks run at 10 ns and each port has 4 ns, 40% of the period.

The Liberty views model the functional mode only, at SS and FF, and were written with the
functional constraints in force, derates included, without the input driving cells and with
zero clock source latency. They give setup and hold arcs on 160 inputs against ``clk`` or
``axi_clk`` (``rst_n`` and ``axi_rst_n`` have setup only), clock-to-output arcs on 73 outputs,
and the block's tree as the minimum and maximum clock tree path of each clock pin. ``scan_en``
is held low, so it has no arc, and neither do the four address bits that are not read or
``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, which are always zero. The views carry no power data,
and their area is the area of the instances that the timing model counts (28,059.4 um2 in the
release run), not the outline. Shift timing is in ``pcc_shift.sdc`` only.

.. list-table:: Tree in the Liberty views (rising edge, release run)
   :header-rows: 1

   * - Clock pin
     - SS minimum (ps)
     - SS maximum (ps)
     - FF minimum (ps)
     - FF maximum (ps)
   * - ``clk``
     - 265.6
     - 366.5
     - 186.2
     - 273.8
   * - ``axi_clk``
     - 271.2
     - 283.2
     - 181.4
     - 190.5

Resets
------

Both resets are active low and asynchronous. Each passes through a synchronizer of two flops on
its clock, so you can assert and release it at any time, in any order relative to the
other, and together or overlapping, as long as each is held for its minimum. No port
accepts a transfer while the logic behind it is in reset. :doc:`interface` (Resets) gives the
derivations and the edge at which the first transfer after each reset is accepted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Alone, it
   * - ``rst_n``
     - 4 ``clk`` cycles (3.7 ns)
     - clears the datapath, sequencer and registers and all context valid bits. The streams
       are not processed (``out_valid`` low), hop notices are refused, and the AXI port holds
       all READY signals low.
   * - ``axi_rst_n``
     - 102 ``axi_clk`` cycles (188.9 ns)
     - clears the AXI front end and the core's request slot. A response in flight is dropped,
       and READY stays low until the slot is empty. The registers and the record window keep
       their contents.

After ``rst_n`` all contexts are cold. Software must write each context's start state through
the record window before its first dwell (:doc:`spec`, Cold context).

Scan
----

All flops are ``SDFH`` scan flops, stitched into 8 chains so that no chain changes clock and
no lockup latch is needed. In the shift mode both clocks run at 100 MHz and ``scan_en`` is high,
which also opens the clock gates. ``SDFH`` has only an inverted output, so a chain inverts once
per flop. In the release run chains 1, 3, 4, 5 and 6 have an odd length and return the
shifted pattern inverted, and chains 0, 2 and 7 have an even length and return it as shifted
in. ``pcc_scan_chains.txt`` lists the order.

.. list-table:: Scan chains (``pcc_scan_chains.txt``, release run)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Input
     - Output
   * - 0 to 6
     - ``clk``
     - 2,236 in chains 0 and 2, 2,229 in chain 4, 2,237 in the others
     - ``scan_in[6:0]``, west
     - ``scan_out[6:0]``, east
   * - 7
     - ``axi_clk``
     - 88
     - ``scan_in[7]``, west
     - ``scan_out[7]``, east

``make scan-sim`` flushes a pattern through each chain of the routed netlist. It passed in the
release run (8 chains, 15,737 flops, no mismatch).

Supply
------

The supply nets are ``VDD`` and ``VSS``, at 0.63 V at the slow corner. Each row has rails on M1
and M2. M8 carries horizontal and M9 vertical straps 2.0 um wide, one ``VDD`` and one ``VSS``
strap in each 8 um. M7 risers at a 4 um pitch take the rails up to M8, and M5 straps over
each memory reach its M4 supply pins. M8 and M9 are kept for the supply, and signals are
routed on M1 to M7 only.

The block assumes that bumps land directly on its M9 straps. ``VDD`` bumps are centred from
(9, 9) um and ``VSS`` bumps from (29, 29) um, each at a 40 um pitch in both directions, and ``VDD``
has one more column at x = 273 um by the east edge. This gives 40 ``VDD`` and 28 ``VSS`` bumps over
the outline. Each bump has a 16 um pad on a strap of its own net. The drop analysis feeds each bump
at points 2 um apart along that strap under the pad, 296 points for ``VDD`` and 224 for ``VSS`` in
the release run, as ideal sources. The drop from the package to the bump is not included and comes
on top, since the drops of the levels add.

.. list-table:: Static drop at SS, 0.63 V, 196.9 mW, an estimate (``signoff`` ir, release run)
   :header-rows: 1

   * - Net
     - Worst drop
     - Where
     - Limit
   * - ``VDD``
     - 12.7 mV (2.02%)
     - register file ``ring[4]``, at (232.1, 160.2) um
     - 3%
   * - ``VSS``
     - 17.1 mV (2.72%)
     - register file ``ring[5]``, at (251.3, 160.5) um
     - 3%

Power
-----

The power behind the drop analysis is that of the sign-off run's power check, at the slow corner
(SS, 0.63 V, 100 C), in the functional mode. The logic's power comes from the activity of the
testbench's sustained workload (seed 1, 93.4 us of simulated time at 926 ps), run on the final
netlist with the extracted parasitics. The memories have only a typical view, so their power,
like their timing, is an estimate. The split below is read from the power check's table of
instances.

The sign-off configuration adds 3 mW to each register file and 4 mW to each other memory
(``macro_mw`` in ``signoff/pcc.toml`` and in the limits). The tool adds that figure to the power
that the kit's memory view gives at the workload's activity, so each memory carries both. The
register file's view counts internal power on both its read and write clock pins. The memories
therefore carry 149.5 mW in the analysis, not the 60 mW that the grid was sized for
(:doc:`floorplan`, Power grid).

.. list-table:: Power per memory in the drop analysis, estimates (``signoff`` power, release run)
   :header-rows: 1

   * - Memory
     - Count
     - Kit view (mW each)
     - Added (mW each)
     - Analysed (mW each)
     - Total (mW)
   * - ``fakeregfile_128x64``, reference ring
     - 12
     - 5.94
     - 3.0
     - 8.94
     - 107.3
   * - ``fakeram7_64x256``, context state
     - 2
     - 3.03
     - 4.0
     - 7.03
     - 14.1
   * - ``fakeram_256x128``, dwell history
     - 4
     - 3.03
     - 4.0
     - 7.03
     - 28.1
   * - all memories
     - 18
     - 89.5 in total
     - 60.0 in total
     -
     - 149.5

.. list-table:: Power at SS, sustained workload (``signoff`` power, release run)
   :header-rows: 1

   * - Part
     - Power (mW)
   * - clock tree
     - 12.5
   * - flops
     - 20.1
   * - combinational logic
     - 14.9
   * - memories, as above
     - 149.5
   * - total
     - 196.9

Leakage is 4.2 mW of the total.

Registers
---------

The register map, the record window and the outcome of accesses that meet the core's
events are given in :doc:`interface` (Registers). The port has a 12-bit byte address and 32-bit
registers on ``axi_clk``, and ``ID`` at 0x000 reads 0x50434301.

Open items
----------

Each miss of the sign-off or of the project's own checks stands in ``signoff/pending`` with its
figure, and the README lists the main ones. The size is listed here as well, because it is more
than twice the first estimate. The sign-off verdict of the release run is SIGNOFF FAIL, with 22
classes passed. Of the failed classes, routing, ir and slack failed only because their pending rows
still named misses of run route3, while every item under them passed. rtl failed on a miss of its
own, and clocks and electrical are open. Setup, port skew, routing and the static drop pass in the
release run (setup +13.7 ps at SS, port skew 28.9 ps at SS, no router marker, 2.02% on ``VDD``).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (release run)
     - Target
   * - Registers against the RTL
     - 20 of 16,049 registers not matched, the bits of ``u_echo.turns``. Synthesis made the
       arctangent table of ``u_echo`` a ROM and merged the count register into its read port,
       so 18 flops of the netlist have no RTL name. The gate-level runs and the testbench
       passed. Synthesis now keeps registers out of read ports, but that netlist has not been
       laid out.
     - every register matched
   * - Clock insertion
     - 365.8 ps at the latest register file (``ring[9]``), 355.9 ps at the latest ``clk`` flop,
       at SS
     - 350 ps
   * - Clock skew
     - 85.1 ps over all ``clk`` sinks at SS (75.1 ps among the ``clk`` flops, 60.1 ps among the
       register files)
     - 80 ps
   * - Clock pin slew at TT
     - 94.1 ps, 27 of 15,737 pins over, worst at ``u_refbuf.ring_data[3][61]``
     - 60 ps
   * - Signal slew
     - 3 pins over 0.32 ns at SS and none at TT or FF, worst 0.3456 ns at ``place19298/A``
       behind hold delay cell ``hold26666`` (``HB4xp67``), which drives 18.0 fF over a net
       routed with 82.7 um of wire between pins 26 um apart. No pin is over the load limit.
     - 0.32 ns and 23.04 fF
   * - Size
     - 113,497 cells placed (100,234 at synthesis)
     - about 50,000 planned, corrected to about 100,000 (:doc:`spec`)
   * - Arithmetic
     - the limits that the reference model shows (:doc:`spec`, Limitations)
     -
