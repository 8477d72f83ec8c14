route-07: the rebuilt top stopped in global routing
===================================================

The first build of the top from the RTL with review rows S5 and S6 (commit 9780417, with the fitted wire capacitance and the repeated repair of route-06) ran through placement, scan stitching and the clock tree, then stopped in the global-route step.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 1528142 um
   [INFO GRT-0014] Routed nets: 6854
   repair_design -verbose -cap_margin 20 -slew_margin 20
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Elapsed time: 23:38.11[h:]min:sec.

The first global route had no overflow, with Metal3 at 35% and Metal5 at 22% of their tracks. The repair's buffers then filled ten gcells of the bus band, between x = 1,555 and 1,814 um and y = 1,210 and 1,354 um, one or two horizontal tracks over capacity, and the repair's incremental reroute could not clear them. The rebuilt top routes 245 more nets than route-06 (6,854 against 6,609) on the same floorplan, and route-06 had passed the same step with a little less demand.

The setup file reserved 15% of Metal4 and Metal5 for the router. Two global-route steps were then run on this clock-tree database, each in a work folder of its own:

.. list-table::
   :header-rows: 1

   * - Adjustment on Metal4, Metal5
     - Global route
     - First repair
     - After the extra repair and the timing repair
     - Setup WNS at global route, flow constraints (ns)
   * - 0.15, 0.15 (route-07)
     - 75 s, no overflow
     - stopped after 23 min, GRT-0232
     - not reached
     - not reached
   * - 0.15, 0
     - 6 s, no overflow
     - 238 buffers in 8 s
     - 2 pins over the slew limit
     - -0.041
   * - 0, 0
     - 6 s, no overflow
     - 236 buffers in 8 s
     - 0 pins over a limit
     - -0.060

Both Metal4 and Metal5 now keep all their tracks (commit 2e9cfa3). The second row also showed that the timing repair can push a pin over its slew limit after the design repair has cleared them, so a last design repair follows the timing repair when that happens.
