route-09: a sizing repair on the routed top, not finished
=========================================================

This trial starts from the routed top of run signoff-03 (``5_route.odb`` of route-08) and aims at its five setup misses. It runs as an OpenROAD session of its own, outside the flow, and none of it is committed.

The session reads the routed database with sign-off's functional constraints and sign-off's extracted parasitics of the slow and fast corners, and then repairs setup by sizing and pin swaps alone, so that no cell or net is added:

.. code-block:: text

   read_db 5_route.odb
   set ::clock_tree_built 1
   read_sdc constraints/scp_top_func.sdc
   read_spef -corner slow .../signoff/scp_top/parasitics/slow_1p08V_125C.spef
   read_spef -corner fast .../signoff/scp_top/parasitics/fast_1p32V_m40C.spef
   remove_fillers
   global_route -start_incremental
   repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -skip_buffer_removal -skip_gate_cloning -skip_buffering
   detailed_placement
   (odb::dbWire_destroy on each net of a changed or moved cell)
   global_route -end_incremental
   detailed_route

The session's own timing matched sign-off before the repair (-0.160 ns). The repair sized up 8 cells and swapped pins on 3, and on the unchanged parasitics it estimated +0.063 ns. Legalization moved cells by 10.9 um at most, and 24 nets were ripped up.

.. code-block:: text

   [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   ECO: 24 nets to route again
   [INFO DRT-0199]   Number of violations = 1078.
   [INFO DRT-0199]   Number of violations = 164.
   [INFO DRT-0199]   Number of violations = 87.

Detailed routing of those nets met the same crowded region as route-08 and stood at 87 markers after six iterations, over 50 minutes, and the OpenROAD session was stopped there. Neither a routed result, its extraction nor a sign-off run of it exists, so the trial has shown only that the sizing closes the paths on the routed parasitics. Whether the rerouted nets keep that margin is not known.
