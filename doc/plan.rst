SCP specification
=================

SCP is the digital core between the pickup digitizer and the kicker amplifier of a stochastic-cooling system for a storage ring of up to 1.3 km. Every core clock cycle it takes four 12-bit ADC samples, subtracts from each the same place of the previous turn, interpolated to the current turn's fractional offset, equalizes the difference with a per-bunch 4-tap filter and gate, delays it by the pickup-to-kicker transit time and returns four 14-bit DAC codes. Throughput is four samples every cycle, with no stall.

The block is built in IHP SG13G2 and closed at 117.5 MHz (``core_clk``, 8.51 ns). A sky130 netlist of each level is synthesized from the same RTL as a reference, with only the kit wrappers changed. Ports and registers are listed in *SCP interface*, which is part of this specification.

Structure
---------

The block has two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
   * - ``scp_lane`` (four instances, ``u_lane0`` to ``u_lane3``)
     - Converter registers, history store, history window and tap select, interpolator, subtractor, equalizer and gate, delay store, coefficient pipeline, the lane's reset synchronizer
   * - ``scp_top``
     - Lane exchange, turn tracker, two coefficient tables with their control, trim correction and broadcast, register ring node with its register file and crossings, reset synchronizers, clock gates

Every kit cell that the RTL instantiates is behind a wrapper: ``scp_sram_2p512x16``, ``scp_sram_1p256x64``, ``scp_clock_gate``, ``scp_sync`` and ``scp_reset_sync``. ``scripts/map_kit.tcl`` writes both kits' versions, and *Kit remapping* lists every remapped macro and clock cell.

Lanes and samples
-----------------

Lane j handles turn position 4c + j of each cycle c, so the four lanes are the four sample phases. A sample is addressed by its absolute index n = 4c + j, where c counts data cycles, the cycles in which an ADC word is on ``adc_sample``. x(n) is the 12-bit two's complement ADC sample.

A bunch slot is two cycles (eight samples). A turn holds at most 2,048 samples, 512 cycles or 256 slots.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC sample x
     - 12-bit two's complement
   * - Difference d
     - 16-bit two's complement with 3 fraction bits, saturated
   * - DAC code
     - 14-bit two's complement, saturated
   * - Equalizer tap c0 to c3
     - 12-bit two's complement with 10 fraction bits
   * - Delay trim, total offset k
     - 15-bit two's complement in samples with 10 fraction bits (-16 to 16 - 2^-10)
   * - Turn length T, phase A
     - 22-bit unsigned in samples with 10 fraction bits

In the formulas below every time and length in samples is an integer in units of 2^-10 sample, ``>>>`` is an arithmetic shift right (a floor), and sat_w() clamps to the range of a w-bit two's complement number.

Pipeline
--------

The latency path is counted in ``core_clk`` rising edges after the ADC word is on the port in cycle 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Register
   * - 1
     - lane, south edge
     - ADC sample
   * - 2
     - lane
     - difference d, drives ``difference_out``
   * - 3
     - top strip, centre
     - exchange register, four lanes
   * - 4
     - lane, north edge
     - ``difference_in``; the previous word is kept for taps that reach the last cycle
   * - 5
     - lane
     - equalizer products, four taps
   * - 6
     - lane
     - sum, gate, rounding and saturation; delay store write data
   * - 7
     - lane
     - delay store write (port A)
   * - 8
     - lane
     - delay store read address (port B) at delay setting 0
   * - 9
     - lane
     - read data captured at the store's pins
   * - 10
     - lane, south edge
     - DAC code, drives ``dac_code``

The DAC code of data cycle c is on ``dac_code`` in cycle c + 10 + s, where s is the delay setting (0 to 510). Latency at the minimum setting is 10 cycles, against the bound of 11. The interpolated value is computed ahead and is not on this path.

Turn tracker
------------

The tracker in the top follows the revolution period. It keeps the tracked turn length T and a phase accumulator A, and it runs L = 16 cycles ahead of the data, so that history reads, table reads and the swap can act before the data arrive. A marker never restarts a count. It only steers T and A, through a second-order loop.

