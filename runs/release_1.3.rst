Metal-only revision 1.3
=======================

Revision 1.3 adds ``REVISION`` (0x05, reads 0x0103) and a saturating ``DROPPED`` to release
1.2 by a metal-only fix of the top on release 1.2's base layers. The lane is release 1.2's.
``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of 27b234e with an empty
build folder and 8 threads, in 60 minutes. It rebuilt release 1.2's lane and top, checked
them against the committed checksums, applied the patches and the fix, and signed off the
lane, the base top and the fixed top. Its figures are in ``runs/signoff.csv``.

The base
--------

The RTL, model, bench and cases of release 1.2 stay in place, so the locked bench still
holds for the base. The 1.3 changes are patches in ``eco/revision_1.3`` (``rtl.patch``,
``bench.patch``) that ``scripts/revision_source.py`` applies to a copy, where the patched
model writes the cases again. The fix starts from the rebuilt routed top, and
``make revision-base`` checks its DEF and GDS, and the lane's, against
``eco/revision_1.3/base.sha256``::

   arf_lane/route.def: OK
   arf_lane/arf_lane.gds: OK
   arf_top/route.def: OK
   arf_top/arf_top.gds: OK

The checksums were taken from a build of a clean checkout of e803a00 (release 1.2). Its
GDS first differed from the main checkout's in 1,056 bytes, all time stamps, so the GDS is
now written without them (``flow/gds.py``). With that change alone, the checkout of e803a00
and the main checkout gave the same four files. The DEFs were identical before the change.

The patch
---------

Synthesis of the 1.3 RTL gives 8,914 cells against 8,883 for release 1.2, and the change
sits in two places. The ring's read multiplexer has no term for 0x05, and the
``DROPPED`` counter's increment is a ripple chain that starts from the enable
(``drop_counted``), so none of its nets is an AND of the count alone. The patch
(``eco/revision_1.3/top_patch.txt``) therefore reuses the ring's own partial decodes and
builds the counter's all-ones detection whole:

.. list-table::
   :header-rows: 1

   * - function
     - island (x um)
     - spares
   * - decode of a read of 0x05 in a data byte
     - 33 (1,652)
     - 2 ``nand2_2``, 2 ``nor2_2``, ``o21ai_1`` (as a NAND), ``inv_2``
   * - ``REVISION`` bit 0 (minor 1, major 1)
     - 33
     - ``mux2_2`` on two ``tiehi`` inputs, ``a21oi_1``, ``inv_2``
   * - ``REVISION`` bit 1 (minor 1, major 0)
     - 34 (1,953)
     - ``mux2_2`` on ``tiehi`` and ``tielo``, ``a21oi_1``, ``inv_2``
   * - ``DROPPED`` pairs of bits 0 to 5, quarters 0 to 7
     - 34
     - 2 ``nand2_2``, ``o21ai_1`` (as a NAND), 2 ``nor2_2``
   * - ``DROPPED`` pairs of bits 8 to 15, quarters 8 to 15
     - 32 (1,352)
     - 2 ``nand2_2``, ``o21ai_1`` and ``a21oi_1`` (as NANDs), 2 ``nor2_2``
   * - ``DROPPED`` pair 6 and 7, halves, enable
     - 35 (2,252)
     - 2 ``nand2_2``, ``a21oi_1`` (as a NAND), ``o21ai_1``, ``inv_2``

The ring's registers lie at x = 1,680 to 1,730 um and the counter at 1,633 to 1,802 um,
both between islands 33 and 34 (y = 1,266 um). Island 33 went to the ring's decode and
value bits, and the counter's 16 cells filled 34 and then the islands 300 um to either
side. The ``REVISION`` value's bits are tie-cell inputs of the multiplexers, so a later
minor number changes in metal (integration notes, Revision 1.3).

The fix stage (``flow/metal_fix.tcl``, ``make revision-top``) lifted ``dont_touch`` from the
28 spares alone, rewired 71 nets, destroyed their wires and routed them again against the
lanes as blocks. Of the summary::

   ties_without_loads 1 spare_33_tielo_1
   cells_changed 0
   antenna_violations 0
   route_report_bytes 0
   func_slow setup_wns_ns 1.391 hold_wns_ns 0.231
   func_fast setup_wns_ns 3.534 hold_wns_ns 0.083

Global routing found 2 antenna violations on the new nets, and the detailed router's layer
changes cleared both, so no spare diode was needed. The stage took 5 s.

New paths
~~~~~~~~~

