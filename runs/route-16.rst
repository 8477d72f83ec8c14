route-16: the first layout of the RUN and replay mends, and the eco stage's clock patches
=========================================================================================

Commit 47627e6 holds T, Q and the clamp limits until RUN has been 0 for 32 cycles, and drops table commands replayed after a core reset. Both changes are in the top's RTL. This run built both levels from a fresh clone of that commit with an empty build folder, on 8 threads (``make views`` for the lane, then for the top), and ran the top's sign-off with ``--only logic,layout,decks,timing``. The lane took 13 min and the top 46 min.

The top routed with no overflow at global routing and no marker of the router. The ``eco`` stage fixed setup and hold:

.. code-block:: text

   ECO before: worst setup slack -0.032 ns, worst hold slack 0.018 ns
   ECO: 40 cells changed, 19 of them added, 0 buffers taken out
   ECO: 89 nets to route again
   ECO: 343 clock nets held with 7083 shapes while routing
   ECO after: worst setup slack 0.176 ns, worst hold slack 0.040 ns

Of the sign-off checks that ran, all passed but ``routing`` (``lvs`` needs the lane's own sign-off, which was not run):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 178 s
           fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: clknet_4_1_0_u_coefficient_control/coef_clk and coef_word[24] at 1274.880 1237.505 um

Cause
-----

The router's checker, run on the routed database before the ``eco`` stage (``5_3_fillcell.odb``), found no marker in that spot, and on the stage's result (``5_route.odb``) the same marker as sign-off. The stage had routed ``coef_word[24]`` again, and the wire now ends at y = 1237.42 um, on the clock net's Metal2 track. The clock net has a minimum-area patch there, 0.57 um below its via at (1274.88, 1238.16), which the DEF shows:

.. code-block:: text

   NEW Metal2 ( 1274880 1238160 ) RECT ( -100 -570 100 0 )

The patch starts at y = 1237.59 um, 0.17 um from the signal wire against the 0.21 um that Metal2 needs. While it routes, the stage holds each clock net by copying its wire into special wiring. The copy read the wire through OpenDB's path iterator, which returns segments and vias but skips RECT patches, so the router never saw the patch.

Fix
---

Commit 93cc457 decodes each patch from the wire's opcodes (a path of its own: PATH, X, Y, RECT) and holds it with the rest of the clock net. A patch in any other form stops the stage. Both levels were built again from the ``eco`` stage on, since nothing before it changed:

.. code-block:: text

   lane  ECO: 446 clock nets held with 13950 shapes, 1765 of them patches, while routing
         ECO after: worst setup slack 0.186 ns, worst hold slack 0.074 ns
   top   ECO: 343 clock nets held with 7964 shapes, 881 of them patches, while routing
         ECO after: worst setup slack 0.176 ns, worst hold slack 0.040 ns
   PASS  routing      6 of 6 items passed, 32 s

The lane's views came out unchanged, so the top was not placed again. The same stage had held the clock nets without their patches since release 1.1, whose sign-off found no such error in either level.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco`` stage of 47627e6
     - ``eco`` stage of 93cc457
   * - Top, sign-off ``routing``
     - 1 spacing error
     - passed
   * - Top, worst setup and hold after the stage (flow's extraction)
     - +0.176, +0.040 ns
     - +0.176, +0.040 ns
   * - Clock shapes held in the top, patches among them
     - 7,083, none
     - 7,964, 881

Not run on this build: the function checks, the gate-level runs, ``lvs``, ``levels`` and ``record`` of the top, the lane's sign-off and the project's own checks. They ran in signoff-08.
