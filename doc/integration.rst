Integration
===========

``pcc`` is handed to the chip as one flat hard block of 285.12 by 178.20 um on ASAP7, with its
18 memories inside. It has two clocks from the same PLL (``clk`` at 1.08 GHz and ``axi_clk`` at
540 MHz, rising edges aligned), one supply pair (``VDD`` and ``VSS``) and a power grid that ends
in straps on M9, on which bumps are assumed to land directly. Its signals use M1 to M7. What you
see at the ports and registers is specified in :doc:`interface`, and the block's floorplan and
tree are described in :doc:`floorplan`.

This page describes release 1.1, whose clock tree is built to a slew limit on every clock
path. The figures on it come from run route7 (``runs/route7.rst``), the development run of the
release 1.1 flow, whose layout the release 1.1 build made again from an empty build folder
(``runs/release1_1.rst``), where ``make signoff`` with the release bars gave SIGNOFF PASS with 29
classes passed and every own check passing. On route7's layout, ``make signoff`` from the build
folder gave
SIGNOFF PASS with 28 classes passed and every one of the project's own checks passing, and
``make views`` and ``make views-selftest`` passed. Each table names the run and the report or
command that it comes from. Release 1.0 (commit ``ff3c19d``, the layout of run route6,
``runs/release1_0.rst``) has the same RTL, outline, pins and grid; its tree and figures differ as
:doc:`floorplan` (Clock tree) and the runs record.

One requirement is still open. The reference model misses the specification's 25 dB of
cancellation over part of the service envelope, as ``signoff/pending`` (row
``cancellation_envelope``) and the README record. Its figures are under Open items below.

Views
-----

``make views`` builds the final layout if it is not up to date and collects the hand-off views
in ``build/pcc/views``. None of them is kept in the repository. The sizes are those of
route7's layout, from ``make views`` after its ``make signoff``; ``make views-selftest`` passed
on the same layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
     - Size (bytes)
   * - ``pcc.gds``
     - layout, with the kit's cell layouts as instances
     - final stage, streamed by KLayout from the DEF
     - 208,639,696
   * - ``pcc.lef``
     - abstract, pins and an obstruction over the whole outline on M1 to M9
     - final stage (``write_abstract_lef -bloat_occupied_layers``)
     - 13,300,598
   * - ``pcc.v``
     - flat netlist, fill and tap cells included
     - final stage
     - 40,663,663
   * - ``pcc_SS.spef``, ``pcc_FF.spef``
     - extracted parasitics, identical because the kit has one set of extraction rules
     - final stage (OpenRCX)
     - 219,520,811 each
   * - ``pcc_SS.lib``, ``pcc_FF.lib``
     - timing models of the functional mode, one corner each
     - final stage (``flow/liberty.tcl``, one session a corner)
     - 177,005 and 176,808
   * - ``pcc_func.sdc``, ``pcc_shift.sdc``
     - constraints of each mode, with the port delays resolved for the routed tree
     - ``flow/views.tcl``
     - 107,644 and 108,114
   * - ``pcc_scan_chains.txt``
     - order of the flops in each scan chain, from scan input to scan output
     - placement stage
     - 644,105

Both Liberty views give the cell the area of its outline, 285.12 by 178.20 um (50,808.38 um2),
which the final stage writes into them (``flow/liberty.tcl``). Release 1.0's views gave 28,091.6
um2, the area of the instances that the timing model counts; budget that release by its outline
as well.

The project's constraints (``constraints/func.sdc`` and ``shift.sdc``) place each port
delay against the mean clock arrival at the block's registers through a helper of the sign-off
tool, which you will not have. ``flow/views.tcl`` therefore reads the final database with both
corners' timing views and parasitics in OpenROAD, reads the mode's constraints, and writes them
back with ``write_sdc``. Each port delay then names the register nearest the mean clock arrival
at both corners (``-reference_pin``), so the written files need nothing but the netlist and the
kit's Liberty. The script fails if any port delay is left without a reference register. Because
the register is chosen over both corners together, it can differ from the one that the sign-off
tool picks one corner at a time. In route7 it was within 0.1 ps of the mean at both corners.

