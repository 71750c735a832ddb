Tape-out base (revision 1.2)
============================

Revision 1.2 is release 1.1 made into a base for metal-only fixes: spare islands at both
levels, hold repaired at its cause with a stated reserve, the lane back inside its band,
and the kit's extra DRC rules run at both levels. The RTL is revision 1.1's (freeze at
38e5c23). ``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of 9f70d39 with
an empty build folder and 8 threads. Its figures are in ``runs/signoff.csv``.

Spare islands
-------------

The islands' contents, size and pitch are in the specification (*Spare cells*). The
floorplan check on the routed layouts of the clean run::

   arf_lane  PASS 24 spare islands, each with its cells (0 incomplete)
             PASS spare inputs tied in their island, clocks on core_clk and outputs open
             PASS spares 7737 um2, 1.27% of the other cells' 607381 um2 (at least 1.0%)
             PASS 4281 registers within 250.0 um of a spare island (0 farther)
   arf_top   PASS 55 spare islands, each with its cells (0 incomplete)
             PASS spares 18697 um2, 4.25% of the other cells' 440094 um2 (at least 1.0%)
             PASS 4139 registers within 250.0 um of a spare island (0 farther)

The spare area counts the clock buffers that islands without a leaf nearby get (8 in the
lane, 116 um2, and 38 in the top); the islands alone are 7,620 and 17,464 um2. The top
needs more islands than its 1% because its registers lie along 6 mm of narrow bands. The spare list of each
level is in hand-off set 1.2.

Hold at its cause
-----------------

Release 1.1's hold buffers were classed from its routed databases at the fast corner, in
both modes, by ``scripts/hold_classes.tcl``, which follows each buffer to the endpoint it
serves. "Unbuffered" is the worst path's slack less the delay of the hold buffers on it,
and "difference" is the capture clock's arrival less the launch clock's.

Release 1.1 (margins 0.12 and 0.09 ns):

==============  ========  =========  ==============  ====================  ===============
class           buffers   area um2   difference ns   unbuffered slack ns   unbuffered < 0
==============  ========  =========  ==============  ====================  ===============
lane, memory    26        236        -0.221          +0.044 to +0.348      0
lane, scan hop  458       4,171      0.119           +0.026 to +0.136      0
lane, port in   1,056     9,602      0.119           -0.049 to +0.099      767
lane, gated     2         18         0.124           +0.084 to +0.108      0
lane, port out  237       2,254      0.141           +0.019 to +0.107      0
lane, all       1,779     16,281
top, memory     10        111        -0.232          -0.001 to +0.277      2
top, scan hop   858       7,865      0.161           -0.073 to +0.171      15
top, port in    910       8,337      0.116           -0.020 to +0.261      343
top, gated      828       7,610      0.836           +0.035 to +0.200      0
top, port out   732       6,761      0.195           -0.060 to +0.270      556
top, all        3,338     30,683
==============  ========  =========  ==============  ====================  ===============

Most buffers sat at the ports. The input captures sit behind clock gates and see their
clock after the registers' mean arrival, against which the input budget counts; the 5%
derate on about 0.7 ns of latency adds 0.04 to 0.07 ns more. The top's output registers
launch early behind their gate. Scan hops were repaired mostly because of the flat margin,
and in the top the hops between the merge's entry groups cross gates of different depth.
The top's "gated" class is the lanes' outputs into the merge's capture registers.

The fixes, all after the tree is built (specification, *Clock tree and hold*): earlier taps
for the input capture gates of both levels, later buffers for the top's output gate and
earlier taps for the merge's capture gates of lanes 1 and 2, clock buffers that bring each
lane's clock pin 0.3 ns later in the top, and chains that start on a free-running flop.
The margins then come from measured losses plus the 0.030 ns reserve (lane 0.086, top
0.090 ns).

Revision 1.2, clean run:

