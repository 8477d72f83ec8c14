SCP interface
=============

This document gives what is seen at the ports of ``scp_top`` and ``scp_lane`` and in the register map, cycle by cycle where the bench depends on it. The arithmetic behind the data ports is in the specification (*SCP specification*), which this document refers to by section.

Cycles are counted in ``core_clk`` periods. Data cycle *c* is the cycle in which an ADC word is on ``adc_sample``. A signal is sampled on the rising edge that ends its cycle.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - south
     - Core clock, 117.5 MHz (8.51 ns). The converter interface divides the ADC clock by four.
   * - ``core_rst_n``
     - in
     - 1
     - south
     - Core reset, active low, asserted asynchronously, released through ``scp_reset_sync``.
   * - ``adc_sample``
     - in
     - 48
     - south
     - Four 12-bit two's complement ADC samples a cycle. Bits [12j+11:12j] are turn position 4c+j, so lane j sits above its bits.
   * - ``dac_code``
     - out
     - 56
     - south
     - Four 14-bit two's complement DAC codes a cycle, bits [14j+13:14j] from lane j.
   * - ``turn_marker``
     - in
     - 1
     - west
     - Turn marker of the timing system, synchronous to ``core_clk``. A rising edge in cycle *m* marks the ADC word of cycle *m* as a turn start.
   * - ``ring_clk``
     - in
     - 1
     - north
     - Register ring clock, asynchronous to ``core_clk``. 25 MHz only. The ring logic is timed at 40 ns, and the minimum core reset is sized for that period.
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - Ring reset, active low, asserted asynchronously, released through ``scp_reset_sync``.
   * - ``ring_in_data``
     - in
     - 16
     - north
     - Ring words from the previous node, on ``ring_clk``.
   * - ``ring_in_frame``
     - in
     - 1
     - north
     - High on each word of a frame.
   * - ``ring_out_data``
     - out
     - 16
     - north
     - Ring words to the next node, one ``ring_clk`` cycle after they arrived.
   * - ``ring_out_frame``
     - out
     - 1
     - north
     - Frame flag to the next node.
   * - ``scan_en``
     - in
     - 1
     - east
     - Scan shift enable. Also opens every clock gate. Held at 0 in the ``func`` mode and 1 in ``shift``.
   * - ``test_mode``
     - in
     - 1
     - east
     - Test mode. Bypasses every reset synchronizer, so that shift never resets a chain. Held at 0 in ``func`` and 1 in ``shift``.
   * - ``scan_in``
     - in
     - 28
     - east
     - Scan chain inputs. Bits [6j+5:6j] feed lane j, bits [27:24] the top's own chains.
   * - ``scan_out``
     - out
     - 28
     - east
     - Scan chain outputs, numbered as ``scan_in``. Bits [27:24] are tied low until scan insertion.

Lane ports
----------

``scp_lane`` is hardened once and placed four times (``u_lane0`` to ``u_lane3``, lane 0 at the west). It takes no parameter override, so its index arrives on ``lane_id``. North ports are registered on both sides of the boundary, behind at most the lane pick of ``difference_in`` and the clock-gate enable that ``ctrl_slot`` drives.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - north
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - north
     - The top's synchronized core reset. The lane passes it through its own ``scp_reset_sync``.
   * - ``adc_sample``
     - in
     - 12
     - south
     - This lane's ADC sample.
   * - ``dac_code``
     - out
     - 14
     - south
     - This lane's DAC code.
   * - ``history_out``
     - out
     - 16
     - north
     - Previous-turn sample read ahead from the history store, registered at the store's pins. The 12-bit sample is sign-extended, so bits [15:12] copy bit 11.
   * - ``difference_out``
     - out
     - 16
     - north
     - Difference sample d of this lane.
   * - ``history_in``
     - in
     - 64
     - north
     - The exchange's four-lane history word, lane 0 in bits [15:0].
   * - ``difference_in``
     - in
     - 64
     - north
     - The exchange's four-lane difference word, lane 0 in bits [15:0].
   * - ``coef_word``
     - in
     - 64
     - north
     - Broadcast coefficient word of one bunch slot.
   * - ``ctrl_slot``
     - in
     - 1
     - north
     - High in the first cycle of each broadcast word.
   * - ``ctrl_read_offset``
     - in
     - 9
     - north
     - History read offset, (512 - Q) mod 512. The lane adds its own read lead R. Constant while the block runs.
   * - ``ctrl_delay``
     - in
     - 9
     - north
     - Delay setting, 0 to 510 cycles above the minimum.
   * - ``lane_id``
     - in
     - 2
     - north
     - Lane index j, tied to 0 to 3 in the top.
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - north
     - Test mode, bypasses the lane's reset synchronizer.
   * - ``scan_in``
     - in
     - 6
     - north
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 6
     - north
     - Scan chain outputs. Tied low until scan insertion.

