Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns setup uncertainty. Hold before the clock tree is with ideal clocks. Area is the core area. DRC is counted once a level is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Core area (um2)
   * - synth-01
     - working copy before d9a8279
     - ``scp_lane``
     - synthesis, 2 to 6 taps
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no floorplan
   * - place-01
     - working copy before d9a8279
     - ``scp_lane`` (4 taps)
     - global placement
     - -0.056
     - -0.126
     - -0.462
     - 0
     - not routed
     - 1,001,142
   * - place-01
     - working copy before d9a8279
     - ``scp_top``
     - global placement
     - -0.001
     - -0.001
     - -0.220
     - 0
     - not routed
     - 5,041,109
   * - place-02
     - d9a8279
     - ``scp_lane`` (3 taps)
     - global placement
     - -0.324
     - -0.923
     - -0.449
     - 124
     - not routed
     - 840,503
   * - place-02
     - d9a8279
     - ``scp_top``
     - global placement
     - +0.022
     - 0.000
     - -0.223
     - 0
     - not routed
     - 4,318,961
   * - sky130-01
     - 2beba42
     - ``scp_lane`` (sky130hd)
     - synthesis, netlist bench passed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no floorplan
   * - sky130-01
     - 2beba42
     - ``scp_top`` (sky130hd)
     - synthesis, netlist bench passed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - no floorplan
   * - route-01
     - working copy after 2beba42
     - ``scp_lane`` (3 taps)
     - GDS, extracted
     - -0.030
     - -0.043
     - -0.016 (fast)
     - 0
     - 0
     - 840,503
   * - route-02
     - working copy after 2beba42
     - ``scp_lane`` (3 taps)
     - GDS, extracted
     - +0.073
     - 0.000
     - +0.045 (fast)
     - 0
     - 0
     - 840,503
   * - route-03
     - ced87f5
     - ``scp_top``
     - GDS, whole sign-off run
     - -0.879
     - -29
     - +0.084
     - 0
     - 0 (KLayout)
     - 4,318,961
   * - route-04
     - working copy before 67ae180
     - ``scp_top``
     - GDS, whole sign-off run
     - +0.343
     - 0.000
     - +0.045
     - 0
     - 0 (KLayout)
     - 4,318,961
   * - route-05
     - 67ae180
     - ``scp_top``
     - GDS, repair after routing
     - -0.716 (flow)
     - not judged
     - +0.066 (flow)
     - 0
     - 0 (router)
     - 4,318,961
   * - signoff-01
     - 2b54d17
     - ``scp_lane``
     - sign-off groups on route-02
     - +0.206
     - 0.000
     - +0.051
     - 0
     - 0 (KLayout)
     - 840,503
   * - signoff-02
     - ced87f5, 67ae180
     - ``scp_lane``, ``scp_top``
     - whole sign-off runs, own checks
     - lane +0.206, top +0.343
     - 0.000
     - lane +0.051, top +0.045
     - 0
     - 0 (KLayout)
     - 840,503 and 4,318,961
   * - route-06
     - 6be5b14 with the two scripts of 8778c2f
     - ``scp_top``
     - GDS from route-04's clock tree, fitted wire capacitance, repeated repair
     - -0.118 (flow)
     - -0.235 (flow)
     - not judged
     - 0
     - 0 (router)
     - 4,318,961
   * - route-07
     - 9780417
     - ``scp_top``
     - stopped in global routing (GRT-0232)
     - not reached
     - not reached
     - not reached
     - 1 to 2 tracks in 10 gcells
     - not routed
     - 4,318,961
   * - route-08
     - 2e9cfa3
     - ``scp_top``
     - GDS, in run signoff-03; detailed routing took 39 iterations
     - see signoff-03
     - see signoff-03
     - see signoff-03
     - 0
     - 0 (router)
     - 4,318,961
   * - signoff-03
     - 2e9cfa3
     - ``scp_lane``, ``scp_top``
     - clean ``make signoff``, own checks
     - lane +0.206, top -0.160
     - top -0.269
     - lane +0.051, top +0.100
     - 0
     - 0 (KLayout)
     - 840,503 and 4,318,961
   * - route-09
     - outside the flow, on route-08
     - ``scp_top``
     - sizing repair on the routed database, detailed routing not finished
     - +0.063 (estimate on sign-off's parasitics)
     - not judged
     - not judged
     - 0
     - 87 (router, unfinished)
     - 4,318,961
   * - route-10
     - 260dd29 to 7ad3f4e, on route-08
     - ``scp_top``
     - ``eco`` stage on the routed database: three trials of the setup repair, each routed in detail and extracted again
     - -0.015, -0.037, +0.118 (the stage's extraction, scaled as sign-off scales it)
     - 0 in trial 3
     - +0.101
     - 0
     - 0 (router)
     - 4,318,961
   * - signoff-04
     - 7ad3f4e, on the build of signoff-03
     - ``scp_lane``, ``scp_top``
     - stages after routing, sign-off of both levels with ``--record``, own checks; not a clean run
     - lane +0.206, top +0.118
     - 0
     - lane +0.051, top +0.101
     - 0
     - 0 (KLayout)
     - 840,503 and 4,318,961
   * - signoff-05
     - 20b29d5
     - ``scp_lane``, ``scp_top``
     - clean ``make signoff``, own checks, ``--release`` on both levels; release 1.0
     - lane +0.206, top +0.118
     - 0
     - lane +0.051, top +0.101
     - 0
     - 0 (KLayout)
     - 840,503 and 4,318,961
   * - power-01
     - 20b29d5, on the build of signoff-05
     - ``scp_lane``, ``scp_top``
     - workload power of release 1.0 by group, unit and clock tree place (lane 30.74 mW, top 135.63 mW)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 840,503 and 4,318,961
   * - route-11
     - 38736ff with the small-buffer tree, on the build of signoff-05
     - ``scp_lane``, ``scp_top``
     - lane to GDS and its sign-off (26.43 mW), top to global routing
     - lane +0.206, top -1.046 (flow's, at global routing)
     - lane 0
     - lane +0.074
     - 0
     - 0 (KLayout)
     - 840,503 and 4,318,961
   * - route-12
     - 94e0b2f, from an empty build of every stage
     - ``scp_lane``, ``scp_top``
     - release 1.1's flow without its ``eco`` change: lane to GDS and its sign-off (26.42 mW), top through detailed routing, where the ``eco`` stage crashed
     - lane +0.135, top +0.058 (flow's, at global routing)
     - lane 0
     - lane +0.073, top +0.101 (flow's)
     - 0
     - lane 0 (KLayout)
     - 840,503 and 4,318,961
   * - route-13
     - f463c22, from an empty build of the lane
     - ``scp_lane``
     - route-12's flow with a diode at each SRAM input: lane to GDS, its sign-off and the stricter antenna deck
     - +0.187
     - 0
     - +0.044
     - 0
     - 0 (KLayout), none of the stricter antenna deck
     - 840,503
   * - route-14
     - 94e0b2f's routed top, with the ``eco`` stage of 5747833 and trials
     - ``scp_top``
     - ``eco`` stage on route-12's routed top: extracted misses, clock wires held while routing
     - before -0.137, after +0.114 (flow's extraction)
     - before -0.2, after 0
     - before -0.068, after +0.008
     - 0
     - no router marker
     - 4,318,961
   * - signoff-06
     - a82f5ad, clean ``make signoff`` from an empty build
     - ``scp_lane``, ``scp_top``
     - every level to sign-off: lane SIGNOFF PASS (26.42 mW), top SIGNOFF FAIL on slew at two table pins (118.09 mW); 29 of 30 steps passed
     - lane +0.186, top +0.202
     - 0
     - lane +0.074, top +0.088
     - 0
     - 0 (KLayout), lane none and top two nets of the stricter antenna deck
     - 840,503 and 4,318,961
   * - route-15
     - 63379ae's ``eco`` stage on signoff-06's routed top
     - ``scp_top``
     - ``eco`` stage, final database, views and sign-off: 30 checks passed, ``record`` failed against release 1.0's record
     - +0.202
     - 0
     - +0.088
     - 0
     - 0 (KLayout)
     - 4,318,961
   * - signoff-07
     - 1b5bb28, clean ``make signoff`` from an empty build
     - ``scp_lane``, ``scp_top``
     - every level to sign-off: SIGNOFF PASS on both levels (26.42 mW and 118.09 mW), every own check passed, ``--release`` passed on both levels; release 1.1
     - lane +0.186, top +0.202
     - 0
     - lane +0.074, top +0.088
     - 0
     - 0 (KLayout), lane none and top two nets of the stricter antenna deck
     - 840,503 and 4,318,961
   * - route-16
     - 47627e6, from an empty build, then 93cc457's ``eco`` stage
     - ``scp_lane``, ``scp_top``
     - both levels to GDS with the RUN and replay mends, the top's sign-off without function checks: ``routing`` failed on one Metal2 spacing error that the ``eco`` stage made next to a clock patch it did not hold; passed once the stage held the patches
     - top +0.176 (flow's)
     - 0
     - top +0.040 (flow's)
     - 0
     - top 1 sign-off spacing error, then none
     - 840,503 and 4,318,961
   * - signoff-08
     - 1c3a14f, clean ``make signoff`` from an empty build
     - ``scp_lane``, ``scp_top``
     - every level to sign-off: SIGNOFF PASS on both levels (26.42 mW and 118.30 mW), every own check passed, ``--release`` passed on both levels; release 1.2
     - lane +0.186, top +0.176
     - 0
     - lane +0.074, top +0.040
     - 0
     - 0 (KLayout), lane none and top one net of the stricter antenna deck
     - 840,503 and 4,318,961
Records: synth-01.rst, place-01.rst, place-02.rst, sky130-01.rst, route-01.rst, route-02.rst, signoff-01.rst, route-03.rst, route-04.rst, route-05.rst, signoff-02.rst, route-06.rst, route-07.rst, route-08.rst, signoff-03.rst, route-09.rst, route-10.rst, signoff-04.rst, signoff-05.rst, power-01.rst, route-11.rst, route-12.rst, route-13.rst, route-14.rst, signoff-06.rst, route-15.rst, signoff-07.rst, route-16.rst, signoff-08.rst.

Timing from route-03 on is sign-off's, with the capacitance of the slow and fast RC corners, except where the table says the flow's. Hold is the worst of the slow and fast corners.
