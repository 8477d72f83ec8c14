signoff-08: the clean make signoff of commit 1c3a14f, release 1.2
==================================================================

``make signoff`` ran once, from a fresh clone of commit 1c3a14f with an empty build folder, on 8 threads. It took 2 h 9 min of wall time: 13 min for the lane, 52 min for the top's build, and 1 h 4 min for the top's sign-off beside the own checks. All 30 steps of the run passed, and both levels give SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS scp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS scp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 30 passed, 0 failed

The commit holds the two RTL mends of the top (T, Q and the clamp limits held until RUN has been 0 for 32 cycles, and table commands replayed after a core reset dropped), their tests, and the ``eco`` stage that also holds the clock nets' minimum-area patches (route-16). The stages up to the ``eco`` stage are those of route-16's second build, and the figures equal it, since the flow repeats exactly at 8 threads and their inputs did not change. The lane's RTL did not change, and its figures equal release 1.1's (signoff-07).

In the same checkout and on the same build, both IHP levels then ran with the release bars, each with an ``--out`` of its own, against the ``runs/signoff.csv`` that this run's ``--record`` wrote. That record is committed with this record. The lane's run shared the machine with the top's build.

.. code-block:: text

   signoff run signoff/scp_lane.toml --release -j 4 --out build/rel_lane
   SIGNOFF PASS scp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/scp_top.toml --release -j 12 --out build/rel_top
   SIGNOFF PASS scp_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``eco`` stage
-----------------

.. code-block:: text

   lane  ECO before: worst setup slack 0.132 ns, worst hold slack 0.044 ns
         ECO: 3 cells changed, 1 of them added, 0 buffers taken out
         ECO: 446 clock nets held with 13950 shapes, 1765 of them patches, while routing
         ECO after: worst setup slack 0.186 ns, worst hold slack 0.074 ns
   top   ECO before: worst setup slack -0.032 ns, worst hold slack 0.018 ns
         ECO: 40 cells changed, 19 of them added, 0 buffers taken out
         ECO: 89 nets to route again
         ECO: 343 clock nets held with 7964 shapes, 881 of them patches, while routing
         ECO after: worst setup slack 0.176 ns, worst hold slack 0.040 ns

On the top the stage added 19 hold delay cells, most of them in the exchange, and sized two fanout buffers of the turn tracker for setup.

The levels
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup, slow corner, ``func``
     - +0.186 ns
     - +0.176 ns (release 1.1: +0.202)
   * - Setup, slow corner, ``shift``
     - +0.314 ns
     - +2.545 ns (+2.105)
   * - Hold, worst corner
     - +0.074 ns
     - +0.040 ns (+0.088)
   * - Workload power
     - 26.42 mW (goal 29.2 mW)
     - 118.30 mW with the four lanes (goal 128.8 mW), 12.62 mW of it the top's own (118.09 and 12.41)
   * - Static IR drop
     - 0.059%
     - 0.090% (0.068%)
   * - Cell area (sign-off's)
     - 273,129 um2
     - 128,443 um2 (127,360)
   * - Cells without fill and antenna diodes (of them spare cells), their area
     - 18,791 (195), 272,563 um2
     - 6,568 (91), 121,171 um2 (6,579, 120,017 um2)
   * - Signal buffers and delay cells, clock buffers
     - 2,367, 427
     - 1,367, 324 (1,353, 312)
   * - Utilization (``make check-routed``)
     - 53.5% of the core
     - not a target
   * - Buffers in series (``make buffer-chains``)
     - none; of 192 delay cells in series, 188 needed (173 behind ports, 15 as repeaters) and 4 not shown to be needed
     - 13, all behind ports; of 28 delay cells in series, 12 needed and 16 not shown to be needed
   * - Clock wires through the ``eco`` stage (``make check-clock-wires``)
     - 446 clock nets unchanged
     - 343 clock nets unchanged
   * - Scan shift (``make scan-shift``)
     - 6 chains, 1,682 flops
     - 28 chains, 7,566 flops

Flat timing of both levels gives +0.176 ns of setup and +0.048 ns of hold in ``func`` (+1.015 ns and +0.048 ns in ``shift``). At the converter ports the worst setup slack is +0.540 ns on ``adc_sample`` and +1.830 ns on ``dac_code`` at the slow corner, and the worst hold slack +0.165 ns. The worst flat setup path now runs from RUN to MISSING_COUNT in the register file:

.. code-block:: text

   func   slow  setup  1   0.1762  u_register_file/run$_DFFE_PN0P_/Q -> u_register_file/missing_count[8]$_DFFE_PN0P_/D

Own checks and other runs
-------------------------

Every own step passed: floorplan targets, four-state reset check, table pin check and its bad case, scan shift and its bad cases, flat timing and its bad cases, TopMetal2 spacing (no line wider than 5 um), views, spare cells, clock wires and buffers in series on both levels, and the power breakdown. The sky130 reference netlists give SIGNOFF OPEN on their layout rows, as before, and pass the bench.

The stricter copy of the kit's antenna deck, from the sign-off command's closing notes, ran on the final GDS of both levels of route-16's second build, which equals this run's. It found no marker on the lane and one net on the top, ``core_ready`` at the two gates of ``u_register_file/hold1617``:

.. code-block:: text

   Ant.b_Metal3  [#m3_ratio] 196.693  [#sum_m1_m3] 201.895  [#has_diode] 0

That is over the deck's 200 and under the 220 that the closing notes let stand. It stays open, as the two nets of release 1.1 did (README, *Open items*).

Not run: a second clean run, and the top's layout at any other thread count.
