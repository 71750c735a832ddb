First synthesis and the lane's size
===================================

The first synthesis of the full RTL (tree b5a3647, slow corner, technology LEF for the
wire estimate, every register kept) gave:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2, with macros)
     - estimate
     - ceiling
   * - ``arf_lane``
     - 32,325
     - 4,279
     - 579,555
     - 18,000
     - 36,000
   * - ``arf_top``
     - 9,033
     - 4,130
     - 1,499,370
     - 11,000
     - 22,000

The lane is 1.8 times its estimate. The kit has no full-adder cell, so each 19x18
product of the two solver multipliers and the apply MAC takes about 1,500 cells, and a
complex multiplier about 5,200. The solver's operand and write multiplexers over the 16
matrix words take about 7,300, the reciprocal 2,500 and the coefficient store 2,200.

``APPLY_MACS`` stays 1. The plan raises it only if the lane comes out far below its
estimate, and with two MACs the lane synthesized to 37,966 cells, over the ceiling. A
smaller solver with one complex multiplier was estimated at about 27,000 cells with ``P``
complete at cycle 105 to 111, which leaves little of the 120-cycle budget; it would
change the planned architecture, so we did not build it. The lane stays at its real
size and the floorplan was derived again from it (see the first placement).
