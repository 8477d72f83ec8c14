SCP integration notes
=====================

``scp_top`` is the hardened SCP block in IHP SG13G2. It holds the four lane partitions, the two coefficient tables and the top's own logic. The top's signal wires run on Metal2 to Metal5 and its supply on TopMetal1 and TopMetal2. You place it in the chip as one hard macro. What it does at its ports is given in *SCP interface*, and its function, floorplan and clocking in *SCP specification*.

Release 1.0 of the block is commit 20b29d5, whose two IHP levels gave SIGNOFF PASS in run signoff-05, the clean ``make signoff`` of that commit, and passed the release bars on the same build. Release 1.1 is commit 1b5bb28, whose two IHP levels gave SIGNOFF PASS in run signoff-07, the clean ``make signoff`` of that commit, and passed the release bars on the same build. Release 1.2 is commit 1c3a14f, with the same for run signoff-08. It changes the top's RTL, so its top is a new layout, and its lane equals release 1.1's. The figures in these notes come from run signoff-08, and the points that stay open are given at the end. Every table but the spare cells' is printed by ``scripts/integration_figures``, which reads the build folder and repeats the clock measurements in sta, so the tables can be refreshed after another run.

Hand-off set
------------

``make views LEVEL=scp_top`` writes the views of the routed top to ``build/scp_top/views``, each Liberty corner in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scp_top.gds``
     - Layout with the four lanes and the SRAM macros in full, one top cell ``scp_top``
   * - ``scp_top.lef``
     - Abstract with the outline, the signal pins, the TopMetal2 supply pins and an obstruction on every layer
   * - ``scp_top_slow.lib``, ``scp_top_typ.lib``, ``scp_top_fast.lib``
     - Timing model at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``scp_top.v``
     - Netlist of the routed top with the antenna diodes that the GDS holds, which instantiates ``scp_lane`` four times without defining it
   * - ``scp_top_slow.spef``, ``scp_top_typ.spef``, ``scp_top_fast.spef``
     - Parasitics of the top's own nets, with the extracted capacitance scaled by 1.12, 1.0 and 0.88 for the RC corner of each, as sign-off times it
   * - ``scp_top_func.sdc``, ``scp_top_shift.sdc``
     - Constraints of the functional and the scan shift mode, written from the routed database, so that each port budget names its reference register

The constraints by mode are also kept as sources in ``constraints/``, and the remapped macros and clock cells in *Kit remapping*.

A chip that places the lanes itself uses the lane's own set, which ``make views LEVEL=scp_lane`` writes to ``build/scp_lane/views`` with the same files for ``scp_lane``. That set is optional, except for two files: the top's netlist leaves ``scp_lane`` undefined, so a gate-level simulation, an LVS netlist or a flat timing run of the top also needs ``scp_lane.v`` and the lane's SPEF.

``make check-views LEVEL=scp_top`` holds the set together before you take it. It checks that the LEF, the three Liberty corners and the netlist name the same ports with the same directions and bus ranges, that the LEF's size is the routed die, and that the GDS holds exactly one top cell, ``scp_top``. It passed on the views of both levels in run signoff-08.

Outline and pins
----------------

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Size (um)
     - 2,960.16 x 1,481.76
   * - Layers blocked over the whole outline
     - Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2

