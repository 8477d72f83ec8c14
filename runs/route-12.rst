route-12: release 1.1's flow on both levels
===========================================

This run took the lane to GDS and through the whole sign-off run, and the top through global routing and into detailed routing, with every flow change of release 1.1 but one: the clock tree of small buffers (route-11), the antenna repair with a margin of 10%, the flow timed in sign-off's functional mode with a shift pass after each repair, the removal of buffers in series after each setup repair, and the spare cells. The ``eco`` stage was still release 1.0's, which takes the clock nets' non-default rules off while it routes. The lane ran at commit 94e0b2f on 6 threads, the top on the lane's views of that run on 8 threads, both from an empty build of those stages. It is not a clean ``make signoff``.

The lane
--------

Sign-off gave 29 checks passed and one failed, ``record``, which compares the figures with release 1.0's and fails on the new power, cell area and excepted endpoints as it must. The power goal of 29.2 mW is met:

.. code-block:: text

   FAIL  record       16 of 19 items passed, 0 s
           fail cell_area_um2: 2.7267e+05, recorded as 2.8161e+05 (within 5.63e+03)
           fail excepted_endpoints: 3374, recorded as 3376 (within 0.02)
           fail power_mw: 26.417, recorded as 30.737 (within 0.615)
   PASS  goals        2 of 2 items passed

Release 1.0 counted an antenna diode on ``rst_n`` among the excepted endpoints. This layout has none there, which accounts for the two endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (signoff-05)
     - This run
   * - Workload power (mW)
     - 30.74
     - 26.42
   * - Clock network, registers, combinational, macros (mW)
     - 8.63, 8.43, 3.52, 10.16
     - 4.34, 8.38, 3.53, 10.16
   * - Setup, slow corner, ``func`` and ``shift`` (ns)
     - +0.206, +0.561
     - +0.135, +0.373
   * - Hold, worst corner (ns)
     - +0.051
     - +0.073
   * - Cells besides fill and diodes, of them spare cells
     - 18,595, none
     - 18,783, 195
   * - Cell area (um2)
     - 281,334
     - 272,481
   * - Signal buffers and delay cells, clock buffers
     - 2,333, 431
     - 2,344, 427
   * - Buffers in series, unneeded
     - 4, 3 (``buffer_chains`` on signoff-05's lane)
     - 2, none (both detour buffers)
   * - Antenna diodes after global and detailed routing
     - 42 and 9
     - 28 and 6
   * - Utilization (``make check-routed``)
     - 54.6%
     - 53.5%

The lane's routed setup slack fell to +0.058 ns before the ``eco`` stage, under its margin of 0.15 ns, so the stage sized one buffer, swapped pins on two gates and routed 11 nets again, which gave +0.135 ns at sign-off. ``check_clock_wires`` between the routed and the repaired lane passed on all 446 clock nets and 12,218 shapes, so that reroute moved no clock wire. Utilization fell because the smaller clock tree took 11,400 um2 less than release 1.0's. The outline is the one of RTL freeze and did not change.

The lane's power by unit, from ``scripts/power_breakdown`` on this run's sign-off output, against power-01:

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 (mW)
     - This run (mW)
   * - Window
     - 7.69
     - 6.15
   * - Delay store
     - 5.80
     - 5.68
   * - History store
     - 5.62
     - 5.55
   * - Equalizer and gate
     - 5.34
     - 4.57
   * - Interpolator
     - 1.63
     - 1.41
   * - Coefficient pipeline
     - 1.52
     - 1.21
   * - Clock trunk
     - 1.81
     - 0.79

Every unit's drop is its share of the clock network. The registers, the logic and the stores draw what they drew in 1.0. The 195 spare cells leak 30.2 nW at the typical corner and draw nothing else.

The top
-------

The top's clock tree stage ended at -0.026 ns of setup with the flow's estimates, against -1.356 ns in 1.0, and global routing at +0.058 ns of setup and +0.101 ns of hold (1.0: -0.060 and +0.105). The removal of buffers in series took out 52 buffers after the setup repair at global routing (40 of them from rebuffering), and the shift pass ended at +2.033 ns. The antenna repair placed 16 diodes, after which no pin was over its slew or capacitance limit.

Detailed routing of the top reached no marker after 19 iterations and about 1 h 25 min, most of it in single-threaded guide-tile iterations, as in release 1.0. The antenna repair after it found 14 nets within its margin, placed 22 diodes and routed again to no marker. It then routed the top three more times although no diode went in, because ``repair_antennas`` returned true after finding no violation. The loop now counts the diodes instead. The ``eco`` stage then extracted the routed top and read -0.137 ns of setup and -0.068 ns of hold, and its repair crashed at the first move (signal 11 in ``Resizer::stitchTrees``, called from the repair's buffer removal). The build stopped there. The extracted timing, its causes and the stage's changes are in route-14. Its diodes at the tables' inputs (route-13's change) were not in this run.

Not run: the top's final database, views and sign-off, flat timing, the scan shift simulation and the stricter antenna deck on the top.
