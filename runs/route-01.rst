route-01: the lane from placement to GDS, first pass
====================================================

The lane was taken from the placed database of run place-02 through scan stitching, the clock tree, routing and fill to a GDS, on the working copy after commit 2beba42 (``make final LEVEL=scp_lane``). Timing below is from the routed lane with parasitics extracted by OpenRCX, at the slow corner (1.08 V, 125 C) for setup and at both corners for hold, with the flow SDC's margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02
     - route-01
   * - Standard cells (without fill)
     - 17,323
     - 18,418
   * - Utilization (cells and macros over the core)
     - 50.9%
     - 54.2%
   * - Setup WNS / TNS, slow (ns)
     - -0.324 / -0.923 (ideal clocks)
     - -0.030 / -0.043
   * - Hold WNS, slow / fast (ns)
     - -0.449 (ideal clocks)
     - +0.050 / -0.016
   * - Global-route overflow
     - 124 (Metal4)
     - 0
   * - Router DRC markers
     - not routed
     - 0
   * - Signal wirelength (um)
     - 829,288 (global route)
     - 710,851 (detailed), 116,588 vias

The setup WNS is a recovery check on one reset pin (``u_slot_buffer/slot_entry[3].held[40]``, path group asynchronous). The worst ``core_clk`` path has +0.238 ns, and the equalizer's code register, which failed at placement, has met since the clock tree was built.

Overflow at Metal4
------------------

The place-02 record put the overflow in the north half. The congestion report puts every one of the 124 edges in one column at x = 302 to 317 um, from y = 94 to 475 um, over both stores, and names two nets alone:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:u_delay/net1866
           comment: capacity:0 usage:1 overflow:1
           bbox = (302.4000, 468.0000) - (309.6000, 475.2000) on Layer -

They carry ``u_equalizer/code[0]`` and ``code[1]`` to the delay store's write data (``A_DIN[0]``, ``A_DIN[1]``), whose pins face south, while the code register stands above the history store with the rest of the equalizer. The stores block Metal1 to Metal4, and Metal2 and Metal4 are the only vertical layers, so no vertical track crosses the stack. The global router took the overflow rather than a detour around the stack's east side, because every monotone path from driver to pin crosses the stack. More room would not have helped.

The clock-tree stage now puts a buffer beside the stack's corner on the macro pin's side for every net with pins on both sides of a macro stack (``flow/common/detour.tcl``). Both halves of such a net can then go round the stack with an L-shaped route. Five nets were buffered (``A_DIN[0]`` to ``A_DIN[4]``). On the same stitched database, global routing gave 124 overflow edges on those two nets without the buffers and none with them.

Scan chains
-----------

Scan replacement at the floorplan had also swapped both flops of ``u_reset_sync`` for scan flops. Those two were put back to ``sg13g2_dfrbpq_1`` under their own names and are on no chain. The other 1,682 flops, all on ``core_clk``, were cut into six stripes of equal count from west to east. Each chain runs south along the west half of its stripe and back north along the east half, so both ends lie near the scan ports on the north edge. The chains hold 280 or 281 flops. ``make check-scan`` and ``make check-routed`` trace every chain from ``scan_in[k]`` to ``scan_out[k]`` through any buffers that repair added, and pass.

Clock tree
----------

With clusters of 8 and a buffer distance of 100 um, the registers' clock arrives at 1.44 ns on average (0.91 to 1.57 ns). The tree builder had clocked the stores with the registers, through a chain of delay buffers. Their clock pins were moved up that chain to the point 0.5 ns earlier, so that the stores are now clocked at 0.91 ns. Hold repair before routing then needed 136 buffers in place of 172, and the worst hold path before repair went from -0.569 to -0.167 ns.

Routing
-------

Global routing took 1 minute 55 seconds and detailed routing 8 minutes 22 seconds, on 8 threads. Antenna repair inserted 16 jumpers and 46 diodes after global routing and 3 diodes after detailed routing. A first attempt placed the fill before detailed routing. The router then finished with no markers, but the 4 diodes of antenna repair found no free site (DPL-0036), so the fill now follows routing, as in the stock flow.

Sign-off
--------

``signoff run signoff/scp_lane.toml --only timing,layout -j 8 --out build/signoff/lane_route`` ran on this layout in 2 minutes. The routing, antenna, grid, placement, macros, power and IR checks pass (IR drop 0.07% with the supplies fed over the TopMetal1 pins, 30.6 mW), and so do the clocks, constrained, exceptions, sdc, corners and parasitics checks. Those items fail only because their rows in the pending list are now stale. Two checks miss:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.007799 ns (at least 0), u_delay_control/read_address[1]$_DFF_PN0_/Q to u_delay/u_macro/B_ADDR[1]; 2 of 3450 endpoints miss
   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more

The hold margin of 0.05 ns was repaired against global-route parasitics and was not enough at the SRAM address pins once extracted. The scan ports were wired straight to the chains' end flops. Run route-02 raises the margin to 0.1 ns and buffers the scan ports.

Not checked: DRC and LVS of the GDS, the function and gate-level checks, a flush of the chains in simulation, and the top with the routed lane's views.