Every signal pin is 0.21 x 0.84 um at the die edge, on Metal4 on the south and north edges and on Metal3 on the west and east edges. Lane j's converter bits lie directly below lane j, the ring pins in the east part of the north edge and the test pins at the north end of the east edge. Pin positions are the centres of the pins, measured from the block's origin at its south-west corner.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Port
     - Dir
     - Pins
     - Edge
     - Layer
     - Centre along the edge (um)
   * - Converter
     - ``adc_sample[11:0]``
     - input
     - 12
     - south
     - Metal4
     - 425.76 to 480.96
   * - Converter
     - ``adc_sample[23:12]``
     - input
     - 12
     - south
     - Metal4
     - 1,168.32 to 1,223.52
   * - Converter
     - ``adc_sample[35:24]``
     - input
     - 12
     - south
     - Metal4
     - 1,910.88 to 1,966.08
   * - Converter
     - ``adc_sample[47:36]``
     - input
     - 12
     - south
     - Metal4
     - 2,653.44 to 2,708.64
   * - Converter
     - ``dac_code[13:0]``
     - output
     - 14
     - south
     - Metal4
     - 27.36 to 396.96
   * - Converter
     - ``dac_code[27:14]``
     - output
     - 14
     - south
     - Metal4
     - 769.92 to 1,139.52
   * - Converter
     - ``dac_code[41:28]``
     - output
     - 14
     - south
     - Metal4
     - 1,512.48 to 1,882.08
   * - Converter
     - ``dac_code[55:42]``
     - output
     - 14
     - south
     - Metal4
     - 2,255.04 to 2,624.64
   * - Core clock and reset
     - ``core_clk``
     - input
     - 1
     - south
     - Metal4
     - 1,478.88
   * - Core clock and reset
     - ``core_rst_n``
     - input
     - 1
     - south
     - Metal4
     - 1,480.80
   * - Turn marker
     - ``turn_marker``
     - input
     - 1
     - west
     - Metal3
     - 1,283.10
   * - Register ring
     - ``ring_clk``
     - input
     - 1
     - north
     - Metal4
     - 2,295.36
   * - Register ring
     - ``ring_rst_n``
     - input
     - 1
     - north
     - Metal4
     - 2,313.12
   * - Register ring
     - ``ring_in_data[15:0]``
     - input
     - 16
     - north
     - Metal4
     - 2,349.12 to 2,618.40
   * - Register ring
     - ``ring_in_frame``
     - input
     - 1
     - north
     - Metal4
     - 2,331.36
   * - Register ring
     - ``ring_out_data[15:0]``
     - output
     - 16
     - north
     - Metal4
     - 2,654.40 to 2,923.20
   * - Register ring
     - ``ring_out_frame``
     - output
     - 1
     - north
     - Metal4
     - 2,636.16
   * - Test
     - ``scan_en``
     - input
     - 1
     - east
     - Metal3
     - 1,225.14
   * - Test
     - ``test_mode``
     - input
     - 1
     - east
     - Metal3
     - 1,229.34
   * - Test
     - ``scan_in[27:0]``
     - input
     - 28
     - east
     - Metal3
     - 1,233.54 to 1,345.68
   * - Test
     - ``scan_out[27:0]``
     - output
     - 28
     - east
     - Metal3
     - 1,349.88 to 1,462.02

The top's own signal wires run on Metal2 to Metal5. You can route nothing over the block, because the abstract blocks Metal1 to TopMetal2 over the whole outline and TopMetal2 is the kit's top metal. Your signals and your grid therefore go around it.

.. list-table:: Signal wire length by layer
   :header-rows: 1

   * - Layer
     - Top's own wires (um)
   * - Metal1
     - 0
   * - Metal2
     - 113,330
   * - Metal3
     - 478,457
   * - Metal4
     - 69,100
   * - Metal5
     - 386,406
   * - TopMetal1
     - 0
   * - TopMetal2
     - 0

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Both are pins on horizontal TopMetal2 straps that cross the block from x = 7.68 um to 2,952.48 um. Inside the block the TopMetal2 straps feed the top's TopMetal1 straps over the north strip, the south band and the channels, and each lane's TopMetal1 straps, which are the lane's supply pins. Metal5 straps cross the SRAMs' Metal4 supply pins, and the standard cells sit on Metal1 rails.

.. list-table:: Supply straps
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Straps
     - Width (um)
     - Pitch (um)
     - First to last (um)
     - Extent (um)
   * - VDD
     - TopMetal2
     - horizontal
     - 73
     - 4.00
     - 20.00
     - 14.56 to 1,454.56
     - 7.68 to 2,952.48
   * - VSS
     - TopMetal2
     - horizontal
     - 74
     - 4.00
     - 20.00
     - 7.56 to 1,467.56
     - 7.68 to 2,952.48

No layer lies above TopMetal2, so your grid can reach the straps only at their ends. Join every strap at both ends, on the west and the east edge, with a TopMetal2 extension of the strap's own width across the edge to your grid outside the outline.

The specification's static IR-drop limit is 3% per rail for the two levels together, shared as 1.5% for the lane and 1.5% for the top, because their drops add. Sign-off measured the drop below at the workload's power in run signoff-08 (118 mW at the typical corner), with each net fed over the whole length of every TopMetal2 strap. It therefore holds where your grid keeps the straps at the supply along their length.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Net
     - Drop
     - Drop (mV)
     - Limit
   * - scp_lane
     - VSS
     - 0.036%
     - 0.436 mV
     - 1.5%
   * - scp_lane
     - VDD
     - 0.059%
     - 0.711 mV
     - 1.5%
   * - scp_top
     - VDD
     - 0.090%
     - 1.09 mV
     - 1.5%
   * - scp_top
     - VSS
     - 0.057%
     - 0.685 mV
     - 1.5%
   * - both levels
     - VDD
     - 0.150%
     - 
     - 3%
   * - both levels
     - VSS
     - 0.093%
     - 
     - 3%

