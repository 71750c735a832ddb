Azimuth reconstruction filter bank: design review
=================================================

The plan was reviewed before design work by reviewers who had no part in it. They
worked concrete cases through it and reported only faults they could show. A second
round of cases came later from a reading of the plan and the requirements. Each row
gives the failing case, the fix now in the specification, and the bench run, assertion
or layout run that covers it. Runs are the testbench's ``+test`` names.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A flipped beat kind or a late TLAST locked the input, and a core reset in mid-block
       or mid-load left a shifted table marked valid.
     - serious
     - A block is one header and exactly 4,096 samples. Early close pads the open group
       and flags it, extra samples are dropped and flagged, and a valid bit sets only when
       TLAST falls on the table's last beat.
     - runs ``malformed``, ``loads``, ``core_reset``
   * - D2
     - Under a long output stall the last groups of a block were solved with the next
       block's steering.
     - serious
     - A header waits until every group of the previous block has started its solve and
       the last one has passed its steering step.
     - run ``stalls`` (stall across a block boundary)
   * - D3
     - The step-phasor reads had no slot on the single-port sine table.
     - serious
     - The top reads the 12 step phasors in a slot of its own after each header, before
       the block's first solve.
     - every run's first group; assertion of one request per table per cycle
   * - D4
     - After a reset of one domain the control and status handshakes depended on the
       parity of earlier writes.
     - serious
     - Four-phase transfers. The ring resends control after its own reset, and the core
       holds ``control_needed`` from its reset until a transfer lands, with
       ``s_axis_tready`` low meanwhile.
     - runs ``core_reset``, ``ring_reset``
   * - D5
     - Buffer writes and apply reads shared a single-port macro at fixed cycles, and a
       stall or gap lost a gate.
     - serious
     - Reads have priority and a colliding write waits in the lane's input register. The
       apply is started centrally per gate, so gaps and stalls do not shift the phases.
     - run ``stalls`` with random gaps and stalls; buffer assertions in the lane
   * - D6
     - Hold into the SRAM inputs needed about 1,200 delay cells that the late kit bans.
     - serious
     - The macros' clock pins are clocked about 0.8 ns early.
     - routed runs: memory input hold met at slow and fast with no delay cell (run record
       of the first sign-off)
   * - D7
     - A lambda update could land between lanes' solves of one group.
     - minor
     - Control is shadowed and taken whole at a header.
     - run ``control``
   * - D8
     - A real loading on a complex diagonal could cancel a pivot.
     - serious
     - Each pivot is loaded along its own quadrant, so its magnitude is at least lambda.
     - run ``singular``
   * - D9
     - ``solve_start`` waited for lane 3, so the real deadline was about 113 cycles.
     - minor
     - The sequencer starts solves per lane, 4 cycles apart, and lanes present their sine
       addresses themselves. ``P`` is complete by lane cycle 120.
     - lane assertions on the solve deadline and on ``P`` ready before use; ``workload``
       throughput figure
   * - D10
     - A second apply MAC cannot raise throughput on 8-gate blocks.
     - minor
     - ``APPLY_MACS`` stays 1 unless the first synthesis puts the lane far below its
       estimate.
     - cell count at first synthesis in the run records
   * - D11
     - The lane's buffer macros faced each other across a narrow channel.
     - serious
     - North-west macro in R0 and south-west macro in MX, both facing open core.
     - lane placement run and floorplan check
   * - D12
     - The first lane outline held 18,000 cells at 52% only with unrealistically small
       cells.
     - serious
     - The lane is planned at about 1.0 mm2 (1,325 x 755 um).
     - floorplan check on the placed lane
   * - D13
     - The SRAMs have no fast_1p32V_m40C view.
     - minor
     - The fast_1p32V_m55C view stands in at the fast corner.
     - sign-off configuration's corners

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 300-cycle input pause after beat ``32m+28`` let lane 0 free its coefficient entry
       while lane 1 still needed it, and bin ``4(m+1)+1`` used the wrong inverse.
     - serious
     - One sequencer starts each gate once its four beats are in, reaching lane ``l``
       ``4l`` cycles later, and releases an entry only at its group's gate 7 start in all
       lanes.
     - run ``stalls`` (idle after beat ``32m+28`` and one beat into a group)
   * - R2
     - A table load accepted while accepted groups were still unsolved changed the table
       under them.
     - serious
     - A load start waits until every accepted group has been solved.
     - run ``loads`` (reload under an output stall)
   * - R3
     - Control taken at the next header reached the previous block's last group.
     - serious
     - Loading and output shift travel with the block: each solve carries its block's
       values, and each coefficient entry its output shift.
     - run ``control``
   * - R4
     - After an early close a solve already started for the next group was used for the
       next block's first bins, and the shift carried on.
     - serious
     - Solves beyond the closed block's last group are discarded and their entries freed,
       and counting restarts with the next block.
     - run ``malformed`` (correct block after each early close)
   * - R5
     - A core reset shorter than a ring period was never seen by the ring, so control was
       never resent and the input stayed blocked.
     - serious
     - The core holds a ``control_needed`` level from its reset until a transfer lands,
       and the ring synchronizes the level.
     - run ``core_reset`` (one-cycle reset)
   * - R6
     - After a core reset the first table load was dropped, because beats were dropped up
       to a TLAST or a header.
     - serious
     - After a core reset only samples outside an open block are dropped; load beats are
       taken at once.
     - run ``core_reset`` (loads first after each reset)

