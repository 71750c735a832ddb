Power recovery (revision 1.1)
=============================

Revision 1.1 is the block of release 1.0 at lower power, built from its RTL on the new kit
release. The goals are 21.0 mW for a lane and 102.0 mW for the block (the top's own cells and
memories and each lane's run) in the sustained workload run at the typical corner. The clean
run of af2038d gave 20.29 mW a lane and 98.45 mW for the block, with SIGNOFF PASS at both
levels (run table, clean sign-off 1.1).

======================================  =============  ===========  ===============
``power_mw``, workload run, typical     release 1.0    revision     change
                                        after its ECO  1.1
======================================  =============  ===========  ===============
``arf_lane``                            23.31          20.29        -3.02 (-13.0%)
the top's own cells and memories        20.89          17.29        -3.60 (-17.2%)
``arf_top`` (the block)                 114.12         98.45        -15.67 (-13.7%)
======================================  =============  ===========  ===============

Release 1.0's figures are from the sign-off runs ``arf_lane_eco`` and ``arf_top_eco`` in the
clean run of aaa7eb6, revision 1.1's from the clean run of af2038d.

Changes and what each gave
--------------------------

Each row is a build of both levels on the new release and a ``--only power,slack`` sign-off
run of it (the last row is the clean whole run). The top's figure is its own part.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - lane mW
     - top's own mW
     - notes
   * - native 1.0
     - release 1.0's RTL (ad98e33) built natively on the new release: synthesis and repair on
       its Liberty and RC from the start, in place of the ECO's swap and added repair
     - 23.05
     - 20.72
     - lane setup +1.010, hold +0.041 ns
   * - E1
     - timed placement and setup repair told to give spare slack to area and power
       (``set_opt_config -spend_slack``), and a power recovery pass after the routes' repair
     - not measured
     -
     - dropped: 479 more cells and 3,357 um2 more area, setup at route +0.031 ns; the
       recovery pass was taken back by the repair itself (it ended worse than it began)
   * - E2
     - the power recovery pass alone (0.3 ns of setup kept in hand), and ``sg13g2_buf_2``
       allowed in the clock tree
     - 23.07
     -
     - dropped: 937 cells sized down for no saving (logic -0.08, repair buffers +0.09 mW),
       setup fell to +0.460 ns and hold to +0.036 ns; the tree took 8 ``buf_2`` only
   * - gates 1
     - clock gates on the memory wrappers' read data, the lane's input, solve and gate
       fields, the reciprocal's operands, the MAC sums and the sine address, and the top's
       step slopes, sine data and control counters (30ceb1f)
     - 21.30
     - 16.60
     - lane registers 9.92 to 8.48 mW, clock tree 3.84 to 3.38 mW; the top's bank read
       data 2.08 to 0.07 mW; lane hold +0.039 ns, under release 1.0's +0.060
   * - gates 2
     - the lane's calibration and sine captures gated to the cycle before each use
       (38e5c23)
     - 20.26
     - 16.33
     - lane registers 7.73 mW, clock tree 3.00 mW; top hold -0.00004 ns on a scan hop from
       a gated bank register (failed)
   * - hold margins
     - repair hold margin 0.12 ns in the lane and 0.09 ns in the top (e68bedb, 84238a1);
       clean run of af2038d
     - 20.29
     - 17.29
     - lane hold +0.077, top +0.074 ns; the top's clock tree came out 0.74 mW higher
       (915 buffers against 813) and its hold buffers 0.25 mW higher

The gates gave nearly all of the saving, as the breakdown before predicted. The native
build alone saved 0.26 mW a lane and 0.17 mW in the top. Neither kind of flow work on
repair saved anything: the lane's logic draws its power in the solver's and MAC's
multipliers, which are busy in this run whatever their size, and the repair buffers sit
mostly on nets that rarely switch. The top's clock tree varies by about 0.7 mW between
placements of the same RTL, which is the largest noise in these figures.

Before: release 1.0 under the new kit release
---------------------------------------------

Release 1.0 after its kit-update ECO draws 23.31 mW in one lane and 114.12 mW for the
whole block, which is the top's own 20.89 mW and four times the lane's run. These are the
``power_mw`` figures of the sign-off runs ``arf_lane_eco`` and ``arf_top_eco`` in the
clean run of aaa7eb6. Sign-off takes them at the typical corner (typ_1p20V_25C) from the
activity of the sustained workload run (``test=workload``) on the routed netlist, over the
whole run of 519,496 ns. Every figure below comes from that clean run unless it says
otherwise.

The tables were made with ``scripts/power_breakdown.py``, which adds up the power check's
table of instances by kind of cell, by unit and by register group. It tells gated
registers from free-running ones by walking each clock pin back through buffers to a
clock gate, and gives each unnamed cell the unit of the nearest register or memory that
it feeds (or, failing that, of the nearest one that feeds it). Its sums equal
``power_mw`` within 0.1%::

   scripts/power_breakdown.py build/signoff/arf_lane_eco_full build/eco/arf_lane/eco.v
   scripts/power_breakdown.py build/signoff/arf_top_eco_full build/eco/arf_top/eco.v \
       --block arf_lane=build/signoff/arf_lane_eco_full/report.json

By kind
~~~~~~~

The top's column is its own cells and memories, without the lanes.

===============================  ==============  ========  =============  =======
kind                             lane instances  lane mW   top instances  top mW
===============================  ==============  ========  =============  =======
registers, free-running clock    1,535           8.55      1,173          4.90
registers, gated clock           2,744           1.42      2,957          2.99
clock gates                      43              0.09      26             0.06
clock tree buffers               731             3.94      821            5.32
combinational                    23,658          5.48      3,921          0.50
synthesis buffers and inverters  2,508           1.05      409            0.04
repair and port buffers          6,690           1.68      11,967         4.19
memories                         2               1.10      9              2.88
total                                            23.31                    20.89
===============================  ==============  ========  =============  =======

Of the free-running registers, 392 in the lane (1.88 mW) and 468 in the top (1.93 mW)
have a load enable, which synthesis built as a multiplexer in front of the flop. The
clock tree splits as follows. In the lane the leaf buffers of the free-running clock take
2.49 mW (204 buffers), the levels above them 1.07 mW, the buffers below the clock gates
0.18 mW and the memory clock buffers 0.21 mW. In the top the same parts take 2.25, 2.03,
0.46 and 0.59 mW. The repair buffers are mostly ``rebuffer`` (1.38 mW in the lane,
2.35 mW in the top) and, in the top, ``max_length`` repeaters on the long buses
(1.28 mW).

By unit
~~~~~~~

Clock tree buffers form a row of their own, since most of them serve several units.

.. list-table::
   :header-rows: 1

   * - lane unit
     - cells
     - registers
     - mW
   * - ``u_solver``
     - 22,662
     - 1,285
     - 8.80
   * - ``u_apply``
     - 8,213
     - 586
     - 6.17
   * - clock tree buffers
     - 731
     -
     - 3.94
   * - the lane's own registers and their logic
     - 2,108
     - 343
     - 1.69
   * - memories (2 x 64x64)
     - 2
     -
     - 1.10
   * - ``u_buffer``
     - 754
     - 220
     - 0.83
   * - ``u_steering``
     - 1,632
     - 669
     - 0.57
   * - ``u_store``
     - 1,809
     - 1,176
     - 0.21

.. list-table::
   :header-rows: 1

   * - top unit
     - cells
     - registers
     - mW
   * - four lanes, each at its own run
     - 4
     -
     - 93.23
   * - clock tree buffers
     - 821
     -
     - 5.32
   * - ``u_crossbar``
     - 6,722
     - 1,091
     - 5.31
   * - ``u_merge``
     - 9,345
     - 2,279
     - 3.92
   * - memories (8 x 512x64, 1 x 256x32)
     - 9
     -
     - 2.88
   * - ``u_distributor``
     - 2,467
     - 328
     - 2.28
   * - ``u_sequencer``
     - 669
     - 118
     - 0.62
   * - ``u_control``
     - 668
     - 174
     - 0.46
   * - ``u_ring``, reset synchronizers, scan input buffers
     - 582
     - 140
     - 0.09

Register groups
~~~~~~~~~~~~~~~

The 15 groups that draw the most at each level. A group is a register name without its
indices, "enable" says whether synthesis gave it a load enable, and "toggles" is the mean
number of transitions of its Q outputs in one 8.695 ns core cycle.

=================================================  =====  ======  =========  =====  =======
lane register group                                clock  enable  registers  mW     toggles
=================================================  =====  ======  =========  =====  =======
u_solver.g_element[].value[]                       gated  no      576        0.665  0.018
in_data_q[]                                        free   yes     128        0.513  0.026
u_solver.g_multiplier[].u_multiplier.product_k1[]  free   no      74         0.457  0.180
u_solver.g_multiplier[].u_multiplier.product_k2[]  free   no      74         0.455  0.215
u_solver.g_multiplier[].u_multiplier.product_k3[]  free   no      74         0.447  0.209
cal_north_q[]                                      free   no      64         0.312  0.060
cal_south_q[]                                      free   no      64         0.311  0.052
u_apply.g_mac[].u_mac.product_k3[]                 free   no      35         0.297  0.407
u_apply.g_mac[].u_mac.product_k1[]                 free   no      35         0.291  0.408
u_apply.g_mac[].u_mac.sum_real[]                   free   yes     37         0.269  0.349
u_apply.g_mac[].u_mac.sum_imag[]                   free   yes     37         0.269  0.349
u_buffer.u_pong.rdata[]                            free   no      64         0.261  0.026
u_apply.g_mac[].u_mac.product_k2[]                 free   no      35         0.261  0.407
u_apply.g_segment[].field[]                        gated  no      128        0.260  0.026
u_buffer.u_ping.rdata[]                            free   no      64         0.255  0.026
=================================================  =====  ======  =========  =====  =======

=================================  =====  ======  =========  =====  =======
top register group                 clock  enable  registers  mW     toggles
=================================  =====  ======  =========  =====  =======
u_crossbar.g_bank[].u_cal.rdata[]  free   no      512        2.078  0.002
u_merge.g_entry[].stored[]         gated  no      1551       1.582  0.009
u_merge.g_capture[].stored[]       gated  no      564        0.312  0.024
u_merge.out_beat[]                 gated  no      141        0.299  0.096
u_crossbar.bank_address[][]        free   yes     72         0.286  0.008
u_distributor.lane_data[]          gated  no      128        0.267  0.103
u_distributor.in_data[]            gated  no      128        0.257  0.106
u_crossbar.sine_wdata[]            free   yes     32         0.161  0.001
u_crossbar.sine_addr_q[][]         free   no      40         0.158  0.013
u_crossbar.sine_data[]             free   yes     32         0.142  0.050
u_crossbar.u_sine.rdata[]          free   no      32         0.140  0.048
u_crossbar.step_slope[][]          free   yes     28         0.110  0.000
u_crossbar.load_data[]             gated  no      128        0.087  0.003
u_crossbar.cal_north[]             gated  no      64         0.081  0.060
u_control.dropped[]                free   yes     16         0.079  0.000
=================================  =====  ======  =========  =====  =======

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Most of the lane's power is its two arithmetic units. The solver and the apply MAC take
15.0 of the lane's 23.31 mW, and their registers toggle often: each bit of the solver's
multiplier products makes 0.18 to 0.22 transitions a cycle and each of the MAC's 0.35 to
0.41. These pipelines work
through the whole measured run, because the workload is sustained. The solver's schedule
runs from cycle 0 to cycle 120 of each 128-cycle bin, so it is busy 121 cycles of 128,
and one apply MAC makes the 128 products of a bin in 128 cycles, so it never idles.
Gating either saves a few percent of its clock power at most. The memory enables are
already asserted only on an access, and the merge's entries (1,551 registers) already
sit behind their gates at 1.0 uW each.

The power that the run can give back is clock power spent on registers that hold. In the
idle window below, a free-running register that never changes still costs about 5 uW at
its clock pin. Each leaf buffer of the free-running clock (12 to 13 uW) serves about seven
registers, which adds about 1.6 uW a register in the lane and 1.9 uW in the top. Since
these registers draw almost nothing but clock, a group moved behind a gate saves about
its power times the share of cycles in which it does not load, and its leaf buffers move
below the gate too. A new gate costs about 2 uW.

.. list-table::
   :header-rows: 1

   * - change
     - registers
     - mW now
     - loads in
     - expected saving, mW
   * - lane: gate the buffer read-data registers (``u_buffer.u_ping.rdata``,
       ``u_pong.rdata``) with the read of the cycle before
     - 128
     - 0.52
     - about 5% of cycles (read enable)
     - 0.45
   * - lane: load the calibration and sine capture registers (``cal_north_q``,
       ``cal_south_q``, ``sine_data_q``) only in the lane's own slots, behind a gate
     - 160
     - 0.76
     - 4 cycles of 128 on each bus
     - 0.7
   * - lane: gate the input beat register ``in_data_q`` with its valid in place of the
       enable multiplexer
     - 128
     - 0.51
     - one beat in 16 cycles
     - 0.45
   * - lane: gate the other enable-multiplexer registers that hold between uses (the
       reciprocal's ``norm``, ``reciprocal_real``, ``reciprocal_imag``, ``seed_held``
       and the small control groups), but not the MAC sums, which load every cycle
     - 177
     - 0.75
     - a few cycles of each bin
     - 0.6
   * - top: gate the calibration banks' read-data registers
       (``u_crossbar.g_bank[].u_cal.rdata``)
     - 512
     - 2.08
     - about 2.6% of cycles (each bank is read four times a bin)
     - 1.9
   * - top: gate the sine table's read-data register and the enable-multiplexer
       registers that hold (``bank_address``, ``sine_wdata``, ``sine_data``,
       ``step_slope``, the control and sequencer counts)
     - 463
     - 1.85
     - headers, loads and slots
     - 1.5
   * - both: leaf buffers of the registers above, which move below the new gates
     -
     - 0.9 lane, 1.9 top
     -
     - 0.7 lane, 1.5 top
   * - both: repair on the new release's own RC from the start, in place of the ECO's
       added repair, and no buffer left driving nothing
     -
     - 1.68 lane, 4.19 top
     -
     - not estimated

Before the cost of the native build's hold buffers, these give about 2.9 mW in the lane
and 4.9 mW in the top's own cells, so about 20.4 mW a lane and 98 mW for the block,
against goals of 21.0 and 102.0 mW. The lane's margin is small, so its clock tree and
repair work count too. None of these changes touches the solver's or the MAC's pipeline.

After: revision 1.1
-------------------

From the clean run of af2038d (``scripts/power_breakdown.py`` on ``arf_lane_full`` and
``arf_top_full``, the top with each lane's run as a block).

===============================  ==============  ========  =============  =======
kind                             lane instances  lane mW   top instances  top mW
===============================  ==============  ========  =============  =======
registers, free-running clock    884             5.48      493            2.06
registers, gated clock           3,397           2.24      3,646          3.13
clock gates                      55              0.12      40             0.09
clock tree buffers               745             3.00      915            4.42
combinational                    24,116          5.59      3,904          0.49
synthesis buffers and inverters  1,720           0.83      284            0.05
repair and port buffers          7,772           1.94      11,351         4.18
memories                         2               1.10      9              2.88
total                                            20.29                    17.29
===============================  ==============  ========  =============  =======

The lane's free-running registers are now mostly the solver's and MAC's pipelines, which
load every cycle of the run. The top's bank read data fell from 2.08 to 0.07 mW and its
free-running registers from 4.90 to 2.06 mW. What is left free-running with a load enable
is 323 registers in the top (1.26 mW, mostly ``bank_address``, whose enables decode the slot
counter and the distributor's load request rather than a register). The repair buffers
grew in the lane (1.68 to 1.94 mW): the hold buffers of the gated input captures and the
larger hold margin.

Idle power
----------

The block idles between bursts, so its idle power is recorded as well, not as a goal,
in configurations of its own (``signoff/arf_lane_idle.toml`` and
``signoff/arf_top_idle.toml``). Each includes its level's signed-off configuration and
adds only the window, and the top's counts each lane with the lane's idle figure in
place of its whole run. The signed-off configurations carry no window.

The workload run has no gap between range blocks. It loads the tables from 4,708 ns,
sends the first header at 78,164 ns and the three range blocks back to back, takes its
last input beat at 505,610 ns and its last output beat at 507,036 ns. It then writes
``STATUS`` 32 times over the ring, reads it back and waits 300 core cycles, and ends at
519,496 ns. These times come from the bench on the RTL of aaa7eb6 in the simulator, with
a monitor around it that printed the handshakes, and the run ended at the same time as
sign-off's. The nearest window with no range block in flight is therefore the tail:
from 508,000 ns, about 110 core cycles after the last output beat, to the end of the run
(11.5 us, 1,322 core cycles). Only the ring and its control handshake move in it. The
table loads at the start also have no range block in flight, but the top writes its
memories then. The bench prints no time as a FIGURE (its figures count cycles), so the
window is a time in ns.

Release 1.0 was measured with ``--only power`` on the ECO layouts of the clean run, in
configurations outside the project that include ``arf_lane_eco.toml`` and
``arf_top_eco.toml`` of aaa7eb6 and add the same window (and, at the top, the lane's idle
figure as ``macro_mw``).

================================  =============  ========  ===========  ========
``power_mw``                      1.0 whole run  1.0 idle  1.1 whole    1.1 idle
================================  =============  ========  ===========  ========
``arf_lane``                      23.31          11.51     20.29        7.20
``arf_top`` (the block)           114.12         56.94     98.45        35.49
the top's own cells and memories  20.89          10.92     17.29        6.69
================================  =============  ========  ===========  ========

Revision 1.1 was measured the same way on the layouts of its clean run, with
``signoff/arf_lane_idle.toml`` and ``signoff/arf_top_idle.toml`` (the lane's idle figure,
7.20 mW, as ``macro_mw``). Its bench gives the same cycle count as release 1.0's (59,747),
so the last output beat falls at the same time, before the window. The block's idle power
falls by 38%, more than its whole-run power, since in the idle window nearly every new gate
stays closed.

Idle power is all clock. The split that follows is release 1.0's, from the idle run of its
ECO layouts; revision 1.1's idle power was not broken down by kind. In release 1.0's lane,
7.61 mW goes to the free-running registers, 3.76 mW to the clock tree and 0.13 mW to the
clock gates and memories, and the gated registers, logic and repair buffers draw nothing.
In release 1.0's top, its own part draws 5.57 mW in the free-running registers, 4.88 mW in
the clock tree and 0.36 mW in the memories. The
sign-off note that the lanes' power at the top "is only what Liberty and power.macro_mw
state" is expected here, since the idle configuration replaces each lane's own run with
its idle figure.

Supply drop with the TopMetal2 feed
-----------------------------------

Sign-off fed each level at all its TopMetal1 pin shapes, which at the top lie only in
the north and south bands. The chip feeds the block from its TopMetal2 grid instead
(*Azimuth reconstruction filter bank: integration notes*, Supply feed from TopMetal2).
``scripts/supply_sources.py`` writes the crossings of that grid with the top's
TopMetal1 straps into ``signoff/arf_top_sources.toml`` (406 points on each net), and a
configuration of the 1.0 ECO top that also includes that file was run with ``--only ir``.

======================================  ================  ================
feed (release 1.0 ECO, 114.1 mW)        VDD               VSS
======================================  ================  ================
top, TopMetal1 pin shapes (clean run)   0.208% (2.49 mV)  0.208% (2.49 mV)
top, TopMetal2 crossings                0.101% (1.21 mV)  0.126% (1.51 mV)
lane, its own TopMetal1 pins            0.096% (1.15 mV)  0.085% (1.02 mV)
both levels with the TopMetal2 feed     0.20%             0.21%
======================================  ================  ================

With the crossings the worst drop moves from the middle of ``u_lane0``'s straps (2.49 mV)
to the top's clock buffers at the edge of the north band (clkbuf_5_4_0_core_clk at
4,602.7, 1,206.3 um on VDD and clkbuf_1_0_0_core_clk at 2,579.3, 1,202.4 um on VSS). At
the one point where the analysis reads each lane, the lanes now see 0.43 mV on VDD and
under 0.01 mV on VSS, against 2.49 mV on both before. The top stays well within its 1.0% and
both levels together within 3%. The resistance of the TopVia2 arrays at the crossings is
not in the analysis, since each source is an ideal point on TopMetal1.

In revision 1.1 the top's sign-off takes these crossings as its sources in every run.
The clean run of af2038d read the top's worst drop at 0.132% on VDD (1.58 mV, at
``clkbuf_8_2_0_core_clk``, 3,200.9, 1,296.0 um) and 0.100% on VSS (1.20 mV), and the
lane's at 0.083% on VDD and 0.118% on VSS (1.42 mV), so both levels together stand at
0.25% against 3%.

Current density
---------------

Sign-off does not judge current density, so ``scripts/check_current_density.py`` does, in
``make signoff``. It reads each level's supply currents from the sign-off IR run
(``ir/VDD.current.csv`` and ``VSS.current.csv``), the width of each supply wire and the cuts
of each via array from the routed DEF, and the DC limits (``DCCURRENTDENSITY AVERAGE``) of
the technology LEF, which hold for 11 years at 105 C (SG13G2 Process Specification, section
2.15, Maximum Current Densities). The IR run's currents are at the typical corner. The check
computes each corner's power on the same netlist, parasitics and activity, and scales the
currents to the corner that draws the most current: the fast corner (fast_1p32V_m40C), by
1.139 in the lane and 1.138 at the top (supply current 19.2 mA a lane and 93.1 mA for the
block). Segments inside cell and memory pins, which the DEF does not give, are judged at
the layer's least width, which is pessimistic. It fails on a missing table, an unparsed
line or a layer without a limit, and it was seen to fail on a LEF with the Metal1 limit
lowered and on currents scaled by 1,000.

Worst ratio of current to limit, clean run of af2038d:

=============  ============  ===========
layer          ``arf_lane``  ``arf_top``
=============  ============  ===========
Metal1         0.334         0.513
Via1 to Via4   0.021         0.027
Metal4         0.049         0.056
Metal5         0.008         0.005
TopVia1        0.018         0.023
TopMetal1      0.000         0.018
=============  ============  ===========

The lane's TopMetal1 carries no current in its own run because sign-off feeds the lane at
those pins; that current appears in the top's run. The worst ratios lie on Metal1 inside
cell pins, judged at the least width.

Scripts written once
--------------------

The review of release 1.0 found scripts written twice. With one revision on main, the ECO
stage and its copies of the route, clock tree and scene setup left with release 1.0's ECO.
The two power-grid scripts became one (``flow/pdn.tcl``, with the top's lane straps in a
file of their own), and the clock tracing of scan stitching and of the floorplan check one
procedure (``flow/clock_source.tcl``). A build of release 1.0's RTL with the merged
scripts gave both levels' supply nets exactly as before (the DEF's special nets compared
line by line), and the release-match check compares the straps with release 1.0's on every
sign-off run.

Runs that failed on the way
---------------------------

- The first native builds placed every pin anew: 499 of the lane's 502 pins had moved
  against release 1.0's pin order. The flow now places each pin from that pin order.
- Gates 2 missed hold at the top by 0.00004 ns (a scan hop from a gated bank read
  register), and the lane's hold read +0.052 ns at 0.05 ns of margin, then +0.057 at 0.075
  and 0.09 ns, under release 1.0's +0.060. The margins above came from these runs.
- The first whole ``make signoff`` of the hold margins (at e68bedb) failed the lane's
  record check, as expected before ``--record``, and so stopped before the top's run. The
  floorplan check also found a tie cell without a load at the top, which repair had left.
  Unloaded tie cells are now removed with the buffers, and both sign-off runs always run.
- CI failed once: its function runs did not write the kit release that the
  configurations now name.