The worst setup (slow corner) and hold (slow and fast) through each new net, from the
stage's extracted parasitics (``reports/new_paths.txt``, ns; the endpoint is the hold
path's). No new path comes within the 0.030 ns hold reserve, so the fix uses none of it::

   net                            setup_slow    hold_slow    hold_fast reserve_used hold_endpoint
   eco_drop_enable                     1.391        1.284        0.409        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_drop_enable_n                   1.391        1.284        0.409        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_0_1_n              2.200        1.950        0.691        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_0_3                2.175        1.950        0.691        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_0_7_n              1.391        1.950        0.691        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_10_11_n            1.893        2.233        0.791        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_12_13_n            1.573        2.413        0.861        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_12_15              1.573        2.413        0.861        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_14_15_n            1.656        2.426        0.865        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_2_3_n              2.175        1.957        0.693        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_4_5_n              2.040        1.983        0.707        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_4_7                1.391        1.983        0.707        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_6_7_n              1.391        2.649        0.915        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_8_11               1.842        2.233        0.791        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_8_15_n             1.573        2.233        0.791        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_dropped_ones_8_9_n              1.842        2.254        0.801        0.000 u_control.dropped[0]$_DFFE_PP0P_/D
   eco_revision_address_n             36.553        1.701        0.603        0.000 u_ring.ring_out_data[0]$_DFFE_PP0P_/D
   eco_revision_bit_0                      -            -            -            - constant 1
   eco_revision_bit_1                 37.417        1.658        0.581        0.000 u_ring.ring_out_data[1]$_DFFE_PP0P_/D
   eco_revision_byte                  18.353        1.493        0.524        0.000 u_ring.ring_out_data[0]$_DFFE_PP0P_/D
   eco_revision_read                  36.553        1.564        0.559        0.000 u_ring.ring_out_data[0]$_DFFE_PP0P_/D
   eco_revision_read_n                36.790        1.564        0.559        0.000 u_ring.ring_out_data[0]$_DFFE_PP0P_/D
   eco_revision_select                18.353        1.493        0.524        0.000 u_ring.ring_out_data[0]$_DFFE_PP0P_/D
   eco_revision_select_n              18.353        1.493        0.524        0.000 u_ring.ring_out_data[0]$_DFFE_PP0P_/D
   eco_ring_out_next_0                17.822        1.276        0.464        0.000 u_ring.ring_out_data[0]$_DFFE_PP0P_/D
   eco_ring_out_next_0_n              17.822        1.276        0.464        0.000 u_ring.ring_out_data[0]$_DFFE_PP0P_/D
   eco_ring_out_next_1                17.479        1.642        0.571        0.000 u_ring.ring_out_data[1]$_DFFE_PP0P_/D
   eco_ring_out_next_1_n              17.479        1.642        0.571        0.000 u_ring.ring_out_data[1]$_DFFE_PP0P_/D

The new ``DROPPED`` enable is the worst path of the top in the flow's
timing (+1.391 ns, from +1.666 ns in release 1.2). Sign-off reads the top's setup at
+1.730 ns on another path, and the new one above it.

Masks
~~~~~

``scripts/mask_diff.py`` compares every layer of the base and fixed GDS, in 31 minutes::

   Metal1.drawing               8/0     2372376.945    2372376.945        0.000     0/0      same
   Metal2.drawing              10/0     1140000.030    1140061.980      158.431     0/0      CHANGED
   Via1.drawing                19/0       89692.472      89693.446        2.143     0/0      CHANGED
   Via2.drawing                29/0       64262.476      64265.617       11.805     0/0      CHANGED
   Metal3.drawing              30/0     1642675.086    1643593.511     1206.386     0/0      CHANGED
   Via3.drawing                49/0       40716.793      40720.620        4.765     0/0      CHANGED
   Metal4.drawing              50/0     1438447.149    1438647.781      218.262     0/0      CHANGED
   Via4.drawing                66/0       20150.479      20155.533        5.776     0/0      CHANGED
   Metal5.drawing              67/0     1293637.795    1294657.184     1113.425     0/0      CHANGED
   masks PASS: only interconnect layers changed

Eight masks changed: Metal2, Metal3, Metal4, Metal5 and Via1 to Via4. Metal1, TopMetal1
and every base layer are unchanged.

Sign-off
--------