Review of the changed plan
--------------------------

The central sequencer, the credit-based merge and the larger outline were reviewed in
the same way, by a reviewer who had no part in them and read only the requirements and
the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - A load or a second header accepted four cycles after a header met the header's
       step reads on the single-port sine table.
     - serious
     - A header and a load start also wait until the previous header's step reads and
       broadcast have finished (the RTL already waited; the specification now says so).
     - run ``header_pairs``: a load beat or a second header in the slot right after a
       header, and a second header 1 to 32 cycles after one, with the sine-table
       assertion of one request per cycle
   * - C2
     - The contract barred only ``P`` writes before lane cycle 24, so an entry's bin and
       shift could be overwritten while gate 7 of its group still read them.
     - serious
     - No field of an entry is written before lane cycle 24, and the apply reads bin and
       shift by cycle 20 (the RTL writes all fields together at cycle 91).
     - lane assertion ``coefficient_stable``
   * - C3
     - Flags from a solve that an early close discards may or may not be set, depending
       on how far the solver ran ahead.
     - minor
     - Accepted and stated: the flags report real events in the data. The model masks
       them.
     - run ``malformed`` (flag reads masked)
   * - C4
     - The TLAST rule for a block closed at a group boundary was stated by timing and
       contradicted itself.
     - minor
     - Stated by the stream alone: no TLAST, whatever the timing (as built).
     - run ``malformed``
   * - C5
     - The first group of every block waits about 140 cycles for its solve, which the
       text did not say.
     - minor
     - Stated in the specification.
     - ``workload`` throughput figure
   * - C6
     - The 63-gate limit needs the apply's buffer reads to end early in the gate.
     - minor
     - The reads are in lane cycles 0 and 1, now in the contract.
     - lane buffer assertions
   * - C7
     - An in-order merge needs the same output latency in every lane.
     - minor
     - Fixed at lane cycle 23 (15 with two MACs), now in the contract.
     - merge assertion ``capture_not_overwritten``
   * - C8
     - A crossing payload reset while its request was pending could be copied half
       reset.
     - minor
     - The payload registers have no reset (as built); only request and acknowledge do.
     - runs ``ring_reset``, ``core_reset``
   * - C9
     - The lifetime of the ``STATUS`` clear mask was not defined.
     - minor
     - Writes accumulate until a transfer starts, which takes and clears the mask (as
       built).
     - run ``malformed`` (clears)
   * - C10
     - The new lane outline leaves about 1.4% of margin on 52% utilization.
     - minor
     - The outline was set again from the routed lane: 1,530 x 880 um at 53.3%, with the
       freed 80 um given to the north strip for the buses.
     - floorplan check and the project's target check on the routed lane
   * - C11
     - The lane's ``rst_n`` cannot be captured by a flop at the edge.
     - minor
     - It is the one asynchronous input; the interface says so.
     - reset runs

Kit update ECO
--------------

