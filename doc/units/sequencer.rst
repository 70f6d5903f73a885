Dwell sequencer
===============

The dwell sequencer (``pcc_sequencer``) turns hop notices into dwell events for the
datapath. It queues the announced dwells, prefetches the context record of the next one and
has the predictor extrapolate it, and raises the switch, start and freeze events on their
exact slots. When a dwell freezes, it writes the frozen state back to the context record and
runs the fit. It also owns the 64 context valid bits, the two context state memories and
the record window of the register port.

All slots below are values of ``now``, the 64-bit slot counter of ``pcc``. An input or output
"in slot t" is high in the cycle in which ``now`` reads ``t``. The sequencer assumes that
``now`` leaves reset together with the sequencer and counts every cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Description
   * - Notices
     - ``hop_valid``, ``hop_context``, ``hop_lead``, ``hop_length``
     - the notice registered at the pins, in slot ``T``
   * - Events
     - ``switch_event``, ``start_event``, ``start_restore``, ``freeze_event``
     - one-cycle pulses in slots ``W``, ``S`` and ``F``
   * - Next state
     - ``load_next``, ``next_taps``, ``next_shift``, ``next_delay``, ``next_phase``,
       ``next_doppler``
     - restored state, valid in the cycle of ``load_next``. Delay, phase and Doppler hold
       until the next prefetch.
   * - Frozen state
     - ``frozen_ready``, ``frozen_taps``, ``frozen_phase``, ``frozen_doppler``,
       ``frozen_lock``
     - valid in the cycle of ``frozen_ready``
   * - Evaluation
     - ``eval_request``, ``eval_context``, ``eval_time``, ``eval_record``, ``eval_done``,
       ``eval_delay``, ``eval_shift``, ``eval_phase``, ``eval_doppler``
     - request fields hold until ``eval_done``
   * - Fit
     - ``fit_request``, ``fit_context``, ``fit_time``, ``fit_delay``, ``fit_phase``,
       ``fit_doppler``, ``fit_lock``, ``fit_state_old``, ``fit_done``, ``fit_state_new``,
       ``fit_busy``
     - request fields hold until ``fit_done``. ``fit_state_new`` is read with ``fit_done``.
   * - Record window
     - ``window_request``, ``window_write``, ``window_context``, ``window_wdata``,
       ``window_done``, ``window_rdata``, ``valid_clear``, ``context_valid``
     - hold the request fields until ``window_done``. ``window_rdata`` is valid with
       ``window_done``.
   * - Settings and status
     - ``default_delay``, ``default_doppler``, ``default_phase``, ``dwell_live``,
       ``live_context``, ``queue_count``, ``error_full``, ``error_lead``,
       ``error_overlap``, ``error_cold``
     - error outputs are one-cycle pulses for the sticky bits of ``ERROR``
   * - Test
     - ``scan_en``
     - test enable of the four clock gates of the memories, high in scan shift

Notice queue
------------

A notice in slot ``T`` announces a dwell from ``S = T + hop_lead`` to ``F = S + hop_length``.
The sequencer checks it in slot ``T + 1`` and drops it with one error pulse in slot ``T + 2``
in the first case that applies.

.. list-table::
   :header-rows: 1

   * - Case
     - Error pulse
   * - ``hop_lead`` under 64
     - ``error_lead``
   * - 16 dwells queued (a dwell that starts in slot ``T + 1`` frees its entry in time)
     - ``error_full``
   * - ``S`` before the end of the last accepted dwell
     - ``error_overlap``

A dwell that starts on the end slot of the previous one is accepted. Accepted dwells are kept
in order of start, each entry holding the context, ``S`` and the length. ``queue_count``
counts them from slot ``T + 2`` until their start. Because leads are at most 65,535 and dwells
at least 4,096 slots, 16 entries hold every legal schedule, and a 17th notice before the first
queued start is dropped as full.

Lengths under 4,096 slots are outside the contract. The bounds below on fits and window waits
rest on that minimum.

Prefetch
--------

The queue head is decided in slot ``S - 64``, or as soon as it is ready when that slot has
passed. A notice that finds the queue empty is ready in slot ``T + 5``, so a lead under 69 is
decided there. A decision that meets ``frozen_ready`` moves one cycle later. The decision
takes one of three paths.

.. list-table::
   :header-rows: 1

   * - Path
     - Condition
     - Action
   * - Same context
     - see Same context below
     - no memory read and no ``load_next``
   * - Cold
     - the context's valid bit is clear
     - no memory read. ``load_next`` in the next cycle with the register defaults, zero taps
       and ``next_shift`` 0, with an ``error_cold`` pulse.
   * - Read
     - otherwise
     - reads the record from both memories and asks the predictor to evaluate it

