Release 3.0: the 16-gate derivative
===================================

Release 3.0 is revision 3.0, the 16-gate derivative of release 2.0, with the outline that
its RTL freeze fixed now in the specification's limits as die-area goals (lane at most
1,594,000 um2, top at most 11,001,000 um2) and the findings of its review before release
answered (design review, *Findings on revision 3.0*). Figures below name the commit whose
build gave them.

Since the freeze
----------------

The freeze's record run at 7fef63e gave SIGNOFF PASS at both levels and the lane's trial.
What changed after it, and why:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - effect on the layout
   * - die-area goals in the limits
     - the outline joins the limits at the RTL freeze
     - none; the lane is 1,593,031 um2 and the top 11,000,366 um2
   * - ``APPLY_MACS`` a parameter of ``arf_top``, passed to the sequencer and
       distributor, which stop elaboration at any value but 2 (R1)
     - a top built at one MAC elaborated and failed only in simulation
     - none: both synthesized netlists byte for byte those of the freeze, and the freeze's
       routed netlists proved equal to the changed RTL
   * - the metal-only stage stops on a spare flop clocked or reset from another source
       than the register it replaces (R2)
     - only sign-off caught the ``spare_22`` patch
     - none on the base; the lane's trial passes the stage as before
   * - integration notes for revision 3.0, spare list with clock net and leaf (R3),
       fill and density (R4)
     - the notes gave release 2.0's strip and straps
     - none
   * - three bench checks (R5)
     - weaknesses listed in the bench's record
     - none

A first try passed ``APPLY_MACS`` to the lanes as well. Synthesis then wrote the lane
instances with the parameter, which the lane's own netlist does not declare, and
sign-off's lane mutant bench, which puts a mutated lane netlist into the top, stopped at
build (``Parameter not found: 'APPLY_MACS'``). The lanes now keep their own default, and
the top passes its value to the sequencer and the distributor only.

