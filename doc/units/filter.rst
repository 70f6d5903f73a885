Replica filter and lock detector
================================

The replica filter (``pcc_filter``) multiplies the rotated reference by ``NUM_TAPS`` complex
taps, subtracts the sum from the aligned composite and adapts the taps by the sign of the
residual. It keeps three tap banks for the dwell sequencer and finds the main tap for the
frequency tracker. The lock detector (``pcc_lockdet``) compares the residual power with the
composite power. Both follow the equations of :doc:`../spec` (sections Arithmetic and Unit
contracts) bit for bit. The RTL accepts ``NUM_TAPS`` from 6 to 16, and the unit test passes with 6, 7 and 8.
The centre tap is set by the top, which aligns the reference with the composite.

Filter ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst``
     - in
     - core clock, synchronous reset of the control flops (active high)
   * - ``scan_en``
     - in
     - test enable of the three clock gates
   * - ``x_valid``, ``x_epoch``, ``x_i``, ``x_q``
     - in
     - rotated reference with its valid and epoch bits
   * - ``r_valid``, ``r_i``, ``r_q``
     - in
     - composite sample of the same slot as ``x``, used as given whatever ``r_valid`` (the top
       zeroes a missing sample)
   * - ``load_next``, ``next_taps``, ``next_shift``
     - in
     - loads the next bank, tap ``k`` in ``next_taps[32k+31:32k]`` with I in the low half
   * - ``dwell_start``, ``dwell_restore``
     - in
     - first slot of a dwell, and whether the next bank becomes live
   * - ``freeze``
     - in
     - first slot after a dwell
   * - ``adapt_enable``, ``acq_shift``, ``track_shift``, ``acq_length``
     - in
     - ``CTRL.ADAPT`` and the fields of ``STEP``
   * - ``e_valid``, ``e_i``, ``e_q``
     - out
     - residual, valid when the composite sample was valid
   * - ``comp_i``, ``comp_q``
     - out
     - composite sample of the same slot as ``e``, for the lock detector
   * - ``adapting``
     - out
     - an update of a slot was made at the previous edge
   * - ``frozen_ready``, ``frozen_taps``
     - out
     - frozen bank and its one-cycle ready pulse, same layout as ``next_taps``
   * - ``main_index``, ``main_i``, ``main_q``
     - out
     - main tap of the live bank

Every input of one slot is presented at the same edge ``u``. Sample ``x_k`` of slot ``u`` is
the ``x`` presented at edge ``u - k``, so the top delays the composite, not the reference.
The residual and ``comp`` of slot ``u`` leave their registers at edge ``u + 6``
(``FILTER_LATENCY``).

Pipeline
--------

The table gives the edge at which each register of slot ``u`` is written. The stages from
the half products to the tap register form the adaptation loop.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Contents
   * - ``u``
     - input
     - ``x``, ``r``, valid and epoch bits, dwell state of the slot
   * - ``u + 1``
     - tap line position 0
     - ``x_i``, ``x_q`` and ``s = x_i + x_q``; position ``p`` holds ``x_p`` of slot ``u``
   * - ``u + 2``
     - half products (loop stage 1)
     - six radix-4 Booth products per tap (see below) and the line check
   * - ``u + 3``
     - pair sums (loop stage 2)
     - ``y_i`` and ``y_q`` of each pair of taps
   * - ``u + 4``
     - replica (loop stage 3)
     - ``y_i`` and ``y_q``
   * - ``u + 5``
     - error (loop stage 4)
     - saturated ``e`` and the error signs, one copy per pair of taps
   * - ``u + 6``
     - signed steps (loop stage 5)
     - ``(u_k * 2^8) >>> mu`` for I and Q of every tap; outputs ``e`` and ``comp``
   * - ``u + 7``
     - live bank (loop stage 6)
     - ``A_k = sat(A_k + step, 24)``
   * - ``u + 8``
     - tap register (loop stage 7)
     - ``h_i``, ``h_i + h_q`` and ``h_q - h_i`` of every tap, read by slot ``u + 7``

