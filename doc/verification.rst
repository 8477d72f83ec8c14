Verification
============

The block is verified at the ports of ``scp_top`` by a self-checking testbench (``tb/scp_tb.sv``) against a reference model (``model/scp_model.sv``). Both are written from *SCP specification* and *SCP interface*, not from the RTL. The model computes every DAC code bit-exactly from the ADC words, the turn markers and the register contents. The testbench compares all four lanes of ``dac_code`` with it in every cycle, from the first cycles of reset to the end of the run, so a run that passes has checked four codes a cycle, zero or not.

Reference model
---------------

The model is a behavioural SystemVerilog module that sees the same ``core_clk``, ``core_rst_n``, ``adc_sample`` and ``turn_marker`` as the design. In each cycle it updates the turn tracker, forms the slot word for the data cycle 16 cycles ahead, and computes the interpolator, difference, equalizer and gate of the current data cycle. It keeps the codes of the last 1,024 data cycles, so that the testbench can ask which code any delay setting puts on ``dac_code`` in a given cycle. The interpolator coefficients are built from the general formula for ``INTERP_TAPS`` taps (3 in this build). At m = 0 they are 0, 1024, 0.

Register accesses reach the model through two functions, ``reg_write`` and ``reg_read``, which the testbench calls when it knows that the core has performed the access. The ring node itself is not modelled. The testbench checks its frames directly.

Where the specification leaves a detail open, the model takes the reading below. A design that differs there can still be correct, but it will fail the bench, so raise the point before you change either side.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Detail
     - Reading in the model
   * - Marker acceptance and MISSING_COUNT
     - A marker counts as accepted in the update that applies its effect. An acquiring marker also counts.
   * - Turn position at acquisition
     - Unchanged. It restarts at the next lead turn start. The output is gated until LOCKED, so this cannot be seen at the ports.
   * - Consecutive rejections after a return to ACQUIRE
     - Cleared when the mode becomes CONFIRM. The bench never rejects a marker in LOCKED before one has been accepted there.
   * - Minimum length of ``ring_rst_n``
     - The specification asks for 4 ring cycles and at least 160 ns, because 4 ring cycles with the refill of the acknowledge synchronizer clear the handshake only while they outlast the core side's reaction of up to four core cycles. The sweeps at 40 ns test exactly that minimum. The extra sweeps at 5.3 ns use 4 ring cycles, shorter than the minimum, and pass. With ``ring_clk`` at 2.3 ns or less, a request still in the core's synchronizer is acknowledged after the ring side has started the next access, which then completes without being performed (at 1.1 ns it is performed with the old data). The fast sweeps therefore use 5.3 ns, and the stale acknowledge of D2 cannot be reached there.
   * - ``ring_out_data`` during a ring reset
     - Not checked. For a ring reset the interface gives only ``ring_out_frame``, which must be 0 from the moment ``ring_rst_n`` falls.
   * - When the ring node sees a core reset
     - From the third ``ring_clk`` edge after ``core_rst_n`` falls. The core-ready flag falls with the core's reset and crosses through the two stages of ``scp_sync``, so a header at the first or second edge may still be accepted, and the access is then performed after the reset. After ``core_rst_n`` rises, the node may refuse accesses until it sees the flag again.
   * - A standby write in the first cycle after a swap
     - Not modelled. The model drops a standby write only while its pending flag is set, and the bench resolves every write that could be performed near a swap from the design's STATUS and the table read back.
   * - A swap request in the cycle of a lead turn start while a swap is pending
     - No further effect, as for any second request while one is pending. The pending swap happens at that lead turn start, and no swap follows at the next one.

Crossing timing
---------------

A ring access reaches the core in a cycle that the testbench cannot know. Each configuration change is therefore made where the exact cycle cannot be seen at the ports, and it is applied to the model when the access completes:

- RUN is set while the markers are held off, so the tracker stays in ACQUIRE until the first marker that follows.
- Where the codes depend on the cycle in which RUN clears, the bench sends the CONTROL write from a ring edge whose request reaches the core at least 0.5 ns from a ``core_clk`` edge, and gives it to the model for the cycle in which the core performs it. It takes that cycle from the node's timing (the request rises two ring edges after the header, and the core performs the access at its third edge after that), which *SCP interface* does not state, so a node with other timing fails these cases.
- A swap while RUN is 0 is polled through STATUS until both the design and the model have swapped.
- Registers that the tracker changes are read, and swaps requested, only where no lead turn start or marker effect falls within the access.
- Across a DELAY write each code may come from the old or the new setting, until 12 cycles after the access completes.
- A standby-table write that meets a swap is resolved from STATUS.DROPPED, TABLE_ADDR and a read-back of the standby row, and the bench then sets the model to match. A write that reached the new active table would show as a wrong DAC code.
- A swap near a lead turn start is requested while RUN is 0, so that the DAC codes are zero whichever turn it lands in. The bench finds the lead turn start that took it from STATUS, then sets the model's active table and pending flag to match.

