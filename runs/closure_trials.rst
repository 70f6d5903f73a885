Closure trials
==============

These trials were run on the databases of :doc:`route3` to decide the changes of the fourth
route before it started, and the last two on those of the release run (:doc:`release1`); the
section on memory clocks reads the tree stage of :doc:`route5`. Each one stops short of a
full run, so its figures are estimates.
Times are in ps at SS unless a corner is named.

Clock tree
----------

In route3 the extracted clock arrivals of the ``clk`` sinks ran from 272.2 to 413.0 ps (mean
295.0). The latest sinks were the register files ``u_refbuf.ring[8]`` and ``ring[9]`` and the
flops in the ring channels at the east edge. Their path from the pin, read from the final
layout with its extracted parasitics, was the following::

    clk (in)                       4.5
    clk_trunk_0, clk_trunk_1      52.7   two trunk stages, 100 um apart
    clkbuf_regs_0_clk             59.4   tree root, after 92 um of trunk wire
    clkbuf_0 .. clkbuf_4          129.9   five tree levels, 22 to 31 ps each
    clkbuf_6_62_0_clk_regs         81.5   branch with 45.5 fF of load over 11 leaves
    clkbuf_leaf_225_clk_regs       98.1   leaf, its input at 206.9 ps of slew
    u_refbuf.ring_data[5][58]      428.3  (clock pin, min path)

The two stages above the sink carried 180 ps. Their wires run around the register files, and
the branch net drove leaves 50 um apart. The same path also made the setup miss of route3,
since the filter's tap update launched from a flop at 349.4 ps and was captured by the gated
live bank at 262.7 ps.

The tree stage was run on the route3 placement up to the legalized tree with each option
set below, and then globally routed, with wires estimated from the global route. The placement
estimate at the tree stage did not show the late branch (baseline 292.3 to 360.7 ps). The
global route did (304.3 to 426.0 ps), so the trials are judged there.

