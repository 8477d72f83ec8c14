signoff-05: the clean make signoff of release 1.0, at commit 20b29d5
====================================================================

``make signoff`` ran once, from a fresh clone of commit 20b29d5 with an empty build folder, on 8 threads. It took 4 h 0 min of wall time, 3 h 6 min of it in building the top: 2 h 4 min of detailed routing (39 iterations, route-08) and 58 min in the ``eco`` stage. Every one of its 19 steps passed. Both IHP levels give **SIGNOFF PASS**.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - lane: RTL to GDS and views
     - passed; its ``eco`` stage found nothing under the margin and kept the routed lane
     - 11 min
   * - lane: sign-off (``--record``, beside the top's build)
     - **SIGNOFF PASS**, 29 checks passed
     - 14 min
   * - sky130: both reference netlists and their sign-off (beside the top's build)
     - SIGNOFF OPEN on both, as the reference has no layout; every bench run passes
     - 8 min
   * - top: RTL to GDS and the hand-off views
     - passed; the ``eco`` stage took out 18 buffers, sized 7 cells, swapped 1 pin and routed 38 nets again
     - 3 h 6 min
   * - top: sign-off (``--record``, beside the own checks)
     - **SIGNOFF PASS**, 30 checks passed
     - 44 min
   * - floorplan targets of both levels, four-state reset check, table pin check and its bad case, scan shift of both levels and its bad case, flat timing and its bad cases, TopMetal2 spacing, views checks of both levels and the bad case
     - passed
     - 8 min

The verdicts:

.. code-block:: text

   SIGNOFF PASS scp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS scp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=135.63 period_ns=8.51 setup_slack_ns=0.11781 hold_slack_ns=0.10071 ...

Both records were written to ``runs/signoff.csv`` with ``--record``, and the file did not change: every figure equals that of signoff-04.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup, slow corner, func (ns)
     - +0.206
     - +0.118
   * - Hold, worst corner (ns)
     - +0.051
     - +0.101
   * - Setup, slow corner, shift (ns)
     - +0.561
     - +1.017
   * - Power, workload (mW)
     - 30.7
     - 135.6 with the four lanes
   * - Static IR drop
     - 0.068%
     - 0.061%
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Flat timing with the four lanes' netlists gives +0.118 ns of setup at the slow corner in ``func`` and +0.047 ns of hold, with ``adc_sample`` at +0.532 ns, ``dac_code`` at +1.804 ns and both ports' hold at +0.113 ns or more. The scan shift simulation flushed the lane's 6 chains and the top's 28 (7,559 flops); on the broken chains it failed, as it must.

The run repeats signoff-04. The routed and final databases of both levels (``5_route.odb``, ``6_final.odb``) and the final netlists are byte for byte those of signoff-04, the SPEF files differ only in their date line, the flat timing summary is the same, and the layout picture (``signoff-05-top.png``) is the same file. The top's routed database before the ``eco`` stage is that of signoff-03 (route-08).

Release bars on the same build
------------------------------

On the same build, each with a ``--out`` folder of its own, ``signoff run signoff/scp_lane.toml --release -j 4`` ran beside the top's build and ``signoff run signoff/scp_top.toml --release -j 3`` beside the top's sign-off. Both compared the figures with the committed record:

.. code-block:: text

   SIGNOFF PASS scp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scp_top: 31 passed; not applicable: frozen, rebuilt, faults

Commit 20b29d5 is therefore release 1.0.

The commit that records this run, 6950471, changes only the records, the documents and ``signoff/pending``, from which it removes the row ``release_run``. Both ``--release`` runs were made again at 6950471 on the same build, with ``--out`` folders of their own, and passed with the same counts (30 and 31 checks).

Coupling of the rerouted clock nets
-----------------------------------

The ``eco`` stage routes with the clock nets' non-default rules taken off, and in this layout it changed the wires of two nets that carry such a rule: the root net ``clknet_0_core_clk`` and ``clknet_0_u_turn_tracker/nominal_clk``. Their capacitance in the extraction of the routed top (``6_final.spef``), summed from each net's ground and coupling capacitors:

.. list-table::
   :header-rows: 1

   * - Net
     - signoff-03, before the ``eco`` stage (fF)
     - signoff-04 and signoff-05 (fF)
   * - ``clknet_0_core_clk``
     - 10.1, of it 0.0 coupling
     - 15.8, of it 10.5 coupling
   * - ``clknet_0_u_turn_tracker/nominal_clk``
     - 26.3, of it 0.2 coupling
     - 31.6, of it 9.0 coupling

Sign-off and flat timing count coupling as capacitance to ground and do not analyse crosstalk. To bound its effect, ``scripts/flat_timing --top-spef`` ran on the build of signoff-04 with a copy of the top's SPEF in which each of the two nets' coupling was added once more to ground, as if every neighbour switched against the clock (Miller factor 2). Against the same run with the SPEF as extracted:

- the worst setup and hold slack of each mode and corner moved by 0.5 ps at most (``func`` at the fast corner, setup 1.8529 to 1.8524 ns); the worst of all stay +0.118 ns of setup and +0.047 ns of hold;
- the converter ports' slacks moved by 1.5 ps at most;
- the paths between the lanes and the top moved by 7.2 ps at most, and none of them falls below +0.16 ns;
- the clock arrivals grew by 7.2 ps at most at the slow corner and by 2.6 ps at most at the fast corner.

This bounds the coupling counted as a load. Crosstalk delay and noise on those nets, with real switching windows, were not analysed.