==============  ========  =========  ==============  ====================  ===============
class           buffers   area um2   difference ns   unbuffered slack ns   unbuffered < 0
==============  ========  =========  ==============  ====================  ===============
lane, memory    21        191        -0.221          +0.042 to +0.239      0
lane, scan hop  69        626        0.180           +0.004 to +0.078      0
lane, port in   408       3,729      0.047           -0.054 to +0.072      18
lane, gated     144       1,355      0.208           +0.008 to +0.056      0
lane, port out  1         9          0.088           +0.077                0
lane, all       643       5,910
top, memory     22        205        -0.173          -0.000 to +0.263      3
top, scan hop   483       4,458      0.276           -0.085 to +0.180      242
top, port in    508       4,690      0.064           -0.143 to +0.194      9
top, gated      514       4,734      0.285           -0.018 to +0.225      37
top, port out   35        318        0.192           -0.108 to +0.340      5
top, all        1,562     14,405
==============  ========  =========  ==============  ====================  ===============

The lane's input captures now see their clock 0.05 ns after the mean instead of 0.12, and
most of what remains is the derate. The lane's gated class grew from 2 to 144 buffers: the
input registers (``in_data_q``), now clocked early, feed the steering header registers
behind their own gate one stage on. The top's
scan hops between gated groups remain its largest class; their gates sit 10 to 14 buffers
deep in a tree whose registers' arrivals spread by about 0.4 ns at the fast corner, and
stitching each gate group together was not tried.

Hold at the fast corner, from the clean run:

==================================  ==============  ==============
figure                              1.1             1.2
==================================  ==============  ==============
``arf_lane`` sign-off               +0.077 ns       +0.061 ns
``arf_top`` sign-off                +0.074 ns       +0.088 ns
flat timing, worst of both modes    +0.064 ns       +0.068 ns
==================================  ==============  ==============

Area
----

The budget was made on the real core before layout (specification, *Floorplan*). The
routed lane of the clean run:

=====================================  =============  ===========
figure                                 1.1            1.2
=====================================  =============  ===========
cells (um2), with spares               617,390        615,118
spares and their clock buffers (um2)                  7,737
hold buffers (um2)                     16,281         5,910
utilization with spares                54.6%          54.5%
utilization without spares                            53.9%
=====================================  =============  ===========

Both targets are met (at most 55.0% with spares and 54.0% without), so no attempt was made
on the repair buffers and sizing that the setup slack (+0.879 ns at the slow corner) would
allow. Release 1.1's run E1, which spent slack on area, added 3,357 um2, because the
repair's area recovery resized cells upward on near-critical paths; a new attempt would
remove the ``rebuffer`` chains (3,446 ``sg13g2_buf_2`` and 1,541 ``sg13g2_inv_2`` in 1.1)
instead.

Runs that failed on the way
---------------------------

Each run below rebuilt both levels from placement (about 2 minutes) and was judged on the
flow's own reports, the hold classes and, where stated, sign-off's ``--only slack`` and
flat timing.

* Spare flops as ordinary sinks of the tree: the lane's register mean at the slow corner
  went from 1.467 to 1.671 ns, since the islands' far corners deepened the tree. Hanging
  the spares afterwards on taps through repeaters put some at 2.54 ns, and the lane's view
  then gave a latest clock path of 2.31 ns. The top's tree hangs each lane by that path, so
  the lanes' registers ran far ahead of the top's, and the top needed 8,480 hold buffers.
  Fix: spare flops leave the net while the tree is built and join a leaf with room within
  150 um, or an island buffer.
* The first earlier taps for the input gates took the nearest tap of the right arrival
  anywhere, through repeaters, and made three of five gates later (``u_sine_gate`` from
  1.183 to 1.372 ns). Fix: the gate's own branch is tried a level up at a time, and the
  best measured net stays.
* Later clocks for the lane's four segment gates removed its 237 output-port buffers, but
  raised the lane's latest clock path, which the top's tree then balanced against. Dropped.
