First placement and the new outline
===================================

Outline
-------

At the plan's outline of 1,325 x 755 um the lane placed at 68.6% utilization against
the 52% target, because the lane holds 32,300 cells rather than 18,000. From the placed
area (about 567,000 um2 of cells with scan flops and repair buffers, and 101,000 um2 of
macros) plus 15% for the clock tree and repair, 52% needs a core of about 1.44 mm2. The
lane became 1,530 x 960 um and the strip 6,240 x 1,560 um, still 4:1 with 30 um
channels. The floorplan check then read 46.7% at placement, before the clock tree and
repair add their share.

Reset paths in shift mode
-------------------------

With timing repair run on ``func`` alone, the top missed by -1.824 ns in ``shift``. In
scan mode ``scan_mode`` bypasses the reset synchronizers, so ``core_rst_n`` drives every
reset pin of the top and lanes directly, bounded by the 8.695 ns ``set_max_delay`` of
the asynchronous inputs. Placement now times and repairs both modes in one session
(one scene per mode), and the path met.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - func WNS (ns)
     - shift WNS (ns)
     - TNS
     - hold, ideal clocks (ns)
   * - ``arf_lane`` (tree 6970162, CI)
     - +0.733
     - +13.45
     - 0
     - -0.624
   * - ``arf_top`` (tree b5a3647)
     - +0.257
     - +0.322
     - 0
     - -0.49

The worst lane paths run from the solver's cycle counter into the multiplier operand
registers (39 cells). The hold misses with ideal clocks are on the SRAM inputs, which
the clock tree is planned to meet by clocking the macros about 0.8 ns early.
