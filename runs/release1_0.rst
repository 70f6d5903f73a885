Release 1.0
===========

Release 1.0 is commit ``ff3c19d``: RTL prefix ``ef5d52641cb0f887``, the flow of run route6
(flow change ``b0e6b7b``) and route6's records. Its layout is route6's (:doc:`route6`). This run
made it again from a clean clone of ``ff3c19d`` with an empty build folder on a new machine,
with ``make signoff SIGNOFF_FLAGS=--record`` on 12 threads, and OpenROAD on 3 more threads ran
the tree trials of :doc:`tree_trials` beside it. Slack is in ps, at SS with 5% OCV unless a
corner is named.

The earlier rebuild of ``45e8e12`` (:doc:`route6`, Rebuild from an empty build folder) had
matched route6 through the ECO but was stopped before its final stage and sign-off. Its build
folder was on the machine that was replaced, and it is lost, so that rebuild has no verdict.
This run gives the verdict that it lacked.

Verdict
-------

::

    PASS  lock, design, size, structure, bench, equiv, crossings, coverage, lvs, grid,
          placement, drc, gatesim, mutants, parasitics, electrical, macros, slack, corners,
          exceptions, constrained, clocks, sdc, rtl, power, ir, routing, goals
    SIGNOFF PASS pcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check beside it passed: ``scan-sim`` (8 chains), ``reset-sim``, ``clock-report``
(333.8 ps insertion and 57.7 ps skew at SS over all ``clk`` sinks), ``cell-mix`` (SLVT 2.8% of
114,262 cells) and ``check-floorplan-final``, and each self-test failed on its bad input, as it
should. ``make signoff`` ended with status 0.

With ``--record`` the record check does not apply. The record that the run wrote,
``runs/signoff.csv``, equals the one committed at ``ff3c19d`` line for line, so the 18 figures
that the sign-off records are route6's. ``signoff run --release`` was not run on this rebuild, since each sign-off run
empties the sign-off folder and its 31 minutes did not fit beside the records. The release bars
passed on route6's layout at ``45e8e12`` (SIGNOFF PASS, 29 passed).

Against route6
--------------

Each stage printed the same figures as route6's and route5's records, from the tree stage
(``cts SS: setup WNS -15.5 ps, hold WNS 19.7 ps``) and the global route (``grt SS: setup WNS
26.2 ps``) to both ECO passes::

    eco_1_before SS: setup WNS 5.8 ps, hold WNS 13.8 ps
    7 clock branches over 60.0 ps, 6 clock leaves over 48.0 ps and 5 signal nets over 280.0 ps
    eco_1_after SS: setup WNS -0.6 ps, hold WNS 7.8 ps
    eco_2_after SS: setup WNS 0.5 ps, hold WNS 21.0 ps
    eco_2_after FF: setup WNS 226.2 ps, hold WNS 3.1 ps

The ECO made the same 6 branch splits and 6 leaf splits in its two passes as route6's, and the
clock report gives route6's figures to the tenth of a picosecond. The ECO's routes peaked at
45.4 and 42.5 GB (route6: 45.3 and 42.8).

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - End (UTC)
     - Time
   * - synthesis, floorplan, grid, scan insertion
     - 18:16
     - 4 min
   * - placement
     - 18:28
     - 12 min
   * - clock tree
     - 18:42
     - 14 min
   * - global route and its repairs
     - 19:33
     - 50 min
   * - detailed route
     - 21:33
     - 2 h 0 min
   * - ECO, two passes
     - 23:17
     - 1 h 44 min
   * - final layout and sign-off
     - 00:18
     - 1 h 1 min

The whole build took 6 h 5 min, slower than route6's parts on a machine shared with the tree
trials, the views and a continuous-integration run. The detailed
route took 31 iterations and left no marker. Its memory grew with the share of the first
iteration done, from 3.9 GB when detailed routing started to 13.4 GB at 10%, 25.4 GB at 20%
and 38.2 GB at its end, and peaked at 42.7 GB in the second iteration, after which it stayed
between 36.6 and 42.7 GB while the violations fell from 46,677 to none:

.. list-table:: Detailed route by iteration (``build/pcc/logs/route.log``)
   :header-rows: 1

   * - Iteration
     - Violations after
     - Time
     - Peak so far
   * - 0
     - 46,677
     - 27.0 min
     - 40.1 GB
   * - 1
     - 8,763
     - 27.6 min
     - 42.6 GB
   * - 2
     - 6,948
     - 21.5 min
     - 42.7 GB
   * - 3
     - 408
     - 15.3 min
     - 42.7 GB
   * - 4 to 30
     - 0 at the end
     - 21.3 min
     - 42.7 GB

The memory follows the share of the area routed, not the number of violations, which points at
data that the router keeps for each region once it is routed. What in that data takes some 35
GB for 115,755 nets was not found, since the router's log gives no account of its memory by
kind, and the figure was not brought under 40 GB.

Views
-----

``make views`` and then ``make views-selftest`` ran on the same checkout after the sign-off
began, and both passed. Each mode's constraints read cleanly in plain OpenSTA at SS and FF::

    Views check: PASS, func mode at SS reads cleanly; setup WNS 0.5 ps, hold WNS 21.0 ps
    Views check: PASS, func mode at FF reads cleanly; setup WNS 230.2 ps, hold WNS 3.1 ps
    Views check: PASS, shift mode at SS reads cleanly; setup WNS 5617.5 ps, hold WNS 26.1 ps
    Views check: PASS, shift mode at FF reads cleanly; setup WNS 5738.1 ps, hold WNS 3.1 ps
    views-selftest: the plain read failed on both bad constraint files, as it should

The views and their sizes are listed in doc/integration.rst (Views).

Checks added after release 1.0
------------------------------

Three scripts of the next commits were run on this layout from the working tree, to give
release 1.1 its figures before the change:

- ``scripts/clock_slew.tcl`` with the constraints' new 74 ps clock-path limit: 17,155 tree pins
  read in each of the six sessions, with 14 pins over at SS and at TT and 15 at FF, in both
  modes. The worst is ``eco_2_branch_1/A``, the input of the ECO's second copy at the east
  edge, at 125.3 ps at SS, 124.0 at TT and 126.9 at FF. Release 1.0 therefore does not meet
  the limit that release 1.1 sets; its own constraints set none.
- ``scripts/scan_enable.tcl``: the delay of ``scan_en`` to its 15,723 pins, 2,619.5 ps to the
  farthest at SS and 57.1 ps to the nearest at FF (doc/integration.rst, Scan).
- ``flow/liberty.tcl``: the SS view written again gave the cell the outline's area,
  50,808.38 um2, where release 1.0's own view gives 28,091.615 um2.

Not run
-------

- ``signoff run --release`` on this rebuild (above).
- The databases were not compared byte for byte with route6's, whose build folder is lost with
  the old machine; the comparison rests on the printed figures above.
