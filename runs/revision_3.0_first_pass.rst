Revision 3.0: first full pass and RTL freeze
============================================

The derivative's first pass through every stage, scan, clock trees and spares, routing,
GDS and sign-off at both levels with the project's own checks, then the fixes that it
asked for and a clean run that records the figures. Figures name the commit whose build
gave them.

First full pass
---------------

One ``make signoff`` on a clean clone of 3b3102e (8 threads, 68 minutes). Both levels
routed to GDS with no router violation, and sign-off ran every check:

.. list-table::
   :header-rows: 1

   * - level
     - passed
     - failed
   * - ``arf_lane_16gate``
     - 28 of 30
     - ``goals`` (three pending rows under which nothing failed any more) and ``record``
       (no recorded figures yet)
   * - ``arf_top_16gate``
     - 27 of 31
     - ``ir``, ``levels`` (the lane's FAIL), ``goals`` (as the lane) and ``record``

The top's IR check stopped on its feed points::

   error drop/VDD: power.sources: ['TopMetal1', 118.28, 67.5] lies on no wire of VDD
   error drop/VSS: power.sources: ['TopMetal1', 196.28, 142.5] lies on no wire of VSS

``signoff/arf_top_sources.toml`` still held release 2.0's crossings, where TopMetal1 straps
stood every 156 um. It is now written from the derivative's routed top (446 crossings a
net), and ``make signoff`` holds it to the routed straps (``supply-sources``, which failed
on the old file).

The project's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of the top with its lanes
     - PASS: setup +0.325 ns (lane to lane, solver multiplier), hold +0.050 ns at fast
   * - equivalence of each routed level with the RTL
     - PASS at both levels
   * - scan shift through all 11 chains, four-state run, banned cells, counters' bench
     - PASS (chains of 2,295 and 2,294 flops in each lane, 2,246, 2,245 and 146 in the top)
   * - floorplan, spare and scan targets
     - PASS at both levels, at placement and after routing
   * - strict antenna deck on the top's GDS
     - PASS, 0 markers
   * - kit's extra DRC rules
     - PASS, lane 1,025 s, top 2,210 s
   * - the lane's metal-only trial
     - FAIL: ``no net on pin _55652_/A1``; the patch named release 2.0's AOI, which is
       ``_67703_`` in the derivative's netlist. It now uses that AOI and the island nearest
       the register (``spare_22``)
   * - current density
     - FAIL: no IR output of the top, since its IR check had stopped
   * - target check
     - FAIL at three: no IR figure of the top; the lane's functional registers 0.205 ns
       apart at slow (limit 0.20); 8 of the top's 90 spare flops outside their range

The lane's skew came from its tree: the builder balanced it to 103 ps against its limit of
0.10 ns and expected routing to add up to 88 ps, and the latest registers after routing
were the step phasor registers and the solver's first multiplier in the lane's far
south-east corner (1.855 ns against 1.651 ns for the earliest functional register). At a
limit of 0.08 ns the tree came to 72 ps and the routed registers to 0.163 ns (flow setup
+0.414 ns, hold +0.066 ns).

The top's spare misses have three causes, read from the first pass's clock tables at the
fast corner:

- Island selection. An island is dropped when no register lies within 250 um of its
  centre, measured to the registers' origins, while the rule counts functional clock pins
  from each spare flop's own pin. ``spare_07`` in the south strip west of bank 4 was kept
  with one flop that sees no functional register and another that sees two, 0.04 ps
  apart; ``spare_23`` at the east end of bank 7's capture row sees 3 or 4 registers on one
  leaf, a range of 0.47 ps. These two islands and ``spare_00`` give 6 of the 8 misses.
- The leaf a spare joins. Taking the nearest register's leaf puts about one spare in ten on
  a leaf that holds one end of its range, and whether it then lands a fraction of a
  picosecond inside or outside is decided by the routed wires (``spare_00`` 1.6 ps early as
  the first sinks of the earlier of two leaves, ``spare_24`` 0.2 and 0.4 ps late as the last
  sinks of the latest of four).
