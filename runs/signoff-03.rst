signoff-03: the clean make signoff at commit 2e9cfa3
====================================================

``make signoff`` ran once, from a fresh clone of commit 2e9cfa3 with an empty build folder, on 8 threads. It took 3 h 18 min of wall time (user time 9 h 46 min), 2 h 10 min of it in building the top, where detailed routing needed 39 iterations (route-08). It passed 17 of its 19 steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - lane: RTL to GDS and views
     - passed
     - 12 min
   * - lane: sign-off (``--record``, beside the top's build)
     - SIGNOFF PASS, 28 checks passed
     - 14 min
   * - sky130: both reference netlists and their sign-off (beside the top's build)
     - SIGNOFF OPEN on both, as the reference has no layout; every bench run passes
     - 8 min
   * - top: RTL to GDS and the hand-off views
     - passed
     - 2 h 10 min
   * - top: sign-off (``--record``)
     - **SIGNOFF FAIL**, 28 checks passed, slack and electrical failed
     - 47 min
   * - floorplan targets of both levels, four-state reset check, table pin check and its bad case, scan shift of both levels and its bad case, TopMetal2 spacing, views checks of both levels and the bad case, flat timing's bad cases
     - passed
     - 6 min
   * - flat timing
     - **failed**, setup at the slow corner in ``func``
     - 3 min

The top's two failures:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.15953 ns (at least 0), u_turn_tracker/turn_length[4]$_DFFE_PN0P_/Q
             to u_turn_tracker/u_length_gate/clock_gate/GATE; 5 of 2695 endpoints miss, by 0.2694 ns in all
   FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row scp_top:electrical: remove the row

The electrical check failed only on the pending row: every slew, capacitance and fanout item passed at every corner, so the misses of signoff-02 are closed by the fitted wire capacitance and the repeated repair (route-06). The setup miss is new. All five endpoints are in the turn tracker, and flat timing finds the same five (-0.187 ns with the lanes' netlists). The worst path ends in 0.66 ns through an ``sg13g2_nand2_1`` that drives 77 fF to the enable of the length clock gate, with 0.72 ns of slew. Route-04 met these paths. In this layout they lie in the centre of the north strip, where detailed routing converged slowly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup, slow corner, func (ns)
     - +0.206
     - -0.160
   * - Hold, worst corner (ns)
     - +0.051
     - +0.100
   * - Setup, slow corner, shift (ns)
     - +0.561
     - +1.030
   * - Pins over a slew or capacitance limit
     - 0
     - 0 (signoff-02: 13)
   * - IR drop
     - 0.068%
     - 0.061%
   * - Power, workload (mW)
     - 30.7
     - 135.6 with the four lanes
   * - Utilization
     - 54.6%
     - 85.9%
   * - Clock insertion, slow corner (ns)
     - 1.408 (``core_clk`` mean arrival)
     - 2.566 (latency), 0.343 of skew
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Flat timing gives ``adc_sample`` +0.533 ns and ``dac_code`` +1.805 ns of setup slack at the slow corner, and at least +0.113 ns of hold on both at the fast corner. The scan shift simulation flushed the lane's 6 chains (1,682 flops) and the top's 28 (7,559 flops).

The lane's run was repeated with ``signoff run signoff/scp_lane.toml --release`` on the same build, after the lock's folder had been made reachable from the clone: SIGNOFF PASS, 30 checks passed, the lock among them. In the run inside ``make signoff`` the lock check had nothing to compare and was not applicable. The top was not run with ``--release``, since it fails without it.

``runs/signoff.csv`` holds the figures that both ``--record`` runs wrote.
