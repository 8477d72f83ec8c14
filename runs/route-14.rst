route-14: the routed top of route-12, its misses and the eco stage's clock hold
===============================================================================

Route-12 took the top of release 1.1's flow through detailed routing (commit 94e0b2f), and its ``eco`` stage read the extracted top before its repair crashed. These trials ran the stage's repair pass again on that routed top (``5_3_fillcell.odb`` and the stage's extraction at both corners), on 2 to 8 threads, with the repair changed as below. No lane, no other stage and no sign-off ran.

What the extraction shows
-------------------------

.. code-block:: text

   ECO before: worst setup slack -0.137 ns, worst hold slack -0.068 ns
   u_register_file/missing_count[8]$_DFFE_PN0P_/D    11.212   11.349   -0.137 (VIOLATED)
   u_exchange/history_word[59]$_DFF_PN0_/D            2.917    2.849   -0.068 (VIOLATED)

Global routing had read +0.058 ns and +0.101 ns on the same top.

The hold miss is at the slow corner, from ``u_lane3/history_out[11]`` into the exchange. The clock reached the lane's pin at 1.061 ns once routed and at 1.459 ns in the global-route estimate, while the capturing register's clock moved less, from 3.304 to 3.073 ns. That tree is late: the exchange's history registers are clocked at 3.05 ns on average, against 2.59 ns in release 1.0.

The setup misses at ``missing_count[8]`` and ``[13]`` each run through a hold delay cell (``sg13g2_dlygate4sd3_1``, 0.60 to 0.69 ns at the slow corner) at the register's input. Hold repair before routing put them there, yet ``[13]`` had 0.53 ns of hold slack with its delay cell. Swapping that cell in place, with the extracted wires kept, read:

.. list-table::
   :header-rows: 1

   * - ``u_register_file/hold1658``
     - Setup at ``missing_count[13]`` (ns)
     - Hold at ``missing_count[13]`` (ns)
   * - ``sg13g2_dlygate4sd3_1`` (as routed)
     - -0.052
     - +0.533
   * - ``sg13g2_dlygate4sd2_1``
     - +0.250
     - +0.421
   * - ``sg13g2_dlygate4sd1_1``
     - +0.334
     - +0.383
   * - ``sg13g2_buf_1``
     - +0.441
     - +0.335

The top's clock tree of small buffers is slow once routed. At the slow corner, ``clknet_3_3_1_core_clk_regs`` (``sg13g2_buf_8``, six leaf buffers across the strip) edges in 0.51 ns at its far loads, clock gates on ``clknet_leaf_1_core_clk`` see 0.30 ns, and the exchange's registers on ``clknet_leaf_23_core_clk_regs`` see 0.25 ns. The same branch read 0.49 ns in release 1.0, but there every leaf was an ``sg13g2_buf_16`` and sign-off's clock-pin slew at the typical corner was 74 ps against its limit of 150 ps. The typical corner was not read in these trials, and the slew checks in the flow's clock stage had passed this tree. The top's tree therefore goes back to ``sg13g2_buf_16`` (commit 5747833), while the lanes keep the small buffers that saved their power.

The stage's clock wires
-----------------------

Each trial repaired the same way: setup by sizing and pin swaps without the crashing buffer removal, then hold with delay cells at a margin of 0.05 ns. That changed 70 cells, 31 of them added delay cells. The trials differ in how the router met the clock nets.

.. list-table::
   :header-rows: 1

   * - Clock nets while routing
     - Nets routed again
     - Router
     - Clock nets changed (``check_clock_wires``)
     - Setup, hold after (ns)
   * - non-default rules taken off, as in release 1.0
     - 178
     - no marker, one antenna round (4 diodes)
     - 15 of 336
     - -0.056, +0.037
   * - held as fixed special wiring
     - 166
     - no marker, one antenna round (2 diodes)
     - none
     - -0.052, +0.040
   * - rules kept, wires routable
     - stopped
     - 21 markers after six iterations
     - not checked
     - not read

Holding the clock nets routed in about 20 minutes on 2 threads. The same change had stayed at 87 to 99 markers on release 1.0's top, whose repair sat in the crowded centre of the north strip. Here the repair's cells lie in the exchange and the coefficient control, and the router found room. Whether it does so on every top is not shown.

In both finished trials the miss at ``missing_count[13]`` stayed. The repair's estimate had read +0.152 ns after sizing, but the extraction read -0.052 ns, since the repair times the nets it touches with its own estimate.

The stage as committed
----------------------

The ``eco`` stage now shortens delay cells on paths under its setup margin where hold keeps 0.1 ns, sizes and swaps pins, repairs hold, holds the clock nets while it routes, keeps clocked cells at their masters and places, and repeats while setup or hold is missed (at most three rounds). Its first version (commit 5747833, hold margin 0.03 ns) ran on the same routed top on 4 threads:

.. code-block:: text

   ECO: u_register_file/hold1658 sg13g2_dlygate4sd2_1 -> sg13g2_dlygate4sd1_1, setup slack 0.336 ns at u_register_file/missing_count[13]$_DFFE_PN0P_/D, hold slack 0.374 ns
   ECO: 4 delay cells shortened
   ECO: 42 cells changed, 19 of them added, 0 buffers taken out
   ECO: 98 nets to route again
   ECO: 336 clock nets held with 7159 shapes while routing
   ECO after: worst setup slack 0.114 ns, worst hold slack 0.008 ns
   CLOCK WIRES PASS

One round sufficed. Its antenna repair needed two rounds of one or two diodes. Rerouting took 0.022 ns of the 0.03 ns hold margin, and release 1.0's flat timing read +0.047 ns of hold, 4 ps under the lane's own +0.051 ns, so the margin is now 0.05 ns and the antenna loop may run six rounds (commit 756b15a).

Not run: these trials' final database, views and sign-off. They ran on the small-buffer tree that the top no longer builds, so their figures do not carry over to release 1.1's top.
