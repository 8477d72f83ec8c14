signoff-02: whole sign-off runs of both levels and the project's own checks
============================================================================

Each level went through the whole sign-off run, the lane first, since the top's levels check reads the lane's run.

.. list-table::
   :header-rows: 1

   * - Level and layout
     - Command
     - Verdict
   * - ``scp_lane``, rebuilt at commit ced87f5 (figures of route-02)
     - ``signoff run signoff/scp_lane.toml --record -j 6``
     - SIGNOFF PASS, 28 checks passed, 12 minutes
   * - ``scp_top``, route-03
     - ``signoff run signoff/scp_top.toml -j 6``
     - setup -0.879 ns, 62 slew and 102 capacitance misses, no workload power (run route-03)
   * - ``scp_top``, route-04
     - ``signoff run signoff/scp_top.toml --record -j 6``
     - every check passed except electrical, 57 minutes, 46 of them in DRC
   * - ``scp_lane_sky130``, ``scp_top_sky130``
     - ``signoff run signoff/scp_*_sky130.toml -j 4``
     - SIGNOFF OPEN, 6 checks passed each, and every bench run passed on the synthesized reference netlists (gatesim 12 of 13 items, the 13th being the final netlist). Every layout check is open.

The verdict of the top's run on route-04 was FAIL, because the pending list still held rows for checks that now pass. Apart from those rows, only this remained:

.. code-block:: text

   OPEN  electrical   11 of 19 items passed
        fail slew/func/slow_1p08V_125C: 9 pins over; worst lane_antenna_1080/A 2.991 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_exchange/history_word[36]$_DFF_PN0_/Q 813.8 fF (at most 600)

Figures of the top's run:

.. code-block:: text

   setup_slack_ns=0.343491 hold_slack_ns=0.045157 power_mw=136.32 ir_drop_pct=0.06275 drc_violations=0
   router_violations=0 clock_skew_ns=0.324 clock_slew_ps=79.9 port_skew_ns=0.103 utilisation_pct=86.0
   all_levels_cells=65831

DRC ran with the lanes and the SRAMs as black boxes, each lane being checked in its own run. The power of 136 mW is mostly the lanes' (30.7 mW each, from their own run) and the tables'.

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift LEVEL=scp_lane``
     - SCAN PASS: 6 chains, 1,682 flops, 7 s
   * - ``make scan-shift LEVEL=scp_top``
     - SCAN PASS: 28 chains, 7,557 flops (route-03 and route-04), 30 s
   * - ``make flat-timing`` (route-04)
     - FLAT PASS: func slow setup +0.344 ns, hold +0.045 ns at the fast corner; on route-03 it failed at -0.401 ns, before the RC corners were applied
   * - ``make check-tm2`` (route-03)
     - TM2 PASS: 9,079 TopMetal2 shapes, the widest 4 um, so none falls under the rule
   * - floorplan check on both routed levels
     - 54 and 25 items passed: the lane at 54.5%, the top 2,960 x 1,482 um (1.998:1), channels 30.2 um, every chain traced
   * - the bad cases of scan shift, flat timing and TM2
     - each rejected, as it must

Repeat on the committed flow
----------------------------

At commit a0e5881, with the repair after routing taken out, ``make views LEVEL=scp_top`` rebuilt the top from synthesis. Its routed report was identical to route-04's, line for line. The two runs on it gave:

.. code-block:: text

   signoff run signoff/scp_lane.toml -j 6
   SIGNOFF PASS scp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/scp_top.toml --record -j 8
   SIGNOFF OPEN scp_top (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

The lane's 30 checks include the goal on its die area, and the top's run took 50 minutes. Only the electrical misses above remain open, and they are on the pending list.

Not run: ``make signoff`` as one run from a clean checkout. Its steps were run one at a time on the committed scripts.
