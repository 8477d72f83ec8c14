route-03: the top's first pass to GDS
=====================================

The top was taken from synthesis to GDS on the routed lane's views at commit ced87f5 (``make final LEVEL=scp_top``), and then through the whole sign-off run (``signoff run signoff/scp_top.toml``). The lane was rebuilt from its clock tree at the same commit, since the tree and detour scripts now act on SRAMs only. Its figures are those of run route-02, and its whole sign-off run passes again.

Build
-----

Scan stitching left the lanes' 24 chains alone and put the top's own flops on the four free ports: three ``core_clk`` chains of 254 flops and one ``ring_clk`` chain of 67. The tree builder balanced the lanes by the insertion delay in their timing views. It put eight delay buffers ahead of the register tree, so that the top's flops are clocked at about 2.6 ns at the slow corner, against 1.3 ns at the lanes' clock pins and 1.3 ns of insertion inside a lane. The tables' clock pins were moved 0.5 ns up the tree. The diode step put 1,148 antenna cells at the lanes' edges before global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-03
   * - Standard cells (without fill)
     - 6,442
   * - Utilization (cells and macros over the core)
     - 85.6%
   * - Global-route overflow
     - 0
   * - Router DRC markers
     - 0
   * - Antenna repair after detailed routing
     - 19 nets, then 0
   * - Setup WNS / TNS, slow, the flow's extraction (ns)
     - -0.401 / -5.979
   * - Hold WNS, fast (ns)
     - +0.089
   * - Run time on 8 threads
     - synthesis to the tree 5 minutes, global routing with its repair 10 minutes, detailed routing with the antenna round 31 minutes

.. image:: route-03-top.png

Sign-off
--------

Every check of the run passed except these:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.87918 ns (at least 0), u_turn_tracker/turn_length[7]$_DFFE_PN0P_/Q
        to u_turn_tracker/marker_advance[12]$_DFF_PN0_/D; 65 of 2691 endpoints miss, by 29 ns in all
   fail slew/func/slow_1p08V_125C: 62 pins over; worst lane_antenna_16/A 6.049 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 102 pins over; worst u_coefficient_control/coef_word[13]$_DFF_PN0_/Q
        1390 fF (at most 600), u_exchange/history_word[38]$_DFF_PN0_/Q 870.6 fF (at most 300)
   fail period/ring_clk: the workload test=workload runs ring_clk at 6.9 ns, and the mode func signs it off at 40 ns

The power and IR checks could not run without the workload's power. DRC passed with the lanes and SRAMs as black boxes (each lane is checked in its own run), after 59 minutes, close to the tool's hour, and LVS passed. Placement, antennas, the grid, routing, equivalence, crossings, the levels check, the gate-level runs and the other timing checks passed.

Diagnosis
---------

The slew and capacitance misses are all on the long nets that leave the strip for the lanes: the coefficient broadcast, the exchange words and the tracker's outputs. ``coef_word[13]`` runs from the strip centre to all four lanes, 2,230 um. The placement estimate gave it 0.4 pF, and the extraction 1.2 pF. Over the top's register outputs the extracted capacitance is 1.4 times the placement estimate on average, and 3 to 4 times on the broadcast and exchange nets. These run side by side in the bus band under the tables, where the coupling to their neighbours is far above the platform's wire model, so the repair at each stage saw no miss and buffered none of them. The antenna cells at the lane pins sit on those nets and show the same slew.

The setup misses are in the turn tracker, on paths whose long nets carry the same error. Sign-off also times the slow corner with the capacitance 12% higher and the fast corner 12% lower than the extraction, which the flow's report does not, so it read -0.879 ns where the flow read -0.401 ns.

The workload ran ``ring_clk`` at 6.9 ns, faster than its sign-off period. The bench now takes ``+ring_ns``, and the power run asks for 40 ns.

A timing repair on the routed database (``flow/common/eco.tcl``) was tried four ways on this layout. The repair estimates each net that it changes from its global route, and the router holds none for nets that are already routed (RSZ-0074 on ``net1734``). Without a global route the repair's cell swaps crashed in the router's callback. With the failing paths' nets opened and routed globally, the repair closed setup to +0.052 ns with 86 buffers and 107 resized nets. The detailed router then could not read back the routed wires into the lanes' and tables' off-grid pins (DRT-1010), and with those nets opened as well it started from 71,000 markers. That attempt was stopped.

Next run
--------

The top's repair now keeps a 20% margin on slew and capacitance at every stage. From global routing on, the signal wires are estimated with twice the platform's capacitance. The setup margin is 0.1 ns.