A strap fed only at its ends adds a drop along its length, which sign-off did not measure. One strap is 10.7 ohm from end to end (0.0145 ohm/sq, 2,944.8 um long and 4 um wide). If the 98 mA of that workload (118 mW at 1.2 V) is shared evenly by the 73 ``VDD`` straps and each is fed at both ends, the middle of a strap lies 1.35 mA x 10.7 ohm / 8 = 1.8 mV (0.15% of 1.2 V) below its ends. This is an estimate, and it still leaves the block well within its 3%.

TopMetal2 lines wider than 5 um must keep 5 um from their neighbours where they run side by side for more than 50 um (the kit's TM2.bR). The block's own lines are all 4 um wide, so the rule does not apply among them, as the spacing script of ``make check-tm2`` finds on the hand-off GDS:

.. list-table:: TopMetal2 of the hand-off GDS
   :header-rows: 1

   * - Figure
     - Value
   * - TopMetal2 shapes (flattened, merged)
     - 9,079, 147
   * - Widest line (um)
     - 4.000
   * - Lines wider than 5 um
     - 0
   * - Verdict
     - TM2 PASS

Your own TopMetal2 lines fall under the rule where they are wider than 5 um. Such a line must keep 5 um from any block strap that it runs beside for more than 50 um. The lowest ``VSS`` strap lies 7.56 um inside the south edge and the highest 10.20 um inside the north edge, so a wide strap of yours outside the outline keeps the rule on those edges. The straps are only 3 um apart, so the extensions that join them must stay 5 um wide or less wherever they run beside each other.

Clocks
------

``core_clk`` enters at the centre of the south edge (x = 1,478.88 um) and runs up the middle channel to the north strip, where it branches to the four lanes, the strip's registers and the tables. ``ring_clk`` enters in the east part of the north edge (x = 2,295.36 um) and clocks only the ring node. Sign-off and flat timing drive each clock pin with an ``sg13g2_buf_4``, and the insertion delays below are measured from the pin, with the 5% derate on early and late arrivals. The mean is the average over the pins of the midpoint between early and late. The figures were measured in sta on the netlists of the top and the four lanes with their parasitics, one corner a session, on the layouts of run signoff-08.

.. list-table:: Clock insertion delay from the clock pin
   :header-rows: 1

   * - Registers
     - Corner
     - Clock pins
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
   * - ``core_clk``, every register
     - slow
     - 7529
     - 1.620
     - 3.054
     - 2.534
   * - ``core_clk``, the top's own
     - slow
     - 777
     - 1.899
     - 3.054
     - 2.634
   * - ``core_clk``, the lanes'
     - slow
     - 6752
     - 1.620
     - 2.872
     - 2.522
   * - ``ring_clk``, every register
     - slow
     - 73
     - 0.806
     - 0.939
     - 0.870
   * - ``core_clk``, every register
     - typ
     - 7529
     - 1.047
     - 1.930
     - 1.605
   * - ``core_clk``, the top's own
     - typ
     - 777
     - 1.193
     - 1.930
     - 1.662
   * - ``core_clk``, the lanes'
     - typ
     - 6752
     - 1.047
     - 1.805
     - 1.598
   * - ``ring_clk``, every register
     - typ
     - 73
     - 0.511
     - 0.600
     - 0.555
   * - ``core_clk``, every register
     - fast
     - 7529
     - 0.714
     - 1.317
     - 1.091
   * - ``core_clk``, the top's own
     - fast
     - 777
     - 0.814
     - 1.317
     - 1.133
   * - ``core_clk``, the lanes'
     - fast
     - 6752
     - 0.714
     - 1.239
     - 1.086
   * - ``ring_clk``, every register
     - fast
     - 73
     - 0.351
     - 0.405
     - 0.378

Sign-off of run signoff-08 timed both modes at the three corners, with each lane as its timing model:

.. list-table:: Sign-off slack of the top
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +0.176
     - +0.169
   * - func
     - typ
     - +1.354
     - +0.103
   * - func
     - fast
     - +1.827
     - +0.040
   * - shift
     - slow
     - +2.545
     - +0.169
   * - shift
     - typ
     - +5.005
     - +0.103
   * - shift
     - fast
     - +6.431
     - +0.040

Converter port
~~~~~~~~~~~~~~

The block leaves 65% of the period outside it in each direction: an input delay of 5.53 ns on ``adc_sample`` and an output delay of 5.53 ns on ``dac_code``. Both are taken against the mean clock arrival at the block's registers, with 0.26 ns setup and 50 ps hold uncertainty. The converter interface balances its clock to the converter flops, which are the 48 ``adc_sample`` capture flops and the 56 ``dac_code`` launch flops at the lanes' south edges. Their clock arrivals from the ``core_clk`` pin are given below. In flat timing the budgets refer to the mean of every register. In the hand-off constraints, where each lane is its timing model, they refer to the mean of the top's own registers. The last two columns give the converter flops' mean against each.

.. list-table:: Clock at the converter flops
   :header-rows: 1

   * - Flops
     - Corner
     - Count
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
     - Against every register's mean (ns)
     - Against the top's own mean (ns)
   * - ``adc_sample`` capture
     - slow
     - 48
     - 2.529
     - 2.216
     - 2.726
     - 0.510
     - -0.004
     - -0.105
   * - ``dac_code`` launch
     - slow
     - 56
     - 2.573
     - 2.431
     - 2.726
     - 0.295
     - +0.040
     - -0.061
   * - ``adc_sample`` capture
     - typ
     - 48
     - 1.608
     - 1.425
     - 1.717
     - 0.292
     - +0.003
     - -0.054
   * - ``dac_code`` launch
     - typ
     - 56
     - 1.645
     - 1.576
     - 1.719
     - 0.143
     - +0.040
     - -0.017
   * - ``adc_sample`` capture
     - fast
     - 48
     - 1.099
     - 0.974
     - 1.163
     - 0.190
     - +0.008
     - -0.034
   * - ``dac_code`` launch
     - fast
     - 56
     - 1.130
     - 1.072
     - 1.180
     - 0.108
     - +0.039
     - -0.003

Flat timing of run signoff-08 meets the budgets with +0.540 ns of setup slack on ``adc_sample`` and +1.830 ns on ``dac_code`` at the slow corner, and at least +0.165 ns of hold slack on both at the fast corner.

The Liberty views hold no clock uncertainty and no on-chip-variation derate, because ``write_timing_model`` leaves both out, so your chip-level timing must add them. The table compares the slow corner's Liberty with flat timing on the worst bit of each lane. For an input the figure is the setup time at the port against the capture edge at the ``core_clk`` pin, without the uncertainty. For an output it is the clock-to-output delay at the 10 fF load of the constraints. The Liberty's slack puts its arc into the same budget, with the reference arrival and the 0.26 ns uncertainty of the flat path.

.. list-table:: Converter ports, Liberty against flat timing, slow corner
   :header-rows: 1

   * - Lane
     - Worst bit
     - Figure
     - Flat (ns)
     - Liberty (ns)
     - Flat slack (ns)
     - Slack from the Liberty (ns)
     - Difference (ns)
   * - u_lane0
     - ``adc_sample[10]`` fall
     - setup at the port
     - -0.485
     - -0.335
     - +0.540
     - +0.389
     - -0.151
   * - u_lane0
     - ``dac_code[3]`` rise
     - clock to output
     - 3.281
     - 2.740
     - +2.098
     - +2.639
     - +0.541
   * - u_lane1
     - ``adc_sample[22]`` fall
     - setup at the port
     - -0.543
     - -0.463
     - +0.597
     - +0.517
     - -0.080
   * - u_lane1
     - ``dac_code[17]`` rise
     - clock to output
     - 3.342
     - 2.865
     - +2.037
     - +2.514
     - +0.477
   * - u_lane2
     - ``adc_sample[34]`` fall
     - setup at the port
     - -0.730
     - -0.652
     - +0.784
     - +0.706
     - -0.078
   * - u_lane2
     - ``dac_code[31]`` rise
     - clock to output
     - 3.549
     - 3.054
     - +1.830
     - +2.325
     - +0.495
   * - u_lane3
     - ``adc_sample[46]`` fall
     - setup at the port
     - -0.656
     - -0.514
     - +0.710
     - +0.568
     - -0.142
   * - u_lane3
     - ``dac_code[45]`` rise
     - clock to output
     - 3.469
     - 2.919
     - +1.910
     - +2.460
     - +0.550

The Liberty gives ``dac_code`` a clock-to-output 0.48 to 0.55 ns shorter than flat timing, and ``adc_sample`` a setup time 0.08 to 0.15 ns longer. Both differences fit a shorter clock path to the lanes' flops in the Liberty. The views now read the SPEF with its capacitance scaled to the corner, as flat timing does, but they are written with no drive on the clock pin, while flat timing drives it with ``sg13g2_buf_4``, and ``write_timing_model`` leaves out the clock uncertainty and the derates. The share of each cause has not been measured. When you time the converter interface with the Liberty at the slow corner, add 0.55 ns to the ``dac_code`` clock-to-output, or use the flat figures above.

Resets
------

Both resets are active low and asserted asynchronously. Each is released inside the block through ``scp_reset_sync``, so you can release it asynchronously too. The constraints bound each reset input to one functional period (8.51 ns) from the pin and leave its removal untimed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Release inside the block
   * - ``core_rst_n``
     - ``core_clk``
     - 16 ``core_clk`` cycles (136 ns)
     - The top's core logic two edges after the pin, the lanes two edges later
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles and at least 160 ns
     - The ring node, through its own synchronizer

The two resets are independent, and you may release them in either order, since the ring node refuses core accesses until it sees the core out of reset. Either clock may start after the other. Hold its reset low until its minimum length has passed after the clock's first edge. ``ring_clk`` may stop while no access is in flight. Send the first turn marker at least 8 cycles after ``core_rst_n`` rises (*SCP interface*, section *Data ports*). What a reset of one domain alone does, also in each phase of a ring access, is given in *SCP interface*, section *Where requests meet*, and the section *Resets* of *SCP specification* that it refers to.

Test
----

The block has full scan with 28 chains, split by clock domain. ``scan_in`` and ``scan_out`` bits [6j+5:6j] carry lane j's six chains, bits [26:24] the top's ``core_clk`` chains and bit 27 its ``ring_clk`` chain. The longest chain has 281 flops, so a full load takes 281 shift cycles (11.24 us at 25 MHz). The scan shift simulation of run signoff-08 shifted every chain of the routed top, 28 chains and 7,566 flops in all, and passed.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - Flops a chain
     - Scan inputs
   * - scp_lane
     - core_clk
     - 6
     - 280 and 281
     - scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4], scan_in[5]
   * - scp_top
     - core_clk
     - 3
     - 257
     - scan_in[24], scan_in[25], scan_in[26]
   * - scp_top
     - ring_clk
     - 1
     - 67
     - scan_in[27]

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Scan port budget
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 8.51 ns, ``ring_clk`` 40 ns
     - 40% of the chain's clock period in and out
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)
     - 40% of 40 ns in and out