Phase accumulator
~~~~~~~~~~~~~~~~~

A holds the position, plus 2 samples, of the first sample of data cycle c + L within the current turn. In each cycle

.. code-block:: text

   A' = A + 4096 - C
   if A' >= T:  A <- A' - T   (a lead turn start)
   else:        A <- A'

where C is the phase correction of that cycle, zero unless a marker applies one. A lead turn start in the update from cycle u to u + 1 makes data cycle u + 1 + L the first cycle of a turn. The offset of 2 samples rounds the predicted turn start to the nearest cycle. Turn position p counts data cycles from 0 at each turn start. Slot b is the cycles with p = 2b and 2b + 1, and a slot cut short by the next turn start ends there. A turn of 2,042 samples therefore alternates 510 and 511 cycles, and the last slot of a 511-cycle turn is one cycle long.

Marker handling
~~~~~~~~~~~~~~~

A marker event is a cycle m in which ``turn_marker`` is 1 and was 0 in the cycle before. It marks the first sample of data cycle m as a turn start. The tracker forms the error

.. code-block:: text

   e = A(m+1) - 1024 * (4 * (L + 1) + 2)
   if 2 * e >= T(m+1):  e <- e - T(m+1)

which is the position of data cycle m in the predicted turn. The marker is accepted when -16384 <= e <= 16384 (16 samples) and rejected otherwise. Its effect is applied in the update from cycle m + 2 to m + 3, by the tracker mode in cycle m + 2.

.. list-table::
   :header-rows: 1

   * - Mode
     - Accepted marker
     - Rejected marker
   * - ACQUIRE
     - A(m + 3) = 1024 * (4 * (L + 3) + 2), which puts the turn start at data cycle m. Mode becomes CONFIRM with a count of 0.
     - (every marker is taken, as for an accepted one)
   * - CONFIRM
     - Correction as below, count + 1. At a count of 3 the mode becomes LOCKED.
     - REJECT_COUNT + 1. Mode becomes ACQUIRE.
   * - LOCKED
     - Correction as below. Consecutive rejections return to 0.
     - REJECT_COUNT + 1, consecutive rejections + 1. At 4 the mode becomes ACQUIRE.

The correction is C = e >>> 2 on A and T <- clamp(T + (e >>> 5)), where clamp() limits T to 1024 * (TN - 8) and 1024 * min(TN + 8, 2048), with TN the nominal turn length. The loop's gains of 1/4 on phase and 1/32 on frequency settle within a few turns and average the marker's quantization to whole cycles. A marker that arrives after the data have moved on from its turn start (A far from 4(L + 1) + 2) is a rejected marker.

A missing marker leaves the accumulator running. RUN in the cycle of the marker's effect (m + 2) decides whether a marker is taken, and a marker whose effect falls in a cycle with RUN at 0 is ignored. An accepted or acquiring marker counts as seen for MISSING_COUNT in the update that applies its effect. Acquisition leaves the turn position unchanged, so it restarts at the next lead turn start, and the output is gated until LOCKED in any case. The consecutive-rejection count clears whenever the mode becomes CONFIRM. At each lead turn start in LOCKED mode, MISSING_COUNT increases by one if no marker was accepted since the previous lead turn start. No count is made in a cycle with RUN at 0. When a lead turn start and a marker's effect fall in one update, the lead turn start is taken first.

RUN and the nominal length
~~~~~~~~~~~~~~~~~~~~~~~~~~

In every cycle in which CONTROL.RUN is 0, the tracker sets ACQUIRE with the confirmation and consecutive-rejection counts cleared, and takes no marker whose effect falls in that cycle. In every cycle in which RUN is 0 and was 0 in the 31 cycles before, it also loads T, T_turn and T_last from 1024 * TN, Q = TN >>> 2 and the clamp limits from TURN_NOMINAL. A core reset leaves the tracker as if RUN had been 0 for 32 cycles. The accumulator keeps running.

