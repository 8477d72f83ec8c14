sky130-01: sky130 reference netlists and the four-state reset check
===================================================================

Both levels were synthesized for sky130hd from commit 2beba42 with ``make sky130 LEVEL=scp_lane`` and ``make sky130 LEVEL=scp_top``. The RTL is the same as for IHP, and only the kit wrappers come from ``rtl/kit/sky130``. Yosys 0.69 maps to the slow-corner Liberty of sky130_fd_sc_hd (ss, 100 C, 1.60 V) with the SRAMs as black boxes, read from their typical Liberty since the kit has no other view. The hierarchy is kept, and the top's netlist instantiates ``scp_lane`` without defining it, so sign-off simulates each lane from its RTL there. Two runs of the script gave identical netlists for each level.

Sign-off was then run on each level with ``--only lock,design,bench,size,gatesim -j 2``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 2 s
           note: the design has 11167 of the 30000 cells planned
   PASS  bench        15 of 15 items passed, 104 s
   OPEN  gatesim      12 of 13 items passed, 131 s
           error final/build: the configuration has no files.odb ... [open: the sky130 reference is synthesized only, so it has no final netlist]
   SIGNOFF PARTIAL scp_lane_sky130 (not signed off): 4 passed; open: gatesim; ...

.. list-table::
   :header-rows: 1

   * - Level
     - sky130 cells (sign-off count)
     - Cell area (um2)
     - Flops
     - IHP logic cells (synth-01)
     - Bench on the RTL
     - Bench on the netlist
   * - ``scp_lane``
     - 11,167 (30,000 planned)
     - 110,951
     - 1,689
     - 15,439
     - 12 of 12 runs
     - 12 of 12 runs, from three random starts and from all ones
   * - ``scp_top`` (own logic)
     - 3,172 (26,000 planned)
     - 35,843
     - 839
     - 4,242
     - 12 of 12 runs
     - 12 of 12 runs, from three random starts and from all ones

Both sky130 netlists pass the block testbench. The only open item is the final netlist, which the reference does not have and which the pending list already carries. The lane's sky130 count is lower than IHP's mainly because sky130hd has three-input majority and XOR cells (701 ``maj3`` and 156 ``xor3`` or ``xnor3`` in the lane), which give an adder bit's carry or sum in one cell. IHP SG13G2 has neither.

The sky130 two-port store's model prints a warning when both ports address one row on a clock edge. The lane netlist runs print it 240 to 1,172 times each, and about 19,400 times in the core reset runs. The warnings fall in the first cycles from the random start state and inside core resets, never in normal operation. Both stores have their enables tied high, and their write and read addresses are both 0 in reset, so the ports collide on row 0 in every reset cycle. The read data are discarded there, so no output changes, but the collision is there in silicon too. The model's line for every access is off in sign-off's copy of the model, and its read data, 3 ns after the falling edge, arrive within the 8.51 ns cycle.

Four-state check
----------------

``make xcheck`` runs ``scripts/xcheck``, an Icarus Verilog simulation (``-g2012``) of the IHP netlists ``build/scp_top/synth.v`` and ``build/scp_lane/synth.v`` with the kit's cell and SRAM models. Every flop starts unknown. Both resets are asserted together for their minimum lengths (16 ``core_clk`` cycles and 160 ns) with both clocks running, and ``dac_code``, ``ring_out_frame``, ``ring_out_data`` and ``scan_out`` are sampled on every falling edge from the first edge in reset to 600 core cycles after it. The target first runs on a copy of the lane netlist in which the reset of the delay store's write address bit 0 is tied off, and it must fail there:

.. code-block:: text

   XCHECK 85.10 ns: 56 output bits unknown before reset
   XCHECK first unknown dac_code at 289.34 ns: xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
   XCHECK FAIL: unknown outputs in or after reset (dac_code 595, scan_out 0, ring 0 samples)
   xcheck rejected the flop without reset, as it must
   XCHECK PASS: no control output unknown in reset and over 600 core and 131 ring cycles after it
   xcheck: PASS

Both runs together take about 20 s.

Not checked
-----------

- Timing of the sky130 netlists, which are a functional reference only.
- The IHP netlists that the four-state check read were the ones in ``build/`` at the time of the run. The check does not rebuild them.
- ``scan_out`` is tied low before scan insertion, so the check says nothing yet about the stitched chains.
- The ring inputs stay idle and no register is written in the four-state check, because RESULT and the held access registers have no reset and a read of them may return unknown data.
