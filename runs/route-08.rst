route-08: slow detailed routing of the rebuilt top, and four attempts beside it
===============================================================================

The top of the clean ``make signoff`` run at commit 2e9cfa3 (run signoff-03) routed globally as its experiment had: no overflow, 236 buffers from the first repair, and no pin over a limit after the extra repair and the timing repair. Detailed routing then converged slowly, in the centre of the north strip.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12380.
   [INFO DRT-0199]   Number of violations = 5705.
   [INFO DRT-0199]   Number of violations = 1378.
   [INFO DRT-0199]   Number of violations = 446.
   [INFO DRT-0199]   Number of violations = 185.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 11.

Route-06, on the RTL before review rows S5 and S6 and with 15% of Metal4 and Metal5 reserved, went from 9,177 markers to none in eight iterations and 17.5 minutes. After iteration 10 of this run, the 105 markers were 66 shorts and 39 spacing errors, 87 of them on Metal2, and all but one lay between x = 1,550 and 1,850 um and y = 1,200 and 1,350 um, among the nets of the turn tracker (87) and the register file (56). The standard cells there fill 70 to 96% of each 50 um square, as they did in route-06 (up to 90%).

Four changes were tried on the same synthesized netlist, each in a work folder of its own, while the run went on. None was better.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - 15% of Metal4 reserved again, Metal5 free
     - Global route clean of overflow, but 5 pins over the slew limit and 1 over the capacitance limit after the last repair. Detailed routing started like this run's (12,650, then 6,032 markers), and was stopped.
   * - 65% of Metal2 reserved
     - The last repair oscillated between 3 and 6 pins over the slew limit. Detailed routing started like this run's (12,197, 5,374, 4,704), and was stopped.
   * - One site of padding in global and detailed placement
     - Fewer first markers (2,906 at half of the first iteration), but setup at global route fell to -2.79 ns on the turn tracker's phase. Stopped.
   * - One site of padding in detailed placement alone
     - Global routing failed with overflow (GRT-0116).

The run went on to 0 markers at iteration 39, then through the rounds of antenna repair (10 diodes in the first) to a clean route. Its layout is the one signed off in signoff-03.

Estimated against extracted capacitance
---------------------------------------

The 20 nets with the most extracted capacitance in this layout, as route-06 listed them: the global-route estimate with the fitted values (``5_1_grt_estimate_slow.spef``) against sign-off's slow-corner extraction.

.. list-table::
   :header-rows: 1

   * - Net
     - Metal2 (um)
     - Metal3 (um)
     - Metal4 (um)
     - Metal5 (um)
     - Estimate (fF)
     - Extracted (fF)
     - Ratio
   * - ``scan_in[3]``
     - 7
     - 50
     - 70
     - 2,179
     - 542.2
     - 629.4
     - 1.16
   * - ``scan_out[0]``
     - 123
     - 2,269
     - 127
     - 485
     - 701.4
     - 606.6
     - 0.86
   * - ``scan_in[0]``
     - 10
     - 287
     - 106
     - 1,950
     - 546.0
     - 520.0
     - 0.95
   * - ``scan_out[3]``
     - 113
     - 1,528
     - 150
     - 268
     - 471.5
     - 504.0
     - 1.07
   * - ``scan_out[4]``
     - 110
     - 1,795
     - 125
     - 0
     - 469.1
     - 496.1
     - 1.06
   * - ``scan_in[2]``
     - 1
     - 124
     - 116
     - 2,116
     - 549.5
     - 492.7
     - 0.90
   * - ``net1533``
     - 118
     - 321
     - 59
     - 1,257
     - 401.1
     - 468.1
     - 1.17
   * - ``net1373``
     - 63
     - 891
     - 104
     - 684
     - 405.5
     - 459.9
     - 1.13
   * - ``scan_out[2]``
     - 242
     - 1,790
     - 0
     - 0
     - 468.6
     - 438.9
     - 0.94
   * - ``net1946``
     - 20
     - 261
     - 233
     - 1,110
     - 361.0
     - 432.4
     - 1.20
   * - ``net1375``
     - 56
     - 986
     - 82
     - 570
     - 397.3
     - 426.1
     - 1.07
   * - ``net2063``
     - 0
     - 162
     - 194
     - 1,237
     - 359.6
     - 425.6
     - 1.18
   * - ``net1345``
     - 74
     - 406
     - 249
     - 1,068
     - 408.5
     - 421.9
     - 1.03
   * - ``net2047``
     - 49
     - 528
     - 37
     - 897
     - 352.4
     - 418.2
     - 1.19
   * - ``net2048``
     - 30
     - 961
     - 256
     - 369
     - 356.8
     - 418.1
     - 1.17
   * - ``net1928``
     - 36
     - 671
     - 161
     - 682
     - 350.3
     - 417.5
     - 1.19
   * - ``net2055``
     - 13
     - 198
     - 183
     - 1,158
     - 348.7
     - 415.4
     - 1.19
   * - ``net2012``
     - 17
     - 37
     - 143
     - 1,295
     - 339.4
     - 415.2
     - 1.22
   * - ``net2027``
     - 36
     - 965
     - 218
     - 328
     - 345.8
     - 412.5
     - 1.19
   * - ``net2036``
     - 12
     - 286
     - 169
     - 1,057
     - 346.9
     - 410.6
     - 1.18

Median ratio 1.17, range 0.86 to 1.22, against 1.42 and 1.04 to 2.70 for route-04's global routes with the platform's values. An sta session on the flow's extraction scaled by 1.12 found no pin over a slew or capacitance limit at the slow corner.
