Size and tap count
==================

The first synthesis of the full design was made with ``NUM_TAPS`` = 8 (``make synth``,
``build/pcc/reports/cells.txt``). Cells are counted per top-level instance, with ties and
buffers in, against the plan's estimates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - First synthesis, 8 taps
     - Area (um2)
   * - ``u_refbuf``
     - 2,500
     - 2,466
     - 3,830.8 (12 register files in)
   * - ``u_rotator``
     - 6,000
     - 4,882
     - 632.3
   * - ``u_filter``
     - 18,000
     - 40,248
     - 5,349.2
   * - ``u_lockdet``
     - 2,500
     - 5,322
     - 673.6
   * - ``u_sequencer``
     - 3,000
     - 16,209
     - 5,340.0 (2 context memories in)
   * - ``u_predictor``
     - 9,000
     - 26,771
     - 9,285.7 (4 history memories in)
   * - ``u_axil`` and ``u_regs``
     - 3,000
     - 4,535
     - 614.8
   * - rest (pins, received delay, event lines)
     - 600
     - 4,844
     - 600.8
   * - total
     - 45,000
     - 105,277
     - 26,067.2

Every unit but the reference buffer and the rotator is well over its estimate. The filter's
24 complex products (3 real multiplies of 17 by 12 bits each) take about 16,000 cells, the
sequencer's 16-entry queue with 64-bit start times about 1,600 flops, and the predictor's
shared 32 by 32 multiplier, 68-bit accumulators and divider most of its size. Since even the
smallest accepted tap count stays far above 50,000 cells, ``NUM_TAPS`` is set to 6, the value
whose count comes nearest. The filter unit alone measured 29,932 cells at 6 taps against
39,790 at 8. The reference model gives the same worst dwell for 6 and 8 taps over six
workloads (24.77 and 24.72 dB, ``python3 model/pcc_model.py --seeds 1-6`` with and without
``--taps 6``).

The placed count, with scan flops, ties and repair buffers in, is recorded with the first
placement at 6 taps.