The fix stage's new check, on the lane's ``spare_22`` patch (the freeze's first trial)::

   metal_fix: 12 pins on 2 spares: spare_22_a21oi_1_0 spare_22_sdfrbpq_1_1
   Error: metal_fix.tcl, 216 spare spare_22_sdfrbpq_1_1 in the place of u_buffer.macro_enable[0]$_DFF_PN0_
     has CLK on clknet_leaf_5__00157_ from _00157_, the register on clknet_leaf_132_core_clk from core_clk

The ``spare_23`` patch passes it (11 nets changed, no cell changed, masks Metal2 to Metal5
and Via1 to Via4 only). Leaves of one clock are different nets (the register is on
``clknet_leaf_132_core_clk`` and ``spare_23``'s flop on ``clknet_leaf_139_core_clk``), so
the check follows each pin up through the tree's buffers and inverters to its source.

The bench's new checks, each seen to fail once on a scratch copy that was not committed:

.. list-table::
   :header-rows: 1

   * - check
     - passing runs
     - bad input and its failure
   * - size change judged in cycles of moving output, with a 300-cycle output stall at every
       other change in ``header_pairs`` (bound 16 cycles: 13 merge beats ahead, its own,
       2 from the capture flop)
     - 4 changes judged, 2 stalled, at most 1 cycle
     - size-change wait removed: 33 cycles, and 199 across a stall
   * - ``s_axis_tready`` within 37.6 cycles of each core reset release
     - 18 landings, at most 36 cycles (``core_reset`` seed 6), 24 after every long reset
     - one more synchronizer stage on the ring's resend request: 38 cycles at seed 6; seed 1
       passes with 37
   * - ``STATUS``, ``BLOCKS`` and ``DROPPED`` read across 30 core resets, released 5 ring
       cycles before to 4 after a read's first byte
     - every read equals the value before or after the reset
     - release 2.0's read timing: ``STATUS`` 0010 between 0410 and 0400, ``DROPPED`` 0001
       between 0101 and 0000 (seed 1; seed 6 tears ``DROPPED`` only)

Weak points of these checks: the control-landed bound has about 1.6 cycles of margin and
rests on the control unit's own description of its 16-cycle loading scale; an extra core
side stage could pass it. ``BLOCKS`` stays 0 in the core-reset runs, since no block passes
with the tables invalid, and a value under 256 cannot show a torn read, so a torn
``BLOCKS`` read is not shown. The size-change check catches a removed wait but not one cut
short by a few cycles. The twelve runs take 17.3 s together, and the top's mutants stay
27 of 30 and 15 of 20 (survivors 12, 18, 23, 90, 91, 98, 103 and 107 as before, with
their written arguments; 103, ``status_req`` stuck at 0, only gives a newer snapshot,
which the specification allows); the lane's are 30 of 30 and 20 of 20.

Record run
----------

One ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of c24bd44, in an
empty build folder, rebuilt both levels to GDS, ran the whole sign-off of both levels and
the lane's trial, the kit's extra DRC rules on both levels and every own check, and wrote
hand-off set 3.0 (about 70 minutes). Both synthesized netlists were those of the freeze,
and so was every figure: the run repeats the freeze's record run at 7fef63e to the last
digit, and ``runs/signoff.csv`` did not change. The routed pictures were drawn again from
this run and are byte for byte the committed ones::

   SIGNOFF PASS arf_lane_16gate: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS arf_top_16gate: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS arf_lane_16gate_metal_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 986 s      (arf_lane_16gate_drc, extra rules)
   PASS  drc          3 of 3 items passed, 2424 s     (arf_top_16gate_drc, extra rules)
   FAIL top fast: 88 spare flops, 0 off functional leaves, 2 outside the arrival range of the
        functional registers within reach (latest +0.7 ps past its range's end, ...)
   check_targets: FAIL (1 failures)

The one failure is the pending spare clock rule (``signoff/pending``), at the same two
flops of ``spare_07`` as at the freeze. Every other own check passed: flat timing, the
equivalence of both routed levels, four-state, scan shift through all 11 chains (2,295
and 2,294 flops a lane chain, 2,246, 2,245 and 146 in the top), the floorplan, pin order
and straps of both levels, the feed points (446 crossings a net), the clock table, IR of
both levels together, current density, strict antenna deck, banned cells in every
netlist, the counters' bench and the multiplier proof.

.. list-table::
   :header-rows: 1

   * - figure
     - ``arf_lane_16gate``
     - ``arf_top_16gate``
   * - die area (goal)
     - 1,593,031 um2 (at most 1,594,000)
     - 11,000,366 um2 (at most 11,001,000)
   * - setup, slow corner
     - +0.661 ns
     - +0.709 ns
   * - hold, fast corner (reserve +0.030)
     - +0.066 ns
     - +0.058 ns
   * - flat timing, setup / hold at fast
     - 
     - +0.415 / +0.052 ns
   * - power, 16-gate workload, typical
     - 32.81 mW (goal 34.5)
     - 160.30 mW (goal 166.0)
   * - IR drop
     - 0.162%
     - 0.184% (0.346% together)
   * - utilization, routed
     - 51.4% (50.9% without spares)
     - 
   * - functional registers' skew, slow
     - 0.163 ns (at most 0.20)
     - 0.224 ns (at most 0.40)
   * - spare flops in their range, fast
     - 56 of 56
     - 86 of 88 (pending)
   * - spare flops on gated leaves (hand-off list)
     - 32 of 56
     - 74 of 88
   * - current density, worst of the limit
     - 0.311 (Metal1)
     - 0.525 (Metal1)
   * - throughput
     - 1.9998 (16-gate), 3.99878 (8-gate) cycles a beat
     - same
   * - mutants
     - 30/30, 20/20
     - 27/30, 15/20

Worst routed paths
------------------

Setup at the slow corner and hold at the fast corner, ``func`` mode, from the sign-off
reports and the flat timing run:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - slack
     - from
     - to
   * - lane
     - setup
     - +0.661 ns
     - ``u_solver.g_multiplier[0].u_multiplier.factor_xb[1]``
     - ``u_solver.g_multiplier[0].u_multiplier.product_k3[33]``
   * - lane
     - hold
     - +0.066 ns
     - ``u_solver.g_element[4].value[31]``
     - ``u_solver.g_element[9].value[31]``
   * - top
     - setup
     - +0.709 ns
     - ``u_crossbar.g_bank[1].u_cal.u_macro`` (read data)
     - ``u_crossbar.g_bank[1].u_cal.rdata[41]``
   * - top
     - hold
     - +0.058 ns
     - ``u_crossbar.bank_write[7]``
     - ``u_merge.g_capture[3].stored[25]``
   * - flat
     - setup
     - +0.415 ns
     - ``u_lane0/u_solver.g_multiplier[0].u_multiplier.factor_xb[1]``
     - ``u_lane0/u_solver.g_multiplier[0].u_multiplier.product_k3[35]``
   * - flat
     - hold
     - +0.052 ns
     - ``u_crossbar.bank_address[1][7]``
     - ``u_crossbar.g_bank[1].u_cal.u_macro`` (address)

The lane's setup path is the solver's multiplier product stage, as in revision 2.0, and in
flat timing the same path reads 0.25 ns less, as at the freeze. The top's setup path is a
calibration bank's read into its capture flop. Every hold path keeps the +0.030 ns
reserve, the flat one with 0.022 ns to spare.

Release runs
------------

``signoff run --release`` on c24bd44 in the record run's build::

   SIGNOFF PASS arf_lane_16gate: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arf_top_16gate: 31 passed; not applicable: frozen, rebuilt, faults

Both runs passed ``goals`` (4 of 4, die area among them) and ``record`` (17 and 18 items
against ``runs/signoff.csv``), and DRC and LVS again (lane 425 s and 587 s, top 683 s and
730 s). The two runs took about 14 and 22 minutes, the lane's beside the top's extra DRC
rules of the record run.

Hand-off set 3.0 was written by the record run and names c24bd44 in both manifests.

Pictures
--------

``doc/images/arf_lane_routed.png`` and ``doc/images/arf_top_routed.png`` are the record
run's (drawn again from it by ``make routed-images``, byte for byte the committed ones).

Not done or open
----------------

- The spare clock rule at the top stands pending (2 of 88, 0.7 ps, a range of no width);
  the release is therefore not signed off as a whole, though every sign-off configuration
  passes.
- The kit's density rules were not run; the block carries no fill (integration notes,
  *Fill and density*).
- The top's three surviving mutants keep their written arguments; none is proved.