Both budgets are taken against the mean clock arrival, as for the other ports. ``scan_en`` also opens every clock gate, and ``test_mode`` bypasses every reset synchronizer, in the top and in each lane. A reset pin therefore clears the chains directly in test mode, so you must assert the resets only before shifting. In the shift mode sign-off of run signoff-08 gave +2.545 ns of setup slack at the slow corner and +0.040 ns of hold slack at the fast corner.

Spare cells
-----------

Both levels hold spare cells for a fix in the metal layers alone. Each cluster holds 13 cells: two ``sg13g2_dfrbpq_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one ``sg13g2_buf_2``, two ``sg13g2_tielo`` and one ``sg13g2_tiehi``. Every input is tied to its level of least leakage, NOR and inverter inputs high and all others low, and no output is on a net. A spare flop has its clock, data and reset tied low, so it sits in reset with Q at 0 and loads no clock net. It is not on a scan chain. The cells and their tie nets are marked dont_touch, and their instance names begin with the cluster's name.

The lane holds 15 clusters (195 cells, about 1% of its cells) and the top's strip 7 (91 cells), spread over the units by their cell counts. In run signoff-08 the lane's 195 cells leak 30.2 nW and the top's 91 cells 14.1 nW at the typical corner, and they draw no other power. ``make spare-cells LEVEL=...`` prints the clusters of a level's final database with each cell. The positions below are the mean of each cluster's cell centres, from the die's lower-left corner, on the final databases of both levels in run signoff-08. The lane's stand where they stood in releases 1.1 and 1.2, and four of the top's moved with its new placement. Another build can place the spares a few microns away, so take the positions from ``make spare-cells`` on the build you receive.