* Flat timing failed at -0.049 ns (``scan_in[8]`` into a bank's gated read register, the
  first flop of chain 8) and -0.031 ns (``s_axis_tdata`` into ``u_distributor.in_data``),
  while the top alone read +0.031 ns. In flat timing the lanes' registers averaged
  1.261 ns at the fast corner against the top's 1.416 ns, so the ports' reference (the
  mean over every register) moved 0.125 ns earlier. Fix: 0.3 ns of clock buffers before
  each lane's clock pin in the top and chains that start on a free-running flop. The first
  try placed the buffers at the lane's origin and gave +0.67 to +0.76 ns; placed at the pin
  they give +0.29 to +0.30 ns.
* At the top, sign-off read +0.031 ns against the flow's 0.090 margin (a loss of 0.059 ns,
  more than the 0.050 ns in the margin's figure) on a lane-to-merge path before the lanes'
  clock shift; after it, +0.088 ns, a loss of 0.002 ns.
* The flat timing and hold class scripts stopped on the spares' open outputs, which have
  no net, and the scan check failed on warnings that the spare tie nets shared their tie
  cells' names. All three were fixed.
* The top's DRC configuration first stopped for want of the lane's whole run, whose report
  vouches for the lane's layout; ``make signoff`` now starts the extra rules after it.
* The metal-only trial's first sign-off failed on ``record`` alone, since
  ``runs/signoff.csv`` had no row for its configuration.

The kit's extra DRC rules
-------------------------

``signoff/arf_lane_drc.toml`` and ``signoff/arf_top_drc.toml`` include everything of the
signed-off configurations but ``[decks]``, so the extra rules run. On the clean run's GDS::

   arf_lane_drc  PASS drc  3 of 3 items passed, 834 s
   arf_top_drc   PASS drc  3 of 3 items passed, 1956 s
                 note: black boxes, not checked inside: arf_lane (passed in
                 build/signoff/arf_lane_full/report.json)

The extra rules run as six KLayout jobs of one thread each, and the longest sets the time.
On release 1.1's GDS they passed as well (lane 871 s, top 2,182 s against 401 s for the
main rules alone). In the top the lanes are black boxes vouched for by their own run. The
top's raw report holds 2 minimum-area markers (``M4.d``, at (4647.9, 1065.3) in
``u_lane2`` and (2857.0, 1167.3) in ``u_lane1``), and release 1.1's held 5 (``M3.d``,
``M4.d``, ``M5.d``), all on lane metal, which sign-off does not count. They are pieces of
lane polygons that it keeps where top wires pass over a lane; measured in the flattened
GDS of release 1.1, each piece belongs to a lane polygon above the rule's area, and the
lane's own run with the extra rules finds none. The whole ``make signoff`` took 57 minutes,
of which the extra rules of both levels, run one after the other beside the top's whole
run, took 46. Top
signal wires run over the lanes on Metal2 to Metal5, because the lane's abstract blocks only
the shapes in use (75, 144, 207 and 71 nets over lanes 0 to 3 in release 1.1).

Metal-only fix trial
--------------------

``make metal-fix-lane`` wired ``eco/trial_patch.txt`` into the routed lane of the clean
run: register ``u_buffer.macro_enable[0]`` and the ``sg13g2_a21oi_1`` at its D moved onto
``spare_18_sdfrbpq_1_1`` and ``spare_18_a21oi_1_0`` of the north-west island, about 200 um
away, with the function unchanged. The spare flop took the register's place on its scan
chain, and the old register's scan pins took the spare's tie nets. The stage rerouted 11
nets in a few seconds and found no antenna fault, so no diode was needed.

``make signoff-metal-fix`` ran the whole sign-off of ``signoff/arf_lane_metal_fix.toml``,
which includes ``arf_lane.toml`` and freezes the routed lane of the clean run::

   PASS  frozen  4 of 4 items passed: base_layers, pins, pin_order, outline 0 changes each
   PASS  goals   cells_added, cells_removed, cells_moved, cells_resized 0 (at most 0)
   figures: ... nets_rerouted=11 power_mw=20.682 setup_slack_ns=0.73145 hold_slack_ns=0.061094
   SIGNOFF PASS arf_lane_metal_fix: 31 passed; not applicable: rebuilt, levels, faults

