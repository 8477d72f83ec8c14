place-02: both levels through placement at 3 taps
=================================================

After run synth-01 set ``INTERP_TAPS`` to 3, the lane's outline was recomputed from its size and both levels were run again from commit d9a8279 with the new outline. Timing is at the slow corner with the flow SDC's 5% derates and 0.26 ns uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - Outline (um)
     - Utilization
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
   * - ``scp_lane``
     - 15,409
     - 712.32 x 1,190.70
     - 50.9%
     - -0.324 / -0.923
     - -0.449
     - 124 (Metal4)
   * - ``scp_top``
     - 4,242
     - 2,960.16 x 1,481.76 (2:1)
     - 85.1% (lanes whole)
     - +0.022 / 0.000
     - -0.223
     - 0

.. image:: place-02-top.png

.. image:: place-02-lane.png

Both levels are within the milestone's bound of -0.43 ns. The lane's worst paths run from the equalizer's tap products to its code register, the sum of four products with rounding, saturation and the gate in one cycle:

.. code-block:: text

   u_equalizer/tap_product[0].product[8]  u_equalizer/code[5]  -0.32
   u_equalizer/tap_product[0].product[8]  u_equalizer/code[6]  -0.29
   sample[0]                              u_interpolator/difference[14]  -0.03

At 4 taps this stage had met. The narrower lane moved the equalizer's cells closer together and longer to the pins, and synthesis at 3 taps built the adder tree differently. The sum can be split over the spare cycle of the latency budget (10 against 11) if the tree and extraction do not recover it.

The lane's global route left 124 overflow edges on Metal4, one track at the worst edge, spread over the logic in the north half (run's congestion picture). It must be cleared before detailed routing. The top's band under the tables routes without overflow with the settings of place-01.

Hold is reported with ideal clocks and means little before the clock tree. The worst hold paths are the SRAM address and data inputs, as the review's finding R11 expected.

Not checked: clock tree, routing, IR drop, flat timing across the levels.
