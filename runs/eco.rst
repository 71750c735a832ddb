Kit-update ECO of both levels
=============================

The new kit release bans the delay cells, ``sg13g2_buf_1`` and ``sg13g2_inv_1``, and
raises the Metal2 to Metal5 capacitance by 12% (specification, *Kit update*).
``eco/kit_update.py`` writes it from the installed kit into ``build/kit_update``: 754
coupling and fringe values of the extraction rules scaled, the RC settings of Metal2 to
Metal5 and ``set_wire_rc`` scaled, and the five cells ``dont_use`` at three corners. An
extraction of the frozen lane with the old and the new rules gave every net 1.1200
times its capacitance (the lane routes on Metal2 to Metal5 only). The script stopped with a clear message on
each bad input tried: a Liberty file without ``sg13g2_buf_1``, rules without Metal 4,
RC settings without Metal3, an unreadable number, a table a row short, and a platform
copy of the rules that differs from the kit's.

Figures are from the flow's and the ECO's own reports on tree 71083a1, extracted as
sign-off extracts, slack in ns. The frozen layouts are those of the clean run recorded in
*Clean sign-off of the frozen design and its ECO*; its ECO layouts differ only in the
supply connections of new cells and fill (see the failed runs below), with the same
slack.

Before and after
----------------

"Frozen" is the frozen layout under the installed kit; "before" is the same layout
under the new release, extracted again with its rules; "after" is the ECO.

.. list-table::
   :header-rows: 1

   * - level, figure
     - frozen
     - before
     - after
   * - lane, banned instances
     - 1,262 (1,259 ``sg13g2_inv_1``, 3 ``sg13g2_buf_1``)
     - 1,262
     - 0
   * - lane, setup ``func`` slow / typ / fast
     - +0.706 / - / +2.322
     - +0.557 / +1.812 / +2.313
     - +0.505 / +1.733 / +2.261
   * - lane, hold ``func`` slow / typ / fast
     - +0.195 / - / +0.044
     - +0.230 / +0.120 / +0.036
     - +0.242 / +0.154 / +0.091
   * - lane, hold ``shift`` fast
     - +0.048
     - +0.039
     - +0.091
   * - top, banned instances
     - 344 (343 ``sg13g2_inv_1``, one ``sg13g2_buf_1``)
     - 344
     - 0
   * - top, setup ``func`` slow / typ / fast
     - +1.306 / - / +3.588
     - +0.796 / +2.708 / +3.536
     - +0.764 / +2.788 / +3.603
   * - top, hold ``func`` slow / typ / fast
     - +0.191 / - / +0.023
     - +0.222 / +0.104 / +0.031
     - +0.319 / +0.183 / +0.099
   * - flat, setup ``func`` slow
     - +0.707
     - +0.558
     - +0.501
   * - flat, hold ``func`` fast
     - +0.023
     - +0.031
     - +0.090

The frozen design still met timing under the new release, so the ECO's work was the
banned cells and the hold margin. The top lost 0.51 ns of setup to the new capacitance,
the lane 0.15 ns: the top's long buses take most of it.

Buses to the far lanes
----------------------

Worst setup path into each lane (the crossbar's and distributor's buses) and out of it
(the merge's and flags), ``func`` at the slow corner, under the new release:

.. list-table::
   :header-rows: 1

   * - lane
     - into, before
     - into, after
     - out of, before
     - out of, after
   * - ``u_lane0``
     - +1.792
     - +1.655
     - +4.906
     - +4.892
   * - ``u_lane1``
     - +3.556
     - +3.008
     - +6.302
     - +6.243
   * - ``u_lane2``
     - +2.092
     - +1.935
     - +5.355
     - +5.375
   * - ``u_lane3``
     - +1.206
     - +0.960
     - +3.165
     - +3.150

Lane 3, at the far east end, has the least margin both ways. After the ECO its worst
input is ``u_distributor.hdr_valid`` to ``u_lane3/hdr_valid`` (+0.960). Its loss comes
from the ECO lane rather than the bus: the lane's hold repair put buffers behind its
inputs, and its view's setup time at ``hdr_valid`` rose from 0.446 to 0.700 ns (hold
time 0.854 to 0.726 ns) at the slow corner.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - level
     - swapped to drive 2
     - hold buffers
     - other repair buffers
     - nets routed again
     - router violations at the end
   * - ``arf_lane``
     - 1,262
     - 505
     - 1
     - 3,202
     - 0
   * - ``arf_top``
     - 344
     - 1,087
     - 18
     - 3,298 (725 of them over the lanes)
     - 0

No setup repair was needed at either level. Every frozen instance other than the banned
ones stayed in place on its master (``eco/check_eco.py``): 36,553 of 36,553 in the lane,
23,692 of 23,692 at the top and 169,904 of 169,904 for the block (four lanes and the
top), fill left out. With fill counted the shares are 96.1% and 97.4%. The check failed,
as it should, when the frozen layout of 039ffd8 stood in for the ECO (0.14% for the
block), and on the netlists of 039ffd8 for banned instances (1,525 and 340 found).

Whole runs that failed
----------------------

The first ``make signoff`` with the ECO (clean clone of e519be9) gave SIGNOFF PASS for
the frozen lane, the frozen top and the ECO lane, and failed the ECO top:

.. code-block:: text

   FAIL  routing      5 of 9 items passed
         fail rules/Short/Metal5: 51 ... inst:u_lane0 and net16666 at 1340.000 1101.240 um ...
         fail rules/Short/Metal4: 6 ... fail rules/Metal_Spacing/Metal4: 4 ... Metal3: 1
   FAIL  lvs          11 of 12 items passed
         fail macro/arf_lane: 3 faults at the macro's edge: a wire touches its inner Metal5 ...
   FAIL  drc          3 of 5 items passed
   SIGNOFF FAIL arf_top_eco (not signed off): 28 passed; failed: routing, drc, lvs

The top routes some nets across the lanes through their free tracks on Metal3 to
Metal5. The ECO lane rerouted 3,202 nets, so its metal, and its abstract, differ from
the frozen lane's, but the top's ECO had read the frozen database, with the frozen
lane's abstract inside. Its router therefore saw no fault where its old wires now met
the ECO lane's. The ECO stage now reads the frozen DEF against the views of the run
(the ECO lane's abstract at the top) and also routes again every top net with a wire
over a lane, 725 of them; the routing check of the ECO top then passed. The same run's
own checks failed the ECO lane's utilization, 54.2% against the frozen band of 52% +/- 2
points: the ECO adds 506 cells into the frozen outline. The specification now gives the
ECO's lane 3 points.

The next whole run (clean clone of f6efa68) gave SIGNOFF PASS for both frozen levels
and failed the ECO lane on the grid alone:

.. code-block:: text

   FAIL  grid         6 of 7 items passed
         fail pins: 123820 supply pins are on no net of their kind (global_connect ties
         cells that were added late): FILLER_0_1671/VDD, FILLER_0_1671/VSS, ...
   SIGNOFF FAIL arf_lane_eco (not signed off): 29 passed; failed: grid

A DEF carries no global connection rules, so once the stage started from the frozen DEF
its ``global_connect`` tied nothing, and the fill and the new buffers had free supply
pins. The stage now sets the grid scripts' rules first; the grid checks of both ECO
levels then passed, and the ECO's timing did not change.
