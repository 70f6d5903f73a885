Reference buffer and rotator
============================

The reference stream passes through two units before it reaches the replica filter. The
reference buffer ``pcc_refbuf`` holds the last 4,608 reference samples in twelve register files
and reads them back at the delay ``D``. The rotator ``pcc_rotator`` turns each sample by the
phase of the echo and keeps that phase moving at the Doppler rate, which its frequency tracker
adjusts during a dwell. Both units take one sample in every clock and have a fixed latency.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``LATENCY``
     - Meaning
   * - ``pcc_refbuf``
     - 7
     - the output after edge ``t + 7`` is the sample captured at edge ``t - D(t)``
   * - ``pcc_rotator``
     - 4
     - the output after edge ``u + 4`` is the sample captured at edge ``u``, rotated by the
       accumulator value of edge ``u``

Reference buffer
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``, ``in_i[9:0]``, ``in_q[9:0]``
     - in
     - reference sample, one per edge
   * - ``delay_next[12:0]``
     - in
     - delay that the next switch puts in force, 0 to 4,607
   * - ``delay_switch``
     - in
     - makes ``delay_next`` the delay of the edge at which it is high
   * - ``out_valid``, ``out_i[9:0]``, ``out_q[9:0]``
     - out
     - delayed sample with its valid bit
   * - ``out_epoch``
     - out
     - epoch of the delay with which the sample was read
   * - ``scan_en``
     - in
     - test enable of the 36 clock gates, high in scan shift

Word packing
~~~~~~~~~~~~

The ring holds 1,536 words of three samples. Sample ``n`` of the ring sits in lane ``n mod 3``
of word ``n / 3``, and word ``w`` is row ``w mod 128`` of register file ``w / 128``. A sample
whose valid bit is low is stored as zero with its valid bit low.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Contents
   * - 9 to 0, 29 to 20, 49 to 40
     - I of lanes 0, 1 and 2
   * - 19 to 10, 39 to 30, 59 to 50
     - Q of lanes 0, 1 and 2
   * - 60, 61, 62
     - valid bits of lanes 0, 1 and 2
   * - 63
     - zero

The packer collects the three lanes of the open word in flops. When the third lane is
captured, the whole word is written at the next edge, so each register file sees one write
every third clock at most. Each ``fakeregfile_128x64`` macro stands behind the wrapper
``pcc_regfile_128x64``, which gates both of its clocks and ties its write mask high.

Addressing
~~~~~~~~~~

The write position is a word and a lane that advance with every edge, whatever the valid bit,
and return to word 0 after word 1,535. The read position of the sample captured at edge ``t`` is
the write position of that sample minus ``D(t)``, taken modulo 4,608. The buffer keeps ``D`` as
a number of words and a number of lanes, so the subtraction needs a lane borrow and a word
wrap but no division in the read path. The division of ``delay_next`` by three runs in two
pipelined steps, and the buffer uses the value of ``delay_next`` sampled two edges before the
switch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Read path
   * - ``t``
     - sample packed, read position registered (row, one-hot file enable, lane)
   * - ``t + 1``
     - register file read, lane of the packer taken for forwarding
   * - ``t + 2``
     - output of the register file that was read registered, with no logic in between
   * - ``t + 3``
     - file and lane selected, or the forwarded lane, then zeroed if missing
   * - ``t + 4`` to ``t + 7``
     - alignment, output registers loaded at ``t + 7``

Only the register file that holds the word is read. The unused bit 63 is not registered.

Forwarding
~~~~~~~~~~

Word ``w`` is written at the edge after its lane 2 is captured, and the read for edge ``t``
happens at edge ``t + 1``. A read therefore finds its word already written whenever ``D(t)`` is
larger than the lane of the sample captured at edge ``t``. At ``D`` = 4,607 the oldest sample
can be read one edge before its word is overwritten, so the top of the range is free of
collisions.

The bottom of the range is served from the packer. When ``D(t)`` is at most the lane of the
sample captured at edge ``t``, the wanted sample is in the open word, and the buffer takes that
lane of the packer instead of the register file. This covers two cases:

