Clock tree, routing and the first whole sign-off runs
=====================================================

Both levels went from placement to GDS on tree a818ef1 and were signed off by whole
runs of the sign-off command, the lane first. Figures are from the flow's own reports
and the sign-off reports as noted.

Memory clocks
-------------

The memories' input hold at the slow corner is 1.0 ns on data and 0.85 ns on address.
Their clock pins leave the tree while it is built and hang on the root (lane) or a
level-3 tap (top) through ``sg13g2_buf_16`` repeaters every 400 um. An unrepeated
950 um wire had given 0.7 ns of slew and 0.7 ns of hold time at the fast corner.

.. list-table::
   :header-rows: 1

   * - level
     - memory clock lead, slow / fast (ns)
     - memory input hold, extracted, slow / fast (ns)
   * - ``arf_lane``
     - 0.58 to 0.81 / 0.25 to 0.35
     - 0.138 / 0.070
   * - ``arf_top``
     - 0.77 to 1.12 / 0.33 to 0.49
     - 0.307 / 0.120

No delay cell and no drive-1 buffer or inverter was used in repair.

Top routing
-----------

With the routed lane's abstract, which blocks Metal1 to Metal5, the top's global route
failed (GRT-0116): 1,147 nets had to cross 937 tracks between bank 1 and ``u_lane1``.
The lane was set again from its routed area (1,530 x 880 um, 53.3%), and the 80 um
freed went to the north strip, now 175 um. Metal4 lane pins met the abstract's
obstruction (48 Metal4 spacing faults at the top) and pins two tracks apart gave 75
Metal2 faults at the lanes' south edges, so the lane's pins are on Metal2, four tracks
apart. Detailed routing uses Metal2 to Metal5 for wires: on Metal1 one spacing fault by
the rails stayed through every round.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failing items and cause
   * - ``arf_lane``, 960 um lane
     - FAIL
     - gatesim, 24 of 24: a distributor assertion sampled random state at the first
       clock edge, before the reset had acted
   * - ``arf_lane``, 880 um lane
     - FAIL
     - gatesim only, the same assertion
   * - ``arf_lane``, after a2da80f (assertions held off in reset)
     - PASS (29 checks)
     -
   * - ``arf_top``
     - FAIL
     - electrical: slew at slow, ``u_lane3/cal_south[50]`` and its antenna cell at
       2.592 ns against 2.507; our own extraction had read 1.16 ns on that 2.2 mm net
   * - ``arf_top``, with a repeater every 1 mm of wire
     - PASS (30 checks, levels included)
     -

.. code-block:: text

   SIGNOFF PASS arf_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   figures: setup_slack_ns=0.98791 hold_slack_ns=0.072387 power_mw=21.695 ir_drop_pct=0.0855
   SIGNOFF PASS arf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: setup_slack_ns=1.3197 hold_slack_ns=0.079792 power_mw=106.68 ir_drop_pct=0.1935

What was not run: the kit's extra DRC rules (``decks.extra_rules = false``, which the
sign-off command allows over 10,000 cells), density, and the stricter antenna deck of
the closing notes on the top's GDS. The IR figures come from supplies fed at every
TopMetal1 pin shape of each level, not from the chip's bumps.
