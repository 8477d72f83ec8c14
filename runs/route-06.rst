route-06: wire capacitance fitted to extraction, and the repair repeated after global routing
=============================================================================================

Run route-04 left 9 pins over the slew limit and 4 over the capacitance limit at the slow corner. Seven of the slew misses and both exchange-word capacitance misses sit on two nets, ``history_word[36]`` and ``difference_word[44]``. The other two slew misses are 6 ps over on one register-file net, and the two table outputs (``u_coef_table1`` ``A_DOUT[27]`` and ``[26]``) are 8 and 3 fF over the macro's 64 fF.

Cause
-----

Two causes were found on the routed top of route-04, net by net.

The platform's wire capacitance is low on the layers that the bus band uses. A least-squares fit of the slow-corner extraction (``IHP_rcx_patterns.rules``, capacitance scaled by 1.12 as sign-off does) against each net's routed length per layer, over the 967 nets longer than 300 um, gave these values a micron. The platform's resistance lies above the extracted one on every layer (a fit over 171 two-pin nets gave 0.54 to 0.73 ohm/um), so it was kept.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Extraction, slow corner (fF/um)
     - Ratio
   * - Metal2
     - 0.169
     - 0.160
     - 0.95
   * - Metal3
     - 0.183
     - 0.240
     - 1.32
   * - Metal4
     - 0.166
     - 0.159
     - 0.96
   * - Metal5
     - 0.086
     - 0.237
     - 2.77

Route-04 doubled the platform's values for every layer. That made Metal2 to Metal4 look twice as heavy as they are, so the repair at global routing chased 405 setup endpoints that extraction later met, while Metal5 was still 1.4 times light.

The second cause is the order of the stock global-route step. It repairs slew and capacitance once, then legalizes the new buffers (one moved 609 um), repairs timing, repairs antennas and routes the changed nets again, and nothing checks the loads after that. ``history_word[36]`` came out of that sequence routed down a lane channel to the south edge and back, 3,827 um of wire for a bounding box of 1,100 um, with the platform's estimate at 664 fF and extraction at 791 fF. ``difference_word[44]`` took the same detour. The antenna diode ``lane_antenna_1080``, the scan input ``reject_count[7]`` and the repeaters ``wire1695`` and ``wire1799`` are loads of these two nets, so their misses belong to the same class.

Fix
---

``flow/scp_top/rc.tcl`` now sets the fitted capacitance per layer for the slow corner, and the same values scaled by 0.88/1.12 for the fast corner, in place of the doubled platform values. ``flow/scp_top/global_route_repair.tcl`` (``POST_GLOBAL_ROUTE_TCL``) repeats ``repair_design`` on the final global routes, legalizes and reroutes the changed nets, up to three rounds until no pin is over its limit, then repairs timing again without removing buffers. No margin was changed.

The run restarted from route-04's clock-tree database (commit 6be5b14 with the two scripts in the working copy) and went through detailed routing and the final report in its own work folder.

.. code-block:: text

   [INFO RSZ-0036] Found 221 capacitance violations.
   [INFO RSZ-0038] Inserted 342 buffers in 237 nets.
   [INFO RSZ-0094] Found 144 endpoints with setup violations.
   Global route before the extra repair: 2 pins over the slew limit, 0 over the capacitance limit
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   Global route after repair round 1: 0 pins over the slew limit, 0 over the capacitance limit
   Global route after the timing repair: 0 pins over the slew limit, 0 over the capacitance limit
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

The routed layout was checked with an sta session of its own on the flow's extraction scaled by 1.12 (the same session on route-04 lists exactly sign-off's 9 slew and 4 capacitance misses). The sign-off command was not run on this layout, because the RTL changes of the same milestone rebuild the top.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - route-04
     - route-06
   * - Pins over the slew limit
     - 9
     - 0
   * - Pins over the capacitance limit
     - 4
     - 0
   * - Setup WNS with the flow's constraints (ns)
     - -0.407
     - -0.118
   * - Buffers inserted by the first repair at global routing
     - 457
     - 342
   * - Setup endpoints left to the timing repair at global routing
     - 405
     - 144
   * - Detailed routing
     - 0 markers
     - 0 markers, 17.5 min on 8 threads

The flow's constraints leave ``test_mode`` free, so their setup figure is not sign-off's. It serves only to compare the two layouts.

Estimated against extracted capacitance
---------------------------------------

