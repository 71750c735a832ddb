Closure at the outline goals, and the layout review's findings
==============================================================

The locked limits gained two goals: die area at most 1,380,000 um2 for the lane and
10,000,000 um2 for the top, and at most 4.0 cycles a beat at the lane. The frozen
outlines meet both (lane 1,530 x 880 um = 1,346,400 um2, top 6,240 x 1,560 um =
9,734,400 um2), and both goals were checked, not N/A, in the whole runs below. The
findings of a reading of the earlier layout were each answered by a change or a run.
Figures are from ``make signoff`` on a clean clone of 122cc8f unless noted (the
record of that run is in *Clean sign-off of the frozen design and its ECO*).

Unloaded buffers
----------------

Repair strings ``rebuffer`` cells on side paths, and some ended with no load. The
routed lane of 039ffd8 kept ``rebuffer74``; the new removal step, replayed on that lane's
clock-tree database, took out a chain of 18 behind it. The step now runs after every
repair (``flow/remove_unloaded.tcl``): it names each buffer or inverter whose outputs
drive nothing, removes them, and repeats until none is left. It never calls
``remove_buffers`` with an empty list.

.. list-table::
   :header-rows: 1

   * - level
     - removed after placement
     - after the clock tree
     - after global route
     - cells without a load, routed
   * - ``arf_lane``
     - 8
     - 0
     - 0
     - 0 (039ffd8: 1)
   * - ``arf_top``
     - 50 (a chain of ``rebuffer`` cells)
     - 0
     - 0
     - 0 (039ffd8: 0)

The floorplan check now also reads both routed DEFs and fails on any cell whose outputs
have no load. On the lane of 039ffd8 it failed with ``FAIL no cell without a load (1
found: rebuffer74)``.

Grid shapes
-----------

The 1,001 PSM-0038 lines in the top's floorplan log were 1,000 VDD shapes (182 Metal1
rails and 818 via pieces in the north band) and the message limit. pdngen keeps its
TopMetal1 straps a spacing away from every pin of a fixed block, so its straps stopped
3.3 um short of each lane's supply pins, and its own connectivity check then saw a grid
cut into bands and lanes (PSM-9098: 4 parts for each net, PSM-0039 on the lanes' and
banks' pins). Our script drew the straps over the lanes only after pdngen, and the final
``check_power_grid`` found every shape connected, so no shape of the finished grid was
floating. The straps over the lanes are now drawn first, and pdngen ends its band
straps on them.

.. list-table::
   :header-rows: 1

   * - floorplan log of the top
     - 039ffd8
     - now
   * - PSM-0038 (unconnected shape)
     - 1,001
     - 0
   * - PSM-0039 (unconnected pin)
     - 23
     - 0
   * - PSM-9098 (part cut off)
     - 4
     - 0
   * - final ``check_power_grid``, VDD and VSS
     - all connected
     - all connected

The grid's shapes are the same as before, layer by layer: per net 331 Metal1 rails,
124 TopMetal1 straps (40 of them over the lanes) and the same via stacks.

Antennas across the lane edge
-----------------------------

The stricter copy of the kit's antenna deck from the sign-off command's closing notes
now runs on the top's merged GDS in ``make signoff`` (``scripts/antenna_strict.sh``,
about 45 minutes). It found no marker in any of its 31 rules, both on the top of
039ffd8 and on the top rebuilt here, so no ratio between 200 and 220 had to stand. The
antenna cells beside each lane input and beside each gate that a lane output drives
(2,003 at the top, placed before global routing since the first pass) are what protect
those nets. The finding's premise was partly wrong: the lane's abstract does carry
antenna values (``ANTENNAGATEAREA`` and the partial metal areas on its 345 input pins). The report script fails on a marker (tried on a report with one
``Ant.b_Metal3`` item added) and on a report that is not a KLayout report database.

Worst paths
-----------

From the sign-off reports, ``func`` at the slow corner for setup and at the fast corner
for hold, and from flat timing of the top with its lanes:

.. code-block:: text

   arf_lane setup +1.107  u_solver.g_multiplier[0].u_multiplier.factor_ya[2]
                          -> u_solver.g_multiplier[0].u_multiplier.product_k1[35]
   arf_lane hold  +0.093  in_data[124] (port) -> in_data_q[124]
   arf_top  setup +1.309  scan_in[5] (port, 1.0 ns budget in func) -> u_lane2 scan_in
                  +1.448  u_crossbar.cal_bank[2][0] -> u_crossbar.cal_south[27]
   arf_top  hold  +0.042  u_crossbar.bank_address[5][6] -> u_crossbar.g_bank[5].u_cal.u_macro
   flat     setup +0.707  u_lane3/u_solver.g_multiplier[0].u_multiplier.factor_ya[2]
                          -> u_lane3/...product_k1[35]
   flat     hold  +0.023  u_crossbar.bank_address[7][2] -> u_crossbar.g_bank[7].u_cal.u_macro