``make views`` then reads each written file in a plain ``sta`` session, with ``pcc.v``, the
kit's Liberty of the corner and ``pcc_CORNER.spef`` (``flow/views_check.tcl``). The check
refuses any ``source`` command, fails on any warning or error while the file is read, and fails
where ``check_setup`` finds a clock or a port delay missing or a combinational loop. The target
``views-selftest`` shows that it fails on ``constraints/func.sdc`` and on a written file with one
constraint on a port that does not exist. Both ``make views`` and ``views-selftest`` passed on
the layout of route7.

.. list-table:: Plain ``sta`` read of the written constraints (``make views``, route7)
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
     - 7.9
     - 17.3
     - 0
   * - ``func``
     - FF
     - no warning
     - 248.9
     - 7.6
     - 0
   * - ``shift``
     - SS
     - no warning
     - 5,601.7
     - 22.8
     - 1,184
   * - ``shift``
     - FF
     - no warning
     - 5,739.9
     - 7.6
     - 1,184

The setup slack at SS and the hold slacks in ``func`` equal those of route7's sign-off. In shift
mode ``scan_en`` is held high, and OpenSTA then passes no clock through the kit's clock gate, so the
1,184 registers behind the four clock gates launch and capture nothing there. The 1,184
endpoints that only they feed are left untimed in plain OpenSTA. The check accepts an
unconstrained endpoint only where all the start points that feed it are such registers. The
sign-off tool times those paths.

On the main line's signed-off layout (run route12, ``runs/route12.rst``) the bank gates put
9,376 registers behind clock gates, the AXI read data and response registers among them. In
the shift mode the plain read then leaves output ports untimed as well, among them
``s_axi_rdata``, ``s_axi_rresp[1]`` and ``scan_out[7]``, whose chain ends on a gated register, and the check,
which had looked up only register pins, failed on ``s_axi_rdata[0]``. It now traces an output
port's start points as it does a pin's, and ``views-selftest`` shows it failing on a written
shift-mode file in which the ungated ``out_valid`` register launches nothing. ``make views``
and ``make views-selftest`` then passed on route12's layout:

.. list-table:: Plain ``sta`` read of the written constraints (``make views``, route12)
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
     - 19.9
     - 25.4
     - 0
   * - ``func``
     - FF
     - no warning
     - 199.3
     - 9.6
     - 0
   * - ``shift``
     - SS
     - no warning
     - 5,605.0
     - 25.9
     - 13,413
   * - ``shift``
     - FF
     - no warning
     - 5,753.3
     - 9.7
     - 13,413

The ``func`` slacks equal route12's sign-off at SS and FF. ``scan_en`` reaches 16,550 pins in
route12's layout, the farthest at 2,924.9 ps at SS (1,978.0 ps at FF) and the nearest at
91.5 ps (55.9 ps).

The netlist holds fill and tap cells, which have no Liberty view. A plain ``sta`` reads each of
them as a black box with a warning. They have no signal pins.

Pins
----

