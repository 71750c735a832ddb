Clean sign-off and release of revision 1.1
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of af2038d with an empty
build folder, 8 threads, and ended with status 0 after 25 minutes. It wrote the new kit
release, built both levels to GDS on it, ran the whole sign-off of ``arf_lane`` and then of
``arf_top``, then our own checks, and wrote the hand-off set. ``runs/signoff.csv`` holds
its figures (commit 55ccf6c).

Sign-off
--------

From the two whole runs::

   SIGNOFF PASS arf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=20.289 period_ns=8.695 setup_slack_ns=0.62004 hold_slack_ns=0.077443
   SIGNOFF PASS arf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... power_mw=98.45 period_ns=8.695 setup_slack_ns=1.3099 hold_slack_ns=0.073821

   arf_lane goals: power_mw 20.289 (at most 21); die_area_um2 1.3464e+06 (at most 1.38e+06);
                   bench_beat_cycles 4 (at most 4)
   arf_top goals:  power_mw 98.45 (at most 102); die_area_um2 9.7344e+06 (at most 1e+07);
                   bench_beat_cycles 4 (at most 4)
   arf_top ir:     drop/VDD 0.13167 % (at most 1), 1.58 mV at clkbuf_8_2_0_core_clk
                   drop/VSS 0.1 % (at most 1), 1.2 mV at max_length16850

The top's power counts each lane with the lane's own whole run, and its IR run feeds it at
the crossings of the assumed TopMetal2 grid. The record check was not applicable, since
this run wrote the record.

Own checks
----------

==============================================  =============================================
check                                           result
==============================================  =============================================
floorplan and scan targets, placed and routed   0 failed at both levels; lane 54.6% within
                                                52% +/- 3
scan shift through all 11 chains                SCAN PASS (2,141 and 2,140 flops a lane,
                                                2,001, 2,000 and 138 in the top)
four-state run of the RTL                       XCHECK PASS, 13,621 core cycles
flat timing, top with its lanes                 flat PASS: func slow setup +0.376 ns, func
                                                fast hold +0.064 ns, shift fast hold
                                                +0.064 ns
equivalence of both routed netlists             EQUIVALENT at both levels
IR of both levels together                      0.250% (at most 3%)
banned cells                                    none in the synthesized, floorplan, placed,
                                                clock tree and routed netlists and DEFs of
                                                both levels, nor in the hand-off netlists
match with release 1.0                          pin order (502 and 322 pins), outline and
                                                straps (32 and 412) identical
current density at the fast corner              PASS, worst 0.334 (lane) and 0.513 (top) of
                                                the limit, Metal1
strict antenna deck on the top's GDS            31 rules run, 0 markers
hand-off                                        set 1.1 of both levels written
==============================================  =============================================

Flat timing reads the top's worst setup on a lane path, 0.24 ns below the lane's own
sign-off (+0.376 against +0.620 ns). As in release 1.0 the flow's own extraction, which
flat timing reads, is the more pessimistic on the lane's multiplier paths.

Idle runs
---------

``signoff/arf_lane_idle.toml`` and ``signoff/arf_top_idle.toml`` with ``--only power`` on
the same layouts: ``power_mw=7.1995`` for the lane and ``power_mw=35.491`` for the block
(the top's idle configuration taking the lane's figure as ``macro_mw``). They are a record,
not a goal (run records, *Power recovery (revision 1.1)*, Idle power).

Release runs
------------

``signoff run --release -j 8`` on both configurations, on a checkout of dfb07a7 (which adds
the record and documents to af2038d and changes no input of the layout) over the build of
the clean run::

   SIGNOFF PASS arf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arf_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at both levels (every main figure within 2% of the record). After
them, ``make handoff`` wrote the set 1.1 again, and both manifests name dfb07a7 with no
changed tracked file.

Release 1.0 from its own commit
-------------------------------

With its ECO stage and configurations off the main line, release 1.0 is rebuilt from a
checkout of a024545. A clean checkout of it, with an empty build folder, built both levels
to GDS, frozen and after the ECO (``make gds-top eco``, 6 threads, 2.5 minutes); the ECO
swapped 1,262 banned instances in the lane and 344 in the top, as in release 1.0's own
record. Its sign-off was not run again here.