Runs
----

Each run is one entry of the bench's plusargs list, and ``+period_ns`` sets the ``core_clk`` period. A run starts with both resets high and asserts them once the reset synchronizers have filled. Held low from time 0, they would give no edge to flops on gated clocks, whose asynchronous reset then never acts in a two-state simulation. A run passes when its last line is ``BENCH PASS``. A mismatch prints ``BENCH FAIL`` with the cycle, the lane, the expected code and the code seen, and a run stops after 20 failures. Every run has a watchdog of 3 ms of simulated time. Every run uses the ``core_clk`` period it is given. Tables are loaded with ``ring_clk`` at about 7 ns, which the handshake allows. The ``registers`` run keeps the nominal 40 ns throughout, and the three reset runs change to it once their tables are loaded. A table is loaded for every bunch that a turn of TN + 8 samples reaches, because such a turn ends on a one-cycle slot of the next bunch. Every ring reset checks ``ring_out_frame`` 0.1 ns after ``ring_rst_n`` falls, because the reset is asserted asynchronously and must not wait for a ``ring_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it does
     - Findings covered
   * - ``workload``
     - T = 2,038.07 samples with markers rounded to cycles, five coherent lines plus noise, a full table of random taps, trims and gates. After lock and four settling turns, every code of a six-turn window is compared, then a turn of zero input and an impulse measure the latency at delay setting 0. Prints ``FIGURE samples_per_cycle``, ``FIGURE latency_cycles`` and the window as ``power_from_ns`` and ``power_to_ns``.
     - R3, S3
   * - ``history_window``
     - T = 1,021.37 samples, white noise, unit equalizer. Neighbouring bunches alternate between offsets of +10, -5.3, +8, -4, +14.6, -15.4, 0 and +4 samples (bunches 49 and 50 as in R1), and markers alternately 2 cycles early and late make the drift carry k across a multiple of four samples within a turn.
     - R1
   * - ``turn_timing``
     - T = 2,042 samples (turns of 510 and 511 cycles, a one-cycle last slot) with markers 3 cycles long. A missing marker, an early marker 100 cycles ahead, and a marker phase jump of 803 samples, after which the tracker must reject four markers, acquire, keep the output at zero through CONFIRM and lock again. REJECT_COUNT, MISSING_COUNT, STATUS and CLEAR are read through the ring. Then RUN is cleared during a turn of zero input, TN is set to 2,048 and the markers come every 2,052 samples. T clamps at 2,048 samples, and every accepted marker's positive error stretches a turn to 513 cycles, in which slot 255 must keep bunch 255's word for its third cycle. Bunch 255 has other taps and trim than bunch 0, so a position that wraps to bunch 0 fails the comparison. The run prints the locked 513-cycle turns and the codes compared in their held cycles, and it fails with fewer than six such turns or with no nonzero code there.
     - R2, S4, D1, D7
   * - ``fractional_turn``
     - T = 2,002.6 samples against a nominal 2,001 (T - 4Q = 2.6), four coherent lines up to about 10 MHz, unit equalizer. Besides the bit-exact comparison, the rms of the DAC codes over three converged turns must stay below 2% of the input rms. Then RUN is cleared in traffic three times, each in a known cycle, with noise input, unit taps, trim 0 and every gate 1. First the block locks at TN = 1,024, TN = 2,048 is written and RUN is cleared, so the codes still in the pipeline need the old read offset. Next it locks at TN = 2,048, TN = 512 is written, and RUN is cleared more than 1,024 samples into a turn, which must give lead turn starts in consecutive cycles once T is loaded. Each of these requires a nonzero code from a data cycle at least L - 2 cycles after the one in which RUN clears, so that the codes formed with RUN at 1 are really compared. Last, RUN is cleared and set again 15 cycles later with TN = 2,030 written, and the tracker must lock again on markers at 2,048 samples with T, STATUS and the turn fraction as the model gives them.
     - R3, S1, S2, S3
   * - ``ring_reset``
     - ``ring_rst_n`` at 4 ring cycles, first alone in locked traffic, then started at 44 points 10 ns apart across a TABLE_CMD or SCRATCH write and across a read at 40 ns. The two sweeps are repeated at 40 points 5.8 ns apart with ``ring_clk`` at 5.3 ns. Each write is performed once or lost, never twice and never with cleared data, and CONTROL and the data path are untouched. After each reset an access is sent in the first ring cycle. A reset in the middle of a 12-word frame for another node must stop the frame at once, and no later word of it may leave the node.
     - R5, D2 (in part)
   * - ``core_reset``
     - ``core_rst_n`` at 16 cycles, first alone in locked traffic. A reset of 160 cycles follows, in which a write, a read and a TABLE_CMD sent from the third ``ring_clk`` edge on must come back with ACCEPTED = 0 and BUSY = 1, and a read of RESULT with BUSY = 0. Then 17 resets of 16 cycles start 15 to 175 ns before the header of a SCRATCH write. A header at the third ring edge of the reset or later, while ``core_rst_n`` is low, must be refused, and a write accepted before that must be performed once, after the reset. Resets are then started at 44 points 10 ns apart across a write and a read. TABLE_ADDR shows that no access ran twice. A read returns the value from before the reset or the reset value. DAC codes must stay zero until the tracker locks again from table 0. A TABLE_CMD 1 to row 165 is then met by a reset 7.5 ns after the ring edge of its data word, and again after the core has performed it. Row 0 of the other table must keep its word, TABLE_ADDR and the staging word must read 0 and STATUS.DROPPED must be set, and row 165 must hold the new word only in the second case. Last, 24 resets fall at random points of a cycle 110 to 160 ns after the header of a standby write or read, while slot reads of the active table run. Each written row must hold the old or the new word, each read row the old one and row 0 its word, a dropped write must set STATUS.DROPPED, and TABLE_ADDR and the staging word must read 0. The whole standby table is then read back, the block runs from the active table, swaps to the other one and runs from it, and the table that was active during the resets is read back.
     - R5, S4, S5, D3
   * - ``trim_range``
     - Trims at +16 - 2^-10 and -16 samples with markers jittered by a cycle, so that T - 4Q changes sign. The clipped offsets are compared bit-exactly, STATUS.CLIP must be 0 before, 1 after, and 0 after CLEAR.
     - R6
   * - ``delay_range``
     - Delay settings 0, 510, a write of 511 (reads 510), 0, 257, 3 and 509 in traffic. Across each change every code must come from the old or the new setting.
     - R7
   * - ``table_swap``
     - First, with RUN at 0 and TN = 512, one swap request a turn, each sent one ``ring_clk`` edge later against the lead turn start. With ``ring_clk`` at 0.8 ``core_clk`` periods every 128-cycle turn has the same ring edges, so the requests reach the core in every cycle of the range. STATUS, read after each of the next two lead turn starts, must show exactly one swap, at the first lead turn start until a request is too late for it and at the next one from then on. The first late request is the one performed in the cycle of the lead turn start. Its edge, the edge before and the edge two later are repeated with a swap already pending. The first two must add no swap, and the last must add a second one at the next lead turn start. Then two tables with different words in every bunch, a swap requested mid-turn, a second request while one is pending, and eight TABLE_CMD writes stepped toward the lead turn start until some are dropped and some reach the new standby table. A dropped write must leave TABLE_ADDR and the row unchanged and set STATUS.DROPPED, which CLEAR clears. A write while a swap is pending, with no lead turn start in between, must be dropped and flagged. Last, a new set is loaded into the standby table, a swap is requested, and writes follow at once without polling until four have been sent after the swap. Writes finished before the swap must be dropped, those sent after it kept, and both tables are read back in full, the one that went active holding the loaded set alone.
     - R2, S6
   * - ``registers``
     - Reset values, read and write of every register, limits of TURN_NOMINAL and DELAY, read-only and unmapped addresses, TABLE_CMD values, a write and a read sent back to back, frames for other nodes, a four-word frame and the status bits passed through, all at 40 ns.
     - none
   * - ``resets_together``
     - Traffic with no reset, then both resets together at their minimum lengths during a write. Normal operation with delay 510, then both resets again in traffic, after which rows of the delay store from before the reset must read as zero.
     - R5, D4
   * - ``saturation``
     - Full-scale random input and half-sample trims, so that the difference saturates at both ends. Taps of nearly plus and minus 2 saturate the DAC code at both ends, and a quarter of the bunches are gated.
     - none