``scripts/compare_parasitics`` prints these tables for the 20 nets with the most extracted capacitance. Before: route-04's global routes estimated with the platform's values, against sign-off's extraction. A ratio well over 1 is a net that runs mainly on Metal5.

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
   * - ``history_word[36]``
     - 2,475
     - 1,179
     - 110
     - 63
     - 664.0
     - 791.5
     - 1.19
   * - ``scan_out[2]``
     - 239
     - 2,309
     - 0
     - 0
     - 463.1
     - 721.2
     - 1.56
   * - ``difference_word[44]``
     - 1,207
     - 858
     - 1,380
     - 573
     - 648.2
     - 691.4
     - 1.07
   * - ``net1622``
     - 37
     - 444
     - 1,285
     - 2,494
     - 514.5
     - 680.4
     - 1.32
   * - ``scan_out[4]``
     - 233
     - 2,322
     - 0
     - 0
     - 464.6
     - 659.7
     - 1.42
   * - ``net1621``
     - 12
     - 1,476
     - 1,206
     - 1,077
     - 567.9
     - 636.1
     - 1.12
   * - ``scan_in[5]``
     - 62
     - 1,570
     - 90
     - 659
     - 372.7
     - 608.0
     - 1.63
   * - ``scan_out[3]``
     - 239
     - 2,311
     - 0
     - 0
     - 463.4
     - 597.7
     - 1.29
   * - ``scan_out[5]``
     - 230
     - 2,327
     - 0
     - 0
     - 464.6
     - 589.4
     - 1.27
   * - ``scan_in[0]``
     - 59
     - 1,270
     - 65
     - 973
     - 343.2
     - 571.1
     - 1.66
   * - ``scan_in[3]``
     - 2
     - 12
     - 45
     - 2,227
     - 202.2
     - 546.7
     - 2.70
   * - ``scan_in[1]``
     - 3
     - 276
     - 140
     - 1,963
     - 252.3
     - 531.9
     - 2.11
   * - ``net1988``
     - 0
     - 0
     - 1,228
     - 1,034
     - 294.7
     - 526.2
     - 1.79
   * - ``scan_in[4]``
     - 460
     - 2,295
     - 0
     - 14
     - 498.8
     - 519.5
     - 1.04
   * - ``scan_out[1]``
     - 253
     - 2,313
     - 0
     - 0
     - 465.8
     - 498.6
     - 1.07
   * - ``net1942``
     - 16
     - 3
     - 1,193
     - 1,123
     - 300.0
     - 484.0
     - 1.61
   * - ``net1971``
     - 0
     - 0
     - 1,232
     - 1,119
     - 302.0
     - 477.3
     - 1.58
   * - ``scan_in_24_chain``
     - 273
     - 1,516
     - 3
     - 408
     - 367.9
     - 475.9
     - 1.29
   * - ``net1670``
     - 27
     - 1,946
     - 2
     - 0
     - 360.2
     - 469.0
     - 1.30
   * - ``net1870``
     - 31
     - 384
     - 111
     - 1,225
     - 203.2
     - 462.3
     - 2.27

Median ratio 1.42, range 1.04 to 2.70.

After: route-06's global routes estimated with the fitted values (``5_1_grt_estimate_slow.spef``), against the flow's extraction scaled to the slow corner. The worst nets are now different ones, because the exchange words are buffered.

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
   * - ``net1676``
     - 483
     - 2,088
     - 43
     - 414
     - 687.0
     - 714.7
     - 1.04
   * - ``scan_in[0]``
     - 1
     - 117
     - 77
     - 2,124
     - 545.4
     - 603.6
     - 1.11
   * - ``scan_in[2]``
     - 14
     - 1,125
     - 35
     - 1,111
     - 538.6
     - 602.4
     - 1.12
   * - ``scan_out[2]``
     - 115
     - 2,269
     - 127
     - 445
     - 689.8
     - 590.2
     - 0.86
   * - ``net1815``
     - 1,203
     - 198
     - 115
     - 708
     - 427.3
     - 574.0
     - 1.34
   * - ``scan_out[4]``
     - 109
     - 1,533
     - 147
     - 296
     - 480.3
     - 553.3
     - 1.15
   * - ``scan_in[5]``
     - 2
     - 45
     - 45
     - 2,180
     - 532.5
     - 549.4
     - 1.03
   * - ``net1397``
     - 15
     - 204
     - 58
     - 2,001
     - 530.2
     - 544.7
     - 1.03
   * - ``net1814``
     - 205
     - 1,333
     - 1,278
     - 135
     - 591.0
     - 535.5
     - 0.91
   * - ``net1890``
     - 13
     - 1,008
     - 1,197
     - 0
     - 437.0
     - 531.2
     - 1.22
   * - ``scan_in[1]``
     - 4
     - 368
     - 38
     - 1,868
     - 541.0
     - 530.9
     - 0.98
   * - ``net1863``
     - 1,262
     - 160
     - 16
     - 742
     - 425.3
     - 518.4
     - 1.22
   * - ``net1756``
     - 11
     - 645
     - 1,200
     - 0
     - 350.6
     - 492.2
     - 1.40
   * - ``net1231``
     - 12
     - 55
     - 1,274
     - 868
     - 423.6
     - 489.5
     - 1.16
   * - ``net2037``
     - 1,204
     - 185
     - 74
     - 739
     - 423.6
     - 479.9
     - 1.13
   * - ``net2038``
     - 1,236
     - 856
     - 46
     - 54
     - 423.5
     - 479.4
     - 1.13
   * - ``net1245``
     - 28
     - 375
     - 191
     - 1,198
     - 411.8
     - 473.8
     - 1.15
   * - ``scan_out[3]``
     - 113
     - 1,593
     - 230
     - 237
     - 493.3
     - 472.1
     - 0.96
   * - ``net1725``
     - 7
     - 17
     - 1,216
     - 457
     - 307.6
     - 458.1
     - 1.49
   * - ``net1644``
     - 32
     - 254
     - 1,224
     - 446
     - 370.1
     - 445.3
     - 1.20

Median ratio 1.13, range 0.86 to 1.49. 5 of the 20 nets exceed the repair's capacitance margin of 20%, and none of them is over its limit in the sta session above.

Not checked in this run: hold at the fast corner, the shift mode, DRC and LVS. They are judged on the rebuilt top.
