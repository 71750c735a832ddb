Azimuth reconstruction filter bank: interface
=============================================

This is what is seen at the ports and registers of ``arf_top`` and of its lane
partition ``arf_lane``. Formats, the numerical definition and the stream rules are in
*Azimuth reconstruction filter bank: specification*.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 130 MHz (7.692 ns; 115 MHz in releases 1.0 to 1.3)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - core
     - input beat
   * - ``s_axis_tuser``
     - in
     - 3
     - core
     - bits 1:0 the beat kind (0 sample, 1 header, 2 calibration, 3 sine table); bit 2
       on a header the block size (0 for 8 gates, 1 for 16), ignored on other kinds
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last beat of a range block or a table load
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - beat taken when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 128
     - core
     - output beat, lane ``k`` is bin ``f + 512k``
   * - ``m_axis_tuser``
     - out
     - 13
     - core
     - ``{gate[3:0], bin[8:0]}``; ``gate[3]`` is 0 in an 8-gate block
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - the last gate (7 or 15) of the block's last bin
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - output beat taken
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - ring byte in
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - ring byte out, one cycle after the byte in
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - ring byte valid
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, test enable of every clock gate
   * - ``scan_in``
     - in
     - 11
     - both
     - chains 0 to 7 in the lanes (``2l`` and ``2l+1`` in lane ``l``), 8 and 9 in the
       top on ``core_clk``, 10 on ``ring_clk``
   * - ``scan_out``
     - out
     - 11
     - both
     - chain outputs, same order

Both streams follow AXI4-Stream: a beat moves in a cycle where ``tvalid`` and
``tready`` are both high, and ``tvalid`` with its data is held until then.
``s_axis_tready`` does not wait for ``s_axis_tvalid``, and it can be high in every cycle:
the input FIFO holds two beats, and the distributor takes samples from it at one every
2 cycles in a 16-gate block and one every 4 cycles in an 8-gate block. A burst therefore
sees ``s_axis_tready`` high for two beats in a row, then at the block's rate.
``m_axis_tvalid`` never waits for ``m_axis_tready``.

``s_axis_tready`` is low while ``core_rst_n`` is low, after a core reset until a control
transfer launched after the release has landed, while ``CONTROL.enable`` is 0, and while
both entries of the input FIFO are taken. With the ring out of reset, it rises within 61
core cycles of the release of ``core_rst_n``, also when a control transfer was in flight
at the reset. ``CONTROL.enable`` = 0 only holds ``s_axis_tready`` low, and beats already
taken are processed and output as usual. ``m_axis_tvalid`` is low while the core is in
reset.

Registers
---------

Registers are 16 bits, reached over the ring. Unlisted addresses read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``CONTROL``
     - read, write
     - 0x0001
     - bit 0 ``enable``; bits 3:1 ``output_shift`` (gain 2\ :sup:`sh`); bits 15:4
       read 0 and ignore writes
   * - 0x01
     - ``LAMBDA``
     - read, write
     - 0x0000
     - diagonal loading ``L``, unsigned Q3.13 (8192 is 1.0)
   * - 0x02
     - ``STATUS``
     - read; write 1 to clear bits 7:0
     - 0x0000
     - sticky flags in bits 7:0, then bit 8 ``cal_valid``, bit 9 ``sine_valid``,
       bit 10 ``control_landed``, 0 from a core reset until the control resent after it
       has landed
   * - 0x03
     - ``BLOCKS``
     - read
     - 0x0000
     - range blocks output (TLAST beats sent), wraps
   * - 0x04
     - ``DROPPED``
     - read
     - 0x0000
     - beats dropped by the distributor, holds at 0xFFFF
   * - 0x05
     - ``REVISION``
     - read
     - 0x0300
     - bits 15:8 the major and bits 7:0 the minor revision number (0x0300 is
       revision 3.0)

.. list-table:: ``STATUS`` flags
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``pivot_underflow``
     - a reciprocal was out of range (zero or saturated)
   * - 1
     - ``solve_saturation``
     - a steering, ``H``, loading, scale or elimination value saturated
   * - 2
     - ``output_saturation``
     - an output sample saturated
   * - 3
     - ``early_close``
     - a block closed before its last sample (the 4,096th, or the 8,192nd in a 16-gate
       block)
   * - 4
     - ``orphan_sample``
     - a sample arrived outside an open block
   * - 5
     - ``tlast_missing``
     - a block's last sample (the 4,096th or the 8,192nd) had no TLAST
   * - 6
     - ``load_error``
     - a table load ended off its last beat, overran, or was cut by another kind
   * - 7
     - ``header_dropped``
     - a header arrived while a table was invalid

Writes to ``REVISION``, ``BLOCKS``, ``DROPPED`` and unlisted addresses change nothing
and start no control transfer. ``BLOCKS`` wraps from 0xFFFF to 0, so software reads it as
differences. ``DROPPED`` stops at 0xFFFF, so a storm of dropped beats never reads as few
or none. A core reset clears both. ``REVISION`` reads 0x0300 in revision 3.0, 0x0103 in
release 1.3 and revision 2.0, and 0 in earlier revisions, where 0x05 was unlisted.

