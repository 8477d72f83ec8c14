route-15: the eco stage's slew repair on the routed top of signoff-06
======================================================================

Signoff-06 failed the top's electrical check at two pins of the first coefficient table. This run took a copy of that build and ran the top's ``eco`` stage of commit 63379ae, which also sizes the drivers of pins over their slew or capacitance limit, then its final database, views and sign-off, on 8 threads. The stages through detailed routing are those of signoff-06 (commit a82f5ad), since their inputs did not change. It is not a clean run.

.. code-block:: text

   ECO before: worst setup slack 0.111 ns, worst hold slack 0.090 ns
   ECO: u_coefficient_control/_1445_ sg13g2_inv_1 -> sg13g2_inv_2 for a pin over its slew or capacitance limit
   ECO: 3 cells changed, 0 of them added, 0 buffers taken out
   ECO: 7 nets to route again
   ECO: 331 clock nets held with 6912 shapes while routing
   ECO after: worst setup slack 0.202 ns, worst hold slack 0.090 ns

Besides the inverter, the stage made the two setup sizings of signoff-06 (``u_turn_tracker/_1994_`` and ``_2948_``). Routing the 7 nets again took 3 min and needed no antenna repair.

Sign-off of the result, with ``--out`` of its own and without ``--record``, passed every check but ``record``, which compares the figures with release 1.0's committed record and fails on the new power, wire length and excepted endpoints, as it must until release 1.1's record is written:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2797 s
   FAIL  record       16 of 19 items passed, 0 s
           fail excepted_endpoints: 2214, recorded as 2178 (within 0.02)
           fail power_mw: 118.09, recorded as 135.63 (within 2.71)
           fail wire_length_um: 1.0443e+06, recorded as 1.0685e+06 (within 2.14e+04)
   SIGNOFF FAIL scp_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   figures: ... power_mw=118.09 period_ns=8.51 setup_slack_ns=0.20187 hold_slack_ns=0.088397 ...

The 36 more excepted endpoints than in release 1.0 were not traced to their cause in this run. They were traced afterwards, on this run's build, to 18 antenna diodes on one net of the reset tree (signoff-07, section "Excepted endpoints").

Not run: the own checks of ``make signoff`` on this build, the lane (unchanged from signoff-06), and the stricter antenna deck.