In the first 31 cycles with RUN at 0, T, Q and the limits keep the values that the block ran with, and T_turn and T_last still latch at lead turn starts. Slot words formed with RUN at 1 serve data cycles up to X + L, where X is the first cycle with RUN at 0, and their history reads and slot buffer entries are used by cycle X + L + 2, so each of their codes is computed with that T and Q. If RUN is set again within those 31 cycles, the tracker goes on with the same T, Q and limits. Q is therefore constant while the block runs, T, Q and the limits always come from one value of TN, and a change of Q can never break the history window's word sequence.

When RUN is set, the first marker acquires the phase and three accepted markers later the output is enabled. The DAC codes are zero in ACQUIRE and CONFIRM.

TN is 512 to 2,048 samples, and it must be within 5 samples of the true turn length. The loop pulls in a steady turn within about 5 samples of TN. From about 5.5 samples it locks with T still off, falls back to ACQUIRE after four rejections, and repeats until T creeps in. The tracked T stays within 8 samples of TN and never exceeds 2,048. A phase correction can still stretch one turn by up to 4 samples, so the turn position counts up to 511 and holds there, and a turn stretched past 512 cycles keeps slot 255 until the next turn start. Bunch numbers therefore stay within 0 to 255.

Offset and drift
~~~~~~~~~~~~~~~~

At each lead turn start the tracker latches T_last <- T_turn and T_turn <- T. A bunch at place b of the turn saw the previous turn T_last + (T_turn - T_last) * b / 256 samples earlier, so the total offset of bunch b is

.. code-block:: text

   k = sat15( trim(b) - (T_last - 4096 * Q) - (((T_turn - T_last) * b) >>> 8) )

where trim(b) is the table's delay trim of bunch b. A steady turn length, nominal or not, gives the same offset to every bunch, and the residual T - 4Q enters with the sign that points the window one turn back. When the saturation changes k while RUN is 1 and the mode is LOCKED, the sticky STATUS.CLIP bit is set. For the slot whose first data cycle is c, CLIP is set in the update from cycle c - 11 to c - 10, while the word is on ``coef_word``.

Coefficient tables and broadcast
--------------------------------

Two single-port 256 x 64 tables hold one word per bunch. One is active, read once per slot, and the other is standby, which only the ring node reads and writes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0], [23:12], [35:24], [47:36]
     - equalizer taps c0, c1, c2, c3
   * - [62:48]
     - delay trim in the table, total offset k in the broadcast word
   * - [63]
     - gate. 0 forces the bunch's DAC codes to zero.

The word of a slot whose first data cycle is c is formed from the tracker and table state in cycle c - L: bunch b = p / 2 of that slot, the active table's word at address b, T_turn, T_last, Q, RUN and the mode. The broadcast gate is the table's gate AND RUN AND (mode is LOCKED). The word is on ``coef_word`` in cycle c - 11 with ``ctrl_slot`` at 1, and stays until the next slot's word replaces it.

A swap requested by CONTROL.SWAP sets the pending flag. At the next lead turn start the active and standby tables change places and the flag clears, so bunch 0 of that turn and every later bunch read the new table and no turn mixes tables. A second request while one is pending has no further effect. A request performed in the cycle of a lead turn start waits for the next one.

A standby write (TABLE_CMD 1) performed while a swap is pending is dropped, because the standby table is then the one about to become active. It changes neither table nor TABLE_ADDR and sets the sticky STATUS.DROPPED. A write performed in the first cycle after the swap is dropped too. The table select of the access stage trails the active-table flag by two cycles, so in that cycle a ring write would still reach the table that has just become active. Every table therefore goes active holding only words written before its swap was requested. Standby reads are not dropped. *SCP interface*, section *Table loading and swaps*, gives what software sees.

History path
------------

Each lane writes its sample into its history store every cycle at a free-running pointer, a circular buffer of 512 words. All four lanes read the same address every cycle, the write pointer plus R - Q, where R is the lane's fixed read lead. Reads are therefore sequential, one word a cycle, whatever the trims. Each lane's read data go north as ``history_out``, the exchange returns the four-lane word on ``history_in``, and each lane keeps a window of 11 consecutive four-lane words. The store holds the 12-bit sample sign-extended to 16 bits, so bits [15:12] of ``history_out`` are copies of bit 11, and the window keeps 12 bits a sample (528 flops). The window is centred on the word that holds data cycle c - Q when the interpolator starts on data cycle c.

