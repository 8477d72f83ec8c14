signoff-06: the clean make signoff of commit a82f5ad, release 1.1's flow
==========================================================================

``make signoff`` ran once, from a fresh clone of commit a82f5ad with an empty build folder, on 8 threads. It took about 3 h 7 min of wall time: 13 min for the lane, 1 h 59 min for the top's build, most of it in detailed routing and the antenna round after it (26 min), and 56 min for the top's sign-off beside the own checks. Of its 30 steps, 29 passed. The top's sign-off failed on one check, so release 1.1 is not made by this run.

.. code-block:: text

   SIGNOFF PASS scp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL scp_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
   FAIL  electrical   17 of 19 items passed, 78 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_coef_table0/u_macro/A_REN 0.6047 ns (at most 0.5952), u_coef_table0/u_macro/A_MEN 0.6047 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 2 pins over; worst u_coef_table0/u_macro/A_REN 0.6047 ns (at most 0.5952), u_coef_table0/u_macro/A_MEN 0.6047 ns (at most 0.5952)

Both goals are met: the lane draws 26.42 mW against 29.2 mW, and the top with its four lanes 118.09 mW against 128.8 mW.

The failure
-----------

The table's wrapper drives ``A_MEN`` and ``A_REN`` from one net, ``table0_enable``, whose driver is ``u_coefficient_control/_1445_``, an ``sg13g2_inv_1``. Since route-13 each driven SRAM input has an antenna diode beside it, so the net carries two diodes as well. The flow's own extraction saw the same miss after the ``eco`` stage (-0.01 ns in its report), but the stage repaired only setup and hold, and its trigger looked at those alone.

The stage now also starts on a pin over its slew or capacitance limit, and sizes each driver of such a pin up by one drive strength a round, timed on the extraction (commit 63379ae). On this run's routed top, that stage changed ``_1445_`` to ``sg13g2_inv_2`` along with its two setup sizings (route-15).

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
     - 26.42 mW
     - 118.09 mW with the four lanes, 12.41 mW of it the top's own
   * - Cell area
     - 273,130 um2
     - 127,360 um2
   * - Utilization (``make check-routed``)
     - 53.5% of the core
     - not a target
   * - ``eco`` stage
     - +0.132 ns to +0.186 ns; 3 cells changed, 1 delay cell added, 8 nets routed again, 446 clock nets held
     - +0.111 ns to +0.202 ns; 2 cells sized, 5 nets routed again, 331 clock nets held
   * - Buffers in series (``make buffer-chains``)
     - none; of 192 delay cells in series, 188 needed (173 behind ports, 15 as repeaters) and 4 not shown to be needed
     - 15, all behind ports; of 39 delay cells in series, 33 needed and 6 not shown to be needed
   * - Clock wires through the ``eco`` stage
     - unchanged, 446 nets
     - unchanged, 331 nets

The cells in series that the report does not show to be needed stand behind hold delay cells: in the lane three hold delay cells and a buffer, in the top four hold delay cells and two buffers. The report judges them by slew and port alone, and they were not taken out.

Flat timing with the four lanes' netlists gives +0.186 ns of setup at the slow corner in ``func`` and +0.067 ns of hold at the fast corner. The converter ports have at least +0.630 ns of setup on ``adc_sample`` and +1.921 ns on ``dac_code``, and at least +0.134 ns of hold. The scan shift simulation flushed the lane's 6 chains and the top's 28.

Power by group
--------------

From ``make power-breakdown``, at sign-off's typical corner with its activity and SPEF:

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

The top's tree is built of ``sg13g2_buf_16`` again (route-14), and its clock network draws 5.39 mW, against 5.63 mW in release 1.0.

The stricter antenna deck
-------------------------

A copy of the kit's antenna deck that credits a diode only where one sits on the net found no marker on the lane's GDS (3 min) and two nets on the top's (about 45 min):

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

The second net carries two of the top's diodes at the lane's edge, which this deck does not count at the Metal4 stage. Release 1.0's top had one net under this deck, at 201.9. Sign-off's antenna check passes both levels.

Not run: the ``--release`` bars, since the top's sign-off failed. ``runs/signoff.csv`` was written by the run's ``--record`` and is not committed from it.
