signoff-04: the sign-off steps with the eco stage, on the routed databases of signoff-03
=========================================================================================

This run took the build folder of run signoff-03 (a copy of it), checked out commit 7ad3f4e, which adds the ``eco`` stage of route-10, and ran ``make release`` there on 8 threads. It is **not** a clean run: every stage whose inputs had not changed was kept, so the lane and the top were not built again up to routing, and the top's routed database is that of route-08. The stages after routing ran again on both levels: ``eco``, the final database and GDS, and the views. The sign-off steps of that ``make release`` stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), since the script at 7ad3f4e passed ``--record`` and ``--release`` together. Commit 7e3a81d corrected that. Both levels' sign-off then ran by hand on the same build with ``--record``, the lane on 4 cores and the top on 14 once the lane had passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - lane: ``eco`` (nothing under the margin, kept as it is), final database, GDS and views
     - passed
     - 2 min
   * - top: ``eco`` (18 buffers taken out, 7 cells sized, 1 pin swap, 38 nets routed again), final database, GDS and views
     - passed
     - 1 h 0 min
   * - sky130: both reference netlists and their sign-off (beside the top's build)
     - SIGNOFF OPEN on both, as the reference has no layout; every bench run passes
     - 7 min
   * - floorplan targets of both levels, four-state reset check, table pin check and its bad case, scan shift of both levels and its bad case, flat timing and its bad cases, TopMetal2 spacing, views checks of both levels and the bad case
     - passed
     - 8 min
   * - lane: ``signoff run signoff/scp_lane.toml --record -j 4``
     - SIGNOFF PASS, 29 checks passed
     - 14 min
   * - top: ``signoff run signoff/scp_top.toml --record -j 14``
     - **SIGNOFF PASS**, 30 checks passed
     - 45 min

The top's verdict and its figures:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: ... power_mw=135.63 period_ns=8.51 setup_slack_ns=0.11781 hold_slack_ns=0.10071 ...
   SIGNOFF PASS scp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
     - Top in signoff-03
   * - Setup, slow corner, func (ns)
     - +0.206
     - +0.118
     - -0.160
   * - Hold, worst corner (ns)
     - +0.051
     - +0.101
     - +0.100
   * - Setup, slow corner, shift (ns)
     - +0.561
     - +1.017
     - +1.030
   * - Power, workload (mW)
     - 30.7
     - 135.6
     - 135.6
   * - Static IR drop
     - 0.068%
     - 0.061%
     - 0.061%

The top's worst setup endpoint is now ``u_register_file/missing_count[13]`` (from ``u_turn_tracker/turn_length[4]``), which the ``eco`` stage's own extraction had put at +0.118 ns as well. Flat timing with the four lanes' netlists gives +0.118 ns of setup at the slow corner in ``func`` and +0.047 ns of hold, with ``adc_sample`` at +0.532 ns, ``dac_code`` at +1.804 ns and both ports' hold at +0.113 ns or more. The scan shift simulation flushed all 28 chains of the top (7,559 flops). The lane's figures equal those of signoff-03, since its ``eco`` stage found nothing under the margin and kept the routed lane.

``runs/signoff.csv`` holds both levels' figures from this run.

Release bars on the same build
------------------------------

With those figures recorded, ``signoff run signoff/scp_lane.toml --release`` and ``signoff run signoff/scp_top.toml --release`` ran on the same build, each with a ``--out`` folder of its own, and compared the figures with the record:

.. code-block:: text

   SIGNOFF PASS scp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scp_top: 31 passed; not applicable: frozen, rebuilt, faults

These runs show that nothing is open under the release bars in this layout. They do not make release 1.0, which needs ``make signoff`` from a clean checkout of the release commit.
