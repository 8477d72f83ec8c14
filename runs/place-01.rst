place-01: both levels through placement at 4 taps
=================================================

The first full-size run took the lane (at ``INTERP_TAPS`` = 4) and the top through synthesis, scan replacement, floorplan, power grid, global placement and setup repair at 8.51 ns. Timing is at the slow corner with the flow SDC's 5% derates and 0.26 ns uncertainty, with ideal clocks. The lane's outline came from this synthesis, (313,800 um2 of scan cells x 1.175 + 176,963 um2 of SRAM) / 0.54, and the top's from four such lanes.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Outline (um)
     - Utilization
     - Setup WNS / TNS (ns)
     - Overflow
   * - ``scp_lane``
     - 23,214
     - 771.84 x 1,307.88
     - 50.4%
     - -0.056 / -0.126
     - 0
   * - ``scp_top``
     - 4,242
     - 3,198.24 x 1,598.94
     - 85.6% (lanes whole)
     - -0.001 / -0.001
     - 0 (1,252 at first, below)

The top's first global route overflowed by 1,252 edges. Its congestion report placed every overflow in the band between the lanes' north edges and the tables, on horizontal edges with no capacity left, and named the coefficient broadcast among the nets:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:coef_word\[22\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (1951.2000, 1101.6000) - (1958.4000, 1108.8000) on Layer -

That band is the one that the review's finding R8 counted. The lanes and tables block Metal1 to Metal4 on both sides, so the horizontal buses have Metal3 and Metal5 alone, and the global-route adjustment of 0.3 on Metal3 took away the tracks they need. Lowering the Metal3 adjustment step by step to 0 (Metal2 at 0.5) removed the overflow: 1,252, then 305, 40 and 0. The top keeps Metal3 at 0, which the detailed router must confirm in the routing milestone.

Two other settings came from this run. Hierarchical synthesis placed the lane at -0.018 ns with 327,935 um2 of cells on the same outline, against -0.184 ns and 368,260 um2 flat. Routability-driven placement of the top diverged (GPL-0305) and is off.

Not checked: hold (ideal clocks), IR drop, routing.