For a read decided in slot ``P``, the sequencer reads the memories in ``P`` and pulses
``eval_request`` in ``P + 2`` with ``eval_record`` = record words 8 to 15 and
``eval_time = W``. It pulses ``load_next`` in the cycle after ``eval_done``, with
``next_taps`` from record words 0 to ``NUM_TAPS - 1`` (tap ``k`` in word ``k``, ``[15:0]`` I,
``[31:16]`` Q) and the evaluated shift, delay, phase and Doppler.

The predictor must answer within 32 cycles. Then ``load_next`` comes by slot ``S - 24``
(``S - 23`` when a lead-64 decision meets ``frozen_ready``). That is within 40 cycles of
``S - 64``, and ``next_delay`` is stable before slot ``S - 19``, 16 cycles before the earliest
delay switch at the reference buffer.

.. list-table::
   :header-rows: 1

   * - Slot
     - Lead 64 or more than 68
     - Lead 64, 32-cycle evaluation
   * - Decision and memory read
     - ``S - 64``
     - ``S - 59`` (``T + 5``)
   * - ``eval_request``
     - ``S - 62``
     - ``S - 57``
   * - ``load_next`` after ``eval_done`` at ``eval_request + L``
     - ``S - 61 + L``
     - ``S - 24``

The record holds eight taps. With ``NUM_TAPS`` above 8, taps 8 and up are restored as zero and
not saved.

Events
------

.. list-table::
   :header-rows: 1

   * - Event
     - Slot
     - Notes
   * - ``switch_event``
     - ``W = max(S - (NUM_TAPS - 1), F_previous)``
     - not for a same-context dwell. ``F_previous`` is the end of the dwell before.
   * - ``start_event``
     - ``S``
     - ``start_restore`` is 1, or 0 for a same-context dwell
   * - ``freeze_event``
     - ``F``
     -

The top delays each event to its unit. At a back-to-back start (``S = F_previous``), the
freeze of the outgoing dwell, the switch and the start fall in the same slot. ``dwell_live``
is high in slots ``S`` to ``F - 1``, and ``live_context`` gives the context from slot ``S``.

The event comparisons use only the low bits of ``now``. A queued start is less than 2^17 slots
ahead of ``now`` and a live end less than 2^24, so 17 and 24 bits identify the slot exactly.
For the same reason the notice checks work on an 18-bit distance to the last accepted end.

Same context
------------

The head restores from the live state when its context is that of the previous dwell and that
dwell is still live or its fit is not yet stored. This covers every gap under 64 slots, since
the decision comes at least five cycles before a fit of the previous dwell can be stored. Such
a dwell makes no memory read and gets no evaluation, no ``load_next`` and no
``switch_event``. Its ``start_event`` comes with ``start_restore`` = 0. It keeps the delay of
the previous dwell, and its own freeze is written back and fitted as usual.

A same-context dwell can start while the fit of the previous dwell still runs, for example 300
slots after the freeze with a long fit. Its own fit then starts from the result of that fit,
because fits are issued in order of freeze and each waits for the ``fit_done`` of the one
before.

Freeze and write-back
---------------------

The sequencer takes the frozen values in the cycle of ``frozen_ready`` and writes the record
in that cycle, with priority over every other memory access. The context's valid bit is set
in the same cycle.