=============================================  ==================  =======================  ===========================
item                                           ``arf_lane`` (1.2)  ``arf_top`` (base, 1.2)  ``arf_top_metal_fix`` (1.3)
=============================================  ==================  =======================  ===========================
verdict                                        SIGNOFF PASS (29)   SIGNOFF PASS (30)        SIGNOFF PASS (31)
power, workload, typical                       20.68 mW            101.38 mW                101.38 mW (101.376)
setup, slow                                    +0.879 ns           +1.731 ns                +1.730 ns
hold, worst corner                             +0.061 ns           +0.088 ns                +0.088 ns
cells added, removed, moved, resized           -                   -                        0, 0, 0, 0 (goals of 0)
frozen: base layers, pins, pin order, outline  -                   -                        4 of 4 items passed
nets rerouted                                  -                   -                        71
mutants, all and control                       30/30, 20/20        27/30, 15/20             27/30, 15/20
coverage, lines and branches                   99.8%, 99.5%        99.9%, 99.5%             99.9%, 99.5%
bench cycles (workload)                        59,747              59,747                   59,830
RTL simulation, 12 runs                        8.0 s               8.1 s                    10.5 s
=============================================  ==================  =======================  ===========================

The kit's extra DRC rules ran on the lane (``arf_lane_drc``, 831 s) and on the fixed top
(``arf_top_metal_fix_drc``, 2,182 s), both with 0 markers::

   PASS  drc          3 of 3 items passed, 831 s
   PASS  drc          3 of 3 items passed, 2182 s
   drc-extra exit 0 The base top's GDS equals release 1.2's,
whose extra rules passed at 1.2, and was not run again.

Own checks on the lane and the fixed top, all passed: floorplan, scan and spare targets
(the fixed top with its 28 used spares left out of the unused islands' rules), scan shift
through all 11 chains, the four-state run of the 1.3 RTL, flat timing (setup +0.674 ns,
hold +0.068 ns at the fast corner), equivalence of the lane with its RTL and of the fixed
top with the 1.3 RTL, the counters' own bench, the strict antenna deck on the fixed top's
GDS (31 rules, 0 markers), the mask list, banned cells, the match with release 1.0 and
current density (worst 0.33 of the limit in the lane and 0.29 in the fixed top, both on
Metal1). The target check::

   PASS lane and top IR drop together 0.241% (at most 3.0%)
   PASS lane utilization 54.5% (49.0% to 55.0%)
   PASS lane hold slack 0.061 ns (at least 0.03)
   PASS top hold slack 0.088 ns (at least 0.03)
   check_targets: PASS (0 failures) The equivalence of release 1.2's routed top with the 1.3 RTL fails, and
names ``ring_out_data[0]`` and the ``DROPPED`` chain, so the proof sees the change.

Function
--------

The bench patch adds to the control run a write of 0xFFFF to 0x05 with flags set, then
reads of every register, an empty ``STATUS`` clear and a short block, and to both core
reset runs 65,535 and more orphan samples after a core reset (``DROPPED`` reads 0xFFFE,
then 0xFFFF, and stays there under further orphans, load beats past the end and a
dropped header), a core reset and reads in the first cycles after it. A repeated-beat
stimulus line keeps the cases small. ``REVISION`` is checked at power-on and after each
ring reset, and the unlisted-address check moved to 0x06, 0x0D and 0x45. The 12 runs pass
on the 1.3 RTL and all fail on release 1.2's (first at the power-on read of 0x05). The
counters' own bench (``make revision-counters``) shows ``BLOCKS`` wrapping from 0xFFFF to 0
while ``DROPPED`` holds, and a core reset clearing both::

   [ 570653.4 ns] after 65,534 events: BLOCKS fffe DROPPED fffe
   [ 571131.6 ns] after 65,535 events: BLOCKS ffff DROPPED ffff
   [ 571609.9 ns] after 65,536 events: BLOCKS 0000 DROPPED ffff
   [ 577088.4 ns] first snapshot after the core reset: BLOCKS 0000 DROPPED 0000
   COUNTERS PASS

It fails on release 1.2's ``arf_control`` (``DROPPED`` reads 0000 after 65,536 events).
A write to 0x05 that started an empty control transfer would be invisible at the ports,
and a hand-made mutant that does so survives the bench; the RTL's decode names only
``CONTROL``, ``LAMBDA`` and ``STATUS``. The branch of the read-after-reset check that
accepts the value from before the reset was never taken, since those reads came 25 to 28
core cycles after the release.

Clock skew of the functional registers
--------------------------------------

Sign-off's clock skew (lane 0.494 ns, top 1.402 ns) counts the spare flops and the clock
gates that are shifted on purpose. ``scripts/clock_skew.tcl`` leaves those out and lists
each group against the functional registers' mean; the target check prints the tables.
From the clean run (ns, insertion delay as mean and latest arrival from the clock port):

==========  ======  =========  =====  ===============  ============================
level       corner  registers  skew   insertion delay  skew off spare flops' leaves
==========  ======  =========  =====  ===============  ============================
lane        slow    3,946      0.158  1.603 / 1.695    0.158
lane        fast    3,946      0.108  0.737 / 0.793    0.108
top (1.3)   slow    3,447      0.684  3.221 / 3.730    0.531
top (1.3)   fast    3,447      0.170  1.404 / 1.504    0.154
==========  ======  =========  =====  ===============  ============================

The top's tree itself is uneven at the slow corner. Of its 0.684 ns, about 0.15 ns comes
from the 102 registers on leaf nets that spare flops joined after the tree was built
(+0.102 ns on average), mostly leaves driven by a ``sg13g2_buf_4`` sized for a few
registers, and the late end of the rest is one long ``sg13g2_buf_16`` leaf. The groups
left out at the slow corner, against the functional mean:

.. list-table::
   :header-rows: 1

   * - group
     - count
     - mean
     - aim (tree stage)
   * - lane, input and field capture gates (5 gates)
     - 335
     - -0.125 to -0.283
     - -0.25
   * - lane, memory clock pins
     - 2
     - -0.774
     -
   * - top, ``u_distributor.u_input_gate``
     - 131
     - -0.263
     - -0.20
   * - top, ``u_merge`` capture gates 1 and 2
     - 282
     - -0.177, -0.123
     - -0.15
   * - top, ``u_merge.u_out_gate``
     - 141
     - +0.183
     - +0.25
   * - top, memory clock pins
     - 9
     - -0.939
     -
   * - top, spare flops on island buffers
     - 74
     - +0.655 (up to +1.212)
     -
   * - top, spare flops on leaves
     - 36
     - +0.160
     -
   * - top, lanes' registers (pin arrival plus the lane's own mean, an estimate)
     - 4 x 3,946
     - -0.083 to +0.004
     - +0.30 at the lane's pin

