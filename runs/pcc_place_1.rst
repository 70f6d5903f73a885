First placement
===============

This was the first run of the flow on the integrated RTL, through synthesis, floorplan, scan
insertion and placement, with ``NUM_TAPS`` = 8 and Yosys's default carry logic. It sized the
outline and showed the first paths that the RTL could not meet.

Synthesis gave about twice the cells and flops that the plan estimated.

.. code-block:: text

      105277 2.61E+04 cells
       15867 4.63E+03   DFFHQNx1_ASAP7_75t_L
   Cells 15383.1 um2 (15867 flops at scan area), macros 12100.9 um2
   Core 288.36 x 180.36 um, die 290.52 x 182.52 um, utilization 52.8%, aspect 1.60

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis
     - Cells at placement
   * - ``u_refbuf``
     - 2,466
     - 2,466
   * - ``u_rotator``
     - 4,882
     - 4,882
   * - ``u_filter``
     - 40,248
     - 40,232
   * - ``u_lockdet``
     - 5,322
     - 5,321
   * - ``u_sequencer``
     - 16,209
     - 16,208
   * - ``u_predictor``
     - 26,771
     - 26,770
   * - ``u_axil``
     - 392
     - 392
   * - ``u_regs``
     - 4,143
     - 4,143
   * - rest (top, main tap search, ties, repair buffers)
     - 4,844
     - 13,126
   * - Total
     - 105,277
     - 113,540

The north band closed with the ring in the northeast corner (245.3 um against 288.4 um).
Placement took 16 minutes, 10 of them in setup repair, which stopped short.

.. code-block:: text

   0*  | ... | -1365.967 | -91392.2 | -9638.7 | 149 | u_maintap.index\[2\]$_SDFF_PP1_/D
   final | ... | -863.340 | -52715.0 | -2576.6 | 3 | u_maintap.index\[2\]$_SDFF_PP1_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -863.62

The worst path ran through more than 60 gates of the main tap search, which compared the
eight tap magnitudes one after another in a single cycle. The other units missed by less.

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Worst path
   * - ``u_maintap``
     - -863.6
     - magnitude register to the index register, serial compare
   * - ``u_predictor``
     - -73.8
     - history read register across the channel into ``rec_z``
   * - ``u_filter``
     - -23.1
     - step register into the live tap bank, a ripple of majority cells
   * - ``u_rotator``
     - -13.2
     - cosine register into the low partial product

After this run ``NUM_TAPS`` was set to 6 from the synthesis count, and the main tap search was
rebuilt as a registered pairwise tree. The majority-cell ripples in the filter and predictor led to the carry tree of
the next run. Hold, global routing and DRC were not run.