Each tap uses three real products, ``k1 = h_i (x_i + x_q)``, ``k2 = x_i (h_q - h_i)`` and
``k3 = x_q (h_i + h_q)``, with ``y_i = k1 - k3`` and ``y_q = k1 + k2``. The reference operand
of each product is Booth coded and split into a low half (digits 0 to 2) and a high half,
so that one stage holds a 17 by 6 bit product and its adder. The negate bit of the last
digit of each half is kept beside the half and added in the pair sum. The sums are exact,
so ``y`` is the value of the equation.

The update of slot ``u`` lands in the live bank at edge ``u + 7`` and is first seen by slot
``u + 7``. The loop is therefore 7 cycles, the most that the requirements allow. A 6-cycle
loop with the signed step and the accumulate in one stage missed the slow corner by about
100 ps, because the error signs reach every tap through a buffer tree before the operand
select and the 25-bit add.

Error latency and the update line
---------------------------------

The update of slot ``u`` must use the samples that produced ``e(u)``. Sample ``x_k`` of slot
``u`` sits at tap line position ``k`` after edge ``u + 1``, which is where the multipliers
read it. The error sign of slot ``u`` is registered at edge ``u + 5``. The error latency,
from the multiplier input register to the registered sign, is therefore 4 edges, and after
edge ``u + 5`` the sample sits at position ``k + 4``. The signed-step stage reads tap ``k``'s
sample there, so the line is extended past the taps by 4 positions and has ``NUM_TAPS + 4``
positions in all. It is not extended by the whole loop, which would pair tap ``k`` with a
sample 3 slots older and keep the taps from converging.

The signed-step stage forms ``u_i = g_i (same ? s : d)`` and ``u_q = g_q (same ? d : s)`` with
``s = x_i + x_q``, ``d = x_i - x_q`` and ``same`` true when ``g_i = g_q``, then shifts by the
step shift of the slot. The shift is ``acq_shift`` for the first ``acq_length`` slots after
``dwell_start`` and ``track_shift`` after.

Conditions for an update
------------------------

The update of slot ``u`` is made when all of these hold:

* slot ``u`` is inside a dwell, from the slot of ``dwell_start`` up to the slot before
  ``freeze``;
* ``adapt_enable`` and ``r_valid`` are high in slot ``u``;
* the ``NUM_TAPS`` samples on the taps of slot ``u`` have ``x_valid`` high and the epoch of
  the dwell, which is the ``x_epoch`` presented with ``dwell_start``.

The epoch rule holds adaptation off while the line still carries samples of the old delay
after a switch. ``adapting`` is high for one cycle after each edge at which an update landed,
so that the frequency tracker can count slots of adaptation.

Tap banks
---------

.. list-table::
   :header-rows: 1

   * - Bank
     - Width
     - Written
   * - live
     - 24-bit accumulators ``A``, ``h = A[23:8]``
     - by every update, and with the next bank when a restored dwell starts
   * - next
     - 16-bit taps
     - by ``load_next``
   * - frozen
     - 16-bit taps
     - once per ``freeze``

``load_next`` writes ``next_taps`` shifted by ``next_shift`` places, so that new tap ``k`` is
old tap ``k + next_shift``, and zero where that index is outside the taps. The next bank
keeps its value until the next ``load_next``.

A ``dwell_start`` with ``dwell_restore`` high makes the next bank live for its own slot
``S``. The multipliers read the next bank for slots ``S`` to ``S + 5``, and at edge ``S + 6``
the live bank is written with ``next << 8``. The update of slot ``S`` lands on that value at
edge ``S + 7``. Updates of slots before ``S`` that are still in flight land in the old live
bank and are dropped with it. With ``dwell_restore`` low the live bank is kept, and updates
of the previous dwell that are still in flight land in it, so a same-context dwell carries on
from exactly the frozen taps. Either way adaptation runs from slot ``S``.

