Azimuth reconstruction filter bank: integration notes
=====================================================

The block is one strip of 6,240 x 1,560 um between the corner-turn memory to the north
and the azimuth compressor to the south. The input stream, ``core_clk`` and
``core_rst_n`` enter at the centre of the north edge, the output stream leaves at the
centre of the south edge, and the register ring, ``ring_clk``, ``ring_rst_n`` and the
scan ports sit on the west edge. The ports are listed in
*Azimuth reconstruction filter bank: interface*.

Clocks and resets
-----------------

``core_clk`` runs at 115 MHz and ``ring_clk`` at 25 MHz, asynchronous to each other.
Both resets are active low and may be asserted at any time. Each is released inside the
block through a two-flop synchronizer of its own clock, so the chip needs no reset
synchronizer for them. After a core reset ``s_axis_tready`` stays low until the ring
has resent its control, which takes a few ring cycles. The ring ignores bytes until two
``ring_clk`` edges after ``ring_rst_n`` rises, so the ring master should wait three
cycles before its first packet.

Software sequence
-----------------

After power-up or a core reset both tables are invalid. Load the calibration store
(2,048 beats of kind 2) and the sine table (64 beats of kind 3), each ending with TLAST
on its last beat, then write ``LAMBDA`` and ``CONTROL`` over the ring if the defaults do
not suit, and send range blocks. Control written during a block takes effect from the
next header. ``STATUS`` shows both table valid bits and the sticky error flags.

Port budgets
------------

The stream ports are timed against ``core_clk`` at the block's edge: 3.9 ns of external
delay on the input stream and 3.5 ns on the output stream, and 18 ns on the ring ports
against ``ring_clk``. Both budgets count from the mean clock arrival at the block's
registers, which the hand-off SDC writes as a reference pin on each port. The chip's
clock tree should deliver ``core_clk`` to the block's pin with the latency that the
chip's own registers at the corner-turn memory and the azimuth compressor see, less the
block's insertion delay (table in the README).

Power
-----

The top's grid runs up to TopMetal1, with vertical straps every 156 um (3.6 um wide)
that the lanes' own straps continue. TopMetal2 is left free for the chip's power, which
connects to the top's TopMetal1 straps wherever it crosses them. The static IR drop
budget is 3% per rail, of which 1.0% is the top's and 2.0% each lane's. Sign-off feeds
each level at all its TopMetal1 pin shapes, so the chip's own drop down to TopMetal1
comes on top of the figures in the README.

Test
----

``scan_mode`` = 1 bypasses the reset synchronizers and ``scan_en`` = 1 shifts the 11
chains, with both clocks at 25 MHz. Chains 0 to 7 are in the lanes (two each), 8 and 9
on ``core_clk`` in the top, 10 on ``ring_clk``. Every clock gate is transparent while
``scan_en`` is high.

Hand-off
--------

``make handoff`` writes two sets, each for ``arf_lane`` and ``arf_top``, under
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - set
     - layout
     - kit release
   * - ``frozen``
     - the signed-off design as routed by the flow
     - the installed IHP SG13G2 kit
   * - ``eco``
     - the same layout after the kit-update ECO
     - the new release written by ``eco/kit_update.py`` (banned delay cells,
       ``sg13g2_buf_1`` and ``sg13g2_inv_1``, and 12% more capacitance on Metal2 to
       Metal5)

Each level's folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``, ``LEVEL.lef``
     - layout with the lanes and memories merged in, and its abstract
   * - ``LEVEL.v``
     - routed netlist, scan stitched
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views, each written in a session of its own corner
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics at sign-off's corners, one extraction with the capacitance scaled by
       1.12 and 0.88
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints by mode, written out resolved, so they source nothing
   * - ``LEVEL_pin_order.tsv``
     - every signal pin with its edge, order along the edge, layer and position
   * - ``manifest.json``
     - checksum of each file, the commit and the kit release they come from

Use the ECO set with the new kit release, and the frozen set only with the installed one.
The pin order, outline and supply straps are the same in both sets, so the chip's
floorplan does not change with the ECO. The ECO replaced every banned cell in place by
its drive-2 twin and added hold and repair buffers in free sites; no other cell of the
frozen layout moved or changed master. The lane's pins are on Metal2 at its north and
south edges; the top's input stream is on the north edge, the output stream on the
south edge, both within the 1,000 um centre, and the ring and scan ports on the west
edge.
