Revision 3.0 through placement
==============================

Revision 3.0 adds 16-gate range blocks to revision 2.0 at the same 7.692 ns core clock,
with two apply MACs a lane and its own outline, pins and straps. This record covers the
work up to placement at both levels: the first synthesis, the outline, the first
placement, the RTL changes and the bench. Figures name the commit whose build gave them.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 8d243bf
     - ``APPLY_MACS`` defaults to 2; the lane's ``gate_index`` and ``out_gate`` and the
       top's ``s_axis_tuser`` and ``m_axis_tuser`` grow by one bit
     - a 16-gate bin has 256 products, which one MAC takes 256 cycles over; the gate
       number needs four bits
   * - c1623ee
     - ``REVISION`` reads 0x0300 from the tie pairs
     - the new part's revision
   * - 15dee75
     - the header goes from the lane's ports straight into the steering's register, and
       the sample register loads with ``smp_valid`` only
     - a 16-gate block has 1 cycle to spare a block, so the header may follow a sample on
       the bus at once; in revision 2.0 it passed through the sample register and would
       have overwritten a sample waiting for a buffer read to finish
   * - b0a5709
     - merge FIFO of 13 entries and 14 credits, 13-bit TUSER
     - lanes 2 cycles apart and gates 8 cycles apart leave 10 beats reserved at a gate
       decision; with 13 credits the workload slowed to 2.07 cycles a beat
   * - 3f1ff20
     - sequencer and distributor for both block sizes: size from the header, two-entry
       input FIFO, samples every 2 or 4 cycles, one-cycle headers, the size-change wait,
       gate starts 8 cycles apart reaching lane ``l`` at ``2l`` with their own fields,
       first gate 127 cycles after its solve
     - review cases V1 and V5 and the specification's rules
   * - 249edd8
     - the ring takes a read's high byte with its low byte
     - a scratch run of revision 2.0's bench with the new widths saw ``DROPPED`` read as 0x00FF
       right after a core reset (``core_reset`` with gaps and stalls, seeds 1 and 5, on
       revision 2.0's RTL as well); a status snapshot had landed between the two bytes

No change was needed for timing: the placed worst slack is positive at both levels
(below). The derivative's bench at 5150870 did not reach the torn read (``core_reset`` at
seeds 1 and 5 passed with the old ring too). From 2f77fa0 both ``core_reset`` runs poll
``DROPPED`` at random spacing during their 65,534 orphan samples and hold every value to
the drops accepted between 16 ring cycles before the read and its end, and to the read
before it. With release 2.0's ring both runs fail at every seed tried (1 to 10, with and
without gaps and stalls, 55 to 126 errors each)::

   ERROR run core_reset: DROPPED read 0ef9 while orphans were taken, outside 0dc5 to 0e32
   (the drops accepted 16 ring cycles before the read and by its end) or below the read
   before it, 0dda

With the current ring they pass (1,671 and 3,371 reads, 712 and 632 of them across a byte
boundary). Reads sent at a fixed pace lock in phase with the snapshots (every 6 ring
cycles) and miss the tear, which is why the spacing is random.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - cells
     - registers
     - cell area (um2)
     - against
   * - lane
     - 8d243bf (both MACs, else revision 2.0)
     - 38,468
     - 
     - 559,414 and 100,978 of macros
     - plan 38,000; ceiling 42,000
   * - lane
     - 249edd8
     - 38,470
     - 4,589
     - 559,771 and macros (660,749 in all)
     - ceiling 42,000
   * - top
     - 8d243bf
     - 8,990
     -
     - 251,083 and 1,250,308 of macros and lanes' abstracts
     - ceiling 22,000
   * - top
     - 249edd8
     - 10,253
     - 4,637
     - 1,532,449 in all
     - ceiling 22,000

Revision 2.0 synthesized to 32,118 and 8,962 cells. The requirements' estimate of 18,000
cells for a one-MAC lane, scaled by the second MAC's share (1.17), is 21,000, half the
ceiling. The lane's 308 added registers are the second MAC and the wider gate fields; the
top's 4,637 include the two-entry input FIFO (262), the gate line's field registers and two
more merge entries.

Outline
-------

