Ring crossings across resets: the top's new layout
===================================================

Release 3.0's control and status crossings between ``ring_clk`` and ``core_clk`` lost
control for good after some reset pulses shorter than a ring cycle, opened the input on
older control after a core reset, and let the ring take a status snapshot that the core
was rewriting in reset (design review, *Findings on the ring crossings across resets*, C1
to C4). The crossings were changed in ``arf_control`` and ``arf_ring`` (1bf36ec), the
bench gained sweeps of short resets across every phase of a transfer, and the top was laid
out anew from synthesis. The lanes' RTL and netlists did not change. Figures below name
the commit whose build gave them.

Cause and change
----------------

Each crossing had one request and one acknowledge, and a reset drops the signals of its own
side at once. A short core reset thus cut an acknowledge short, the ring took it as the
acknowledge of the transfer in flight, and after the release the core landed the old
payload again, whose acknowledge then completed the next transfer, which never landed. A
ring reset let the acknowledge of an older transfer complete the ring's resend of its
reset values. And since ``control_needed`` is high in reset, the ring could launch the
resend while the core was still in reset, with control older than a write made during the
reset.

Now each crossing has two request lines, used in turn, each with its own acknowledge, so
an acknowledge completes only the transfer that it answers. After its release each side
judges its first true synchronizer sample (the core three edges after its release, the
ring two), and a request seen up there is acknowledged without its payload being taken:
it may have been launched before the release, or dropped already with its payload about
to change. ``control_needed`` then brings a resend launched after the release, and only
that can open the input. The ring launches after its reset only on true acknowledge
samples with both acknowledges low, and the core's snapshot gate is shut in reset and for
31 core cycles after it, longer than the ring can still take a dropped request. The top
gains 21 registers (synthesis 10,268 cells against 10,240); the lane's synthesized
netlist is byte for byte release 3.0's.

A reader who had no part in the change worked the reset cases through and ran a scratch
simulation of the two modules alone, not kept in the project: random clock phases, wire
delays of 0 to 7.6 ns, metastable samples resolved at random, reset pulses from 50 ps to 60
core cycles of either domain and overlapping pairs, 13,500 cases with 3.1 million writes.
It found no violation of the three rules (an acknowledge completes only its transfer;
only control sent after a core reset's release opens the input; no payload changes while
the other side may take it) and corrected two bounds of the interface to their exact
worst cases (review C5 and C6). Each of its monitors failed once on a broken copy.

The bench
---------

The twelve runs keep their kinds and seeds. The ``core_reset``, ``ring_reset`` and
``control`` runs gained the cases, each seen to fail with the crossings of c3551aa:

.. list-table::
   :header-rows: 1

   * - check
     - in the runs of 8a01428
     - with release 3.0's crossings
   * - core reset pulses of 4 to 23 ns at every core cycle over 60 cycles after a
       ``CONTROL`` write behind a ``LAMBDA`` write, with ``CONTROL`` 0x0000 and 0x000B,
       enable state at every step and checked blocks after a reload
     - pass
     - ``s_axis_tready high while CONTROL.enable is 0`` at steps 0 to 10; the output
       about 32 times too small (shift 0) at steps 6 to 10
   * - held core resets released 0 to 5 ring cycles after a ``CONTROL`` = 0 written
       during them
     - pass
     - all 27 placements open the input
   * - ring reset pulses of 5 to 30 ns at every core cycle over 60 cycles after a
       ``CONTROL`` = 0x000E write, each step ending in the enable state and a checked block
     - pass
     - ``s_axis_tready 0 while CONTROL reads enable 1`` from step 6, for good
   * - the payload assertions, in the core-reset sweeps
     - pass
     - ``status_payload_held`` fails 59 times
   * - ``s_axis_tready`` within 61 core cycles of a core reset's release
     - at most 58 (at least 25)
     - a copy with one more stage on the ring's control acknowledge: 67 to 68
   * - a control write in effect within 11 ring cycles of its fourth byte, a transfer
       ahead of it
     - at most 9.04
     - that copy: 11.89
   * - status after a core reset: the old snapshot at most 10 ring cycles after the release
     - old value up to 9.33, cleared from 10.00
     - one more stage on the status request: 10.33
   * - status after a ring reset: 0 at most 12 ring cycles after the release
     - 0 up to 10.93, the core's value from 11.06
     - that copy with the ring's release count an edge later: 12.55

The twelve runs take 26 to 32 s together (17.3 s before), and simulate 1.47 million core
cycles (1.03 million before). Mutants at the top are 27 of 30 and 16 of 20 (release 3.0:
15 of 20); the ring's ``release_answer`` stuck at 0 survived a first draft of the bench
and is caught by ring resets held while orphans are taken. The survivors are 13, 18, 23,
90, 91, 98 and 107, all outside the crossings, with the written arguments of release 3.0.
Coverage is 99.9% of lines and 99.6% of branches.