Table pins at a reset and writes that meet a swap
-------------------------------------------------

A table pin that moves between ``core_clk`` edges (S5) cannot be seen at the ports, because the SRAM simulation models sample their pins only at the clock edge, and the sign-off bench may not reach inside the design. The ``core_reset`` run therefore checks only the outcome at the ports. The pin timing is checked by ``make check-table-pins``, which builds this bench outside sign-off with a checker (``tests/table_pin_check.sv``) bound to every ``scp_sram_1p256x64`` and runs ``core_reset`` and ``workload``. The checker flags any change of an enable, write-enable, address or data pin outside the timestep of a ``core_clk`` rising edge, and prints the first five moves of each table. Its bad case, ``make check-table-pins-bad``, gives the table pin flops of a copy of ``rtl/top`` their asynchronous reset back and must fail with ``table pins moved``. On the RTL before the fix the checker failed in ``core_reset``. A line from it:

.. code-block:: text

   BENCH FAIL scp_tb.dut.u_coef_table0.u_pin_check: table pins moved at 74043.383 ns, 2.128 ns after the core_clk rising edge (enable 0, write_enable 0, address 0)

The random resets of ``core_reset`` passed at the ports on that RTL, because the models write and read only at the edge. With the fix, all twelve runs pass with the checker bound.