The derivation is in the specification (Revision 3.0: the 16-gate derivative,
Floorplan): 559,414 um2 of cells times revision 2.0's growth to its routed lane (1.267)
and the macros' 100,978 um2 at 52% need a core of 1.557 mm2, and a 4:1 top needs a lane
650 um wider than high. The lane is 1,628.4 x 978.28 um and the strip 6,633.6 x 1,658.28
um, against the plan's 1,586 x 936 and 6,464 x 1,616 um, which kept revision 2.0's routed
54.5%. Two roundings came from routing trials: the heights are the rows plus revision 2.0's
margins (at 978 um the top's router found no way into ``in_data[87]``, ``solve_loading[9]``
and ``solve_shift[1]`` of every lane), and the lane step is 3,455 tracks of 0.48 um (at
1,658 um three lanes kept a spacing fault at their first north pin). Pins come from
``flow/pin_order/``, written by ``scripts/derive_pin_order.py`` from release 1.0's order,
with each new pin one pitch past its siblings. The floorplan check now holds the outline,
core, every pin's place and layer, one TopMetal1 strap lattice across the level and Metal5
straps over the memories; each was seen to fail on a placed lane with one pin, strap or
the outline moved.

First placement
---------------

Placement at 7.692 ns with scan flops, clock gates, 5% OCV and 260 ps uncertainty at the
slow corner (flow's figures, ideal clocks):

.. list-table::
   :header-rows: 1

   * - level
     - tree
     - setup WNS, func
     - TNS
     - shift WNS
     - utilization with spares, without
   * - lane
     - 97165e1 on RTL 3f1ff20
     - +0.760 ns
     - 0
     - +13.739 ns
     - 50.0%, 49.4%
   * - top
     - 97165e1 on RTL 3f1ff20
     - +0.317 ns
     - 0
     - +2.431 ns
     - 74.2%, 74.0% (lanes and macros counted as blocks)
   * - lane
     - ab382c4 (CI)
     - +0.760 ns
     - 0
     -
     -
   * - top
     - ab382c4
     - +0.255 ns
     - 0
     -
     -

The target was a worst slack no lower than -0.38 ns (5% of the period). The lane's worst
paths are the product and sum stages of the apply MACs and the solver's multipliers, 29 to
35 cells deep::

   +0.760  u_apply.g_mac[0].u_mac.factor_xr[0]                  -> product_k1[30]  (34 cells)
   +0.781  u_solver.g_multiplier[0].u_multiplier.factor_ya[2]  -> product_k1[35]  (34)
   +0.784  u_apply.g_mac[1].u_mac.factor_xs[2]                  -> product_k3[30]  (34)
   +0.785  u_solver.g_multiplier[1].u_multiplier.factor_xb[1]  -> product_k3[36]  (35)
   +0.789  u_apply.g_mac[0].u_mac.product_k1[0]                 -> sum_imag[35]    (34)
   +0.816  rst_n -> u_apply.g_segment[3].field[10] RESET_B                          (9)

The top's ten worst are calibration bank reads (``A_DOUT`` to ``rdata``, +0.317 to +0.331
ns, one cell), timed with ideal clocks before the memories get their early clock at the
tree. Its worst register paths are the solve counter into the south banks' addresses::

   +0.721  u_sequencer.solve_next[0] -> u_crossbar.bank_address[7][2]  (26 cells)
   +0.840  u_sequencer.solve_next[0] -> u_crossbar.bank_address[5][1]  (24)
   +0.900  u_crossbar.cal_bank[2][0] -> u_crossbar.cal_south[63]      (17)

Placed slack of the lane moved between +0.52 and +0.76 ns over reruns with small changes,
so one placement's figure is rough. No path asked for an RTL change, and no multicycle or
false path was added; every exception's reason in the SDC was restated for the
derivative (0eff256).

