route-10: setup repair on the extracted routed top, as a flow stage
===================================================================

Run signoff-03 left the top 0.160 ns short of setup at the slow corner in ``func``, on 5 endpoints of the turn tracker. This run turned the sizing repair of route-09 into the flow stage ``eco`` (``flow/common/eco.tcl``, ``make eco``), which runs after routing and before the final database. Both trials below start from the routed top of signoff-03 (``5_3_fillcell.odb`` of route-08), the database that the flow rebuilds from the same commit, each in a work folder of its own outside the build.

The stage runs in three OpenROAD sessions:

- ``extract``: extracts the routed level with the platform's OpenRCX rules, writes the parasitics scaled to the slow (1.12) and fast (0.88) corners, and reports the timing in ``func``.
- ``repair``: reads those parasitics, repairs setup by taking out buffers, sizing up cells and swapping pins (no cell is added), legalizes the changed cells with every other cell locked, destroys the wires of every net on a changed cell, routes in detail, repairs antennas, fills and writes ``5_route.odb``. With no setup slack under the margin it writes the level unchanged, as it does for the lane.
- ``check``: extracts the written level and reports its timing and its slew, capacitance and fanout misses.

Before any repair, the stage's own timing of the routed top equals sign-off's: setup -0.160 ns, hold +0.101 ns (sign-off +0.100 ns). On the lane it reads +0.196 ns and +0.051 ns (sign-off +0.206 ns and +0.051 ns).

What the router needed
----------------------

Extraction in the same session rewrites the wires that join the lanes' and tables' off-grid pins, and the router then stops on them (``[ERROR DRT-1010] Unsupported non-orthogonal wire``, on ``history_word[6]`` and 14 other nets). Hence the three sessions.

A routed database read back holds the clock nets' non-default rules, and the router reads their wires against the rails as spacing errors under those rules: one iteration on the unchanged top gave 149 markers (87 Metal1 spacing errors between ``clknet_*`` nets and ``VSS`` or ``VDD``), and none with the rules taken off the 62 clock nets. The stage takes the rules off while it routes and puts them back after. Sign-off's KLayout DRC had passed on that layout.

Trial 1: margin 0.05 ns, sizing and pin swaps
---------------------------------------------

.. code-block:: text

   ECO before: worst setup slack -0.160 ns, worst hold slack 0.101 ns
   [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   ECO: u_turn_tracker/_2351_ sg13g2_a21oi_1 -> sg13g2_a21oi_2, moved 22.92 um
   ECO: u_turn_tracker/_2948_ sg13g2_nand2_1 -> sg13g2_nand2_2, moved 0.00 um
   ECO: 33 nets to route again
   [INFO DRT-0199]   Number of violations = 594.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 0.
   ECO after: worst setup slack -0.015 ns, worst hold slack 0.101 ns

The repair estimated +0.063 ns. Detailed routing reached no marker in 8 iterations and about 45 minutes, most of it in single-threaded guide-tile iterations over the crowded centre of the north strip. The clock-gate enable that missed by 0.160 ns now passes (its driver ``_2948_`` is a ``nand2_2`` in place). Two endpoints still missed once the level was extracted again: ``u_turn_tracker/phase[18]`` by 0.015 ns and ``phase[12]`` by 0.012 ns. The reroute had cost them up to 0.08 ns of the estimate, since cells that had no room beside them moved up to 22.9 um.

The path to ``phase[18]`` runs through 19 buffers in a row (``rebuffer2111``, ``rebuffer1369`` down to ``rebuffer1342``), 17 of them with a single load, at 0.11 to 0.18 ns each. Why the flow's repairs left them was not traced.

Trial 2: margin 0.15 ns, buffers may be taken out
-------------------------------------------------

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove
   [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 7 instances.
   ECO: 18 cells changed, 0 buffers taken out
   ECO: 53 nets to route again

The repair estimated +0.151 ns. It took out no buffer. Detailed routing of the 53 nets reached no marker in 12 iterations and about 40 minutes, and the extracted level came out worse than trial 1:

.. code-block:: text

   ECO after: worst setup slack -0.037 ns, worst hold slack 0.101 ns
   u_turn_tracker/phase[12]$_DFF_PN0_/D   -0.037 (VIOLATED)
   u_turn_tracker/phase[18]$_DFF_PN0_/D   -0.029 (VIOLATED)

The worst path to ``phase[12]`` now started at ``u_register_file/run`` and still ran through the 19 buffers. At the fast corner the shortest path through them has 1.386 ns of hold slack, so they do not serve hold.

Trial 3: strings of buffers taken out first
-------------------------------------------

Before sizing, the stage now takes out every buffer on a path under the margin whose input net comes from another buffer and has no other load, with ``remove_buffers`` on the names it found (commit 7ad3f4e).

.. code-block:: text

   ECO: 18 buffers in series on paths under the margin
   [INFO RSZ-0026] Removed 18 buffers.
   worst slack max -0.074
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   ECO: 12 cells changed, 18 buffers taken out
   ECO: 38 nets to route again
   [INFO DRT-0199]   Number of violations = 524.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   ECO after: worst setup slack 0.118 ns, worst hold slack 0.101 ns

The repair estimated +0.151 ns, and the extracted level kept +0.118 ns: the phase paths left the list of the worst five, whose worst endpoint is now ``u_register_file/missing_count[13]``. No pin is over its slew, capacitance or fanout limit at either corner. Detailed routing of the 38 nets took 13 iterations and about an hour, most of it in single-threaded guide-tile iterations.

The design counts 192 buffers whose input comes from a buffer that drives nothing else. The stage takes out only those on paths under its margin. Strings of buffers in the global-route repair itself, before detailed routing, are not yet dealt with.

Comparing the wires of the clock nets before and after the stage (run signoff-04, the same result): the router changed five clock nets, among them two that carry a non-default rule, the root net ``clknet_0_core_clk`` and ``clknet_0_u_turn_tracker/nominal_clk``. Their changed parts were routed while the rules were off, at the default spacing.

The flow's top build runs this stage (``make eco``), and run signoff-04 judged its result.
