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

Records: synth-01.rst, place-01.rst, place-02.rst, sky130-01.rst, route-01.rst, route-02.rst, signoff-01.rst.