R follows from the lane's pipeline. The word read at edge r reaches the window three edges later and must be the newest word, c - Q + 5, when the tap select of data cycle c registers at edge c - 1. With the sample of data cycle c written at edge c + 2, this gives R = 12. The top sends (512 - Q) mod 512 on ``ctrl_read_offset``, and the lane adds R.

Each word is read Q - 12 cycles after it was written, so any Q from 13 to 523 is safe, and the nominal lengths of 512 to 2,048 samples give Q of 128 to 512. Because the buffer is continuous, a turn start needs no wrap logic.

Interpolator
------------

The interpolator forms x̂, the previous turn's value at the current sample's place, with ``INTERP_TAPS`` = N Lagrange taps (3 in this build, 2 to 6 allowed, see *Size*). For sample n = 4c + j with bunch offset k (from the slot word of data cycle c):

.. code-block:: text

   f = k >>> 10              floor, -16 to 15
   m = k & 1023              fraction, 0 to 1023
   t_i = i - floor((N - 1) / 2)                       i = 0 .. N-1
   x_i = x(4 * (c - Q) + j + f + t_i)

The taps of lane j come from the window by a 32-to-1 select each (35 places over the four values of j). The coefficients come from the fraction alone:

.. code-block:: text

   u_i = m - 1024 * t_i
   P_i = u_a                              a = first index other than i
   P_i = (P_i * u_b) >>> 10               for each further index b other than i, ascending
   D_i = product over b != i of (t_i - t_b)
   K_i = sign(D_i) * floor(65536 / |D_i| + 1/2)
   h_i = (P_i * K_i) >>> 16

For N = 3 the tap places are -1, 0, 1 and K = 32768, -65536, 32768, and for N = 4 they are -1, 0, 1, 2 and K = -10923, 32768, -32768, 10923. At m = 0 the coefficients are exactly 0, 1024, 0 (and 0, 1024, 0, 0) for N of 2 to 5. At N = 6 the rounding of K gives 1023 for the centre tap. The interpolated value and the difference are

.. code-block:: text

   S  = sum over i of h_i * x_i
   x̂  = (S + 64) >>> 7                    3 fraction bits
   d(n) = sat16(8 * x(n) - x̂)

The coefficients depend only on the fraction, and the fraction is the same in all four lanes of a slot. Each lane computes them itself because the lane is hardened as one block.

Equalizer, gate and output
--------------------------

The equalizer needs the three samples before n, which may belong to other lanes or to the previous cycle, so the difference samples travel north through the exchange and return as ``difference_in``. With the taps and gate of the slot word of data cycle c

.. code-block:: text

   y(n)    = sum over t = 0..3 of c_t * d(n - t)
   code(n) = gate ? sat14((y(n) + 4096) >>> 13) : 0

The taps reach back into the previous slot where n - t lies there, with the current slot's coefficients. The lane keeps the slot words between the interpolator and the equalizer in a buffer of 7 entries, written at ``ctrl_slot`` and read by a copy of it delayed 13 cycles, so that a one-cycle slot at a turn end keeps its exact timing. Seven entries hold while at most one one-cycle slot falls within 13 cycles, which is always so while the tracker is LOCKED. In ACQUIRE and CONFIRM a marker can move the turn start and break this, but the gate is 0 then and the DAC codes are unaffected. A new T from TURN_NOMINAL can put lead turn starts in consecutive cycles, but it is loaded only after RUN has been 0 for 32 cycles, when every word in the buffer is gated.

Delay store
-----------

The code of data cycle c is written at edge c + 7 and read back for ``dac_code`` in cycle c + 10 + s. The delay setting s (DELAY register) runs from 0 to 510. At 511 both ports would address one row in the same cycle, which the macro leaves undefined, so a write of 511 stores 510. A new setting takes effect within 8 cycles of the register write. Across the change each DAC code comes from the old or the new setting, codes are skipped when the delay shortens and repeated when it lengthens, and no code is corrupted.

