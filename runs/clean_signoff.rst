Clean sign-off of the frozen design
===================================

``make signoff`` ran from a clean clone of 039ffd8 with 8 threads: both levels from
synthesis to GDS and views, the whole sign-off of the lane and then of the top, and the
project's own checks. It took about 70 minutes. The routed databases came out the same
as in the first sign-off runs (lane setup +0.718 ns and hold +0.138 ns at slow in the
flow's own report, as before). The lock check had nothing to compare in the clone,
which held no locked limits beside it; CI compares the lock at every landing.

Excerpts of the sign-off reports, the lane first:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  bench        15 of 15 items passed, 57 s
   PASS  placement    3 of 3 items passed, 66 s
   PASS  crossings    2 of 2 items passed, 87 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  antenna      1 of 1 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 190 s
   PASS  electrical   19 of 19 items passed, 191 s
   PASS  slack        42 of 42 items passed, 193 s
   PASS  corners      12 of 12 items passed, 194 s
   PASS  macros       7 of 7 items passed, 252 s
   PASS  constrained  19 of 19 items passed, 426 s
   PASS  exceptions   3 of 3 items passed, 426 s
   PASS  clocks       10 of 10 items passed, 426 s
   PASS  sdc          20 of 20 items passed, 428 s
   PASS  routing      6 of 6 items passed, 627 s
   PASS  rtl          7 of 7 items passed, 650 s
   PASS  power        3 of 3 items passed, 674 s
   PASS  lvs          10 of 10 items passed, 727 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  gatesim      24 of 24 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 882 s
   PASS  drc          3 of 3 items passed, 961 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS arf_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  placement    3 of 3 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 117 s
   PASS  bench        16 of 16 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  crossings    8 of 8 items passed, 142 s
   PASS  rtl          6 of 6 items passed, 214 s
   PASS  parasitics   3 of 3 items passed, 259 s
   PASS  electrical   19 of 19 items passed, 259 s
   PASS  slack        45 of 45 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  corners      12 of 12 items passed, 263 s
   PASS  power        4 of 4 items passed, 349 s
   PASS  constrained  19 of 19 items passed, 443 s
   PASS  clocks       16 of 16 items passed, 443 s
   PASS  exceptions   3 of 3 items passed, 443 s
   PASS  sdc          23 of 23 items passed, 449 s
   PASS  gatesim      24 of 24 items passed, 460 s
   PASS  macros       15 of 15 items passed, 464 s
   PASS  routing      6 of 6 items passed, 670 s
   PASS  ir           2 of 2 items passed, 678 s
   PASS  mutants      2 of 2 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 1143 s
   PASS  lvs          12 of 12 items passed, 1149 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS arf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The project's own checks in the same run:

.. code-block:: text

   check_floorplan arf_lane: 0 failed
   INFO top utilization 73.1% (cells 407200 um2, macros and lanes 6635908 um2)
   check_floorplan arf_top: 0 failed
   SCAN PASS
   XCHECK PASS
   flat_func_slow PASS: setup WNS 0.719 ns TNS 0.000 ns, hold WNS 0.138 ns TNS 0.000 ns
   flat_func_fast PASS: setup WNS 3.640 ns TNS 0.000 ns, hold WNS 0.070 ns TNS 0.000 ns
   flat_shift_slow PASS: setup WNS 3.740 ns TNS 0.000 ns, hold WNS 0.138 ns TNS 0.000 ns
   flat_shift_fast PASS: setup WNS 6.599 ns TNS 0.000 ns, hold WNS 0.070 ns TNS 0.000 ns
   flat PASS
   PASS lane and top IR drop together 0.279% (at most 3.0%)
   PASS lane utilization 53.3% (46.0% to 58.0%)
   INFO lane clock skew 0.134 ns, insertion delay 1.487 ns
   INFO top clock skew 0.320 ns, insertion delay 2.478 ns
   check_targets: PASS (0 failures)

The routed netlists of this run were then proved equal to their RTL, scan held off
(``tools/equivalence.sh``, lane with its 2 memories as boxes, top with 13 boxes): both
EQUIVALENT. Each lane carries one buffer with no load (``rebuffer74``) left by timing
repair; the flat-timing check lists it and the sign-off's structure check passes.
