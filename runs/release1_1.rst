Release 1.1
===========

Release 1.1 is the layout that the flow of commit ``5baec1f`` makes from the RTL of prefix
``ef5d52641cb0f887``: the flow of run route7 (:doc:`route7`, flow as in ``6d595aa``), with the
detailed route's 14 threads pinned in the Makefile. This run made it from a clean clone of
``5baec1f`` with an empty build folder, on 12 threads and 14 for the detailed route, as in
route7. Slack is in ps, at SS with 5% OCV unless a corner is named.

The run was started as ``make signoff SIGNOFF_FLAGS="--record --release"``. It built every
stage from the empty folder, and then the sign-off refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks that this first command had started beside the sign-off were stopped, and the
release was made with ``make signoff SIGNOFF_FLAGS=--release`` on the same checkout and build
folder. That command found every stage up to date, so it built nothing, and ran the whole
sign-off with the release bars and the project's own checks beside it. The record,
``runs/signoff.csv``, was not written anew, so it still holds route6's figures (see Not run).

Verdict
-------

::

    PASS  lock, design, size, structure, equiv, bench, crossings, coverage, grid, lvs, gatesim,
          drc, mutants, electrical, parasitics, slack, corners, placement, rtl, macros,
          exceptions, constrained, clocks, sdc, power, ir, routing, goals, record
    SIGNOFF PASS pcc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against ``runs/signoff.csv``. Every own check beside it passed:
``scan-sim`` (8 chains, 15,719 flops), ``reset-sim``, ``clock-report`` (317.1 ps insertion and
59.0 ps skew at SS over all ``clk`` sinks), ``clock-slew`` (six sessions, 17,147 tree pins, none
over 74 ps), ``cell-mix`` and ``check-floorplan-final``, and each self-test failed on its bad
input, as it should. ``make signoff`` ended with status 0.

Against route7
--------------

Every stage printed route7's figures, from the tree stage to the final layout::

    tree: 17145 clock pins, worst 62.8 ps, 0 over the 74 ps clock-path limit
    cts SS: setup WNS -3.6 ps, hold WNS 18.0 ps
    grt SS: setup WNS 15.5 ps, hold WNS 15.4 ps
    grt FF: setup WNS 239.3 ps, hold WNS 1.8 ps
    grt: 17145 clock pins, worst 66.0 ps, 0 over the 74 ps clock-path limit
    0 router markers left
    eco_1_before SS: setup WNS 6.3 ps, hold WNS 9.9 ps
    eco_1_before FF: setup WNS 246.8 ps, hold WNS -0.9 ps
    Branch clknet_5_27__leaf_clk_regs: 62.7 ps at its loads; 3 of its 11 loads moved to eco_1_branch_1
    [INFO RSZ-0032] Inserted 229 hold buffers.
    535 router markers left after ECO pass 1, listed in build/pcc/reports/eco_1_drc.rpt
    eco_1_after SS: setup WNS 6.0 ps, hold WNS 17.5 ps
    473 nets cleared for the ECO route
    [INFO RSZ-0032] Inserted 11 hold buffers.
    0 router markers left after ECO pass 2, listed in build/pcc/reports/eco_2_drc.rpt
    eco_2_after SS: setup WNS 7.9 ps, hold WNS 17.3 ps
    eco_2_after FF: setup WNS 247.2 ps, hold WNS 7.6 ps

The detailed route's violations fell by the same counts as route7's (46,729 after the first
iteration, 8,920 after the second, none at the end), and the first ECO route stopped on the same
pin without an access point (DRT-1231 at ``u_refbuf.ring_data[4][21]`` SE) and was routed again,
as in route7. The final layout equals route7's: ``final.def``, ``final.v``, ``pcc.lef`` and both
Liberty views are the same byte for byte (SHA-256), the SPEF files differ only in their date
line, and the GDS files have the same size and differ only in the date stamps of their
structures. The ECO therefore made one clock split, in its first pass, as in route7.

Route7's figures that were taken on that layout outside a ``make signoff`` (the views, the
latency by stage, the clock report on the ECO's own database) stand for this release as well
(:doc:`route7`).

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - End (UTC)
     - Time
     - Threads
   * - synthesis, floorplan, grid, scan insertion
     - 06:52
     - 4 min
     - 12
   * - placement
     - 07:05
     - 13 min
     - 12
   * - tree stage
     - 07:24
     - 19 min
     - 12
   * - global route and its repairs
     - 08:04
     - 40 min
     - 12
   * - detailed route with its extraction
     - 09:40
     - 1 h 36 min
     - 14
   * - ECO, two passes
     - 11:43
     - 2 h 3 min
     - 12
   * - final layout, GDS and the two timing views
     - 11:50
     - 7 min
     - 12
   * - sign-off with the release bars, own checks beside it
     - 12:45
     - 50 min
     - the sign-off's own

The placement and the tree stage ran beside a sign-off of route7's layout, and the global route
beside a continuous-integration run, so they took a few minutes longer than in route7. From the
empty folder to the final layout took 5 h 2 min.

The detailed route peaked at 43.5 GB by the router's own figure (42.5 GiB resident, read every
30 s), the same as route7's. The ECO's routes peaked at 42.2 and 42.3 GB by the router's figure.
Nothing else of size ran beside them.

Not run
-------

- ``signoff run --record``: the record still holds route6's figures, against which the record
  check of route7's sign-off passed (:doc:`route7`). A run of its own with ``--record`` renews it.
- ``make views`` on this build folder. The views of route7's layout, which this layout equals,
  passed (:doc:`route7`, Sign-off and views).
