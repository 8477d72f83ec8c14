signoff-07: the clean make signoff of commit 1b5bb28, release 1.1
==================================================================

``make signoff`` ran once, from a fresh clone of commit 1b5bb28 with an empty build folder, on 8 threads. It took 3 h 39 min of wall time: 14 min for the lane, 2 h 24 min for the top's build, and 1 h 1 min for the top's sign-off beside the own checks. The top's build took 25 min longer than in signoff-06, since the lane's ``--release`` run (below) shared the machine with it. All 30 steps of the run passed. Both levels give SIGNOFF PASS, and both power goals are met.

.. code-block:: text

   SIGNOFF PASS scp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS scp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: 30 passed, 0 failed

In the same checkout and on the same build, the row of ``signoff/pending`` that said release 1.1 had no passing clean run was taken out, and both IHP levels ran with the release bars, each with an ``--out`` of its own. Both compare their figures with the ``runs/signoff.csv`` that this run's ``--record`` wrote, which is committed with this record together with the shorter pending list. The row was taken out 40 min into the run, once the lane's sign-off had passed and while the top was being built, so that the lane's ``--release`` run could share the machine with the top's build. The top's sign-off with ``--record`` therefore read the pending list without that row. It passed every check, and the pending list only turns a failed check into an open one, so the row could not change its verdict; the row names no check either.

.. code-block:: text

   signoff run signoff/scp_lane.toml --release -j 4 --out build/rel_lane
   SIGNOFF PASS scp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/scp_top.toml --release -j 12 --out build/rel_top
   SIGNOFF PASS scp_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures equal those of signoff-06 for the lane and those of route-15 for the top, since the flow repeats exactly at 8 threads and the stages up to the ``eco`` stage did not change.

The ``eco`` stage
-----------------

.. code-block:: text

   lane  ECO before: worst setup slack 0.132 ns, worst hold slack 0.044 ns
         ECO: hold repair added hold2618 (sg13g2_dlygate4sd3_1)
         ECO: 3 cells changed, 1 of them added, 0 buffers taken out
         ECO: 446 clock nets held with 12185 shapes while routing
         ECO after: worst setup slack 0.186 ns, worst hold slack 0.074 ns
   top   ECO before: worst setup slack 0.111 ns, worst hold slack 0.090 ns
         ECO: u_coefficient_control/_1445_ sg13g2_inv_1 -> sg13g2_inv_2 for a pin over its slew or capacitance limit
         ECO: 3 cells changed, 0 of them added, 0 buffers taken out
         ECO: 331 clock nets held with 6912 shapes while routing
         ECO after: worst setup slack 0.202 ns, worst hold slack 0.090 ns

The inverter that drives the first table's ``A_MEN`` and ``A_REN``, whose slew failed signoff-06, is now ``sg13g2_inv_2``, and the top's electrical check passes.

The levels
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup, slow corner, ``func``
     - +0.186 ns
     - +0.202 ns
   * - Setup, slow corner, ``shift``
     - +0.314 ns
     - +2.105 ns
   * - Hold, worst corner
     - +0.074 ns
     - +0.088 ns
   * - Workload power
     - 26.42 mW (goal 29.2 mW)
     - 118.09 mW with the four lanes (goal 128.8 mW), 12.41 mW of it the top's own
   * - Static IR drop
     - 0.059%
     - 0.068%
   * - Cell area (sign-off's)
     - 273,129 um2
     - 127,360 um2
   * - Cells without fill and antenna diodes (of them spare cells), their area
     - 18,791 (195), 272,563 um2
     - 6,579 (91), 120,017 um2
   * - Signal buffers and delay cells, clock buffers
     - 2,367, 427
     - 1,353, 312
   * - Utilization (``make check-routed``)
     - 53.5% of the core
     - not a target
   * - Buffers in series (``make buffer-chains``)
     - none; of 192 delay cells in series, 188 needed (173 behind ports, 15 as repeaters) and 4 not shown to be needed
     - 15, all behind ports; of 39 delay cells in series, 33 needed and 6 not shown to be needed
   * - Clock wires through the ``eco`` stage (``make check-clock-wires``)
     - unchanged, 446 nets
     - unchanged, 331 nets

The cells counted without fill and antenna diodes were read from each level's final database outside ``make signoff``. The cells in series that ``make buffer-chains`` does not show to be needed stand behind hold delay cells, as in signoff-06, and stay in.

Flat timing with the four lanes' netlists gives +0.186 ns of setup at the slow corner in ``func`` and +0.067 ns of hold at the fast corner, and +0.577 ns of setup in ``shift``. The converter ports have at least +0.630 ns of setup on ``adc_sample`` and +1.921 ns on ``dac_code`` at the slow corner, and at least +0.134 ns of hold at the fast corner. The scan shift simulation flushed the lane's 6 chains and the top's 28.

Power by group
--------------

From ``make power-breakdown``, at sign-off's typical corner with its activity and SPEF, equal to sign-off's groups:

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Lane
     - Top's own
   * - Clock network
     - 4.34
     - 5.39
   * - Registers
     - 8.38
     - 3.97
   * - Combinational logic
     - 3.54
     - 1.91
   * - SRAMs
     - 10.16
     - 1.14
   * - Total
     - 26.42
     - 12.41

The stricter antenna deck
-------------------------

The copy of the kit's antenna deck that credits a diode only where one sits on the net ran outside ``make signoff`` on both GDS files. It found no marker on the lane's (3 min) and the same two nets as in signoff-06 on the top's (9 min):

.. list-table::
   :header-rows: 1

   * - Net
     - Gates
     - Cumulative ratio
   * - ``table_staging[27]``
     - delay cell ``hold1705``, two gates
     - 201.2 (Metal3 alone 190.6)
   * - ``difference_word[63]``
     - two gates inside ``u_lane2`` behind its pin ``difference_in[63]``
     - 247.9 (Metal4 alone 228.2)

Sign-off's antenna check passes on both levels. These two nets stay open (README, *Open items*).

Excepted endpoints
------------------

The top's sign-off counts 2,214 endpoints under its timing exceptions, where release 1.0 counted 2,178; the record of release 1.0 failed on that difference in route-15. A session of OpenSTA on the final databases of signoff-05 and of route-15, whose top equals this run's, listed the endpoints that the reset ports reach with the test mode's case analysis lifted: 700 and 718. The 18 more are the inputs of 18 antenna diodes, ``ANTENNA_34`` to ``ANTENNA_51``, all on one net of the reset tree (``net1081``, driven by the repair buffer ``fanout1082``, with three buffers and a register's ``RESET_B`` as its other loads). The flow's antenna repair with its margin of 10% put them there. Each is counted once under the reset's ``set_max_delay`` and once under its ``set_false_path -hold``, which gives the 36. That OpenSTA session was not committed.

Not run: ``make release``, which would rebuild nothing but run every own check again; the two ``signoff run ... --release`` above stand for it.