.. list-table::
   :header-rows: 1

   * - Record word
     - Written at ``frozen_ready``
     - Written after ``fit_done``
   * - 0 to 7
     - ``frozen_taps``, zero above ``NUM_TAPS - 1``
     - unchanged
   * - 8
     - ``{frozen_phase, 3'b000, D}``
     - same
   * - 9
     - ``{frozen_doppler[7:0], frozen_doppler[31:8]}``
     - same
   * - 10 to 15
     - old fit state
     - new fit state

``D`` is the delay loaded for the dwell (the evaluated delay, ``DEFAULT_DELAY`` for a cold
dwell, or the previous dwell's delay for a same-context dwell). The old fit state is the one
read at the dwell's prefetch, zero for a cold dwell, or the result of the previous fit for a
same-context dwell.

``fit_request`` follows two cycles after ``frozen_ready``, or later while ``fit_busy`` is
high, with ``fit_time = F``, ``fit_delay = D``, the frozen values and ``fit_state_old``. After
``fit_done``, words 8 to 15 are written again in the first cycle that the memories are free
of a freeze write-back and a prefetch read.

The next ``frozen_ready`` must not come before the ``fit_done`` of the previous freeze. The fit
bound of 1,024 cycles and the minimum dwell of 4,096 slots guarantee that.

Record window and memory arbitration
------------------------------------

Both memories are single-port, and the sequencer accesses both in one cycle. Its accesses come
first in this order: freeze write-back, prefetch read, fit store. A window access waits while
``frozen_ready`` is high, in a decision cycle, from a prefetch read until ``eval_done``, and
while a fit store is pending. It is then executed in one cycle. ``window_done`` follows one
cycle later for a write and two cycles later for a read, so an idle access answers in 2
(write) or 3 (read) cycles after ``window_request``. The longest wait is one prefetch and two
one-cycle stores, so ``window_done`` comes within 45 cycles of the request with a 32-cycle
evaluation.

A window write stores the whole record and sets the valid bit. A window access never shares a
cycle with a sequencer access, so its outcome against a dwell of the same context is one of
these.

.. list-table::
   :header-rows: 1

   * - Window write executed
     - Outcome
   * - before the dwell's prefetch decision (``window_done`` before ``eval_request``, or
       before ``load_next`` of a cold decision)
     - the dwell restores from the written record. A context that the write makes valid is
       not cold.
   * - after the decision, before the freeze write-back
     - the dwell runs on what it read. The freeze write-back overwrites the whole record.
   * - after the freeze write-back, before the fit store
     - the written record stays and the fit result is not stored. A following same-context
       dwell still continues from that fit result.
   * - after the fit store
     - the written record stays

A window read returns the record as it stands in its cycle. Between a freeze write-back and
its fit store, that is the frozen state with the old fit state.

Valid bits
----------

``context_valid`` is cleared by reset, since the memories power up random. A window write and a
freeze write-back set the context's bit, and a bit of ``valid_clear`` clears it. A set wins
over a clear in the same cycle. A bit cleared before a dwell's prefetch decision makes that
dwell cold, unless the dwell takes the same-context path, which carries on with the live bank
whatever the bit, and the bit then stays clear until that dwell's write-back. A bit cleared while the dwell is live is set again by its freeze write-back.

Cold contexts
-------------

A cold dwell starts from ``DEFAULT_DELAY``, ``DEFAULT_DOPPLER`` times 2\ :sup:`8`,
``DEFAULT_PHASE`` and zero taps, and raises ``error_cold`` at its decision. Its freeze writes a complete record with a zero
old fit state and sets the valid bit, so the next dwell of that context is restored from
memory.

Memories
--------

The two ``fakeram7_64x256`` macros stand behind ``pcc_ram_64x256``, which registers the macro
output with no logic in between. Memory A holds record bits 0 to 255 and memory B bits 256 to
511, both at the context's row. The sequencer relies on the macro output holding its value
until the next read, so a write between a prefetch read and ``load_next`` leaves
``eval_record`` and ``next_taps`` intact.

The wrapper gates the macro clock with the chip enable (``u_clock_gate``, ``DRIVE`` 8, the
strong kit cell ``ICGx8DC``), so a memory sees a clock edge only in a cycle in which the
sequencer reads or writes it. The macro's ``ce_in`` stays connected to the same enable. The
output register has a gate of its own (``u_capture_gate``) and loads only in the cycle after
a read. Its enable is a flop that holds ``enable`` and not ``write`` from the edge before.
Because the macro output changes only at a read, the register holds the same value in every
cycle as it would if it loaded on every edge. ``scan_en`` opens both gates in scan shift.

Unit test
---------

The unit testbench drives the sequencer with a stand-in predictor and datapath, keeps its own
copy of every record, and checks each event slot, restored state, fit request and record
against it. It covers these cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - record window, valid clear, set and clear in one cycle
     - records, valid bits, idle answer times
   * - leads 0, 63 and 64, a 32-cycle evaluation, an overlapping notice
     - drops, ``load_next`` by ``S - 24``, back-to-back acceptance
   * - gaps of 0, 8 and 56 slots, same and different contexts
     - ``W``, bypass, fit order and old fit state
   * - same context 300 slots after a freeze, fit of 1,500 and of 100 cycles
     - bypass while the fit runs, memory read once it is stored
   * - cold contexts, one with a record written and its valid bit cleared
     - defaults, ``error_cold``, valid bit set by the write-back
   * - 16 notices with lead 65,535 ahead of 4,096-slot dwells, then a 17th
     - all 16 accepted and run back to back, ``error_full``
   * - window writes before the prefetch, while live, while the fit runs, in the cycle of
       ``fit_done``, and swept over the prefetch decision
     - the outcomes above
   * - window read at the prefetch, ``fit_busy`` held past ``frozen_ready``
     - wait bound, deferred ``fit_request``
   * - a dwell of 524,288 slots and a notice inside it
     - ``error_overlap`` where the low bits of the distance alone would wrap
   * - reset during an evaluation
     - no event from the queued notices, empty state after reset

Build and run it with Verilator from the repository root. It prints one line per case and ends
with the count of passed and failed checks.

.. code-block:: sh

   verilator --binary --timing --assert --timescale 1ps/1ps --top-module pcc_sequencer_tb \
     rtl/pcc_pkg.sv models/fakeram7_64x256.v rtl/pcc_clock_gate.sv rtl/pcc_ram_64x256.sv \
     rtl/pcc_sequencer.sv tests/unit/pcc_sequencer_tb.sv -o pcc_sequencer_tb --Mdir build/sequencer/sim
   build/sequencer/sim/pcc_sequencer_tb
