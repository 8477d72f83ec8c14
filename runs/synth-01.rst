synth-01: first synthesis and the interpolator size
===================================================

The lane was synthesized for IHP at every legal value of ``INTERP_TAPS``, with the flow's own synthesis settings (hierarchical, ``ABC_AREA`` = 1, ABC's buffers removed from the count), from the first lane RTL with only the parameter changed. The 4-tap count is the first synthesis of run place-01, and the others were synthesized from the working copy just before the lane was committed (d9a8279). Each count is the ``synth`` stage's own line, for example:

.. code-block:: text

   Logic cells 15439, without 902 ABC buffers

.. list-table::
   :header-rows: 1

   * - ``INTERP_TAPS``
     - Logic cells
     - ABC buffers
   * - 2
     - 12,481
     - 711
   * - 3
     - 15,439
     - 902
   * - 4
     - 23,214
     - 1,192
   * - 5
     - 30,607
     - 1,731
   * - 6
     - 40,874
     - 6,595

The plan assumed about 1,800 cells a tap. A tap costs 3,000 to 10,000 cells here, and the step grows with N, because every Lagrange coefficient is a product of N - 1 terms of the fraction. The coefficient multipliers therefore grow as N(N - 2), besides the N tap products and selects.

3 taps come nearest the planned 15,000 cells a lane, so ``INTERP_TAPS`` is 3 from this run on. The committed lane gives 15,409 cells at 3 taps (run place-02). The top's own logic synthesized to 4,242 cells against the plan's 13,000, and the specification's size section now gives the measured figures with the reason.

Not checked here: timing of the 2, 5 and 6-tap lanes, which were synthesized only.