``STATUS``, ``BLOCKS`` and ``DROPPED`` read the core's latest snapshot, which lags the
core by at most about 16 ring cycles. After a core reset they read the last snapshot from
before the reset until the first one after the release, at most 10 ring cycles after it. A clear reaches the core with the next control
transfer, so a flag read right after its clear can still show the old value. If a flag
is set again in the cycle its clear lands, it stays set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - calibration bank
     - four lanes' solves; a calibration load
     - Lane ``l`` reads bank ``b`` of each band in its own slot, so lanes never meet. A
       load starts only after every accepted group's solve has finished.
   * - sine table
     - four lanes' base reads; the block's step reads; a sine load; a second header
     - Lanes read in their own slots. Step reads follow a header and precede the
       block's first solve. A load or a further header starts only with no solve and
       no step read running.
   * - spectrum buffer macro
     - a sample write; an apply read
     - The read wins; the write waits in the lane's input register and completes
       within 4 cycles.
   * - lane input register
     - a sample waiting for its buffer write; a header
     - The header goes straight into the steering's registers and never touches the
       waiting sample.
   * - buffer slot
     - a new gate's write; the apply of the gate 64 earlier
     - The distributor holds the beat until fewer than 63 gates are buffered, so the
       read comes first.
   * - coefficient entry
     - a new solve's write; the apply of the group it held
     - The entry is released when its group's last gate (7 or 15) starts, and the solver
       writes no word before lane cycle 24, after the apply's last read at cycle 12.
   * - gate numbering and buffer slots
     - a header of the other block size; gates of earlier blocks in the buffers
     - The header waits until every earlier gate has started and its output has left
       the lanes; numbering then restarts at 0.
   * - steering registers
     - a header or step broadcast; a solve reading them
     - A header waits until the last solve started has passed lane cycle 40 in lane 3.
   * - control shadow
     - a ring write; a header copying it
     - The order is free: a header takes the shadow as it stands, whole, in one cycle.
       A transfer that lands before the header is used by that block.
   * - ``STATUS`` flag
     - a clear; a new event
     - The event wins.
   * - ring packet
     - a byte during the ring's reset; a packet in progress at reset
     - Both are dropped; counting restarts with the first byte after the release.
   * - control or status transfer
     - a reset of either side, of any width at any time; a transfer in flight
     - The transfer lands whole or not at all. After a core reset the core ends with
       the registers as they stood after every write completed before the release, and
       opens the input only then. After a ring reset it takes their reset values first.
       A snapshot is taken whole or not at all.

Lane partition ports
--------------------

Every input but ``rst_n`` is driven by a flop in the top and captured by a flop at the
lane's edge, and every output leaves a flop; a header's ``in_data`` is captured by the
steering's own registers. ``rst_n`` asserts asynchronously. A solve start and its
fields reach lane ``l`` ``4l`` cycles after lane 0, and a gate start with its own fields
``2l`` cycles after. The broadcast buses (``in_data``, ``sine_data``, ``cal_*``) are
shared, and each lane takes them in its own cycles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, synchronized in the top
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - north
     - the lane's two scan chains
   * - ``in_data``
     - in
     - 128
     - north
     - sample or header beat
   * - ``smp_valid``
     - in
     - 1
     - north
     - ``in_data`` is a sample for this lane
   * - ``smp_slot``, ``smp_gate``
     - in
     - 3, 3
     - north
     - buffer slot ``G[5:3]`` and ``G[2:0]`` of the sample's gate
   * - ``hdr_valid``
     - in
     - 1
     - north
     - ``in_data`` is a header: slope and offset of each channel
   * - ``step_valid``, ``step_index``
     - in
     - 1, 4
     - north
     - ``sine_data`` is step phasor ``t_ck``, index ``3c + k - 1``
   * - ``sine_data``
     - in
     - 32
     - north
     - phasor from the sine table
   * - ``cal_north``, ``cal_south``
     - in
     - 64, 64
     - north, south
     - calibration read buses of the two bands
   * - ``solve_start``
     - in
     - 1
     - north
     - start a solve
   * - ``solve_bin``, ``solve_entry``
     - in
     - 9, 1
     - north
     - bin ``f`` and the coefficient entry to write
   * - ``solve_loading``, ``solve_shift``
     - in
     - 16, 3
     - north
     - the block's loading ``ld`` and output shift
   * - ``gate_start``
     - in
     - 1
     - north
     - start the apply of one gate
   * - ``gate_slot``, ``gate_index``, ``gate_entry``, ``gate_last``
     - in
     - 3, 4, 1, 1
     - north
     - buffer slot ``G[5:3]``, gate within its bin (0 to 15), coefficient entry, last
       gate of the block (lane 3 only)
   * - ``sine_addr``
     - out
     - 10
     - north
     - table address of the base phases, lane cycles 2 to 5 of a solve
   * - ``flag_underflow``, ``flag_solve_sat``, ``flag_out_sat``
     - out
     - 1 each
     - north
     - one-cycle pulses of the matching ``STATUS`` events
   * - ``out_valid``
     - out
     - 1
     - south
     - output beat valid, one cycle
   * - ``out_data``
     - out
     - 128
     - south
     - output beat
   * - ``out_gate``, ``out_bin``, ``out_last``
     - out
     - 4, 9, 1
     - south
     - gate, bin and TLAST of the beat