- The north strip's islands stood about 65 um from the capture rows that hold most of
  their neighbours.

A scratch build (tree 7be700e, not adopted here) judged islands from the spare flops' own
pins and dropped those whose flops see fewer than 17 functional registers, moved the north
strip's row beside the capture rows, charged a shifted gate's tap for the arrivals it moves,
and let the routing stage try other leaves on the routed wires. On the flow's own
extraction the top then missed at 3 of 78 spares (0.1 to 0.2 ps late) and its functional
skew fell to 0.281 ns, but its fast hold varied from +0.002 to +0.081 ns over placements.
Pre-route estimates between sibling leaves are off by 1.1 to 1.3 ps in the median and up
to 11 ps, against misses of 0.1 to 1.6 ps, so no plan made before routing was found that
meets the rule everywhere. The row stays in ``signoff/pending``; release 2.0's top missed
at 2 of 70 in the same way.

No miss asked for an RTL change.

Power against the budget
------------------------

Breakdown by unit at the typical corner in the 16-gate workload run (first full pass,
``scripts/power_breakdown.py``), against revision 2.0's figures and the specification's
budget (Revision 3.0: the 16-gate derivative, Power budget):

.. list-table::
   :header-rows: 1

   * - part
     - revision 2.0 (mW)
     - budget (mW)
     - first pass (mW)
   * - lane: apply
     - 6.87
     - about 13.8
     - 13.22
   * - lane: buffer macros
     - 1.24
     - about 2.5
     - 2.32
   * - lane: buffer logic
     - 0.47
     - about 0.9
     - 0.75
   * - lane: clock tree buffers
     -
     -
     - 4.75
   * - lane, total (goal 34.5)
     - 22.91
     - 32.4
     - 32.08
   * - top's own: merge
     - 4.16
     -
     - 9.15 (its 13 FIFO entries 4.05)
   * - top's own: distributor
     - 2.36
     -
     - 5.41
   * - top's own: sequencer
     - 0.70
     -
     - 1.03
   * - top's own, total
     - 19.18
     - 27.2
     - 28.99
   * - block (goal 166.0)
     - 110.80
     - about 165
     - 157.30

The lane comes in 0.3 mW under its budget. The top's own logic is 1.8 mW over its
estimate, mostly in the merge, whose FIFO grew from 11 to 13 entries and now moves a beat
every 2 cycles, and in the distributor's input FIFO; the block stays 8.7 mW under its goal.

Current density at the top
--------------------------