Weak points: the case-1 sweep with ``CONTROL`` = 0x000B checks blocks only at steps 4 to
10, so a lost shift at another step would show only in the enable state, which cannot
show it; the bench never produces the worst case of the write bound (about 10 ring
cycles); the status bounds are read on a grid of a third of a ring cycle, so the margin of
the 10-cycle bound is between 0 and 0.67 ring cycles; zero-delay simulation shows no torn
snapshot, so case C4 rests on the assertions and the RTL.

Layout and record run
---------------------

The top was laid out again from synthesis with the flow unchanged. One ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of 8a01428, in an empty build folder,
rebuilt both levels, ran the whole sign-off of both levels and the lane's trial, the
kit's extra DRC rules and every own check, and wrote hand-off set 3.0 named by 8a01428::

   SIGNOFF PASS arf_lane_16gate: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS arf_top_16gate: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS arf_lane_16gate_metal_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   FAIL top functional register skew 0.402 ns at the slow corner (at most 0.40)
   FAIL top fast: 94 spare flops, 0 off functional leaves, 12 outside the arrival range of the
        functional registers within reach (latest +0.3 ps past its range's end, earliest +1.9 ps ...)
   check_targets: FAIL (2 failures)

The kit's extra DRC rules passed on both levels (lane 910 s, top 2,278 s), and the strict
antenna deck found 0 markers in the top's GDS. Every other own check passed: flat timing,
equivalence of both routed levels, four-state, scan shift through all 11 chains, floorplan,
pin order and straps, feed points (446 crossings a net), IR of both levels together,
current density, banned cells, the counters' bench and the multiplier proof. The run
took about 67 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 ``arf_top`` (c24bd44)
     - ``arf_top`` (8a01428)
   * - setup, slow corner
     - +0.709 ns
     - +0.766 ns
   * - hold, fast corner (reserve +0.030)
     - +0.058 ns
     - +0.058 ns
   * - scan shift setup
     - +2.900 ns
     - +3.263 ns
   * - flat timing, setup / hold at fast
     - +0.415 / +0.052 ns
     - +0.415 / +0.066 ns
   * - power, 16-gate workload, typical
     - 160.30 mW
     - 161.03 mW (goal 166.0)
   * - IR drop, top (with a lane)
     - 0.184% (0.346%)
     - 0.196% (0.358%)
   * - functional registers' skew, slow (at most 0.40)
     - 0.224 ns
     - 0.402 ns
   * - spare flops in their range, fast
     - 86 of 88
     - 82 of 94
   * - spare islands, area
     - 44, 2.87%
     - 47, 3.02%
   * - placed cells, cell area
     - 25,705, 500,738 um2
     - 26,557, 508,790 um2
   * - scan chains in the top
     - 2,246, 2,245 and 146 flops
     - 2,252, 2,251 and 155 flops
   * - current density, worst of the limit
     - 0.525 (Metal1)
     - 0.554 (Metal1; 0.370 on the DEF's rails)

The lane's netlists, layout and timing repeat release 3.0's to the last digit (setup
+0.661, hold +0.066 ns, IR 0.162%, 51.4%); its workload power reads 32.80 mW against
32.81, since the workload run's resend after its reset now takes longer, which moves the
run's activity by 37 cycles (``bench_cycles`` 61,077 against 61,040). ``runs/signoff.csv``
takes this run's figures. The worst setup path of the top is now ``m_axis_tready`` into
``u_merge.count[3]`` (+0.766 ns) and its worst hold path one entry of the merge's FIFO into
another, ``u_merge.g_entry[8].stored[88]`` to ``u_merge.g_entry[10].stored[84]``
(+0.058 ns).

Skew and spares
---------------

The top's functional skew went from 0.224 to 0.402 ns. The same flow run on release 3.0's
RTL in a scratch build gives 0.224 ns again, so the new registers moved the placement, and
with it the tree builder's gated branches, which came out 0.25 ns apart in mean arrival
against 0.185 ns before: the calibration capture branch early (mean 3.066 ns, one register
alone on a leaf at 2.947 ns) and the slope branch late (3.316 ns), while the latest
register shares a leaf with two spare flops 150 um east of it (3.349 ns). The clock tree
stage's placement estimates of those branch means correlate with the routed ones by 0.38
(0.02 on release 3.0's layout), so that stage cannot balance them from its estimates. The
miss stands in ``signoff/pending``; setup, hold and flat timing pass at every corner. The
spare clock rule, already pending, now misses at 12 of 94 flops by up to 1.9 ps, and one
flop of ``spare_07`` has no functional register within reach at all.

Pictures
--------

``doc/images/arf_top_routed.png`` is drawn again from this run (``make routed-images``).

Not done or open
----------------

- Not signed off as a whole: the two own targets above are pending.
- No attempt yet at the top's skew; re-tapping gates on the routed wires is the one left.
- The kit's density rules were not run; the block carries no fill.
- ``signoff run --release`` was not run; this is no release.
