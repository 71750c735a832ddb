Clean sign-off of the frozen design and its ECO
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of aaa7eb6 with 8 threads,
beside the shared lock (the lock check compared the limits files): synthesis to GDS of
both levels, the new kit release and the ECO of both levels, the whole sign-off of the
four configurations one after another, the project's own checks, and the hand-off sets.
It took 45 minutes; synthesis to the routed top took under two minutes of it here, and
the four sign-off runs most of the rest. aaa7eb6 is the
first commit whose frozen configurations name the kit's cell Liberty at the slow,
typical and fast corners; the record in ``runs/signoff.csv`` was written by this run.
Only the frozen rows moved: lane setup +1.107 to +0.801 ns, lane hold +0.093 to
+0.060 ns, top setup +1.309 to +1.267 ns, top hold +0.042 to +0.024 ns, and power at
both levels; the ECO rows came out as recorded before.

The run before it, on a clean clone of 122cc8f (91 minutes), gave SIGNOFF PASS on the
same four configurations with the same items per check, the frozen levels then timed on
the flow platform's older copy of the cell Liberty; its figures stand in *Closure at the
outline goals* and *Kit-update ECO of both levels*. Three earlier starts of that run are
not counted. Two ended at once: the strict antenna runs, started as sub-makes beside the
rest, raced the main make on a content stamp (mended in fcdde2f and f6efa68). The third
asked for ``--record`` and ``--release`` together, which the sign-off command refuses
("CI and releases compare figures with the record; write it in a run of your own").

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS arf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS arf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS arf_lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS arf_top_eco: 31 passed; not applicable: rebuilt, faults, record

Items passed per check (``report.json`` of each run):

.. code-block:: text

   check        arf_lane   arf_top    arf_lane_eco  arf_top_eco
   lock         2/2        2/2        1/1           1/1
   bench        15/15      16/16      15/15         16/16
   mutants      2/2        2/2        2/2           2/2
   gatesim      24/24      24/24      24/24         24/24
   equiv, rtl   6/6, 7/7   6/6, 6/6   6/6, 7/7      6/6, 6/6
   crossings    2/2        8/8        2/2           8/8
   frozen       N/A        N/A        7/7           7/7
   grid, ir     7/7, 2/2   7/7, 2/2   7/7, 2/2      7/7, 2/2
   routing      6/6        6/6        6/6           6/6
   drc, lvs     3/3, 10/10 3/3, 12/12 3/3, 10/10    3/3, 12/12
   corners      12/12      12/12      17/17         17/17
   slack        42/42      45/45      42/42         45/45
   clocks       10/10      16/16      10/10         16/16
   levels       N/A        1/1        N/A           1/1
   goals        2/2        2/2        4/4           4/4

The ECO's ``frozen`` check kept logic, ports, pins, pin order, outline, placement and the
clock tree: cells added 506 and 1,105, resized 1,262 and 344 (the banned cells), moved 0,
removed 0. Its ``corners`` check took the new release's cell views and extraction rules
as the project's own. Not run, as the configurations allow: the kit's extra DRC rules
(over 10,000 cells) and density.

Own checks
----------

.. code-block:: text

   check_floorplan arf_lane: 0 failed        (placed 52.1%, routed 53.7%)
   check_floorplan arf_top: 0 failed         (placed and routed)
   SCAN PASS                                 (frozen and ECO netlists, 11 chains)
   XCHECK PASS
   flat PASS                                 (frozen: setup +0.707, hold +0.023 ns)
   flat PASS                                 (ECO, new release: setup +0.506, hold +0.091 ns)
   equivalence arf_lane: PASS, arf_top: PASS (frozen and ECO netlists)
   PASS lane and top IR drop together 0.282% (ECO 0.304%, at most 3.0%)
   PASS lane utilization 53.7% (50.0% to 54.0%); ECO 54.2% (49.0% to 55.0%)
   eco targets: 0 failed                     (no banned instance; 100% kept)
   antenna: 31 rules run, 0 markers          (frozen top and ECO top)
   handoff frozen and eco, arf_lane and arf_top: 12 files each, manifests from aaa7eb6
                                             (with the record's one changed file)

Release runs
------------

a024545 commits the record of the run above and changes nothing that the builds read.
On a clean clone of it, with the layouts of that run, ``signoff run signoff/NAME.toml
--release -j 8`` ran on each of the four configurations, one after another (8 to 10
minutes each):

.. code-block:: text

   SIGNOFF PASS arf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS arf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS arf_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS arf_top_eco: 32 passed; not applicable: rebuilt, faults

Each report marks the run as a release run and leaves no check out; the ``record`` check
compared 16, 17, 16 and 17 figures with ``runs/signoff.csv`` and passed. ``make handoff``
then rewrote the four manifests, which name a024545 with no file of the checkout
changed. a024545 is release 1.0.

An earlier release run of ``arf_lane`` alone, at d4d680e (before the frozen
configurations named the kit's Liberty), also gave SIGNOFF PASS; it is not counted for
the release. The test command (``make ci``) passed on a clean clone of a024545 with an
empty HOME: 16 passed, 0 failed, in 8 minutes.