The make target uses the SRAM models of the PDK and its models of the clock gate and the multiplexer, with their timing checks removed. The reset flop is modelled behaviourally, because Verilator evaluates the PDK's flop primitive out of order with the clock, and the bench then fails at the first swap. The results of ``core_reset`` are given below. The RTL before the fix was run with ``scripts/table_pins --rtl`` on a copy of its ``rtl/top``, and the bad case gives the same counts. ``workload`` passes on all three, because its only core reset is the one at the start of the run.

.. list-table::
   :header-rows: 1

   * - Top RTL
     - ``core_reset``
     - Pin changes between edges (table 0, table 1)
   * - Present RTL (``make check-table-pins``)
     - ``BENCH PASS``
     - 0, 0
   * - Before the fix
     - 10 ``BENCH FAIL`` lines, all from the checker
     - 131, 69
   * - Table pin flops with asynchronous reset (``make check-table-pins-bad``)
     - 10 ``BENCH FAIL`` lines, all from the checker
     - 131, 69

The ``table_swap`` run of this bench failed on the RTL before the S6 fix, where a write that met the swap reached the new active table:

.. code-block:: text

   BENCH FAIL cycle 23521: standby row 127 holds 0af0019fce06438c after the swap, written 9388000384000a24, old 0af0019fce06438c
   BENCH FAIL cycle 23670: dac_code lane 0 expected -13, seen 190 (data cycle 23660, delay 0, mode 2)

R4, R8 to R12 are not properties of the ports, and the checks named in *Design review* cover them. Each run prints what the model saw (turn lengths, acquisitions, swaps, clips, saturations), and a run fails when the case it exists for did not occur.

Mutants the ports cannot show
-----------------------------

The sign-off mutant check leaves some mutants alive that no run can catch, because their effect never reaches a port. No run is written for the cases below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why the ports cannot show it
   * - A lane's history window or history read address without reset
     - Both are reloaded from the history store and the write pointer within 11 cycles of the lane leaving reset. Every DAC code stays zero until the tracker locks, at least three turns later.
   * - ``coef_slot``, which drives the lanes' ``ctrl_slot``, without reset
     - The lanes are in reset whenever the top's core logic is, and they leave it two edges later. The top loads ``ctrl_slot`` in every cycle, so by then it holds a value formed from the reset state.
   * - One bit of the wrap test 2e >= T of the marker error
     - The bit moves the wrap point by 16 samples. The wrap decides only for a marker about T/2 from its prediction, at least 236 samples since T is never below 504 samples, and such a marker is outside the 16-sample window whichever way it wraps, so it is rejected either way.

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs every entry:

.. code-block:: text

   signoff run signoff/scp_top.toml --only design,bench

To run one entry by hand, build with ``verilator --binary --timing --timescale 1ns/1ps``, the files of ``designs/scp_top.json`` and simulation models of the kit cells that ``rtl/kit/ihp`` instantiates. The SRAM models of the PDK need ``-DFUNCTIONAL``. Then run, for example:

.. code-block:: text

   obj_dir/Vscp_tb +test=turn_timing +seed=3 +period_ns=8.51

