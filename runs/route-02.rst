route-02: the lane routed with a wider hold margin and buffered scan ports
==========================================================================

Run route-01 left SRAM address hold 8 ps short at the fast corner and wired the scan ports straight to the chains. This run repeats it from synthesis with two changes, on the working copy after commit 2beba42 (``make views LEVEL=scp_lane``):

- ``HOLD_SLACK_MARGIN`` is 0.1 ns in place of 0.05 ns.
- The scan stage puts an ``sg13g2_buf_1`` between each scan port and its chain, as the placement stage does for the other ports.

Timing is from the routed lane with parasitics extracted by OpenRCX, as reported by ``flow/common/route_report.tcl`` (``6_9_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01
     - route-02
   * - Standard cells (without fill)
     - 18,418
     - 18,595
   * - Hold buffers (tree stage, global route)
     - 136, 15
     - 258, 58
   * - Utilization (cells and macros over the core)
     - 54.2%
     - 54.5%
   * - Setup WNS / TNS, slow (ns)
     - -0.030 / -0.043
     - +0.073 / 0.000
   * - Hold WNS, slow / fast (ns)
     - +0.050 / -0.016
     - +0.071 / +0.045
   * - Global-route overflow
     - 0
     - 0
   * - Router DRC markers
     - 0
     - 0
   * - Signal wirelength (um)
     - 710,851
     - 712,781
   * - Antenna diodes (global route, detailed route)
     - 46, 3
     - 42, 9

.. image:: route-02-lane.png

The picture shows the signal routing on Metal2 to Metal5. The detoured store inputs run down the east side of the stores to the band below them.

The wider margin cost 122 more hold buffers before routing and 43 more at global route. Hold is now met at both corners, and the worst hold path at each is the delay store's write data (``u_delay/u_macro/A_DIN[6]``, +0.071 ns slow and +0.045 ns fast). The worst setup check is a reset recovery (``u_coefficients/square[2]``, +0.073 ns), and the worst ``core_clk`` path has +0.268 ns.

A first attempt of this run named the port buffers' nets after the ports (``scan_in[0]_chain``). Sign-off's parasitics check then found no parasitics on those 24 nets. With the brackets left out of the new names (``scan_in_0_chain``), the check passes.

Run times on 8 threads: synthesis to placement about 2 minutes, scan stitching 7 seconds, the clock tree with repair 22 seconds, global routing 1 minute 46 seconds, detailed routing 8 minutes 22 seconds, extraction and the final report 1 minute 13 seconds, and the GDS, picture and views about a minute.

Sign-off
--------

``signoff run signoff/scp_lane.toml --only timing,layout -j 8 --out build/signoff/lane_route`` took 3 minutes. Every check that it ran passes on this layout:

.. code-block:: text

   figures: die_area_um2=8.4816e+05 core_area_um2=8.405e+05 cell_area_um2=2.8161e+05 wire_length_um=7.1278e+05 power_mw=30.737 period_ns=8.51 setup_slack_ns=0.20583 hold_slack_ns=0.051137

The IR drop is 0.07% (0.82 mV) with the supplies fed over the lane's TopMetal1 pins, and the router's checker finds no marker. The verdict is still FAIL, because the pending list keeps rows for 15 checks that no longer fail (placement, macros, grid, routing, antenna, power, ir, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions), and sign-off fails a stale row.

Not checked: DRC and LVS of the GDS, the function and gate-level checks, a flush of the chains in simulation, and the top with the routed lane's views.