.. list-table:: Lane spare clusters (signoff-08, final database)
   :header-rows: 1

   * - Cluster
     - Unit
     - x (um)
     - y (um)
   * - ``spare_window_0``
     - window
     - 59.9
     - 780.6
   * - ``spare_window_1``
     - window
     - 139.2
     - 904.1
   * - ``spare_window_2``
     - window
     - 99.6
     - 1100.1
   * - ``spare_interpolator_0``
     - interpolator
     - 378.7
     - 539.2
   * - ``spare_interpolator_1``
     - interpolator
     - 422.3
     - 700.9
   * - ``spare_interpolator_2``
     - interpolator
     - 341.4
     - 900.7
   * - ``spare_equalizer_0``
     - equalizer
     - 580.3
     - 461.6
   * - ``spare_equalizer_1``
     - equalizer
     - 498.7
     - 619.8
   * - ``spare_equalizer_2``
     - equalizer
     - 462.4
     - 819.0
   * - ``spare_equalizer_3``
     - equalizer
     - 419.2
     - 899.5
   * - ``spare_coefficients_0``
     - coefficient pipeline
     - 382.4
     - 980.3
   * - ``spare_slot_buffer_0``
     - slot buffer
     - 613.1
     - 1101.0
   * - ``spare_delay_control_0``
     - delay control
     - 220.1
     - 18.5
   * - ``spare_delay_control_1``
     - delay control
     - 500.3
     - 59.5
   * - ``spare_history_0``
     - history addressing
     - 140.2
     - 539.2