``+seed`` changes the signal, the table contents and the idle ring words. All twelve runs take about 4 s together on the RTL.

Own checks
----------

The sign-off command judges the bench, coverage, mutants and the gate-level runs. The project adds these checks of its own. CI runs ``make xcheck``, ``make check-scan`` on the placed lane, ``make check-table-pins`` and the bad cases of ``make check-floorplan``, ``make check-tm2`` and ``make check-table-pins``, and ``make signoff`` runs them all on the routed levels, with the views check and its bad case.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Seen to fail on
   * - ``make xcheck``
     - In a four-state Icarus simulation of the IHP netlists of both levels, with every flop starting at X, no output of the top is unknown once both resets have acted
     - a copy of the lane netlist with one flop's reset tied off, which the target runs first and must reject
   * - ``make check-floorplan``
     - The placed lane keeps its outline, utilization band, keep-outs, pin sides, macro orientation, routing layers and scan flops. ``make check-scan`` and ``make check-routed`` also trace the stitched chains.
     - a settings file with the wrong top routing layer (``make check-floorplan-bad``)
   * - ``make scan-shift LEVEL=...``
     - In test mode a reset first clears every chain flop that has a reset. Then every chain of the level's final netlist, the lanes' chains included in the top's run, shifts a random pattern of its longest chain plus 32 bits and shows it at its output, delayed by exactly its reported length. No net on a flop's reset pin leaves 1 during the shift (R4).
     - copies with two neighbouring flops' scan inputs swapped, and with the lane's reset taken from a chain flop (``make scan-shift-bad``)
   * - ``make flat-timing``
     - In sta, both levels' routed netlists and SPEFs, with every lane instance annotated, in ``func`` and ``shift`` at the slow and fast corners, one corner a session: setup and hold, the converter ports of each lane (R9), the paths across the lanes' edges and the ``core_clk`` insertion delay of each level
     - a missing lane SPEF, and ``core_clk`` tightened to 6.0 ns (``make flat-timing-bad``)
   * - ``make check-table-pins``
     - In the bench runs ``core_reset`` and ``workload``, no enable, write-enable, address or data pin of a coefficient table changes between ``core_clk`` rising edges, so a core reset never moves them inside the macro's hold window (S5)
     - a copy of ``rtl/top`` whose table pin flops have their asynchronous reset back (``make check-table-pins-bad``)
   * - ``make check-tm2``
     - On the top's GDS, flattened and merged, every TopMetal2 line wider than 5 um keeps 5 um to its neighbours wherever they run side by side for more than 50 um (TM2.bR), straps and rings included
     - generated pairs 4 um apart over 60 um and over 50.005 um (``make check-tm2-bad``)
   * - ``make check-views LEVEL=...``
     - The level's hand-off views agree: the LEF, the Liberty of each corner and the netlist name the same ports with the same directions and bus ranges, the LEF's size equals the routed die, the GDS holds one top cell of the level's name, and the SPEF of each corner and the SDC of each mode are there
     - a copy of the views whose LEF has lost ``scan_en`` (``make check-views-bad``)
   * - ``make spare-cells LEVEL=...``
     - The final level holds its spare cells by cluster, each kept from optimization (dont_touch) with no output on a net, and gives their location and leakage at the typical corner
     - the lane placed before the spares are added, and a copy with one spare's dont_touch taken off and another's output on a net (``make spare-cells-bad``)
   * - ``make buffer-chains LEVEL=...``
     - No buffer of a stage's database (the final one by default) is driven by another buffer that drives nothing else, unless it is needed for hold, setup, slew or capacitance, or is a port, detour or spare buffer. Clock tree buffers and delay cells are counted apart.
     - release 1.0's routed top, with 84 unneeded buffers in series (run route-12)
   * - ``make check-clock-wires LEVEL=...``
     - Every clock net leaves the ``eco`` stage with the wires, vias and non-default rule that routing gave it
     - release 1.0's routed top, whose ``eco`` stage routed five clock nets again, and a routed lane with one clock net's wire destroyed (``make check-clock-wires-bad``)
   * - ``make power-breakdown LEVEL=...``
     - The workload power of sign-off's power check, by group, unit and place in the clock tree, adds up to sign-off's figure within 0.5%
     - a copy of the sign-off output with its instance table cut short (``make power-breakdown-bad``)

The flat timing script times each level's extracted SPEF with its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, the RC corners that sign-off uses. The scan shift simulation asserts the resets only before shifting, since with the synchronizers bypassed in test mode a reset port clears the chains directly.