The table is printed, not bounded: a worse tree shows in the target check's output but
does not fail it.

Clock power of the spares
-------------------------

From the clean run's power tables (``scripts/power_breakdown.py`` on ``arf_lane_full`` and
``arf_top_metal_fix``, typical corner, workload run):

=====================================  =========  ========  =========  ===================
part                                   instances  lane mW   top mW     block mW (4 lanes)
=====================================  =========  ========  =========  ===================
spare flops' clock pins                48 / 110   0.236     0.544      1.488
islands' clock buffers                 8 / 85     0.045     0.717      0.897
lanes' clock-pin buffers (top)         12                   0.139      0.139
output gate's shift buffers (top)      3                    0.029      0.029
total                                             0.281     1.429      2.553 (2.5%)
=====================================  =========  ========  =========  ===================

The spare flops on shared leaves also load those leaves' buffers, whose power stays in the
clock tree's figure. The 28 spares that the fix wires draw no measurable power in the
workload run. The 2.55 mW is close to the 2.93 mW that the block gained from 1.1 to 1.2,
but that rise also holds 1.2's different hold repair, so it is a comparison, not a split.

Runs that failed on the way
---------------------------

* The first fix run stopped: ``net spare_33_low_1 has 1 drivers and 0 loads after the
  patch``. Island 33 gave all the inputs of one tie cell to the fix. The stage now lets a
  spare tie net end without loads, reports it (``ties_without_loads``), and the floorplan
  check allows an unloaded tie cell only in an island that the patch uses.
* The first new-path report stopped on ``no timed path through eco_revision_bit_0``: that
  multiplexer has both inputs on ``tiehi`` and is a constant. The report now names a
  constant net as such, and stops on any other net without a path.
* The floorplan check on the fixed top without the patch's spare list fails (81 spare pins
  off their ties, 1 tie cell without a load), as it should.

Release
-------

``signoff run --release`` on the record commit, 090cd2f, with the clean run's layouts::

   SIGNOFF PASS arf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arf_top_metal_fix: 32 passed; not applicable: rebuilt, faults

``make handoff`` then wrote set 1.3 naming 090cd2f. CI's command on a clean clone of
090cd2f with an empty HOME: 18 passed, 0 failed, in about 8.5 minutes.

Not run: the kit's density rules; typical-corner and ``ring_clk`` clock tables; the base
top's own checks and extra DRC rules (release 1.2's, on the same files).