Data ports
----------

``adc_sample`` is taken every cycle, with no valid flag. ``dac_code`` lane j in cycle c + 10 + s is code(4c + j) of *SCP specification*, section *Equalizer, gate and output*, where s is the delay setting. A delay write takes effect within 8 cycles, and across the change each code comes from the old or the new setting, skipped or repeated but never corrupted. ``dac_code`` is 0 during a core reset, while RUN is 0, while the tracker is not LOCKED, for bunches whose gate is 0, and for rows of the delay store not written since reset. RUN and the tracker mode act through the slot word, so codes of data already in the pipeline still come out, up to 27 + s cycles after the write that clears RUN or after the mode leaves LOCKED.

``turn_marker`` is taken on its rising edge. A marker level held for several cycles counts once. The first marker after a core reset must come at least 8 cycles after ``core_rst_n`` rises, because the top's logic leaves reset two edges after the port and the tracker's marker pipeline needs two more.

Ring frames
-----------

Words with ``ring_in_frame`` at 0 are idle and pass through unchanged, one ``ring_clk`` cycle later. A frame is three consecutive words with the flag at 1. Words beyond the third pass unchanged, and a word with the flag at 0 ends the frame.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - In
     - Out of the node that acts
   * - header
     - [15] write, [14:12] hop, [11:8] 0, [7:0] address
     - as sent
     - hop decreased by 1 (modulo 8), the rest unchanged
   * - data
     - [15:0]
     - write data, or anything for a read
     - a read returns RESULT here, a write passes unchanged
   * - status
     - [15:2] passed through, [1] BUSY, [0] ACCEPTED
     - 0 from the host
     - ACCEPTED = 1 if the node took a core access from this frame, BUSY = 1 if it was carrying or refusing an access when the header arrived

A node acts on a frame whose header arrives with hop 0 and forwards every other frame with the hop decreased. Address 0xFF is RESULT, a ring-side register: a read returns it at once and starts no access. RESULT has no reset and is undefined until the first core read completes. Any other address is a core register, reached through the handshake. A core access is taken when the crossing is idle, the ring side is out of its reset guard and the core is out of reset, and refused otherwise (ACCEPTED = 0, BUSY = 1). The host reads a core register in two frames: one to start the read, then reads of 0xFF until a status word shows BUSY = 0, when RESULT holds the value.

A write to 0xFF does nothing and returns ACCEPTED = 0. A frame cut off before its data word starts no access. A frame cut off after its data word starts its access, and the host gets no status word. The node takes its first word at the third ``ring_clk`` edge after ``ring_rst_n`` rises. A frame whose first word arrives at that edge, or that is already arriving then, is dropped to its end.

The node forwards frames during an access. It carries one access at a time, and accesses are performed in the order in which they were accepted, so a write followed by a read of one register returns the written value.

Core registers
--------------