* the word is still open, because the sample captured at edge ``t`` is in lane 0 or 1
* the word is complete and is written on the edge of the read, because the sample captured at
  edge ``t`` is in lane 2 (``D`` = 0, 1 or 2), and the register file defines no result for that
  read

No read of a register file ever meets a write to the same row, so the read-during-write
result of the macro does not matter. The simulation model of the macro returns the inverse of
the stored word on such a read, so a missing forward shows up as wrong data in any test.

Clock gating
~~~~~~~~~~~~

Every register file clock pin has a clock gate of its own in the wrapper, and so does the
output register of every file. A macro therefore sees a read clock edge only when it is read
and a write clock edge only when it is written. In steady traffic one file of the twelve is
read in each cycle and one is written in every third cycle.

.. list-table::
   :header-rows: 1

   * - Gate in ``ring[f]``
     - Enable
     - Clocks
     - ``DRIVE``
   * - ``regfile.u_read_gate``
     - ``read_enable[f]``
     - ``rclk`` of the macro
     - 8
   * - ``regfile.u_write_gate``
     - ``write_enable[f]``
     - ``wclk`` of the macro
     - 8
   * - ``u_capture_gate``
     - ``file_1[f]``, the read enable one edge later
     - output register ``ring_data``
     - 1

The two macro gates drive a macro clock pin directly, so they use the strong kit cell
(``ICGx8DC``). The macro's own ``ren_in`` and ``wen_in`` stay connected to the same enables.

The output register of a file loads at edge ``t + 2`` only, after the read at ``t + 1``. The
macro output holds from one read to the next, so the register holds the same value in every
cycle as it would if it loaded on every edge. The selection at ``t + 3`` uses it only in that
cycle in any case. ``scan_en`` opens all gates in scan shift.

Delay switch and epoch
~~~~~~~~~~~~~~~~~~~~~~

A ``delay_switch`` pulse at edge ``t`` makes ``D(t)`` = ``delay_next``, so the sample captured at
that edge is the first one read at the new delay. You must hold ``delay_next`` stable from 16
edges before the pulse up to the pulse. Values above 4,607 are not allowed. Every switch
toggles ``out_epoch`` for the samples read at the new delay, whether or not the delay changed.

After reset ``D`` is 0 and the epoch is 0. A read that reaches back before the first sample
captured after reset gives a zero sample with ``out_valid`` low, because the register files
hold random data at power-up and old data after a reset. This lasts until the ring has been
written once, 4,608 edges after reset, or for ``D`` edges at delay ``D``.

Rotator
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``, ``in_epoch``, ``in_i[9:0]``, ``in_q[9:0]``
     - in
     - sample from the buffer
   * - ``load``, ``phase_next[15:0]``, ``doppler_next[31:0]``
     - in
     - sets the phase and Doppler word for the sample captured at the same edge
   * - ``track_enable``, ``track_step[15:0]``
     - in
     - runs the tracker, step added to or taken from the Doppler word
   * - ``main_index[3:0]``, ``main_i[15:0]``, ``main_q[15:0]``
     - in
     - main tap of the filter
   * - ``out_valid``, ``out_epoch``, ``out_i[11:0]``, ``out_q[11:0]``
     - out
     - rotated sample, valid and epoch passed through
   * - ``phase[15:0]``, ``doppler[31:0]``
     - out
     - ``P[31:16]`` and the Doppler word of the sample captured at the latest edge

Phase accumulator
~~~~~~~~~~~~~~~~~

The 32-bit accumulator ``P`` advances by the 32-bit Doppler word at every edge, whatever the
valid bit, and wraps modulo 2\ :sup:`32`. The word counts cycles per slot times
2\ :sup:`32`, so every bit of the accumulator moves. A ``load`` at edge ``u`` sets ``P`` of
edge ``u`` to ``phase_next`` times 2\ :sup:`16` and the Doppler word to ``doppler_next``, so
``P`` of edge ``u + 1`` is ``P(u)`` plus ``doppler_next``. Reset clears both.
The ``phase`` and ``doppler`` outputs come straight from these registers, so you read the values
that apply to the sample captured at the latest edge.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