A row that has not been written since the lane left reset reads as code 0.

Register ring
-------------

The ring node sits on the chip's daisy-chained register ring, on ``ring_clk``. Words pass through with one register stage. A frame is three consecutive words with the frame flag high: header, data and status. The header's hop count selects the node. Each node decrements it, and the node that receives a hop count of 0 acts on the frame. The frame format, the node's replies and the register map are in *SCP interface*.

Accesses to core registers and to the standby table cross to ``core_clk`` by a four-phase request and acknowledge handshake through ``scp_sync``. The ring side holds the address, write data and write flag stable from before the request rises until the acknowledge has been seen, and the core side holds returned read data stable likewise. These holding registers have no reset, so a reset of one side cannot change them while the other side may still sample them. The node carries one access at a time. An access that arrives while one is in flight is refused, and the host repeats it.

The core performs an access when it sees the request high and its own acknowledge low, then raises the acknowledge. It lowers the acknowledge when it sees the request low. The ring side captures read data into the RESULT register when it sees the acknowledge rise, then lowers the request. After its own reset the ring side starts no access until its acknowledge synchronizer has been refilled from the core, so that a stale acknowledge cannot complete a new request.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released through ``scp_reset_sync``. The lanes release two ``core_clk`` edges after the top's core logic.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (136 ns, long enough for the ring side to see it)
     - Every core register returns to its reset value (RUN = 0, mode ACQUIRE, TN = 2048, DELAY = 0, A = 0, turn position 0, active table 0, counters and CLIP 0). DAC codes are 0 during reset and until the tracker locks again. The tables keep their contents. ADC samples and markers are ignored during reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and at least 160 ns, long enough for the core to finish an access whose request had reached its synchronizer and to lower its acknowledge
     - The ring node's registers return to reset, ``ring_out_frame`` is 0 and arriving frames are dropped. RESULT and the held access registers keep their values. Core registers are unchanged.

The outcome of a reset in each phase of a ring access:

.. list-table::
   :header-rows: 1

   * - Phase at the reset
     - ``ring_rst_n`` alone
     - ``core_rst_n`` alone
   * - Request raised, not yet in the core's synchronizer
     - The access is lost. The host sees no completion and repeats it.
     - The access waits and is performed once after the core reset ends. A table command is dropped instead, as below.
   * - Request in the core's synchronizer, not yet performed
     - The access is performed once. Its read data are not returned.
     - The access is performed once after the core reset ends, on the reset state. A table command is dropped instead, as below.
   * - Performed, acknowledge not yet seen by the ring
     - Performed once. Read data are not returned.
     - The core's effect is cleared with the rest of the core, and the access is performed once more after the reset ends, on the reset state. The ring sees one completion. A table command is dropped instead, as below.
   * - Acknowledge seen, request lowered, acknowledge not yet lowered
     - Complete. The node starts no access until the acknowledge is low.
     - Complete.

An acknowledge that has reached the ring side's synchronizer counts as seen, so a core reset at that moment completes the access without a replay. A ring reset in mid-access leaves the access lost or performed once, and the host sees no completion either way. Before you repeat a TABLE_CMD or a CONTROL write with SWAP after a ring reset, read TABLE_ADDR or STATUS, since the access may have been performed.

A table command (TABLE_CMD 1 or 2) is the exception in the ``core_rst_n`` column. The reset has cleared the TABLE_ADDR and staging word that the host set up for it, so an access that the core sees before it has seen the request low after its reset is acknowledged but not performed if it is a table command. No table row, staging word or TABLE_ADDR changes, the ring sees one completion, and a dropped TABLE_CMD 1 sets STATUS.DROPPED. A table write performed before the reset stays in its row.

The ring node accepts no core access while it sees the core in reset (a core-ready flag crosses to ``ring_clk`` through ``scp_sync``). An access accepted in the two ring cycles before the node sees a core reset is performed after the reset ends, or dropped if it is a table command. Both resets together return the block to its reset state, and the tables keep their contents.

