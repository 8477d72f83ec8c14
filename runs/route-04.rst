route-04: the top with the bus band's capacitance in its estimates
==================================================================

Run route-03 missed setup by 0.879 ns and left 102 nets over their capacitance limit, because the long nets in the bus band carry far more capacitance than the platform's wire model gives them. This run repeats the top from synthesis with three changes:

- Slew and capacitance are repaired with a 20% margin at every stage (``CAP_MARGIN``, ``SLEW_MARGIN``).
- From global routing on, the signal wires are estimated with twice the platform's capacitance (``flow/scp_top/rc.tcl``, sourced by the diode step).
- The setup repair keeps a 0.1 ns margin.

Two other attempts were stopped before routing. Repeaters every 400 um (``repair_design -max_wire_length``) added 1,546 buffers, and global routing had not removed their overflow after nine rounds of 30 iterations. A capacitance scale of 2.5 applied from placement on made the tree stage's setup repair string 43 one-input buffers on one turn-tracker path, which then missed by 5.7 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-03
     - route-04
   * - Standard cells (without fill)
     - 6,442
     - 6,903
   * - Buffers from the repair at global routing
     - 103
     - 457 (274 nets), with 205 slew and 265 capacitance misses found
   * - Global-route overflow
     - 0
     - 0
   * - Router DRC markers
     - 0
     - 0
   * - Sign-off setup WNS, func, slow (ns)
     - -0.879
     - +0.343
   * - Sign-off hold WNS (ns)
     - +0.084
     - +0.045
   * - Pins over the slew limit, slow
     - 62
     - 9
   * - Pins over the capacitance limit, slow
     - 102
     - 4
   * - Detailed routing on 8 threads
     - 25 minutes
     - 16 minutes

.. image:: route-04-top.png

Sign-off
--------

``signoff run signoff/scp_top.toml --record`` on this layout passed every timing check in both modes at all three corners, and power and IR drop could now be judged (136 mW, IR drop 0.063%). These remained:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst lane_antenna_1080/A 2.991 ns (at most 2.507),
        u_register_file/reject_count[7]$_DFFE_PN0P_/SCD 2.75 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_exchange/history_word[36]$_DFF_PN0_/Q
        813.8 fF (at most 600), u_exchange/difference_word[44]$_DFF_PN0_/Q 710.5 fF (at most 600)

DRC, LVS and every other check passed. ``make flat-timing`` with the lanes' netlists passed too: setup +0.344 ns and hold +0.045 ns, ``adc_sample`` +0.541 ns and ``dac_code`` +1.741 ns of setup at the slow corner, and the lanes' flops within 0.20 ns of the top's on average.

Two of the four capacitance misses are the coefficient tables' read data outputs (``A_DOUT[27]`` at 72 fF against 64 fF), whose capture flops sit a few tens of um from the pins. The others are two exchange words that reach two lanes each without a buffer.

These are left to a repair on the routed layout, run in the routing step before the database is written (``flow/scp_top/eco.tcl``, run route-05).
