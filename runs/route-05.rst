route-05: a timing repair after detailed routing, taken out again
=================================================================

Run route-04 left 9 pins over the slew limit and 4 over the capacitance limit. This run repeated it with one addition at commit 67ae180: a repair in the routing step, after detailed routing and before the database is written (``flow/scp_top/eco.tcl``, a ``POST_DETAIL_ROUTE_TCL`` hook). It extracted the routed wires, scaled their capacitance to sign-off's RC corners, ran ``repair_design`` and the setup and hold repair with ``test_mode`` held at 0, legalized, and routed the changed nets again with the step's own settings. It ran there, and not on the written database, because of what run route-03 found: a database read back holds no global routes for routed nets (RSZ-0074), and the detailed router cannot read back its own joins to the lanes' and tables' off-grid pins (DRT-1010).

.. code-block:: text

   Routed: setup 0.328 ns, hold 0.045 ns, 13 slew or capacitance misses
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 2 buffers in 7 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Routed: setup -0.716 ns, hold 0.066 ns, 23 slew or capacitance misses

Before the repair the layout matched route-04. The repair sized its changes on wire-load models, because the resizer holds no estimate of its own once the extracted parasitics are read (EST-0027), so it saw 7 of the 13 misses and fixed those with 2 buffers. Routing the changed nets again took 72 markers to clean up, and the new routes left setup at -0.716 ns and 23 misses, worse than before.

The hook was taken out, and the top is built as in run route-04. The remaining misses stand in the pending list with route-04's figures. A repair that reads the extracted parasitics for every net it does not change, and estimates the changed ones from their global routes, is the next step. It needs either the global routes kept with the routed database or the router able to read back the off-grid joins.
