Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again by reading it against the requirements. Each row below is a fault shown by a concrete case, the fix taken into the specification, and the test or run that covers it. Rows R1 to R12 come from the first review, S1 to S6 from the second, and D1 to D7 were found while the specification was written. Rows F1 to F5 come from a reading of release 1.0's flow, and are faults of the implementation rather than of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One history read a cycle at c + floor(k/4) with a three-word window. Bunch 49 at k = +10 and bunch 50 at k = -5.3 read words 99 and 100 four reads apart, so taps for position 400 come from the neighbouring bunch.
     - serious
     - Sequential reads at a fixed lead, an 11-word four-lane window and a 32-to-1 select per tap.
     - bench run ``history_window``
   * - R2
     - The position count restarted at each marker. Reads ahead cross the turn start before its marker, rows 510 and 511 of a 510-cycle turn are never written, and a swap at the marker mixes tables.
     - serious
     - Phase accumulator steered by the marker, predicted turn start, circular history buffer, swap at the lead turn start.
     - bench runs ``turn_timing`` and ``table_swap``
   * - R3
     - The turn's fraction never reached the interpolator. At T = 2,038.07 samples the previous-turn sample is 1.93 or 2.07 samples off and a coherent line leaves a residual of 0.27 at 10 MHz.
     - serious
     - The offset k contains the residual T - 4Q (with the sign of S1).
     - bench runs ``workload`` and ``fractional_turn``
   * - R4
     - The lane re-registered the top's reset in a scan flop, whose Q follows the chain in shift and resets the lane mid-shift.
     - serious
     - ``scp_reset_sync`` in the lane with a ``test_mode`` bypass. No flop that drives a reset net is on a chain.
     - ``make check-scan`` on both levels' stitched chains (no reset-driving or synchronizer flop on a chain), and ``make scan-shift`` on the final netlists: 6 chains of 1,682 flops in the lane, 28 chains of 7,557 flops at the top, with no reset net moving during the shift
   * - R5
     - A ring reset after the request entered the core's synchronizer cleared the held address and data, so the core wrote zeros to address 0. A core reset tore returned read data.
     - serious
     - Holding registers without reset, four-phase handshake, the outcome of a reset in each phase stated in the specification.
     - bench runs ``ring_reset`` and ``core_reset``
   * - R6
     - The corrected trim wrapped its 15-bit field, so +15.5 plus a drift of +0.65 became -15.85.
     - serious
     - k saturates to -16 to just under +16 and sets the sticky CLIP bit.
     - bench run ``trim_range``
   * - R7
     - A delay setting of 511 makes both ports of the delay store address one row in one cycle.
     - minor
     - Setting range 0 to 510. A write of 511 stores 510.
     - bench run ``delay_range``
   * - R8
     - The bus band under the tables holds about 352 usable horizontal tracks for about 347 long wires beside the centre.
     - serious
     - Buses also on Metal5 over the tables, a strip of about 250 um.
     - global route of the top at its first placement (place-02, congestion map in runs/) and in the routed runs route-03 to route-05, each without overflow
   * - R9
     - A top share of 0.3 ns on the converter ports left no row for the port buffers.
     - serious
     - A 15 um band of top rows under the lanes. Top 0.5 ns, lane 6.03 ns at its pins.
     - ``make flat-timing``: ``adc_sample`` setup +0.541 ns and ``dac_code`` setup +1.741 ns at the slow corner, hold at least +0.17 ns at the fast corner (run route-04); the top's electrical check
   * - R10
     - The lane was sized at 54% before the tree and repairs, which add 15 to 20%. The strip was shorter than a table plus its band.
     - serious
     - 54% is measured on the routed lane, and the strip is about 250 um.
     - ``make check-routed`` on both routed levels: the lane at 54.5% (runs route-02 and route-03), the top 2,960 x 1,482 um (2.00:1) with channels of 30.2 um, and a strip of 260.8 um
   * - R11
     - The early SRAM clock alone leaves address hold at -0.13 ns (slow) and -0.03 ns (fast) before OCV.
     - minor
     - Hold buffers planned on about 40 inputs of each store and 75 of each table.
     - sign-off hold at slow and fast on the routed lane (+0.051 ns, run signoff-01) and top (+0.045 ns, run signoff-02)
   * - R12
     - The top's TopMetal1 cannot run over the lanes, 77% of the die.
     - minor
     - TopMetal1 only over the strip, the south band and the channels. TopMetal2 alone over the lanes.
     - sign-off IR drop of the top (0.063%, run signoff-02), and ``make check-tm2`` on the top's GDS (the widest TopMetal2 line is 4 um, so no line falls under the rule)
   * - S1
     - With T = 2,002, Q = 500 and k = +(T - 4Q) = +2, the lane selects n - 1998 instead of n - 2002, an error of 2(T - 4Q) that vanishes only when T is a multiple of four.
     - serious
     - k = trim - (T_last - 4Q) - drift.
     - bench run ``fractional_turn`` with T not a multiple of four
   * - S2
     - At a steady T = 2,004 against a nominal 2,000, a drift term of (T - nominal) scaled by the bunch's place offsets bunch 249 by 4 samples, although a signal of period T repeats after T everywhere in the turn.
     - serious
     - The drift term is the change of T between the previous and the current turn, scaled by the bunch's place.
     - bench run ``fractional_turn`` at a steady off-nominal T
   * - S3
     - T drifting across a multiple of four steps Q while running, so one word enters the window twice or is skipped.
     - serious
     - Q is loaded from the nominal length, together with T and its limits, only once RUN has been 0 for 32 cycles, when no slot word formed with RUN at 1 is left in the lanes. k carries T - 4Q within its range, and T stays within 8 samples of nominal.
     - bench runs ``workload`` (T moves while Q is fixed) and ``fractional_turn`` (RUN cleared with a new TN written, and set again within 32 cycles)
   * - S4
     - A core reset ends at an arbitrary point of the turn. Every marker is then 800 samples from its prediction and is rejected forever, so bunch 0's coefficients are applied 100 slots away.
     - serious
     - An acquisition mode, entered at reset, while RUN is 0 and after four consecutive rejections, in which a marker sets the phase. DAC codes stay zero until three markers confirm it.
     - bench runs ``turn_timing`` (phase jump) and ``core_reset``
   * - S5
     - ``core_rst_n`` falls a fraction of a nanosecond after a table's clock edge. Flops with asynchronous reset behind the table's address, enable and write pins change inside the macro's address hold window (0.85 to 0.97 ns at the slow corner), so a read can become a write to two rows and a standby write can store a damaged word. The tables keep their contents through the reset, so the block resumes with a wrong tap, trim or gate. Static timing does not see it.
     - serious
     - Every table address, enable, write-enable and data pin is driven from flops without asynchronous reset. The enables go idle at the first edge of the reset through their inputs, and TABLE_ADDR and the staging word clear one edge later. The lanes' stores keep their asynchronous reset, because nothing read from them before a reset is used after it.
     - bench run ``core_reset`` (resets at random points of a cycle in table commands, then both tables read back and used), and the table pin check of *Verification*
   * - S6
     - A swap is acknowledged at once but takes effect at the next lead turn start, up to a turn later. Software that starts loading the next set straight away writes into the table about to become active, which then goes active holding words of two loads.
     - serious
     - A standby write while a swap is pending, or in the first cycle after the swap, is dropped and sets the sticky STATUS.DROPPED.
     - bench run ``table_swap`` (writes stepped across the swap, a write while pending, a set loaded without polling, both tables read back)
   * - D1
     - A coefficient delay line clocked once per slot slips one cycle at the one-cycle slot that ends an odd turn, so the last bunch's taps and gate reach the equalizer a cycle late.
     - serious
     - The lane writes slot words into a small buffer at ``ctrl_slot`` and reads them with a delayed copy of ``ctrl_slot``.
     - bench run ``turn_timing`` (510 and 511-cycle turns)
   * - D2
     - After a ring reset the ring's acknowledge synchronizer reads 0 while the core's acknowledge of the previous access is still 1. A new request then sees that stale acknowledge and completes without being performed.
     - serious
     - The node starts no access until its acknowledge synchronizer has been refilled after reset.
     - bench run ``ring_reset``
   * - D3
     - A core reset after the core performed an access but before the ring saw its acknowledge clears the effect, while the ring side still waits.
     - minor
     - The core performs the access once more after reset, on the reset state. A table command is dropped instead, because its TABLE_ADDR and staging word were cleared. The ring sees one completion.
     - bench run ``core_reset``
   * - D4
     - After reset the delay store's rows hold random contents, and a delay setting s reads rows that were never written for the first s + 10 cycles.
     - minor
     - Rows not written since the lane left reset read as code 0.
     - bench run ``resets_together`` from a random start, gate-level runs from random memory contents
   * - D5
     - With ``ring_clk`` at 2.3 ns or faster and a ring reset of 4 ring cycles, a request already in the core's synchronizer is acknowledged after the ring side has started its next access, which then completes without being performed.
     - minor
     - The minimum ring reset is 4 ring cycles and at least 160 ns, which outlasts the core's reaction of up to four core cycles.
     - bench run ``ring_reset`` at 40 ns with resets of exactly 160 ns, and at 5.3 ns
   * - D6
     - Both two-port stores keep their enables high, and both addresses are 0 while the lane is in reset, so each store reads and writes row 0 in the same cycle through every reset. The macro leaves that read undefined.
     - minor
     - None. The read data are masked in reset (the DAC codes are 0 and the tracker gates the output for three turns), and the write stores the reset value. The sky130 model warns about it in gate-level runs.
     - bench run ``resets_together``, gate-level runs from random starts
   * - D7
     - A phase correction can stretch a turn of 2,048 samples to 513 cycles, which would give a slot 256 and read bunch 0.
     - minor
     - The turn position holds at 511, so slot 255 takes the extra cycle.
     - bench run ``turn_timing`` (markers every 2,052 samples at TN = 2,048)
   * - F1
     - The ``eco`` stage takes the clock nets' non-default rules off while it routes. In release 1.0 it routed parts of five clock nets again, among them ``clknet_0_core_clk`` and ``clknet_0_u_turn_tracker/nominal_clk``, whose new parts run at the default spacing, with 10.5 fF and 9.0 fF of coupling where they had 0.0 and 0.2 fF.
     - minor
     - The stage holds every clock net's wires, minimum-area patches included, as fixed special wiring while it routes, with their rules on, and keeps every cell on a clock net at its master and place. Without the patches it routed a signal 0.17 um from one on the first top of release 1.2 (route-16). On route-12's routed top it routed 98 nets again to no marker, and all 336 clock nets kept their wires (route-14). ``make check-clock-wires`` compares every clock net's wires, vias and rule before and after the stage, and fails on release 1.0's top.
     - ``make check-clock-wires`` on both levels in ``make signoff`` (signoff-08, release 1.2: 446 and 343 clock nets unchanged), sign-off's routing check, and the bad case of ``make check-clock-wires``
   * - F2
     - The routed top of release 1.0 holds 192 buffers whose input comes from a buffer that drives nothing else (119 signal and 73 clock buffers at global routing). Setup repair makes most of them: while it lets the slack fall for up to 50 passes, it buffers the same side branch once more in each pass, and a later pass that gains keeps them all.
     - minor
     - After each setup repair the flow takes out every such buffer and repairs setup again by sizing, pin swaps and cloning alone. Clock tree buffers are counted apart.
     - ``make buffer-chains`` on both routed levels in ``make signoff``: no unneeded buffer in series in signoff-06, signoff-07 and signoff-08 (releases 1.1 and 1.2), where release 1.0's top had 84
   * - F3
     - The flow's SDC leaves ``test_mode`` free, so the reset bypass is timed at the functional period and carries buffers that neither sign-off mode needs. With the clock tree of route-11 those paths ended the top's global routing at -1.046 ns.
     - minor
     - The flow times sign-off's functional mode, and after each repair reads the shift mode and repairs its setup and hold there. The scan enable and test mode trees are repaired with the case analysis lifted.
     - sign-off's timing of both modes, and the flow's own stop on a shift miss (FLW-0940) or a moved functional slack (FLW-0941)
   * - F4
     - A stricter reading of the antenna rule, which credits a diode only where one sits on the net, flags two gates of ``u_register_file/table_address[3]`` in release 1.0's top at a cumulative ratio of 201.9 against 200.
     - minor
     - The flow repairs antennas after global and after detailed routing with a margin of 10% below each limit, and puts a diode beside each SRAM input before global routing, since the stricter deck flagged a store's address pin on a lane of the new flow (257.0) that OpenROAD's reading passed.
     - sign-off's antenna check. The stricter deck found no marker on the lane (route-13, signoff-06, signoff-07, signoff-08). On the top it found two nets in release 1.1, at 201.2 and 247.9, and one in release 1.2 (signoff-08), at 201.9, which stays open (README, *Open items*).
   * - F5
     - Neither level has spare cells, so a fix after tape-out would need every mask.
     - minor
     - Clusters of 13 spare cells (two flops, NAND, NOR, inverters, a multiplexer, a buffer and tie cells) in every unit of the lane and the top's strip, about 1% of each level's cells, inputs tied, kept from optimization.
     - ``make spare-cells`` on both levels in ``make signoff``, and *SCP integration notes*, section "Spare cells"