Table pins at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` is asserted asynchronously, as the port requires, so it can fall at any point of a cycle. A flop with asynchronous reset behind a table pin would move that pin at the same moment, inside the macro's address hold window (0.85 to 0.97 ns after the edge at the slow corner) or in the setup window of the next edge. A slot read could then become a write to two rows, and a standby write could store a mixed word. Static timing does not see this path, and the damage would outlast the reset because the tables keep their contents.

Every address, enable, write-enable and data pin of both tables is therefore driven from flops without asynchronous reset, and these pins change only at a ``core_clk`` rising edge:

.. list-table::
   :header-rows: 1

   * - Flops
     - Pins
     - How they clear in a core reset
   * - slot read enable, table select (two stages), bunch address (two stages)
     - enable, address
     - Their inputs come from tracker and pipeline flops that the reset clears, so they load idle values at the edges that follow.
   * - ring table write and read commands
     - enable, write enable
     - Their input is the performed access, which the reset clears at once.
   * - TABLE_ADDR, staging word
     - address, write data
     - Cleared synchronously by a copy of the core reset taken one edge later.

An access set up at the edge before the reset falls is completed at the next edge with the pins it was given, and the enables are idle from that edge on. A reset that falls within a flop's setup time of an edge can leave one more access, set up before the reset, which completes at the edge after. Each such enable is a single flop and the select, address and data behind it do not change in that cycle, so the access is whole or absent. TABLE_ADDR and the staging word clear one edge later than the enables, so that they never change under an access that is on the pins. The remaining core logic is still reset asynchronously, and the clock must run during a core reset, as the minimum length above already requires. ``ring_rst_n`` reaches the table pins only through the request synchronizer, so it cannot move them between edges.

The lanes' stores do not need this rule. Their address counters have asynchronous reset, so a core reset can move the pins of a history or delay store in mid-cycle and damage a row, but nothing read from a lane store before a reset is used after it. A history row is read Q - 12 cycles after it is written, and the DAC codes stay zero until the tracker has locked again, at least three turns after the reset, by which time every row read has been rewritten. Delay store rows read as code 0 until they have been written since the lane left reset.

Test mode and scan
------------------

The block has full scan with ``sg13g2_sdfrbpq`` flops, in chains of at most 500 flops split by clock domain and stitched by location. ``scan_en`` shifts the chains and opens every clock gate. ``test_mode`` bypasses every reset synchronizer, in the top and in each lane, so a flop that drives a reset net is never on a chain and shift never resets the chains. No chain ends on a synchronizer's first stage. The lane has 6 chains and the top 28 chain ports, 24 of them through the lanes.

Clock gates (``scp_clock_gate``) stop registers that load less than every cycle: the configuration registers, the per-slot coefficient buffer, the tracker's latched lengths, the table staging and the ring node's holding registers.

Floorplan
---------

The outline follows the first synthesis at 3 taps (run place-02). It is fixed at RTL freeze, where the routed lane measures 54.5% (runs route-02 and route-03).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Lane
     - 712.32 x 1,190.70 um
     - (238,000 um2 of scan cells x 1.175 for the tree and repair + 176,963 um2 of macros) / 0.54 = 845,700 um2, shaped so that a 2:1 top leaves a strip of about 260 um
   * - Top die
     - 2,960.16 x 1,481.76 um, 2:1
     - four lanes and three 30.24 um channels across, the lanes 15.12 um above the core's south edge, a 260.8 um strip across the north
   * - Lane utilization
     - 54%
     - cells without fill plus macros over the core, measured on the routed lane (50.9% placed in run place-02)
   * - Channels between lanes
     - 30.24 um (limit 40 um)
     - clock trunk, reset and their buffers only

In the lane the delay store sits at the south-west with its pins facing south, above a band of about 40 um for the ADC, capture and DAC registers. The history store sits above it on the west side with its pins facing north toward its capture register. The interpolator, window and equalizer fill the east side and the north half, next to the north pins.

In the top the lanes stand in a row, lane 0 at the west. Each lane's converter pins meet their port bits over about 20 um through one row of port buffers in the south band. The two tables stand side by side at the centre of the north edge with their pins facing south, with the exchange and broadcast registers just below them. The tracker is at the west end of the strip and the ring node at the east end. The long buses run on Metal3 and Metal5 in the band below the tables and on Metal5 over the tables, which block only Metal1 to Metal4. The top cannot route over a lane, whose view blocks Metal1 to Metal5 and TopMetal1.

Power grid
----------

The lane has Metal1 rails, Metal5 straps that cross the SRAMs' Metal4 supply pins, and TopMetal1 straps that are its supply pins. The top has TopMetal2 across the whole die, joined to each lane's TopMetal1 pins, and TopMetal1 only over the strip, the south band and the channels. TopMetal2 lines wider than 5 um keep 5 um to their neighbours where they run side by side for over 50 um (TM2.bR). The static IR-drop limit of 3% is shared as 1.5% for the lane and 1.5% for the top, since their drops add.

Clocking
--------

``core_clk`` enters at the south centre, runs up the middle channel to the strip centre and branches to the four lane clock pins, the strip registers and the tables. The top's tree allows for the lane's insertion delay from its timing view. SRAM clock pins are taken from an earlier point of the tree (about 0.5 ns) for address hold and a wider read window. Fanout is at most 8 on every net, clock nets included. ``ring_clk`` enters at the north-east and clocks only the ring node.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Top share
     - Lane share
   * - Converter in and out
     - port, port buffer and about 20 um to the lane pin, 0.5 ns of the 35% that the converter interface leaves
     - input and output delay 6.03 ns at the lane pins, which leaves 2.2 ns for pin buffer, flop and uncertainty
   * - Exchange, broadcast and control (north pins)
     - 60% of the period, register to lane pin and lane pin to register
     - 40%, pin to register and register to pin
   * - Turn marker
     - input delay 3.8 ns, then the marker register
     - none
   * - Register ring
     - 40% of 40 ns in and out
     - none

All timing is taken at the slow corner (1.08 V, 125 C) with 0.26 ns setup and 50 ps hold uncertainty and 5% on-chip variation, and hold also at the fast corner. Flat timing across both levels is the project's own script, in every mode and corner.

Size
----

The plan's estimates were 16,000 cells a lane at 4 taps and 13,000 for the top's own logic. The first synthesis (run ``synth-01`` in runs/) counted logic cells without ABC's buffers:

.. list-table::
   :header-rows: 1

   * - Level
     - ``INTERP_TAPS``
     - Logic cells
   * - ``scp_lane``
     - 2
     - 12,481
   * - ``scp_lane``
     - 3
     - 15,439
   * - ``scp_lane``
     - 4
     - 23,214
   * - ``scp_lane``
     - 5
     - 30,607
   * - ``scp_lane``
     - 6
     - 40,874
   * - ``scp_top`` (own logic)
     - any
     - 4,242

``INTERP_TAPS`` is set to 3, the count nearest 15,000 cells a lane. A tap costs far more than the plan's 1,800 cells because each coefficient is a product of N - 1 terms of the fraction, so the coefficient multipliers grow as N(N - 2). The planned lane size is therefore 15,400 cells at 3 taps.

The top's own logic is 4,200 cells, not 13,000. The tracker forms the drift term by accumulation, slot by slot, and needs no multiplier, the register file is 16 registers, and the exchange and broadcast are plain registers. The planned size of the top's own logic is corrected to 4,200 cells, and nothing was added to reach the old figure.

RTL freeze
----------

The RTL is frozen from the commit that lands runs route-03 and route-04. The full runs of both levels called for no change to it. Later RTL changes need a reason from a report, a review or a failing test, and each one reruns both levels to GDS.

The outline at freeze is the one that 54% utilization of the routed lane gives. Both figures stand as goals on ``die_area_um2`` in the sign-off configurations.

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (um2)
     - Measured in
   * - ``scp_lane``
     - 712.32
     - 1,190.70
     - 848,159
     - route-02 and route-03, 54.5% utilization
   * - ``scp_top``
     - 2,960.16
     - 1,481.76
     - 4,386,247
     - route-03, aspect ratio 2.00