.. list-table:: Top spare clusters (signoff-08, final database)
   :header-rows: 1

   * - Cluster
     - Unit
     - x (um)
     - y (um)
   * - ``spare_exchange_0``
     - exchange
     - 340.9
     - 1341.5
   * - ``spare_exchange_1``
     - exchange
     - 1180.3
     - 1224.3
   * - ``spare_exchange_2``
     - exchange
     - 2380.6
     - 1223.7
   * - ``spare_turn_tracker_0``
     - turn tracker
     - 1459.5
     - 1223.1
   * - ``spare_coefficient_control_0``
     - coefficient control
     - 1862.5
     - 1301.3
   * - ``spare_register_file_0``
     - register file
     - 1866.1
     - 1338.8
   * - ``spare_ring_node_0``
     - ring node
     - 2339.9
     - 1298.4

Kit remapping and sky130 reference
----------------------------------

*Kit remapping* lists every SRAM macro and clock cell that the RTL reaches through a wrapper, in both kits, with the macro sizes from the kits' LEF. ``make kit`` writes the table again, together with the wrappers in ``rtl/kit/ihp`` and ``rtl/kit/sky130``, from the installed kits.

The sky130 reference netlists are synthesized only, from the same RTL with the sky130 wrappers. ``make sky130 LEVEL=scp_lane`` and ``make sky130 LEVEL=scp_top`` write ``build/scp_lane_sky130/synth.v`` and ``build/scp_top_sky130/synth.v``, and the top's netlist instantiates ``scp_lane`` without defining it. Both passed every run of the block testbench in run signoff-08.

Open items
----------

In run signoff-08 both levels' sign-off reports pass with nothing open, and so do the runs with the release bars on the same build. Every other step of that ``make signoff`` passed, among them flat timing, the scan shift simulation and the checks of the views, the spare cells and the clock wires.

``signoff/pending`` lists only the sky130 reference's rows, since that reference is synthesized only.

These points of the hand-off set also remain open:

- The Liberty views declare ``VDD`` and ``VSS`` as plain input pins, not as supply pins, so your tools must be told to treat them as supply.
- The IR-drop figures hold for straps kept at the supply along their length, and the drop along a strap fed at its ends is the estimate above.
- A stricter copy of the kit's antenna deck, which credits a diode only where one sits on the net, flags one net in the top's GDS of run signoff-08: on ``core_ready`` it marks the two gates of the delay cell ``u_register_file/hold1617`` at a cumulative ratio of 201.9 against 200, of it 196.7 from Metal3. The lane's GDS has no marker under that deck, and sign-off's antenna check passes on both levels. If your chip's deck is the stricter one, expect markers at these two gates.

In release 1.0 the routed repair rerouted parts of two clock nets at the default spacing, although they carry a double-spacing rule. This does not apply to releases 1.1 and 1.2, whose eco stage holds every clock wire while it routes, with the clock nets' minimum-area patches since release 1.2. ``make check-clock-wires``, which compares each clock net's wires before and after the eco stage, passed on both levels in run signoff-08, for 446 clock nets of the lane and 343 of the top.

The README's section *Open items* lists the project's other open points: the sky130 reference's layout rows, the surviving mutants, the accepted finding D6, and the limits of the flow's constraints, of the timing views and of the table pin check.