The worst setup path is now the reset's recovery check at the spare flop, +0.731 ns, since
the reset net reaches the island. The first run of the configuration wrote its rows into
``runs/signoff.csv``; while it ran, a make in the same build folder rebuilt the base lane
and the fix after a comment changed in the flow's settings (the same content, since the
flow repeats exactly), so the run was repeated untouched, and that second run is the one
above. ``make metal-fix-masks`` compared the two GDS layer by layer::

   changed: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing,
            Metal4.drawing, Via4.drawing, Metal5.drawing
   masks PASS: only interconnect layers changed

Activ, GatPoly, Cont, pSD, NWell, Metal1, TopVia1 and TopMetal1 are unchanged, with every
text count equal. The trial is a record and not a release; the old register and gate stay
in place without a load. On the fixed lane the floorplan check fails two items by design:
"no cell without a load" (the old register) and the spare tie item (9 rewired spare pins).

Sign-off and own checks
-----------------------

From the clean run's two whole runs::

   SIGNOFF PASS arf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=20.68 setup_slack_ns=0.87882 hold_slack_ns=0.061108
   SIGNOFF PASS arf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=101.38 setup_slack_ns=1.7311 hold_slack_ns=0.087553

==============================================  =============================================
check                                           result
==============================================  =============================================
floorplan and scan targets, placed and routed   0 failed at both levels, spares included
scan shift through all 11 chains                SCAN PASS
four-state run of the RTL                       XCHECK PASS
flat timing, top with its lanes                 flat PASS, setup +0.674 ns (func, slow), hold
                                                +0.068 ns (fast), reserve 0.030 ns
equivalence of both routed netlists             EQUIVALENT at both levels
targets                                         IR together 0.241%, lane utilization 54.5%,
                                                hold +0.061 and +0.088 ns
banned cells, release match                     none; pin order, outline and straps as in
                                                release 1.0
current density at the fast corner              PASS, worst 0.332 (lane) and 0.292 (top) of
                                                the limit, Metal1
strict antenna deck on the top's GDS            31 rules run, 0 markers
hand-off                                        set 1.2 of both levels, spare lists included
==============================================  =============================================

Power is 20.68 mW a lane (1.1: 20.29) and 101.38 mW for the block (1.1: 98.45), within
the goals of 21.0 and 102.0 mW. The spare flops' clock pins, the islands' clock buffers
and the lanes' clock buffers in the top account for most of the rise; the block keeps
0.6% of headroom. The lane's clock skew is 0.494 ns (1.1: 0.115) and the top's 1.403 ns
(1.1: 0.337), since the shifted gates and the spare flops on island buffers are counted;
a top spare on an island buffer far from the tree sees its clock up to 1.16 ns after the
registers' mean at the slow corner (4.20 against 3.05 ns in the flow's estimate), and a fix that uses one should move its clock pin
to a nearby leaf.

Release
-------

``signoff run --release`` on both configurations at e803a00, the commit that records these
figures (nothing of the layout changed since 9f70d39), on the clean run's layouts::

   SIGNOFF PASS arf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arf_top: 31 passed; not applicable: frozen, rebuilt, faults

Both record checks passed, and both runs note that a release of over 10,000 cells leaves
out the extra DRC rules, which the clean run ran on the same GDS. ``make handoff`` then
wrote set 1.2 of both levels, 13 files each with the spare lists, naming e803a00. A clean
checkout of dfb07a7 still builds release 1.1 to GDS (``make gds-top views-top``, 2.5
minutes on 4 threads), and its routed lane DEF is the same file as an 8-thread build of
it; its sign-off was not rerun.

Not run or open
---------------

* Density rules (off in every configuration, as before).
* A metal-only fix of the top; the trial covers the lane only. A lane fix also changes
  lane metal under the top's wires over that lane, so those top nets must be rerouted
  against the fixed lane, as the kit-update ECO of release 1.0 found.
* Stitching each gate group together, which would take the top's remaining scan-hop
  buffers.