``freeze`` at slot ``F`` stops updates from slot ``F`` on. The update of slot ``F - 1`` lands
at edge ``F + 6``, and on that edge the frozen bank copies ``A[23:8]`` with that update
included. This also holds when a restored dwell starts at ``F``, because the live bank takes
the next bank on the same edge and the frozen bank takes the updated value. ``frozen_ready``
pulses after edge ``F + 7 + log2(NUM_TAPS)`` (``F + 10`` for 8 taps). At the pulse,
``main_index`` gives the main tap of the frozen bank.

The next, frozen and live banks each have a clock gate (``pcc_clock_gate``), enabled by
``load_next``, by the copy edge, and by an update or restore. ``scan_en`` forces them open.
The datapath flops, banks included, have no reset, so the replica is unknown until the first
restored dwell.

Main tap search
---------------

The search takes ``|h_i| + |h_q|`` of every live tap and compares pairs over
``log2(NUM_TAPS)`` registered levels, keeping the lower index unless the upper tap is strictly
larger. ``main_index`` lags the live bank by ``1 + log2(NUM_TAPS)`` cycles, and ``main_i`` and
``main_q`` are read from the live bank at that index one cycle later. For the one pass after
a freeze copy the search reads the frozen bank instead.

Lock detector
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst``
     - in
     - core clock, synchronous reset
   * - ``restart``
     - in
     - first slot of a dwell, presented with that slot's residual
   * - ``e_valid``, ``e_i``, ``e_q``, ``comp_i``, ``comp_q``
     - in
     - residual and composite of one slot
   * - ``avg_shift``, ``on_fraction``, ``off_fraction``
     - in
     - fields of ``LOCK``
   * - ``lock``
     - out
     - lock state of the slot, ``LOCKDET_LATENCY`` = 4 edges after its inputs

The detector squares the residual and four times the composite, so both powers are in
residual units, and keeps a leaky average of each, ``avg = avg + ((p - avg) >>> s)``. A slot
with ``e_valid`` low leaves the averages unchanged. At ``restart`` the averages start from
zero with that slot's sample and lock falls. While lock is low it rises when ``256 P_res < ON
P_comp`` and at least ``2^s`` slots have passed since the restart, and while it is high it
falls when ``256 P_res > OFF P_comp``. The slot count stays at zero from ``rst`` until the first
restart after it, so lock stays low until then whatever the tap banks hold.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - ``u``
     - input registers and settings
   * - ``u + 1``
     - the two squares of each power in carry-save form
   * - ``u + 2``
     - each power split at bit ``s`` into ``P_hi`` and ``P_lo``
   * - ``u + 3``
     - averages and the slot count since the restart
   * - ``u + 4``
     - both threshold products and the lock state

The average step is computed as ``avg - (avg >> s) + P_hi - (P_lo < avg mod 2^s)``, which
equals the equation and keeps the one-cycle loop to a shift and one add. The threshold
products use 8 by 24 bit Booth products, one for ``ON`` and one for ``OFF``.

Unit tests
----------

``tests/unit/pcc_filter_tb.sv`` and ``tests/unit/pcc_lockdet_tb.sv`` run under Verilator
(``--binary --timing``) and compare every output with a model in the testbench, slot by slot.
The filter test drives a white reference and an echo of 8 distinct complex coefficients. It
checks the residual and ``comp`` of every slot, the frozen banks and ``frozen_ready`` timing,
the main tap, and that every frozen tap lies within 48 LSB (sum over I and Q) of its own
coefficient. The sequence covers a restored dwell from zero taps, a freeze and a restored
dwell on the same slot with a fill transient, a same-context dwell after a gap of 3, a
negative ``next_shift``, and dropouts of ``x_valid``, ``r_valid`` and ``adapt_enable``. The
lock detector test runs phases of low and high residual, restarts, three settings of ``LOCK``,
full-scale inputs, and a reset followed by a locking residual with no restart, during which
lock must stay low. Each test ends with a line ``N passed, M failed``.