Registers are 16 bits. Bits not listed read 0 and ignore writes. Addresses 0x10 to 0xFE read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - rw
     - 0
     - [0] RUN. [1] SWAP, write 1 to request a table swap, reads 1 while a swap is pending. [2] CLEAR, write 1 to clear REJECT_COUNT, MISSING_COUNT, STATUS.CLIP and STATUS.DROPPED, reads 0.
   * - 0x01
     - TURN_NOMINAL
     - rw
     - 2048
     - [11:0] nominal turn length TN in samples. Writes below 512 store 512, above 2,048 store 2,048. The tracker loads TN once RUN has been 0 for 32 cycles.
   * - 0x02
     - DELAY
     - rw
     - 0
     - [8:0] delay setting s. A write of 511 stores 510.
   * - 0x03
     - STATUS
     - ro
     - 0
     - [1:0] tracker mode (0 ACQUIRE, 1 CONFIRM, 2 LOCKED). [2] active table. [3] swap pending. [4] CLIP, sticky. [5] DROPPED, sticky, set by a standby write that was dropped because of a swap (see *Table loading and swaps*) or a core reset (see *SCP specification*, section *Resets*).
   * - 0x04
     - REJECT_COUNT
     - ro
     - 0
     - [15:0] rejected markers, saturating at 65,535
   * - 0x05
     - MISSING_COUNT
     - ro
     - 0
     - [15:0] missing markers, saturating at 65,535
   * - 0x06
     - TURN_LENGTH
     - ro
     - 2048
     - [11:0] integer part of the tracked T
   * - 0x07
     - TURN_FRACTION
     - ro
     - 0
     - [9:0] fraction of the tracked T, in units of 2^-10 sample
   * - 0x08
     - TABLE_ADDR
     - rw
     - 0
     - [7:0] bunch address of the next table command
   * - 0x09 to 0x0C
     - TABLE_DATA0 to TABLE_DATA3
     - rw
     - 0
     - staging word, bits [15:0], [31:16], [47:32] and [63:48]
   * - 0x0D
     - TABLE_CMD
     - wo
     - 0
     - [15:0] command. Write 1 to copy the staging word into the standby table at TABLE_ADDR, 2 to copy the standby table's word at TABLE_ADDR into the staging word. Either then increments TABLE_ADDR (modulo 256). A write of 1 while a swap is pending is dropped (see *Table loading and swaps*), and a table command in flight at a core reset is not performed. Other values, in any bit, do nothing. Reads 0.
   * - 0x0E
     - SCRATCH
     - rw
     - 0
     - [15:0] free
   * - 0x0F
     - ID
     - ro
     - 0x5C01
     - [15:0] block identifier

Table loading and swaps
-----------------------

You load a coefficient set into the standby table through TABLE_ADDR, TABLE_DATA0 to TABLE_DATA3 and TABLE_CMD, then write CONTROL.SWAP. The swap is acknowledged at once but takes effect at the next lead turn start, up to a turn later, and CONTROL.SWAP and STATUS[3] read 1 until then. In ACQUIRE and CONFIRM, markers that come more often than once a turn of the length in use prevent every lead turn start, and the swap waits until the markers fit the length in use or RUN is cleared. The table that is standby while the swap is pending is the one about to become active, so the core protects it:

- A TABLE_CMD write of 1 performed while a swap is pending, or in the first cycle after the lead turn start that performs the swap, changes neither table. TABLE_ADDR keeps its value and STATUS.DROPPED is set.
- STATUS.DROPPED stays set until a CONTROL write with CLEAR at 1, or a core reset.
- TABLE_CMD reads (value 2) are never dropped. One performed in that first cycle after the swap reads the table that has just become active.

A table therefore becomes active holding only words written before its swap was requested. To load the next set, poll CONTROL.SWAP or STATUS[3] until the swap has happened, then write the table. If you start loading without polling, read STATUS.DROPPED when the load is done. If it is set, some words were dropped and the rows that follow were written from a TABLE_ADDR that did not advance, so clear the bit and load the whole set again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A standby write while a swap is pending, or in the cycle after the swap
     - Dropped, with STATUS.DROPPED set and TABLE_ADDR unchanged. Neither table changes.
   * - A standby read while a swap is pending
     - Performed on the standby table. In the first cycle after the swap it reads the table that has just become active.
   * - A second swap request while one is pending
     - No further effect. One swap happens at the next lead turn start.
   * - A swap request in the cycle of a lead turn start
     - Waits for the next lead turn start if no swap was pending. If one was pending, that swap happens and the new request has no further effect.
   * - A delay-setting change in traffic
     - Takes effect within 8 cycles. Each code comes from the old or the new setting.
   * - A write of 511 to DELAY
     - Stores 510.
   * - A write and a read of one register
     - Performed in the order accepted. The ring carries one access at a time.
   * - CLEAR in the cycle a counter increments, or CLIP or DROPPED is set
     - The clear wins.
   * - A ring write to TURN_NOMINAL while RUN is 1
     - Stored, and loaded into the tracker once RUN has been 0 for 32 cycles. Codes whose slot words were formed with RUN at 1 keep the T and Q that the block ran with.
   * - A reset in each phase of a ring access
     - As in *SCP specification*, section *Resets*.