The table index is ``k = P[31:22]``. A quarter-wave table of 256 entries holds ``S(m) =
round(2047 sin(2 pi m / 1024))`` and ``C(m) = round(2047 cos(2 pi m / 1024))`` for ``m`` = 0 to
255, in combinational logic. With the quadrant ``q = k[9:8]`` and ``m = k[7:0]``, the table
gives the full-wave values below, which are exactly ``round(2047 cos)`` and ``round(2047 sin)``
at all 1,024 indices.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - ``c(k)``
     - ``sn(k)``
   * - 0
     - ``C(m)``
     - ``S(m)``
   * - 1
     - ``-S(m)``
     - ``C(m)``
   * - 2
     - ``-C(m)``
     - ``-S(m)``
   * - 3
     - ``S(m)``
     - ``-C(m)``

The table output is registered unchanged. The quadrant signs and the swap of ``S`` and ``C``
are applied to the sample operands instead, so the four products all have a non-negative table
factor and both sums are plain additions.

Complex multiply
~~~~~~~~~~~~~~~~

Each output is the rounded sum of two products, ``x_i = (s_i c - s_q sn + 2^9) >>> 10`` and
``x_q = (s_i sn + s_q c + 2^9) >>> 10``, where each product has an 11-bit signed sample operand
and an 11-bit table value. Each product is split into a 6-bit and a 5-bit slice of the table
value, so that no stage holds a full multiply and an add.

.. list-table::
   :header-rows: 1

   * - Edge
     - Rotation path
   * - ``u``
     - sample captured, ``P(u)`` in the accumulator
   * - ``u + 1``
     - table entry of ``k``, signed and swapped sample operands
   * - ``u + 2``
     - eight partial products
   * - ``u + 3``
     - sums with the rounding constant, bits 21 to 10 kept
   * - ``u + 4``
     - output registers

No saturation is needed. The sample magnitude is at most 512 times the square root of 2 (about
724) and the table magnitude about 2,047, so every result fits 12 bits.

Frequency tracker
~~~~~~~~~~~~~~~~~

The tracker counts the edges at which ``track_enable`` is high. At every 256th counted edge
``s`` it takes a snapshot of ``main_index``, ``main_i`` and ``main_q``. If it holds an earlier
snapshot with the same index, it computes ``Re(old) Im(new) - Im(old) Re(new)`` exactly, and
the Doppler word moves by ``track_step`` times 2\ :sup:`8`, sign-extended, where the result is
positive. It moves by the negated step where the result is negative, and stays where the
result is zero. The new snapshot then replaces the old one, also when the index had changed.

The product is formed by one shared adder over 16 edges, one bit of the new tap per edge,
least significant bit first. The step therefore lands at a fixed edge, 18 edges after the
snapshot.

.. list-table::
   :header-rows: 1

   * - Edge
     - Tracker
   * - ``s``
     - snapshot taken, index compared
   * - ``s + 1`` to ``s + 16``
     - one bit of the product per edge
   * - ``s + 17``
     - sign decided, ``track_step`` sampled, snapshot kept as the old one
   * - ``s + 18``
     - Doppler word stepped, in force for the sample captured at this edge

A ``load`` clears the old snapshot, cancels a comparison in flight, and restarts the count, so
the first snapshot after a load comes at the 256th counted edge after it and the first step
256 counted edges later. The Doppler word wraps modulo 2\ :sup:`32` and is not saturated.
Reset clears the tracker as a load does.

Unit tests
----------

Each unit has a self-checking testbench under ``tests/unit``, built with Verilator
(``--binary --timing``) together with ``models/fakeregfile_128x64.v`` and
``rtl/pcc_clock_gate.sv`` for the buffer, whose ``scan_en`` the testbench holds low. Each test
prints its steps as it runs and ends with the counts of passed and failed checks.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Coverage
   * - ``pcc_refbuf_tb``
     - ``D`` = 0, 1, 2, 4,606 and 4,607, each held across a wrap of the ring, switches at the
       shortest spacing, random delays and spans, about one invalid sample in five, reads
       reaching back before reset, and a reset in mid-stream followed by a switch on its first
       edge
   * - ``pcc_rotator_tb``
     - all 1,024 table indices swept 48 times in both directions, random loads, phases and
       Doppler words, a tap turning each way and standing still, random and extreme taps,
       small taps whose product has a zero upper half, index changes, loads and a reset while
       a product is in flight