.. list-table:: Arrival of the clk sinks after global route, wires estimated from the routes
   :header-rows: 1

   * - Trial
     - Settings
     - Earliest
     - Mean
     - 99th percentile
     - Latest
   * - A (route3's tree)
     - trunk every 100 um, clusters of 30 within 40 um
     - 304.3
     - 328.4
     - 373.3
     - 426.0
   * - B
     - A with ``-repair_clock_nets -obstruction_aware -balance_levels``
     - 306.3
     - 329.1
     - 372.5
     - 399.2
   * - C
     - B with clusters of 20 within 30 um, trunk every 60 um
     - 317.7
     - 341.7
     - 374.5
     - 396.9
   * - D
     - B with the trunk every 60 um
     - 317.8
     - 340.7
     - 385.8
     - 435.8
   * - E
     - A with ``-repair_clock_nets -obstruction_aware -distance_between_buffers 50``, trunk
       every 60 um
     - 306.1
     - 329.4
     - 365.2
     - 379.1

Trial E narrowed the spread from 121.7 to 73.0 ps and was taken. Smaller clusters (C) and
balanced levels (B, D) added levels and delay. In E the four latest sinks were register files
(371.4 to 379.1 ps), whose clock buffer had moved up one level. A first tree of the fourth
route moved the memory buffers up as many levels as brought them closer to the mean of the
flops (10 levels over the 18 memories). That run was stopped at the global route, and no
memory buffer is moved up any more, since no read path calls for an earlier memory clock (see
Memory read paths below). The tree stage's setup miss of -89.6 ps on the context memories'
address inputs, which first looked like the cost of the moves, came out the same without
them: its cause is a memory hold delay cell (``HB4xp67``) that drives the shared address net
of both context memories (18.8 fF) at 352 ps of slew. The global route stage's repair is to
remove it. The global route estimate ran about 33 ps above the extraction of route3 at the mean (328.4
against 295.0) with about the same spread, so the taken tree is expected near 296 ps mean
and 350 ps latest once extracted.

The trunk rule stays at double spacing. The kit's width table allows 0.024, 0.12, 0.216 um
and wider steps on M4 and M5 (0.032, 0.16, 0.288 um on M6 and M7), so an odd multiple of three
is not legal either, and the smallest wider wire is five times the minimum. Every layer from
M4 to M7 also has the rect-only rule, and the wide wires of route2 broke it at every bend, so
a wider trunk was not tried.

Memory read paths
-----------------

The routed slack of each memory group in route3, read with extracted parasitics, shows that
no memory clock needs to be advanced. Every memory output is registered with no logic in
between, so the read paths have far more slack than the memory inputs.

.. list-table:: Worst slack of each memory group, route3
   :header-rows: 1

   * - Group
     - Read setup, SS
     - Input setup, SS
     - Input hold, FF
   * - register files
     - 465.5
     - 160.4
     - 4.2
   * - context memories
     - 597.5
     - 23.0
     - 1.3
   * - history memories
     - 621.9
     - 185.5
     - 8.4

ECO repair of slew and capacitance
----------------------------------

In route3 a delay cell from the ECO's hold repair (``hold25348``) sat at the driver of a
64 um scan hop and left 12 pins over the slew limit. Two ways to repair slew after the hold
repair were tried on the route3 database, each stopped before the ECO's route:

* ``repair_design`` on the routed database stopped with ``RSZ-0074 Failed to build tree from
  global routes for pin 'wire21326/Y' and net 'net21325' ... found route to 1 pins, expected
  28``, also after a global route of every net had been added in front of it.
* With wires estimated from the placement, ``repair_design`` found no net to repair, because
  the miss exists only with the extracted wires.

Neither is in the flow. The cause is treated in the chains instead: each column is now
entered at the end nearer the last flop, which removes the hops that the fixed alternation
left (16 hops over 30 um and 4 over 50 um in route3, the longest 71.7 um).

Detailed route memory
---------------------

Detailed route peaked at 41.8 GB in route3 and the ECO's route at 43.1 GB, of the machine's
47 GB. The route of route3's layout was started again, stopped early in its first iteration,
with the memory read every 15 to 20 s.

.. list-table:: Memory of the first routing iteration
   :header-rows: 1

   * - Trial
     - At 10% of the first iteration
     - Later
   * - 8 threads, glibc (route3's own route)
     - 12.4 GB
     - 24.4 GB at 20%, 37.5 GB at 100%
   * - 8 threads, glibc with two arenas (``MALLOC_ARENA_MAX=2``)
     - 15.9 GB
     - stopped
   * - 8 threads, jemalloc
     - 15.4 GB
     - stopped at 18.0 GB
   * - 4 threads, glibc
     - 15.1 GB
     - 27.1 GB before 20%, stopped

The memory neither follows the thread count nor the allocator, so it is held by the router's
own data, which grows through the first third of the first iteration and then stays. What
that data is was not found. Until it is, nothing else of size runs beside a detailed route,
and the route and ECO stages run alone.

In :doc:`route5` the first ECO pass, which routed in the session that had read the views and
both corners' extracted parasitics, began its route at 7.3 GB and was ended out of memory at
46.7 GB. Run again with the route in a session of its own, which reads the repaired layout
only, the route began at 3.3 GB and peaked at 44.2 GB; the detailed route stage of the same run
peaked at 43.4 GB. The router's growth, about 38 GB over its first iteration, is the same in
both, so what it holds is still not found; the split only takes the repair session's share off.

Slew repair after the hold repair
---------------------------------

The release run (:doc:`release1`) left 3 pins over the slew limit at SS, all on net
``net26666``, which the hold delay cell ``hold26666`` (``HB4xp67``) drives to ``place19298``.
The cell was inserted by the global route stage's hold repair, which runs after that stage's
slew repair, so no repair looked at the delay cells' output slew. This trial reran the global
route stage on the release run's tree database, at the same 12 threads, with a second
``repair_design -slew_margin 25`` after the last setup repair and the delay cells held::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
    grt SS: setup WNS 14.1 ps, hold WNS 7.8 ps
    grt FF: setup WNS 224.1 ps, hold WNS -7.0 ps

Timing at global route is the release run's to 0.1 ps, and the stage now leaves no delay cell
over the held slew on the global route estimate. ``hold26666`` still drives ``place19298``
directly, though, so on the estimate its slew was under 240 ps, where the extraction of the
release layout gave 345.6 ps. The routed net explains the gap: it holds 82.7 um of wire
(31.0 um on M5, 21.2 on M3, 19.4 on M6) between pins 25.8 by 11.1 um apart, a detour of more
than twice the length that the global route estimate assumes. The second slew repair is kept
in the flow, since it covers a real gap in the order of the repairs, but it does not remove
this miss. The ECO, which reads the extraction, has to repair such nets, and ``repair_design``
cannot run there (RSZ-0074), so a scripted fix (a buffer at the load end, or the delay cell
moved to it) is the next step. It has not been written.

ECO slew repair on the extracted wires
--------------------------------------

Two of the release run's misses are slew on wires that the router lengthened, which no
estimate before routing shows: the 3 pins behind ``hold26666`` above, and the clock pins of
leaf ``clknet_leaf_230_clk_regs``, whose 30 sinks lie in a box of 28.8 by 6.2 um and whose
net holds 116.5 um of wire, 80.7 um of it on M3. A scan of every leaf net of the release
layout with its extracted parasitics at SS (worst slew over a leaf's sinks) found 514 leaves,
of which 5 are over 60 ps and 9 over 40 ps::

    clknet_leaf_230_clk_regs          30 sinks   96.8 ps   box 28.8 x  6.2 um
    clknet_leaf_220_clk_regs          30 sinks   76.3 ps   box 29.5 x 10.5 um
    clknet_leaf_8_u_filter.live_clk   30 sinks   65.7 ps   box 37.2 x 17.0 um
    clknet_leaf_124_clk_regs          30 sinks   63.9 ps   box 32.7 x  5.4 um
    clknet_leaf_122_clk_regs          30 sinks   62.8 ps   box 25.6 x 21.3 um
    clknet_leaf_211_clk_regs          30 sinks   49.5 ps   box 30.2 x  5.9 um
    clknet_leaf_247_clk_regs          30 sinks   48.5 ps   box 26.9 x 13.2 um

The slow leaves are not the widest ones, so smaller clusters for all 514 leaves would treat
the wrong cause and add buffers everywhere. The ECO now repairs both kinds of net on the
extraction that it reads (``flow/eco_slew.tcl``): a leaf whose sinks see more than 48 ps at
SS gets a copy of its buffer, fed from the same branch, for the half of its sinks farther
from the buffer; a signal net whose driver or loads see more than 280 ps gets a ``BUFx4`` at
its driver, which then carries the wire. The margins under the limits (60 ps at TT for clock
pins, 320 ps for every pin) cover the difference between this extraction and the
sign-off's. The changes are made after the incremental global route starts, so that their
nets are routed again, and before the timing repairs, so that these see the new cells.

The repair was run without routing on the release run's detailed route and on its first ECO
pass, each read with its extraction. On both it split the 7 leaves above and buffered 4
nets, each driven by a global-route delay cell (``HB4xp67``) with one load::

    net26666   345.6 ps behind hold26666
    net26692   323.6 ps behind hold26692
    net26694   311.1 ps behind hold26694
    net26676   308.4 ps behind hold26676

Legalizing the 11 new cells moved them by at most 11.1 um. Its effect on the routed slew is
read in the next full run (:doc:`route5`).

Memory clocks moved up the tree
-------------------------------

In the release run the register files ``ring[8]`` and ``ring[9]`` were clocked at 365 ps,
64 ps after the mean of the ``clk`` flops, and set the insertion miss. The tree stage hangs each
memory on the net that feeds its nearest leaf buffer; it now moves that memory's buffer up
the tree, one buffer at a time, while placement estimates clock the memory more than 20 ps
after the free registers, keeping a move only where it brings the memory closer, as it does
for the clock gates. On route5's placement the estimates put ``ring[8]`` and ``ring[9]``
over the limit and moved each up one buffer, to 9.8 and 6.8 ps before the free registers;
every other memory stayed (from -4.8 to 18.4 ps after).

East-edge branch of route5
--------------------------

Route5's latest flops hang on branch ``clknet_6_62__leaf_clk_regs`` (read from the final layout
with its extracted parasitics at SS). Its ``BUFx16f`` sits at (244, 146) um and drives nine
``BUFx16f`` inputs: four beside it (leaves 225 and 226 and the clock buffers of register files
``ring[4]`` and ``ring[5]``) and five 25 to 28 um east of it, leaves 220 to 224 at x = 269 to
272 um, over 137 to 152 um in y. The net carries 21.4 fF of wire and 15.5 to 21.0 fF of pins.
The five far leaf buffers see 134 to 141 ps of slew at their inputs and are clocked 72 ps after
the branch buffer's input; their sinks arrive at 376.6 to 379.1 ps. The neighbouring branch
``clknet_6_63__leaf_clk_regs`` has eleven loads over a similar span, 14.4 fF of wire and 61 to
63 ps of slew at its far leaves. Taken apart by layer on route5's detailed route, the slow
branch's wire was about 120 um long and went round the south end of the register-file columns
(:doc:`route6`). The ECO now splits branch nets by the slew at their loads, as it splits leaves;
run route6 made that change alone and met the clock targets (:doc:`route6`).
