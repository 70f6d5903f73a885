Carry tree and placement at 6 taps
==================================

These runs placed the design with ``NUM_TAPS`` = 6, the main tap search as a registered tree
and the predictor's divider and accumulators pipelined. They decided how synthesis maps
carries. In the first placement the paths that missed after the main tap search ran through
chains of majority cells, which is how Yosys's default carry logic maps at this size. Synthesis
now maps carries with Yosys's Kogge-Stone tree (``-extra-map +/choices/kogge-stone.v``), and
ABC still maps for the 925.926 ps period.

The first run with the carry tree met about -18 ps after placement.

.. code-block:: text

      0*  | ... |  -63.312 | -4703.1 | -689.3 | 49 | u_predictor.ev_history_recent$_DFFE_PP_/D
   final  | ... |    0.151 | -3720.0 |    0.0 |  0 | u_filter.pair_q\[0\]\[28\]$_DFF_P_/D
   worst slack max -18.29
   tns max -130.34
   Design area 27121 um^2 54% utilization.

The RTL then changed in the top level (a missing composite sample is now zeroed), and the same
flow gave -39.6 ps. To judge the carry tree on one netlist, that RTL was also run with the
default carry logic in a scratch build. The two netlists place differently, so the worst path
moved by 14 ps the other way, while the total negative slack with the carry tree was less than
half. The carry tree stays, and this comparison is its only evidence.

.. list-table::
   :header-rows: 1

   * - Same RTL
     - Default carries
     - Kogge-Stone carries
   * - Cells at synthesis
     - 96,232
     - 97,393
   * - Cells at placement
     - 103,445
     - 104,298
   * - Cell area (um2)
     - 27,058
     - 27,136
   * - WNS (ps)
     - -25.3
     - -39.6
   * - TNS (ps)
     - -844.8
     - -468.9
   * - SLVT cells
     - 157
     - 112

The current placement is the Kogge-Stone run. The core is 282.96 x 176.04 um with 53.0% at
the floorplan and 54.5% once placed, with taps, ties and repair. Placement took 15 minutes on
8 threads. Its worst paths are a four-way select and a 26-bit sum in one cycle of the
predictor, and the tap update in the filter.

.. code-block:: text

   u_predictor.slot[1]$_SDFFE_PP0P_/QN   u_predictor.rec_z[24]$_DFFE_PP_/D   -39.59
   u_filter.live_q[5][0]$_SDFFE_PP0P_/QN u_filter.live_q[5][8]$_DFF_P_/D     -20.34
   u_sequencer.head_length[22]$_DFFE_PP_/QN u_sequencer.head_end[43]$_DFF_P_/D 17.65
   u_rotator.sine_1[4]$_DFF_P_/QN        u_rotator.imag_sine_low_2[16]$_DFF_P_/D 30.50

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis
     - Cells at placement
   * - ``u_refbuf``
     - 2,484
     - 2,484
   * - ``u_rotator``
     - 5,285
     - 5,285
   * - ``u_filter``
     - 30,649
     - 30,637
   * - ``u_lockdet``
     - 5,365
     - 5,364
   * - ``u_sequencer``
     - 16,230
     - 16,229
   * - ``u_predictor``
     - 28,501
     - 28,500
   * - ``u_axil``
     - 392
     - 392
   * - ``u_regs``
     - 4,139
     - 4,139
   * - rest (top, main tap search, ties, repair buffers)
     - 4,348
     - 11,268
   * - Total
     - 97,393
     - 104,298

Slack is taken with ideal clocks, before the clock tree, from placement parasitics. Repair
buffers take the name of no unit and are counted as rest. Hold, global routing, DRC and the
supply drop were not run at this stage.
