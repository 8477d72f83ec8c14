signoff-01: sign-off checks on the routed lane
==============================================

The routed lane of run route-02 was run through the sign-off command group by group, each into its own folder, at commit 2b54d17. The function checks ran on the RTL and the top's bench, which tests the lane where it stands.

.. list-table::
   :header-rows: 1

   * - Group
     - Command (``signoff run signoff/scp_lane.toml ...``)
     - Result
   * - timing, layout
     - ``--only timing,layout``
     - every check passes: setup slack +0.206 ns, hold slack +0.051 ns, 30.7 mW, IR drop 0.07%, no router marker
   * - logic, gatesim
     - ``--only logic,gatesim``
     - gatesim, size, equiv, rtl and crossings pass. Structure passes once the 16 sign copies of ``history_in`` are allowed as unread inputs.
   * - decks
     - ``--only decks``
     - DRC (the kit's main and extra rules) and LVS pass, with the SRAM macros as the kit's black boxes. Density was not checked.
   * - coverage
     - ``--only coverage``
     - 100% of lines (187) and branches (76)
   * - mutants
     - ``--only mutants``
     - 30 of 30, and 20 of 20 in control logic

At the top, coverage is 99.1% of lines and 99.2% of branches. The two branches not reached are two ``elsif`` arms of the turn tracker's marker decode. The top's synthesized netlist passes gatesim from three random starts and from all ones.

Every check of these groups passed. The equivalence and structure checks compare only the functional mode (``scan_en`` at 0). No scan shift simulation has been run.

Whole run
---------

``signoff run signoff/scp_lane.toml --record -j 6`` then ran every check of the lane at once, at commit a8a808c, in 13.5 minutes:

.. code-block:: text

   SIGNOFF PASS scp_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures are in runs/signoff.csv, which later runs are held to. The lane is signed off by that run. The top is not, so the block as a whole is not.