Release 2.0's top rose to 0.67 of the limit, against 0.29 before it, with no cause given.
The derivative's first routed top reads 0.655 of the limit on Metal1 at the cell pins
(judged at the layer's least width) and 0.524 on the DEF's own rails, with the IR run's
currents scaled to the fast corner (196 mW, 149 mA)::

   arf_top Metal1: on the DEF's wires and vias: 0.524 (VSS 0.2305 mA over 0.440 um at (3854.53, 1300.32))
                   on pins, at the layer's minimum width: 0.655 (VSS 0.1048 mA over 0.160 um at (3862.70, 1299.58))

The worst segment is a VSS rail in the north strip above lane 2, in a row of repeaters
for the buses to the lanes: within 40 um of it sit 9 ``sg13g2_buf_2``, 8 ``sg13g2_inv_2``
(the router's ``max_length`` and ``rebuffer`` repeaters of the stream and sample buses),
two ``sg13g2_buf_4`` and, 24 and 36 um east, two ``sg13g2_buf_16`` of a memory clock chain,
which switch every cycle. A rail carries the current of the cells between two strap
connections of its net, 166 um apart, so a dense row of bus repeaters that switch at the
16-gate beat rate, next to clock drivers, gives the worst rail. Every other layer stays at
0.06 of its limit or less. This was an analysis with the top's IR run repeated after the
feed points were fixed; the check itself runs in ``make signoff``.

Record run
----------

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 7fef63e (8 threads), with the
feed points written again, the lane's tree at 0.08 ns and the pending rows brought up to
date, gave SIGNOFF PASS at ``arf_lane_16gate`` (29 checks) and ``arf_top_16gate`` (30), and
wrote ``runs/signoff.csv``. The lane's metal-only trial named an island whose flops share a
gated leaf (``spare_22``): its sign-off failed gatesim, ``equiv`` and ``rtl``, since the
spare flop that replaced ``u_buffer.macro_enable[0]`` took a clock edge only when that
gate opened::

   registers 2 of 4588 registers' next states differ from the RTL: u_buffer.u_ping.read_q, u_buffer.macro_enable

On the same routed lane the trial was run again at 6a613ae (its patch and make rules) with island ``spare_23``,
whose flops hang on a free-running leaf: SIGNOFF PASS at ``arf_lane_16gate_metal_fix``
(30, frozen against the routed lane), 11 nets changed and no cell, masks changed Metal2 to
Metal5 and Via1 to Via4 only. The used spare flop reads setup +2.740 ns at its D (slow),
hold +0.318 ns at D and +0.199 ns at SCD (fast), recovery +1.254 ns and removal +0.292 ns.
The metal-only stage does not itself check that a spare flop taking a register's place
shares that register's clock; sign-off's equivalence caught it.

.. list-table::
   :header-rows: 1

   * - figure (7fef63e)
     - ``arf_lane_16gate``
     - ``arf_top_16gate``
   * - setup, slow (sign-off)
     - +0.661 ns
     - +0.709 ns
   * - hold, fast (sign-off)
     - +0.066 ns
     - +0.058 ns
   * - scan shift setup, slow
     - +13.719 ns
     - +2.900 ns
   * - power, 16-gate workload, typical
     - 32.81 mW (goal 34.5)
     - 160.30 mW, block (goal 166.0)
   * - IR drop
     - 0.162%
     - 0.184% (0.346% together)
   * - cells after synthesis, placed cells
     - 38,468, 44,981
     - 10,240, 25,705
   * - utilization, routed (with, without spares)
     - 51.4%, 50.9%
     - 74.6% with lanes and macros as blocks
   * - functional registers' skew, slow (own table)
     - 0.163 ns
     - 0.224 ns
   * - spare flops in range (own table, fast)
     - 56 of 56
     - 86 of 88
   * - flat timing (own check)
     -
     - setup +0.415 ns, hold +0.052 ns
   * - kit's extra DRC rules
     - PASS (994 s)
     - PASS (2,351 s)
   * - current density (own check)
     - 0.311 of the limit (Metal1)
     - 0.525 of the limit (Metal1; 0.370 on the DEF's rails)

Every other own check passed: equivalence of both routed levels, scan shift through all 11
chains, four-state run, counters' bench, floorplan, pin order, strap, spare and scan
targets, strict antenna deck (0 markers), banned cells, the feed points and the multiplier
proof. The only miss is the spare clock rule at two flops of one island, listed in
``signoff/pending``.

Worst paths at the slow corner: the lane's are the solver's first multiplier
(``factor_xb[1]`` to ``product_k3[33]``, +0.661 ns), and the top's the calibration bank
reads (``u_crossbar.g_bank[1].u_cal.u_macro`` to ``rdata[41]``, +0.709 ns). Flat timing's
worst setup is the same multiplier path in every lane (+0.415 ns on the flow's
extraction), and its worst hold a bank address into its macro at the fast corner
(``u_crossbar.bank_address[1][7]`` to ``g_bank[1].u_cal.u_macro``, +0.052 ns). Global
routing left 51 cells of the top and 4 of the lane one or two tracks over capacity, along
the south strip's merge captures and the north edge's input pins; detailed routing
finished with no violation at either level.

The layout pictures are ``doc/images/arf_lane_routed.png`` and
``doc/images/arf_top_routed.png`` from this run.