The ECO plan (specification, *Kit update*) was reviewed by a reader who had no part in
it and read only the requirements and that section, with the kit's public views to check
its claims. The figures in the last column come from the ECO runs recorded in the run
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - Locked cells can still be resized by repair. An upsized frozen bus driver would
       overlap its locked neighbour and leave the kept set.
     - serious
     - Frozen instances are also ``dont_touch`` during repair, so repair only adds
       buffers and sizes its own.
     - ECO target script (every frozen cell other than the banned ones kept) and the
       ``frozen`` check of the ECO sign-off
   * - E2
     - The buses to the far lanes have no remedy if the extra capacitance breaks them,
       since every driver is frozen and the top has no rows over the lanes.
     - serious
     - None needed: the paths into and out of each lane keep positive slack under the
       new release before and after the ECO (lane 3's input buses at 1.8 ns). The
       record shows each lane's worst port path.
     - ECO timing script, before and after, at the top
   * - E3
     - Lane views written with a driving cell read hold better than flat timing, and
       the top's tree was balanced to the frozen lane's latency.
     - serious
     - The views are written without port drivers, one corner a session, and flat
       timing of the ECO top with its ECO lanes runs under the new release.
     - flat timing of the ECO in ``make signoff``
   * - E4
     - With the tree frozen, a clock slew or memory-tap miss has no remedy.
     - minor
     - The tree is kept. Clock slew and port-register skew are judged by the ECO's
       sign-off, and the memories' hold by its slack check at the fast corner.
     - ECO sign-off, ``clocks`` and ``slack``
   * - E5
     - A swap with the fill still in place overlaps the fill, and a flipped cell grows
       west.
     - minor
     - Fill is removed first, rows are R0 and MX only, and placement is checked after
       legalization.
     - ECO stage (``check_placement``) and the ``frozen`` check
   * - E6
     - A delay cell replaced by ``sg13g2_buf_2`` loses about 200 ps of hold.
     - minor
     - No netlist of the frozen design has a delay cell. Hold repair uses
       ``sg13g2_buf_2`` and larger.
     - ECO target script (banned count before and after)
   * - E7
     - The placement RC (``set_wire_rc``) has no layer, so a layer edit misses it.
     - minor
     - The new release raises it by 12% too, since it averages Metal2 to Metal5.
     - kit update script's release record
   * - E8
     - Repair in ``func`` alone leaves scan hops without hold repair.
     - minor
     - Repair runs with both modes at both corners.
     - ECO sign-off, ``slack`` in ``shift`` at the fast corner
   * - E9
     - Decap cells placed after routing break M1.b.
     - minor
     - Fill is fill cells only.
     - ECO sign-off DRC
   * - E10
     - Leaving fill out of the count is not asked for.
     - minor
     - Kept as stated, and the record gives the share with fill counted too.
     - ECO target script

Power recovery (revision 1.1)
-----------------------------

One reader who had no part in the plan of revision 1.1 got the requirements, that plan,
its locked limits and the power figures of release 1.0, and looked for faults by reading.
The ECO's rows above concern release 1.0, whose ECO stage left the main line with this
revision.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - The measured run is the sustained workload: the solver is busy about 121 of 128
       cycles, the apply MAC never idles, the memory enables already act on access only
       and the merge's entries are already gated. Goals at 85% of release 1.0 counted on
       savings that this run can't show; the breakdown supports about 10 to 12%.
     - serious
     - Goals re-based to 21.0 mW a lane and 102.0 mW for the block. The savings come from
       registers on the free-running clock (memory read data, enable multiplexers, the
       lane's input, calibration and sine captures), the clock tree below the new gates,
       and the repair buffers.
     - power breakdown with toggle rates per register group, before and after (run
       records, *Power recovery*)
   * - P2
     - A testbench assertion on each new gate's enable was planned while the bench is
       locked, and an enable not driven from reset could put an unknown on a gated clock
       in the four-state run.
     - serious
     - Each enable is a reset register, an OR of reset registers or a decode of a reset
       counter, and each gate has an assertion in the RTL beside it that its registers
       hold while it is closed, or that every use reads a word captured just before.
     - four-state run; the RTL assertions in every bench run (each seen to fire on a
       moved or inverted enable); equivalence of both routed netlists
   * - P3
     - An idle window in a signed-off configuration would make ``power_mw`` a window's
       figure, and at the top would add each lane's whole-run power to the top's idle
       cells.
     - serious
     - Idle power is measured in configurations of their own at both levels, with the same
       window, and the top's takes the lane's idle figure. The signed-off configurations
       carry no window, and the top counts each lane's own whole run.
     - idle record (``arf_lane_idle``, ``arf_top_idle``); the power check of the release
       runs reads the whole run
   * - P4
     - In the fixed outline a native build on the new release needs hold buffers without
       delay cells (the ECO added 505 to a lane and reached 54.2%), so the routed lane can
       leave the 52 +/- 2 band.
     - serious
     - The lane's area is budgeted in the specification (Floorplan): the enable
       multiplexers that the gates remove against the new gates and hold buffers. It
       stands at 54.6%, within the ECO's band of 3 points, for the reason stated there.
     - placed utilization in the placed-lane check; routed utilization in the target check
   * - P5
     - The pin-order check against release 1.0 needs 1.0's hand-off files, which live in
       the uncommitted build folder.
     - serious
     - Release 1.0's pin order, outline and strap coordinates are committed as reference
       files with their checksums and the commit that made them, and the flow places every
       pin from that pin order.
     - release-match check in ``make signoff``, seen to fail on a moved pin and a moved
       strap
   * - P6
     - The sign-off IR run's currents are at the typical corner, while current density
       limits hold at the highest current and a rated temperature.
     - minor
     - The current density check scales the currents to the fast corner, which draws the
       most (1.14 times the typical), and states that the limits hold at 105 C.
     - current density check in ``make signoff``, seen to fail on a lowered limit and on
       scaled currents

Tape-out base (revision 1.2)
----------------------------

The plan of revision 1.2 (spare cells, hold repaired at its cause, the lane's
utilization and the kit's extra DRC rules) was reviewed by reading only, by a reader who
had no part in it and got the requirements, the plan and the project at release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - The lane's 617,796 um2 of cells and 100,978 um2 of macros over a 1,315,049 um2 core
       stand at 54.66%, and a point is 13,150 um2. At most 54.0% with about 6,100 um2 of
       spares needs about 14,700 um2 removed, more than all 1,503 extra hold buffers, some
       of which the gated input captures still need.
     - serious
     - With its spares the lane is held to the specification's 3-point allowance (at most
       55.0%); at most 54.0% without them is the area-recovery aim. The budget is made on
       the real core before layout (specification, Floorplan).
     - routed utilization with and without spares in the floorplan check; lane
       utilization in the target check
   * - T2
     - A repair margin equal to the flow-to-sign-off loss leaves no guard: at the top that
       loss is 0.05 ns, and a run at exactly that margin read -0.00004 ns. A base at zero
       hold fails its first metal-only fix.
     - serious
     - A target of at least +0.030 ns of hold at the fast corner at each level and in flat
       timing. Each margin is the measured loss from the flow to sign-off, plus the loss
       from the level to flat timing, plus that reserve, each figure beside the setting.
     - sign-off hold at both levels, checked against the reserve in the target check;
       flat timing, which fails under the reserve; hold classes before and after (run
       records, *Tape-out base (revision 1.2)*)
   * - T3
     - The flow's removal of unloaded buffers and inverters deletes every spare buffer
       and inverter, or stops on a ``dont_touch`` one; scan stitching chains every scan
       flop, spares included; a ``dont_touch`` spare flop stops the tree builder.
     - serious
     - Islands go in after stitching, the removal skips cells named ``spare_*``, and only
       spare gates are ``dont_touch``. Spare flops leave the clock net while the tree is
       built and then join a leaf, with their clock power counted.
     - spare list in the hand-off against the routed DEF; floorplan check of each
       island's cells, ties, open outputs, clock and reach; scan shift through all 11
       chains; power goals
   * - T4
     - A metal-only stage that repeats antenna repair puts diodes into freed filler sites,
       which ``base_layers`` reports as new while ``cells_added`` stays 0. Rewiring a
       ``dont_touch`` spare stops the database.
     - serious
     - The stage leaves fillers alone, lifts ``dont_touch`` only from the spares that the
       patch uses, meets antennas by the router's layer changes (islands carry spare
       diodes) and stops on any added, removed, moved or resized cell.
     - the metal-only trial's sign-off with ``base_layers``, ``pins``, ``pin_order`` and
       ``outline`` frozen and goals of 0 on cells added, removed, moved and resized
   * - T5
     - The signed-off configurations set ``extra_rules = false``; a configuration that
       includes them and sets it true stops with an error, and one that leaves it out
       never runs the extra rules while the record would say they ran.
     - serious
     - Everything but ``[decks]`` moved into a file per level that both the signed-off
       configuration and a DRC configuration include; ``make signoff`` runs the DRC
       configurations with the extra rules at both levels and fails unless they pass.
     - ``drc`` of ``arf_lane_drc`` and ``arf_top_drc`` in ``make signoff``, with their
       items in the run record

Findings on release 1.2 (revision 1.3)
--------------------------------------

Release 1.2 was read against the requirements before revision 1.3 was planned, and three
findings (R1 to R3) came with the two register changes. R4 was found while the bench of
revision 1.3 was written. All four are answered by revision 1.3's work.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Only the lane's half of a metal-only fix had been tried. The top's spares lie in
       narrow bands along 6 mm, and a fix there reroutes nets against the lanes as blocks.
     - serious
     - Revision 1.3 is itself a metal-only fix of the top: 28 spares of four islands,
       chosen by distance to the logic they join, wired by the fix stage of the lane's
       trial extended to the top. An island's tie net may lose all its loads, which the
       stage and the floorplan check allow only for islands that the patch uses.
     - ``arf_top_metal_fix`` with ``[frozen]`` base layers, pins, pin order and outline
       against release 1.2's routed top and goals of 0 cells added, removed, moved and
       resized; the extra DRC rules on the fixed top; the mask list; equivalence of the
       fixed netlist with the 1.3 RTL
   * - R2
     - The clock skew figures (lane 0.494 ns, top 1.403 ns) count the gates that are
       shifted on purpose and the spare flops, so a worse tree would go unseen.
     - minor
     - The target check prints the skew and insertion delay of each level's functional
       registers alone, at the slow and fast corners, with the spare flops and each shifted
       group listed by offset.
     - ``make clock-skew`` and the target check in ``make signoff``, seen to fail on a
       missing or damaged table
   * - R3
     - Block power rose from 98.45 to 101.38 mW (goal 102.0) with no figure for the spare
       flops' clocks, the islands' clock buffers or the lanes' clock-pin buffers.
     - minor
     - The power breakdown gives each of them at both levels from the sign-off power
       table.
     - run records, *Metal-only revision 1.3*, from the clean run's power tables
   * - R4
     - The top's bench can't reach a wrap of ``BLOCKS`` (65,536 range blocks), and a write
       to ``REVISION`` that started an empty control transfer would be invisible at the
       ports.
     - minor
     - A bench of the counters alone shows the wrap, the saturation and the reset. The
       transfer is left to the RTL's decode, which names only ``CONTROL``, ``LAMBDA`` and
       ``STATUS``, and to equivalence with it; the top's bench checks that the write
       changes nothing visible.
     - ``make revision-counters``; the control run of the patched bench

Review of the 130 MHz grade plan (revision 2.0)
-----------------------------------------------

The plan of revision 2.0 (release 1.3's function at a core clock of 7.692 ns in the same
outline, pins and straps) was reviewed by reading only, against the requirements and the
project at release 1.3, before the grade's work began. The plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - A carry-save pair from the multiplier's product stage registers a second 37-bit
       vector for each of three products in both multipliers: 222 scan flops and about
       14,100 um2 a lane, against about 7,200 um2 left below 55.0%, with no full-adder
       cell in the kit to give area back.
     - serious
     - Each change is counted against the lane's area and power before it is made, and
       what needs no register comes first. The grade's change is the multiplier's single
       sum for rounding, addend and negation, with no added register (lane 54.70% routed).
       Booth digits in the operand stage (54 flops) reached 55.45% and were dropped.
     - area table of the change in the specification (Revision 2.0); routed utilization
       with and without spares in the target check
   * - G2
     - Each added flop draws about 8.8 uW at 130 MHz with its leaf's share, so 222 flops
       cost about 1.95 mW a lane, over the 24.0 mW goal. The goals also disagreed: four
       lanes at 24.0 mW and the top's own 21.09 mW make 117.09 mW, over a block goal of
       117.0.
     - serious
     - Block goal 118.0 mW. The change adds no flop, so the lane goal holds it.
     - sign-off power at both levels
   * - G3
     - The reciprocal reads the multiplier's products combinationally in four phases, so a
       carry-save product needs an adder or a register in front of each read, and the plan
       ruled out any added cycle from a solve table that the RTL no longer follows (``P``
       is copied in cycle 91, and the assertion allows 119).
     - serious
     - The solve budget is restated from the RTL: one more multiplier stage or a register
       in front of each reciprocal read still fits under cycle 119. The grade's change
       adds no cycle.
     - the solver's copy-deadline assertion in every bench run; the specification's solve
       budget
   * - G4
     - Release 1.2's lane trial put a register on a spare flop, and the reset's recovery
       there read +0.731 ns at 8.695 ns with a 5.2 ns reset budget, so -0.272 ns at 7.692
       ns. A spare flop 0.40 ns late at slow is still about 0.17 ns late at fast, and on a
       scan chain it takes a register's scan-in hold of about 0.086 ns.
     - serious
     - Spare flops hang on functional leaves only, each within the fast-corner arrival
       range of the functional registers within 250 um, with their reset pins on the
       reset tree in the base layout. The lane's port and reset budget is 60% of the period
       (4.615 ns).
     - the own clock table with the spare rule (fails above it); sign-off recovery and
       hold of the grade's base; the metal-only trial on the grade's lane with its frozen
       sign-off

Review of the 16-gate derivative plan (revision 3.0)
----------------------------------------------------

The plan of revision 3.0 (revision 2.0's function at 7.692 ns with 16-gate range blocks
added, two apply MACs a lane and its own outline) was reviewed by reading only, against the
requirements and the project at release 2.0, before the derivative's work began. The plan
was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - Once gates pile up (the first group of every block waits for its solve), gate
       starts come 8 cycles apart, while the start line reaches lane 3 12 cycles after
       lane 0 with its fields in one shared register. Lanes 2 and 3 would take gate
       ``g+1``'s fields with gate ``g``'s pulse, skip ``g``, apply ``g+1`` twice and at a
       group's end use the next group's entry.
     - serious
     - Each gate start pulse carries its own fields down the line, one register per
       stage, and gate starts reach lane ``l`` ``2l`` cycles after lane 0. The sequencer
       asserts the 8-cycle spacing and, at each tap, that the fields with the pulse are
       those decided for that gate.
     - run ``workload8``, which fails unless a backlog of 8-gate gates is worked off at
       8-cycle spacing, and every 16-gate run; the sequencer's spacing and tap-field
       assertions and the lanes' spacing assertion in every run
   * - V2
     - With the block size in ``CONTROL``, a ring reset alone in a 16-gate swath returns
       it to 8 gates; the next block is framed as 8 gates on a 16-gate stream, every
       output beat gets the wrong bin and ``P``, and half of each block is dropped as
       orphans until software writes ``CONTROL`` again.
     - serious
     - The block size travels in each header (``s_axis_tuser[2]``), so no register and no
       ring reset can change the framing.
     - run ``ring_reset``: a ring reset alone in the middle of a 16-gate block with a ring
       write right after it, the next block still 16 gates, every output beat compared
       with the model
   * - V3
     - The power goals took the apply's share from release 1.0 at 115 MHz. Revision 2.0's
       own breakdown gives the apply 6.87 mW of 22.91, so a two-MAC lane comes to about
       32.4 to 32.7 mW against a goal of 33.0 mW, within the 0.6 mW spread between builds
       of the same RTL; the top's goal left out the larger FIFO, the sequencer and the
       stream buses' repeaters.
     - serious
     - Goals rebased on revision 2.0's breakdown: a lane about 32.4 mW, goal 34.5 mW; the
       top's own logic about 27.2 mW; the block 166.0 mW.
     - sign-off power at both levels in the 16-gate workload run (with the first routed
       pass); the power breakdown by unit against the budget (specification, Revision
       3.0: the 16-gate derivative)
   * - V4
     - Doubling the derivative's own synthesized count (38,000) gave a lane ceiling of
       76,000, which the design can no longer fail, while the requirements' 18,000-cell
       estimate gives 36,000, which a two-MAC lane exceeds.
     - serious
     - The ceiling is the requirements' estimate scaled by the second MAC's measured
       share (1.17), 21,000, and doubled: 42,000.
     - the size check at sign-off; the cells of the first synthesis recorded against the
       estimate (run records)
   * - V5
     - With gate starts ``2l`` apart and solve starts at their ``4l`` slots, lane 3 sees
       its first gate 6 cycles sooner after its own solve start than lane 0; with the
       sequencer waiting 121 cycles ``P`` would be needed by cycle 114 there, and one
       more multiplier stage (copy at 115) would not fit.
     - serious
     - A group's first gate starts only when its solve began at least 127 cycles before,
       so every lane keeps the copy bound of cycle 119.
     - the lanes' coefficient-ready and copy-deadline assertions in every bench run

Checked and found sound in the review: a 16-gate group of 64 beats at 2 cycles lasts 128
cycles, one solve a lane; 256 products a bin need two MACs, and the output moves to lane
cycle 15; a lane buffers 64 gates in either size; two writes and two reads every 8 cycles
fit with one access a cycle across both macros; 2,048 gate starts at 8 cycles over 8,193
beats need a standing backlog of about 17 to 25 gates, under the 63-gate limit; bits 11:0
of the output TUSER read as before in an 8-gate block; the 4:1 outline arithmetic; IR drop
at 0.35 to 0.38% together.

Findings on revision 3.0 (release 3.0)
--------------------------------------

Revision 3.0 was read again after its record run and before its release, against the
requirements and the plan. Five findings came of it (R1 to R5), and each is answered by the
release's work.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - ``APPLY_MACS`` was accepted at 1 and 2, but only the lane followed it: the
       sequencer's gate spacing (8 cycles) and the distributor's 16-gate pace (2 cycles)
       were constants, so a top built at one MAC elaborated and then failed the lane's
       spacing assertion in simulation.
     - minor
     - ``APPLY_MACS`` is a parameter of ``arf_top``, passed to the sequencer and the
       distributor, which stop elaboration at any value but 2 (specification, After the
       freeze). The hardened lanes keep their own default of 2, since their netlists take
       no parameter. A one-MAC schedule is revision 2.0's and not a build of this part.
     - elaboration of the top at 1 stops with the message; synthesized netlists of both
       levels byte for byte the freeze's; routed netlists of the freeze's record run
       (7fef63e) proved equal to the changed RTL
   * - R2
     - The metal-only stage accepted a patch that put a spare flop in a register's place on
       a gated leaf while the register was on a free-running one (``spare_22``); only
       sign-off's gate-level bench and equivalence caught it.
     - serious
     - The stage stops when a spare flop that takes a register's output net has its clock
       or reset from another source than the register's, each followed up through the
       tree's buffers and inverters (two leaves of one clock are different nets), and
       names the spare, the register and both nets.
     - the ``spare_22`` patch stops the lane's fix stage; the ``spare_23`` trial passes it
       and its sign-off (``arf_lane_16gate_metal_fix``); a scratch patch that moves the
       spare's reset to a tie net stops it too
   * - R3
     - The integration notes' opening and their supply feed section still gave release
       2.0's 6,240 x 1,560 um strip and straps every 156 um, so a chip team integrating
       revision 3.0 would place the TopMetal2 grid against the wrong lattice. The spare
       list gave no clock net, while a fix must know whether a spare flop's leaf is gated.
     - serious
     - The notes give revision 3.0's outline, port sides and pin order, strap positions
       and widths with their formula, feed points, fast-corner current, clock budgets and
       power; earlier parts keep their figures in their own section. The hand-off spare
       list gives each spare flop's clock net and whether its leaf is gated.
     - integration notes (Pins, Clock and port budgets, Power, Supply feed from TopMetal2,
       Spare cells); the spare lists of hand-off set 3.0
   * - R4
     - The README said only that the kit's density rules were not run, with no reason and
       nothing for the chip's fill.
     - minor
     - The block carries no fill, and density is judged on the die after the chip's fill;
       the notes say what that fill must respect over the block.
     - integration notes (Fill and density)
   * - R5
     - The bench judged the size-change bound only while the output flowed, bounded the
       control-landed time only from below, and checked torn reads by polling
       ``DROPPED`` alone at random spacing.
     - minor
     - The size-change bound is also judged in cycles of moving output across a 300-cycle
       stall at every other size change in ``header_pairs``; ``s_axis_tready`` must rise
       within the interface's bound of each core reset release (61 cycles since the
       crossings were changed, C5); the core-reset runs end with 30
       resets whose release is swept from 13 to 2 ring cycles before a read's first byte,
       reading ``STATUS``, ``BLOCKS`` and ``DROPPED``.
     - runs ``header_pairs`` and ``core_reset`` (two seeds); each check seen to fail once,
       on a copy without the size-change wait, a copy with one more synchronizer stage
       (seed 6 only, at the 37.6-cycle bound; at 61 cycles, a copy with one more stage on
       the ring's control acknowledge) and release 2.0's read timing (with the sweep's
       earlier window, 5 ring cycles before to 4 after the read). ``BLOCKS`` stays 0 with the tables
       invalid, so a torn ``BLOCKS`` read is not shown by these runs

Findings on the ring crossings across resets (after release 3.0)
----------------------------------------------------------------

The ring's two crossings were worked through again after release 3.0 for a reset of either
side at any time and of any width, which the integration notes allow. Four failing cases
came of it (C1 to C4), all at the top's ports, and the crossings were changed as the
specification describes (Register ring, Resets). The changed crossings were then reviewed
by a reader who had no part in the change, given the requirements, the plan, the changed
RTL and specification. That review found no fault in the reset handling and corrected two
of the bounds that the interface gives (C5 to C7).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - ``CONTROL`` = 0x000B written right behind a ``LAMBDA`` write, and a core reset of
       3 core cycles 4 to 10 core cycles after its fourth byte. The ring took a
       shortened acknowledge as the ``LAMBDA`` transfer's, the core landed that payload
       again after its release, and its acknowledge completed the ``CONTROL`` transfer,
       which never landed: every later block ran with shift 0 while ``CONTROL`` read
       0x000B, and with ``CONTROL`` = 0 written instead the input opened.
     - serious
     - Two request lines with an acknowledge each, so an acknowledge completes only its
       own transfer. A request seen up at the core's first true sample after its release
       is acknowledged and not taken, and ``control_needed`` brings a resend launched
       after the release.
     - runs ``core_reset`` (two seeds): core reset pulses of 4 to 23 ns at every core
       cycle over 60 cycles after the write, enable state at each step, checked blocks
       after a reload
   * - C2
     - A ring reset pulse of 5 to 30 ns just after a control transfer's launch. The ring
       resent its reset values, and the acknowledge that the core raised for the older
       transfer completed that resend, so the core kept enable 0 and ``s_axis_tready``
       stayed low for good.
     - serious
     - After its reset the ring launches only on true acknowledge samples with both
       acknowledges low; the core drops any acknowledge within five core cycles of the
       request falling, well inside the ring's reset and wait.
     - runs ``ring_reset`` (two seeds): pulses of 5 to 30 ns at every core cycle over 60
       cycles after the write, each step ending in the enable state and a checked block
   * - C3
     - ``CONTROL`` = 0 written during a held core reset. The ring had launched a resend
       with the older control while the core was in reset, the core landed it after its
       release, and the input opened for about 50 cycles.
     - minor
     - As C1: only a transfer launched after the release can open the input.
     - runs ``core_reset``: held resets released 0 to 5 ring cycles after the write
   * - C4
     - A core reset opened the core's snapshot gate and rewrote the status payload while
       the ring's synchronized request could still be up, so the ring could take a torn
       or metastable snapshot. Zero-delay simulation cannot show the torn value.
     - minor
     - The snapshot gate is shut in reset and for 31 core cycles after it; a request seen
       up at the ring's first true sample after its own reset is acknowledged and not
       taken. Assertions on both sides check that a payload never changes while the
       synchronized request is up for two edges in a row.
     - the assertions in every run; the core-reset sweeps, which fail them with the
       crossings of release 3.0
   * - C5
     - The interface's bound from a core reset's release to ``s_axis_tready`` was derived
       with one extra edge of metastability at every synchronizer and left out the reset
       synchronizer's edges: counted that way it is 77.8 cycles, and exactly 60.2.
     - minor
     - The bound is the exact worst case, 61 core cycles (interface, Top ports), since a
       first stage that resolves late acts as a request that arrived after that edge.
     - the core-reset runs' landing check
   * - C6
     - The bound on a control write's effect was given as 13 ring cycles; with the same
       counting it is 14.2, and exactly 10.04.
     - minor
     - 11 ring cycles from the fourth byte (specification, Register ring).
     - run ``control``: writes behind a transfer in flight, timed from the fourth byte
   * - C7
     - The review table's bench bound of 37.6 cycles from a core reset's release no
       longer held once a resend launched during the reset has to be answered first.
     - minor
     - The row of R5 names the bench's bound as it now stands.
     - this table