Each port is registered next to its pin, and each output comes straight from a flop. Pins on
the north and south edges are on M5, pins on the west and east edges on M4. Positions are from
the lower left corner of the outline, as ``pcc.lef`` of route7 gives them (the same as
route6's).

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
lie to the north and east. In route7 the trunk has 4 buffers, 80, 79 and 84 um apart, and ends
at (148.8, 108.5) um between two root buffers 19 um south and 20 um north of it. ``axi_clk`` enters beside it and has a separate trunk and tree, delayed at its
root so that the registers that cross between the clocks are clocked within 15 ps of each other.
Inside the block the crossings are timed as ordinary paths with both pins' rising edges aligned, so
you must deliver ``axi_clk`` with its rising edge at the pin on every second rising edge of
``clk``. Skew between the two pins comes out of the crossing paths' hold slack at FF, which
``make views`` gives as 10.6 ps from ``axi_clk`` to ``clk`` and 33.4 ps from ``clk`` to ``axi_clk``
in route7 (route6: 21.5 and 51.7 ps). ``clk`` can therefore arrive at most 10.6 ps after
``axi_clk``, and ``axi_clk`` at most 33.4 ps after ``clk``. The crossings have 345.1 ps or more of
setup slack at SS.

The port budgets count from the mean clock arrival at the block's registers. You must clock the
chip's registers that exchange data with ``pcc`` at that time, that is at your latency to
the ``clk`` pin plus the figures below, or take the difference out of the budgets. The Liberty
views carry the block's tree in their arcs, so a chip timed with them sees this directly.

.. list-table:: Insertion delay that the chip must match (``make views``, route7)
   :header-rows: 1

   * - Clock
     - Mode
     - Reference register
     - SS (ps)
     - FF (ps)
   * - ``clk``
     - ``func``
     - ``u_filter.half_k1_low[4][5]$_DFF_P_``
     - 297.9
     - 213.2
   * - ``clk``
     - ``shift``
     - ``u_filter.half_k1_high[4][4]$_DFF_P_``
     - 298.4
     - 213.7
   * - ``axi_clk``
     - both
     - ``u_axil.request_data[7]$_DFFE_PP_``
     - 312.4
     - 209.2

The clock report gives the arrival at each sink of the routed tree with its extracted
parasitics, midway between early and late, grouped into the flops of each clock and the three
kinds of memory. Each group is judged against the specification's 350 ps of insertion and 80 ps
of skew. You renew it with ``make clock-report``, which writes
``build/pcc/reports/clock_report.txt``. The excerpt below is from the final layout of
route7::

    SS
      group                   sinks earliest     mean   latest     skew
      clk flops               15631    270.5    298.0    317.1     46.6  ok
      axi_clk flops              88    310.9    312.4    314.3      3.5  ok
      history memories            4    258.0    281.6    302.2     44.2  ok
      register files             24    294.7    301.6    311.6     16.9  ok
      context memories            2    309.0    310.5    311.9      2.9  ok
      clk, all sinks          15661    258.0    298.0    317.1     59.0  ok
    FF
      group                   sinks earliest     mean   latest     skew
      clk flops               15631    192.3    213.1    232.1     39.8  ok
      axi_clk flops              88    207.6    209.1    210.8      3.2  ok
      history memories            4    181.7    202.1    214.3     32.6  ok
      register files             24    208.2    213.7    219.6     11.4  ok
      context memories            2    222.4    222.4    222.4      0.0  ok
      clk, all sinks          15661    181.7    213.1    232.1     50.4  ok

Each register file has a read and a write clock pin, both on ``clk``, so the 12 files give 24
sinks. The latest column is the insertion delay. Every group is within the limits at both
corners. The latest sink is a ``clk`` flop of the receive input register, and the latest
register file is ``ring[2]`` (311.6 ps at SS). The report also lists each memory clock pin.

Both modes' constraints limit the slew on every clock path of ``clk`` and ``axi_clk`` to 74 ps
(``set_max_transition -clock_path``, :doc:`floorplan`, Clock-path slew limit). ``make
clock-slew`` reads the slew at every pin of both trees, buffers, gates and clock pins, at SS, TT
and FF in both modes, and fails where one is over. On route7's layout it read 17,147 pins with
none over: 59.1 ps at worst at SS (``clkbuf_leaf_1_clk_regs/A``), 54.1 ps at TT and 55.2 ps at FF
(``clkbuf_leaf_172_clk_regs/A``). Release 1.0 set no such limit, and its worst tree pin reads
126.9 ps at FF. The sign-off judges the slew at the register clock pins against 60 ps at TT
(43.4 ps in route7).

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
and their area is the outline's (Views, above). Shift timing is in ``pcc_shift.sdc`` only. The
counts of arcs are those of route7's views.

.. list-table:: Tree in the Liberty views (rising edge, route7)
   :header-rows: 1

   * - Clock pin
     - SS minimum (ps)
     - SS maximum (ps)
     - FF minimum (ps)
     - FF maximum (ps)
   * - ``clk``
     - 246.1
     - 318.1
     - 174.6
     - 233.9
   * - ``axi_clk``
     - 298.1
     - 312.2
     - 200.2
     - 210.4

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
     - clears the control state of the datapath, the sequencer, the registers and all context
       valid bits. The streams are not processed (``out_valid`` low), hop notices are refused,
       and the AXI port holds all READY signals low. The tap banks keep their contents, so
       ``out_i`` and ``out_q`` are undefined and ``out_lock`` is low until the first dwell
       starts.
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
per flop. In route7 chain 4 has an odd length and returns the shifted pattern inverted, and
the other seven chains have an even length and return it as shifted in.
``pcc_scan_chains.txt`` lists the order.

.. list-table:: Scan chains (``pcc_scan_chains.txt``, route7)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Input
     - Output
   * - 0 to 6
     - ``clk``
     - 2,227 in chain 4, 2,234 in the others
     - ``scan_in[6:0]``, west
     - ``scan_out[6:0]``, east
   * - 7
     - ``axi_clk``
     - 88
     - ``scan_in[7]``, west
     - ``scan_out[7]``, east

``make scan-sim`` flushes a pattern through each chain of the routed netlist. It passed in
route7 (8 chains, 15,719 flops, no mismatch).

``scan_en`` is held constant in both modes (low in the functional mode, high in the shift mode),
so no mode times it. It must settle before the first shift edge after it rises and before the
first capture edge after it falls. Its delay from the pin to the scan-enable pins of the flops
and clock gates, through its buffers and delay cells, on route7's layout with its extracted
parasitics, is given below. The figures come from ``scripts/scan_enable.tcl``, which ``make
views`` runs. On release 1.0's layout the same script gave 2,619.5 ps to the farthest pin at SS
and 57.1 ps to the nearest at FF.

.. list-table:: Delay of ``scan_en`` to its 15,723 pins (``make views``, route7)
   :header-rows: 1

   * - Corner
     - Farthest pin, late
     - Nearest pin, early
   * - SS
     - 2,626.9 ps (``u_refbuf.ring_data[4][0]``)
     - 83.7 ps (``rx_line[1][15]``)
   * - FF
     - 1,783.3 ps (``u_refbuf.ring_data[8][0]``)
     - 51.0 ps (``rx_line[1][15]``)

Allow at least 2.7 ns at SS between a change of ``scan_en`` and the next active clock edge,
which a shift period of 10 ns covers with margin.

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
route7, as ideal sources. The drop from the package to the bump is not included and comes
on top, since the drops of the levels add.

.. list-table:: Static drop at SS, 0.63 V, 197.0 mW, an estimate (``signoff`` ir, route7)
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

The power behind the drop analysis is that of route7's power check, at the slow corner
(SS, 0.63 V, 100 C), in the functional mode. The logic's power comes from the activity of the
testbench's sustained workload (seed 1, 93.4 us of simulated time at 926 ps), run on the final
netlist with the extracted parasitics. The memories have only a typical view, so their power,
like their timing, is an estimate. The power of each memory below is read from the power
check's table of instances, and the split by part from its report.

The sign-off configuration adds 3 mW to each register file and 4 mW to each other memory
(``macro_mw`` in ``signoff/pcc.toml`` and in the limits). The tool adds that figure to the power
that the kit's memory view gives at the workload's activity, so each memory carries both. The
register file's view counts internal power on both its read and write clock pins. The memories
therefore carry 149.5 mW in the analysis, not the 60 mW that the grid was sized for
(:doc:`floorplan`, Power grid).

.. list-table:: Power per memory in the drop analysis, estimates (``signoff`` power, route7)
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

.. list-table:: Power at SS, sustained workload (``signoff`` power, route7)
   :header-rows: 1

   * - Part
     - Power (mW)
   * - clock tree
     - 12.4
   * - flops
     - 20.1
   * - combinational logic
     - 15.0
   * - memories, as above
     - 149.5
   * - total
     - 197.0

Leakage is 4.2 mW of the total.

Memory clock gating (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 gates every memory clock pin by its enable, and its layout is not finished, so the
figures below are estimates and not the sign-off's. The saving at the memories rests on the kit
views, which charge 1.345 pJ on every rise and every fall of a memory clock pin whatever its
enables, plus 0.129 mW of leakage. A pin that is clocked in every cycle thus takes 2.91 mW at
1.08 GHz. The share of cycles in which each pin is clocked comes from the memory clock test
(:doc:`verification`, Memory clock test) over the whole workload run on the release 1.2 RTL,
691,541 cycles, and the 3 and 4 mW that the sign-off adds to each memory stay as they are.

.. list-table:: Memory power by group at SS, sustained workload, estimates
   :header-rows: 1

   * - Group
     - Clocked share of cycles
     - Kit views ungated, release 1.1 (mW)
     - Kit views gated, estimate (mW)
     - Added by the sign-off (mW)
   * - 12 register files
     - ``rclk`` 8.1 to 8.5%, ``wclk`` 2.8%
     - 71.3
     - 5.4
     - 36.0
   * - 2 context memories
     - 0.07 and 0.09%
     - 6.1
     - 0.26
     - 8.0
   * - 4 history memories
     - 0.25 to 0.28%
     - 12.1
     - 0.55
     - 16.0
   * - all memories
     -
     - 89.5
     - 6.2
     - 60.0

The memories would then carry about 66 mW against 149.5 mW. If the gated banks bring the logic
from 47.5 mW to about 40 mW, the block takes about 107 mW against the release target of 120 mW.

Power of the gated layout, before its ECO (route10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run route10 took the release 1.2 flow to the detailed route, and its ECO and final stage were not
reached (``runs/route10.rst``). The sign-off's power check was run on that routed database
alone, as ``signoff run --only power,ir`` with a copy of ``signoff/pcc.toml`` whose ``odb``
names the routed database: the same workload, corner, mode and extraction as a sign-off, on a
layout that lacks only the ECO's 73 hold buffers, 3 clock splits and one slew buffer of its
first pass and whatever a second pass would add. It is therefore a development reading, not
release 1.2's sign-off figure. Its table of instances gives, at SS on the sustained workload
(activity over the mixed dwells, 0 to 93,363 ns of the run):

.. list-table:: Memory power by group at SS, sustained workload (``signoff`` power, route7 and route10)
   :header-rows: 1

   * - Group
     - Kit views, release 1.1, ungated (mW)
     - Kit views, route10, gated (mW)
     - Added by the sign-off (mW)
   * - 12 register files
     - 71.3
     - 5.29 (0.42 to 0.46 each; 1.55 of leakage)
     - 36.0
   * - 2 context memories
     - 6.1
     - 0.26 (0.131 each; 0.26 of leakage)
     - 8.0
   * - 4 history memories
     - 12.1
     - 0.54 (0.135 each; 0.52 of leakage)
     - 16.0
   * - all memories
     - 89.5
     - 6.10
     - 60.0

So the memories carry 66.1 mW in the analysis against 149.5 mW in release 1.1, within 0.1 mW of
the estimate above. The saving rests on the kit views, which charge every edge of an idle
memory's clock pin: a gated pin that sees no edge costs only leakage in them, and the 60 mW that
the sign-off adds for the memories' own power is unchanged by the gates.

.. list-table:: Power at SS by part, sustained workload (``signoff`` power, route7, route10 and route12)
   :header-rows: 1

   * - Part
     - Route7, release 1.1 (mW)
     - Route10, before its ECO (mW)
     - Route12, signed off (mW)
   * - clock tree (clock buffers and the clock gates: 813 in route10, 818 in route12)
     - 12.4
     - 15.1
     - 15.0
   * - flops
     - 20.1
     - 11.9
     - 11.9
   * - combinational logic
     - 15.0
     - 14.2
     - 14.3
   * - memories, as above
     - 149.5
     - 66.1
     - 66.1
   * - total
     - 197.0
     - 107.2
     - 107.3
   * - leakage, included above
     - 4.2
     - 4.5
     - 4.5

The route10 column is the check's own split (``clock_power_mw``, ``sequential_power_mw``,
``combinational_power_mw``, ``macro_power_mw``, ``leakage_power_mw``; ``power_mw`` 107.24). The
flops fall by 8.2 mW with the gated capture registers and banks, the clock tree rises by 2.7 mW
with the gates and their copies, and the block takes 107.2 mW against the target of 120 mW.
Summed by cell kind from its table of instances, the 813 clock gates take 1.92 mW and the 4,652
hold delay cells 0.17 mW.

The drop analysis of the same run, at that power, reads 5.87 mV (0.93%) on ``VDD`` and 9.35 mV
(1.48%) on ``VSS``, against 2.02% and 2.72% in route7 and the 3% limit per rail, with ideal
sources at the same 296 and 224 points (``signoff`` ir, route10's routed database). Where on the
core the worst points lie was not read.

Power of the signed-off gated layout (route12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run route12 built the RTL of the reset mend, which keeps release 1.2's gates, from an empty
build folder to its final layout, and its sign-off passed (``runs/route12.rst``). Its power
check gives 107.3 mW at SS on the sustained workload (``power_mw`` 107.26; the route12 column
above is the check's own split, with the memories at 66.09 mW), against 197.0 mW in release 1.1
and the target of 120 mW. The drop analysis of that sign-off reads 11.1 mV (1.76%) on ``VDD``,
at a clock buffer near the core's centre, and 8.16 mV (1.30%) on ``VSS``, against 3%. This is a
sign-off figure of the main line; it is not a release's, since release 1.2 has not passed the
release bars (README, Sign-off state).

Registers
---------

The register map, the record window and the outcome of accesses that meet the core's
events are given in :doc:`interface` (Registers). The port has a 12-bit byte address and 32-bit
registers on ``axi_clk``, and ``ID`` at 0x000 reads 0x50434301.

Open items
----------

Each miss of the sign-off or of the project's own checks stands in ``signoff/pending`` with its
figure, and the README lists it. In route7 one row is left, the cancellation over the whole
service envelope, which is a miss of the reference model. The size is listed here as well,
because it is more than twice the first estimate. Setup, hold, the clock tree, the clock-path
slew, slew, load, port skew, routing and the static drop all pass in route7. Its worst signal
slew is 276.1 ps at SS, against 0.32 ns, the port skew of ``clk`` is 22.5 ps at SS, against 46.3
ps, and the router left no marker.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Target
   * - Cancellation over the service envelope
     - 24.5 dB at the worst dwell over 64 contexts revisited every 260,000 slots, and 13.5 dB
       over revisits of 1.0 to 1.3 million slots, in the reference model (:doc:`model`, Where
       25 dB is missed). The testbench's cancellation runs give 25.7 dB in route7.
     - 25 dB within the first 2,048 samples of every dwell
   * - Registers against the RTL
     - 15,925 of 16,049 registers proved equal to the RTL in route7. The next states of the
       other 124 rest on 64 random runs of 20,000 cycles with no difference, which the
       sign-off accepts and notes as not a full proof.
     - every register proved
   * - Size
     - 114,136 cells placed in route7 (100,512 at synthesis)
     - about 50,000 planned, corrected to about 100,000 (:doc:`spec`)
   * - Arithmetic
     - the limits that the reference model shows (:doc:`spec`, Limitations)
     -
