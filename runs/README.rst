Runs
====

Each row is one run of the flow on the full design, with the figures from its own reports.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, in ps. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
   * - First placement, 8 taps (:doc:`pcc_place_1`)
     - placement
     - -863.6
     - -4,647
     - not run
     - not run
     - not run
     - 28,356
   * - 6 taps, carry tree (:doc:`pcc_place_2`)
     - placement
     - -18.3
     - -130
     - not run
     - not run
     - not run
     - 27,121
   * - 6 taps, zeroed missing sample, default carries (:doc:`pcc_place_2`)
     - placement
     - -25.3
     - -845
     - not run
     - not run
     - not run
     - 27,058
   * - 6 taps, zeroed missing sample, carry tree (:doc:`pcc_place_2`)
     - placement
     - -39.6
     - -469
     - not run
     - not run
     - not run
     - 27,136
   * - Clock tree on the last placement (:doc:`route1`)
     - clock tree
     - -1.0
     - -2
     - 7.9 (FF)
     - not run
     - not run
     - 27,919
   * - Same, first global route (:doc:`route1`)
     - global route
     - -133.4
     - -1,113
     - 7.7 (FF)
     - 0
     - not run
     - 28,038
   * - Same, global route with setup repaired after hold (:doc:`route1`)
     - global route
     - -50.3
     - -262
     - -13.4 (FF)
     - 0
     - not run
     - 28,037
   * - Same, detailed route, first pass (:doc:`route1`)
     - detailed route, first pass (stopped)
     - not run
     - not run
     - not run
     - 0
     - 40,331
     - 28,037
   * - SLVT clock tree, ports as buses (:doc:`route2`)
     - clock tree
     - -70.4
     - -141
     - 9.2 (FF)
     - not run
     - not run
     - 27,710
   * - Same, global route (:doc:`route2`)
     - global route
     - -137.1
     - -1,225
     - -45.1 (FF)
     - 0
     - not run
     - 27,869
   * - Same, detailed route and final layout (:doc:`route2`, :doc:`signoff`)
     - final layout, GDS, whole sign-off run
     - -165.1
     - -1,843
     - -58.3 (FF)
     - 0
     - 7 router markers
     - 27,869 before the ECO removed 16 cells
   * - Predictor time compare registered, new grid, trunk rule of spacing only (:doc:`route3`)
     - clock tree
     - -45.7
     - -481
     - 8.8 (FF)
     - not run
     - not run
     - 27,733
   * - Same, global route (:doc:`route3`)
     - global route
     - -53.0
     - -634
     - -31.4 (FF)
     - 0
     - not run
     - 27,879
   * - Same, detailed route, ECO and final layout (:doc:`route3`, :doc:`signoff_route3`)
     - final layout, GDS, whole sign-off run
     - -24.7
     - -342
     - 1.3 (FF)
     - 0
     - 1 router marker
     - 27,902 after the ECO
   * - Clock tree trials on the route3 placement, judged by clock arrival (:doc:`closure_trials`)
     - global route, no repair
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - First tree of route4, memory buffers moved up, stopped (:doc:`closure_trials`)
     - clock tree
     - -89.6
     - -280
     - 9.1 (FF)
     - not run
     - not run
     - not read
   * - New grid stage, clock tree, chains and ECO, route3's RTL (:doc:`route4`)
     - clock tree
     - -89.6
     - -171
     - 9.1 (FF)
     - not run
     - not run
     - 27,906
   * - Same, global route (:doc:`route4`)
     - global route
     - 18.1
     - 0
     - -11.6 (FF)
     - 0
     - not run
     - 28,071
   * - Same, detailed route, extracted (:doc:`route4`)
     - detailed route
     - 17.0
     - 0
     - -8.5 (FF)
     - 0
     - 0 router markers
     - 28,071
   * - Same, ECO first pass, stopped in its route on DRT-1231 (:doc:`route4`)
     - ECO
     - not read
     - not read
     - 10.0 (FF, estimated after hold repair)
     - not run
     - not run
     - not read
   * - Release run, current RTL, clean checkout (:doc:`release1`)
     - clock tree
     - -105.1
     - -1,116
     - 9.1 (FF)
     - not run
     - not run
     - not read
   * - Same, global route (:doc:`release1`)
     - global route
     - 14.1
     - 0
     - -7.0 (FF)
     - 0
     - not run
     - 28,491
   * - Same, detailed route, two ECO passes, final layout and whole sign-off (:doc:`release1`)
     - final layout, GDS, whole sign-off run
     - 13.7
     - 0
     - 6.1 (FF)
     - 0
     - 0 router markers (553 after the first ECO pass)
     - 28,319 (sign-off's cell and memory area)
   * - Second slew repair after the hold repair, on the release run's tree (:doc:`closure_trials`)
     - global route
     - 14.1
     - 0
     - -7.0 (FF)
     - not read
     - not run
     - not read
   * - ECO slew repair without routing, on the release run's route and first ECO pass (:doc:`closure_trials`)
     - ECO repairs only
     - 12.1 (before repair)
     - not read
     - -25.1 (before repair)
     - not run
     - not run
     - not read
   * - Route5: synthesis without registers in ROM read ports, late memory clocks moved up the tree (:doc:`route5`)
     - clock tree
     - -15.5
     - -15.6
     - 9.2 (FF)
     - not run
     - not run
     - not read
   * - Same, global route (:doc:`route5`)
     - global route
     - 26.2
     - 0
     - 0.2 (FF)
     - 0
     - not run
     - not read
   * - Same, detailed route and the first ECO pass with its route in the repair session (:doc:`route5`)
     - ECO, ended out of memory in its route
     - 5.8 (before repair)
     - 0
     - 1.3 (FF, before repair)
     - 0
     - 0 router markers after the detailed route
     - not read
   * - Same, ECO with slew repair and each route in a session of its own, final layout and whole sign-off (:doc:`route5`)
     - final layout, GDS, whole sign-off run
     - 6.6
     - 0
     - 2.9 (FF)
     - 0
     - 0 router markers
     - 28,330 (sign-off's cell and memory area)
   * - Route6: route5's detailed route, ECO that also splits slow clock branches, final layout, whole sign-off and release bars (:doc:`route6`)
     - final layout, GDS, whole sign-off run, ``--release``
     - 0.5
     - 0
     - 3.1 (FF)
     - 0
     - 0 router markers
     - 28,351 (sign-off's cell and memory area)
   * - Release 1.0: a clean checkout of ``ff3c19d`` from an empty build folder through the whole sign-off, views (:doc:`release1_0`)
     - final layout, GDS, whole sign-off run, views
     - 0.5
     - 0
     - 3.1 (FF)
     - 0
     - 0 router markers
     - 28,351 (sign-off's cell and memory area)
   * - Release 1.1 tree stage, trials 1 to 7 on the release 1.0 placement (:doc:`tree_trials`)
     - clock tree, placement estimates
     - -7.8 (trial 7)
     - -16
     - 9.1 (FF, trial 7)
     - not run
     - not run
     - not read
   * - Release 1.1: a clean checkout of ``5baec1f`` from an empty build folder through the whole sign-off with the release bars (:doc:`release1_1`)
     - final layout, GDS, whole sign-off run; layout equal to route7's
     - 7.9
     - 0
     - 7.6 (FF)
     - 0
     - 0 router markers (535 after the first ECO route)
     - 28,330 (sign-off's cell and memory area)
   * - Route7: release 1.1 flow from the placement, tree built to the clock-path limit, ECO repairing before it splits (:doc:`route7`)
     - final layout, GDS, whole sign-off run from its build folder, views
     - 7.9
     - 0
     - 7.6 (FF)
     - 0
     - 0 router markers (535 after the first ECO route)
     - 28,330 (sign-off's cell and memory area)
   * - Route8: release 1.2 RTL and flow, memory and bank gates (:doc:`gate_trials`)
     - placement; the tree stage stopped on its clock-path slew check
     - -24.7 (placement)
     - -423
     - not run
     - not run
     - not run
     - 26,492 (placement's design area)
   * - Release 1.2 tree stage, trials 1 to 20 on route8's placement (:doc:`gate_trials`)
     - clock tree, placement estimates; trials 1 to 10 stopped at the slew check
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - Route9: trial 13's tree stage on a new placement, first gated layout (:doc:`route9`)
     - clock tree
     - -86.5
     - -433
     - 8.7 (FF)
     - not run
     - not run
     - not read
   * - Same, global route (:doc:`route9`)
     - global route
     - 9.9
     - 0
     - 3.5 (FF)
     - 0
     - not run
     - not read
   * - Same, detailed route (:doc:`route9`)
     - detailed route; stopped in the first ECO route, when its machine was replaced
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - 28,039 (design area)
   * - Route10: trial 20's tree stage, from an empty build folder (:doc:`route10`)
     - clock tree
     - -7.2
     - -11
     - 8.9 (FF)
     - not run
     - not run
     - not read
   * - Same, global route (:doc:`route10`)
     - global route
     - 21.0
     - 0
     - 1.7 (FF)
     - 0
     - not run
     - not read
   * - Same, detailed route (:doc:`route10`)
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - 28,061 (design area)
   * - Same, first ECO pass on the extracted route; its route stopped by hand (:doc:`route10`)
     - first ECO pass, repairs only
     - 19.1
     - 0
     - 1.9 (FF)
     - 0
     - not run
     - not read
   * - Route11: the RTL of the reset mend, from an empty build folder (:doc:`route11`)
     - placement
     - -47.7
     - -532
     - not run
     - not run
     - not run
     - 26,481 (design area)
   * - Same, third try of the tree stage, splits timed in each pass (:doc:`route11`)
     - clock tree
     - -1.1
     - -3
     - 8.9 (FF)
     - not run
     - not run
     - not read
   * - Same, global route (:doc:`route11`)
     - global route
     - 14.6
     - 0
     - 2.4 (FF)
     - 0
     - not run
     - not read
   * - Same, detailed route (:doc:`route11`)
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 0 router markers
     - 27,987 (design area)
   * - Same, second ECO pass (:doc:`route11`)
     - ECO
     - 8.7
     - 0
     - -2.9 (FF)
     - 0
     - 0 router markers
     - not read
   * - Same, sign-off: SIGNOFF FAIL on gatesim, slack, drc and record (:doc:`route11`)
     - sign-off
     - 8.7
     - 0
     - -2.9 (FF)
     - 0
     - 2 markers of V1.S.2
     - 15,713 (cells)
   * - Route11's ECO layout, third ECO pass run alone (:doc:`route11`)
     - ECO
     - 8.9
     - 0
     - 5.8 (FF)
     - 0
     - 0 router markers
     - not read
   * - Same, cut repair and the sign-off's DRC check alone (:doc:`route11`)
     - cut repair
     - not read
     - not read
     - not read
     - 0
     - no judged marker
     - not read
   * - Route12: the core reset at the port's edge, from an empty build folder (:doc:`route12`)
     - placement
     - -24.1
     - -532
     - not run
     - not run
     - not run
     - not read
   * - Same, tree stage (:doc:`route12`)
     - clock tree
     - -0.8
     - -1
     - 7.5 (FF)
     - not run
     - not run
     - not read
   * - Same, global route (:doc:`route12`)
     - global route
     - 20.6
     - 0
     - 0.1 (FF)
     - 0
     - not run
     - not read
   * - Same, detailed route (:doc:`route12`)
     - detailed route
     - 19.7
     - 0
     - -3.2 (FF)
     - 0
     - 0 router markers
     - 28,006 (design area)
   * - Same, first ECO pass (:doc:`route12`)
     - ECO
     - -34.5
     - -150
     - -6.3 (FF)
     - 0
     - 0 router markers
     - not read
   * - Same, second ECO pass (:doc:`route12`)
     - ECO
     - 19.9
     - 0
     - 9.4 (FF)
     - 0
     - 0 router markers
     - not read
   * - Same, third ECO pass and cut repair (:doc:`route12`)
     - ECO
     - 19.9
     - 0
     - 9.6 (FF)
     - 0
     - 0 router markers, 0 close cuts
     - not read
   * - Same, sign-off: SIGNOFF PASS, 27 passed, every own check passing (:doc:`route12`)
     - sign-off
     - 19.9
     - 0
     - 9.6 (FF)
     - 0
     - no judged marker
     - 15,752 (cells)
   * - Same, sign-off at ``c5ff6a5``: SIGNOFF PASS, 29 passed (:doc:`route12`)
     - sign-off
     - 19.9
     - 0
     - 9.6 (FF)
     - 0
     - no judged marker
     - 15,752 (cells)
