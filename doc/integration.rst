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

Power
-----

The top's grid runs up to TopMetal1. TopMetal2 is left free for the chip's power, which
connects to the top's TopMetal1 straps. The static IR drop budget is 3% per rail, of
which 1.0% is the top's and 2.0% each lane's.

Test
----

``scan_mode`` = 1 bypasses the reset synchronizers and ``scan_en`` = 1 shifts the 11
chains, with both clocks at 25 MHz. Chains 0 to 7 are in the lanes (two each), 8 and 9
on ``core_clk`` in the top, 10 on ``ring_clk``. Every clock gate is transparent while
``scan_en`` is high.

Hand-off
--------

``make`` builds the netlists, SDC, LEF, Liberty, SPEF and GDS of the lane and of the
top under ``build/``; ``flow/flow.mk`` names each target. The SDC of each mode is in
``constraints/``. The state of the layout and of sign-off is in the README.