The lane's setup path is the partial-product adder of the solver's complex multiplier,
and the same path is the flat worst in lane 3. Flat timing reads its data path 0.38 ns
(6%) slower than the lane's sign-off did at 122cc8f (6.84 against 6.46 ns from clock pin
to D). Traced at d4d680e by timing the routed lane alone in OpenSTA, one change at a
time, on the same database: with sign-off's own extraction, the flow platform's copy of
the cell Liberty (revision 0.1.3) gives +1.107 ns, the figure of that sign-off, and the
kit's own Liberty (``libs.ref``, revision 0.1.4: wider pin capacitance ranges and other
XOR arcs) gives +0.801 ns; with the flow's extraction in place of sign-off's, +0.707 ns,
the flat figure. So 0.31 ns come from the Liberty revision and 0.09 ns from the flow's
extraction being the more pessimistic. Synthesis, placement, repair, the lane's views and
flat timing all read the kit's Liberty, and sign-off had read the platform's copy, since
the frozen configurations named no corner views. They now name the kit's Liberty at all
three corners, as the ECO's configurations name the new release's.
The clean run at aaa7eb6, the first with them, gives on the same paths: lane setup
+0.801 ns, lane hold +0.060 ns (``in_data[124]``), top setup +1.267 ns (``scan_in[5]``)
and top hold +0.024 ns, now on ``u_crossbar.bank_address[7][2]`` into bank 7's
``A_ADDR[2]``, the flat worst path too (+0.023 ns).
Nothing needs to change at this margin; the next step would be a shorter adder tree in
that stage. The lane's hold path is the input capture flop right behind its port,
whose hold rests on the port's minimum input delay of 0 against the clock's arrival at
the flop; repair with a larger hold margin on port paths would lift it. The top's setup paths are the scan input budget of 1.0 ns in ``func`` and the
crossbar's bus from a north bank to the south strip, which is repeated every
millimetre. The top's hold path is a calibration bank's address input at the fast
corner, where the memory's clock leads its registers by about 0.45 ns against an
address hold of 0.34 ns plus 50 ps of uncertainty; a larger lead at the fast corner or a
hold margin on memory inputs would be tried next. The ECO's hold repair lifts this path
to +0.090 ns in flat timing.

The top's clock skew in sign-off is 0.299 ns (0.320 at 039ffd8). At the slow corner the
registers' arrivals (midway between early and late, ``scripts/clock_arrivals.tcl``)
run from 2.661 ns at ``u_control.blocks[13]``, behind the control block's clock gate,
to 2.974 ns at ``u_crossbar.g_bank[6].u_cal.rdata``, the read-data flops of the
south-east bank at the end of the longest branch. The mean is 2.763 ns. Port
registers lie within -0.053 to +0.032 ns of the mean in the lane and -0.079 to +0.168
ns at the top, against the sign-off limit of 2% of the period (0.174 ns) or 300 ps.

Cells over the lane's outline
-----------------------------

The database confirmed it: at a placement density of 0.60 the lane's placed cells (45%
of the free core) were packed into the west, and the east 180 um held 29% and 8%. The
density is now 0.52, the utilization that sized the outline. Share of each 150 um
column covered by cells (the west column also holds the two buffer memories, which are
not counted):

.. list-table::
   :header-rows: 1

   * - x (um)
     - 0-150
     - 150-300
     - 300-450
     - 450-600
     - 600-750
     - 750-900
     - 900-1050
     - 1050-1200
     - 1200-1350
     - 1350-1500
     - 1500-1530
   * - 039ffd8
     - 16%
     - 44%
     - 47%
     - 45%
     - 49%
     - 54%
     - 62%
     - 59%
     - 56%
     - 29%
     - 8%
   * - now
     - 33%
     - 41%
     - 41%
     - 45%
     - 45%
     - 52%
     - 53%
     - 52%
     - 53%
     - 47%
     - 25%

Placed setup slack rose from +0.73 to +0.84 ns, and the routed lane met timing with
the same margins as before (sign-off setup +1.107 ns, hold +0.093 ns).

Utilization band
----------------

The floorplan check and the target check now hold the lane to 52% within 2 points. The
routed lane is at 53.7% (sign-off ``utilisation_pct`` 53.67, 604,828 um2 of cells and
100,978 um2 of memories on a core of 1,315,054 um2), and the placed lane at 52.1%.

Review row C1
-------------

Run ``header_pairs`` drives a load beat or a second header in the beat slot right
after a header, and a second header 1 to 32 cycles after one, and checks every output
beat. The RTL passes it at both levels. A copy of the sequencer without the header's
wait for its step reads failed only this run, on the sine-table assertion and on the
output. The workload run with random gaps left the bench's list to keep it at twelve
runs; no mutant had credited that run with a catch, and mutant and coverage figures are
unchanged without it.

Extraction as sign-off makes it
-------------------------------

A reading of the hand-off views found that the platform's RC settings leave the cut
layers at 2 ohm, against the technology LEF's 20 ohm (22 for contacts, 4 and 2.2 on the
top vias), so the flow's own SPEF, and the lane's timing views built from it, carried a
tenth of the via resistance. The routing stage now sets the LEF's values back before
extraction and writes one SPEF for each corner, with the capacitance scaled by 1.12 and
0.88 as sign-off does. The flow's own slack fell to sign-off's side of it (lane setup
+0.858 to +0.706 ns, fast hold +0.072 to +0.044 ns); the layouts did not change.