A routing trial of both levels on 97165e1 (flow's own extraction, not sign-off) gave the
lane setup +0.324 ns, hold +0.070 ns at fast, 697,994 um2 of cells (51.2% with spares,
50.7% without), and the top setup +0.497 ns, hold +0.059 ns, no antenna violation. At the
top, 10 of 94 spare flops lay outside the fast-corner arrival range of the functional
registers within 250 um, with no leaf in reach to move them to. The lane's routed hold is
below the 0.086 ns repair margin on the flow's extraction.

No run gives a power breakdown by unit before routing (the breakdown script reads the
sign-off power table), so the budget of the specification is not yet compared.

Flow changes
------------

- The spare islands: a lane grid of 7 x 4, and a top grid point over a block slides to the
  block's nearer side (3d25ae0), which took the top from 38 to 47 islands after five merge
  FIFO registers were found 252 to 265 um from an island.
- The new input capture gates (``u_steering.u_header_gate`` in the lane, the input FIFO's
  gates in the top) hang on the earlier branch as revision 2.0's did; unshifted, the header
  took 371 hold buffers (13f49d4).
- The routing stage stops on antenna violations left after repair (7e95304; seen to stop on
  a tree database with the metal antenna factor raised 1,000 times, 36,204 violations), and
  the input ports' nets stay released through detailed routing (97165e1), since the
  router's own antenna pass had left ``s_axis_tdata[77]`` at ratio 832 (limit 200).
- One copy of the clock sink grouping (``flow/clock_sinks.tcl``) serves the spare clock
  moves and the clock table; the routed lane's table was identical line for line.
- The own check against release 1.0's pin order, outline and straps is out of ``make
  signoff``, since the derivative has its own; its own references replace it at the RTL
  freeze.
- The multiplier's sum stage is proved equal to that before 71236e2 for products up to
  2\ :sup:`35` in magnitude by ``make multiplier-proof`` (10 s), which CI runs; it rejected
  a copy with the rounding constant 16384 changed to 16385 (counterexample ``result_imag``
  -2050 against -2051).

Bench
-----

The bench keeps every check of release 2.0's and its twelve runs, with ``workload`` on
three 16-gate blocks and ``workload8`` (release 2.0's workload and singular blocks) in place
of ``singular``. Release 2.0's check that ``s_axis_tready`` is high at most one cycle in four
gave way to a bound on each block's sample rate. Throughput is counted over the first
stretch of back-to-back range-block beats, which starts after the table loads have
drained, since the loads keep their 4-cycle pace. Before 5150870 the first header waited 4
cycles behind the last calibration beat, and the 16-gate figure was 2.00004, printed as
2.0000; the figures now print five decimals.

.. list-table::
   :header-rows: 1

   * - figure (5150870)
     - goal
     - RTL
     - lane and top netlists, synthesized and placed
   * - ``beat_cycles`` (``workload``, 49,151 cycles for 24,578 intervals)
     - at most 2.0
     - 1.99980
     - 1.99980
   * - ``beat_cycles_8`` (``workload8``, 49,145 cycles for 12,290 intervals)
     - at most 4.0
     - 3.99878
     - 3.99878

Sign-off's ``gatesim`` (at 3b3102e) ran the twelve runs on each level's synthesized netlist
and on its placed DEF, given as the final netlist, each from three random starts and from
all ones: lane 24 of 24 passed (238 s) and top 24 of 24 (50 s, the lanes as RTL).

Mutants on the RTL of 3f1ff20: lane 30 of 30 and 20 of 20 in control; top 27 of 30 and 15 of
20, as in release 2.0. A survivor of the first pass (merge FIFO entry loaded every cycle)
now fails every stall run, since each long random output stall ends in a stutter that
fills the FIFO to its last entry (786740f). The top's other survivors change no output that
a test could see: a bank address register loaded in other banks' slots still holds its
word at its own read (12), ``operand_valid`` without reset, whose input is 0 throughout
reset (18, 90), a stale merge capture flag that is always cleared before its lane is
expected again (23), the sine quadrant register changing during table writes, which every
read sets again (91), a step register reloaded only before the first broadcast (98), a
newer status snapshot, which the specification allows (103), and the other buffer macro
enabled on reads whose data no one uses (107). Coverage: lane 99.8% of lines and 99.5% of
branches, top 99.9% and 99.6%.

CI at ab382c4 (``make ci`` in the working tree): 18 passed, 0 failed, about 14 minutes, of
which the two mutant runs take 10.

Not run here: the clock tree, routing and sign-off of the derivative in full, flat timing,
equivalence of routed netlists and the power breakdown; they belong to the first full
pass.
