Runs
====

One row per run that reached a stage. WNS, TNS and hold are at the slow corner in
``func`` (hold with ideal clocks before the clock tree), in ns. Area is the synthesized
cell and macro area of the level in um2. Records of the runs that decided something
follow the table.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - synthesis 1
     - b5a3647
     - lane
     - synthesis (32,325 cells)
     - met in the synthesis estimate
     -
     -
     -
     -
     - 579,555
   * - synthesis 1
     - b5a3647
     - top
     - synthesis (9,033 cells)
     - met in the synthesis estimate
     -
     -
     -
     -
     - 1,499,370
   * - placement 1
     - b5a3647 with the plan's outline
     - lane
     - placement, 68.6% utilization
     -
     -
     -
     -
     -
     -
   * - placement 2
     - b5a3647, func repair only
     - top
     - placement
     - -1.824 (shift)
     -
     -
     -
     -
     -
   * - placement 3
     - 6970162 (CI)
     - lane
     - placement, 46.7%, 11 chains stitched
     - +0.733
     - 0
     - -0.624
     -
     -
     - 579,555
   * - placement 3
     - b5a3647
     - top
     - placement
     - +0.257
     - 0
     - -0.49
     -
     -
     - 1,499,370
   * - routed 1
     - a818ef1
     - lane
     - GDS, 1,530 x 880 um, 53.3%
     - +0.718 (sign-off +0.988)
     - 0
     - +0.062 fast (sign-off +0.072)
     - 29 tracks on 28 edges of reduced capacity
     - 0
     - 599,316 cells, die 1,346,400
   * - routed 1
     - a818ef1
     - top
     - GDS, 6,240 x 1,560 um
     - +1.765 (sign-off +1.320)
     - 0
     - +0.076 fast (sign-off +0.080)
     - 9 tracks on 8 edges of reduced capacity
     - 0
     - 436,610 cells, die 9,734,400
   * - clean sign-off
     - 039ffd8
     - both
     - GDS, whole sign-off, own checks: all pass
     - lane +0.988, top +1.320 (sign-off)
     - 0
     - lane +0.072, top +0.080 (sign-off, fast)
     - as routed 1
     - 0
     - as routed 1

Records
-------

- `First synthesis and the lane's size <first_synthesis.rst>`_
- `First placement and the new outline <first_placement.rst>`_
- `Clock tree, routing and the first whole sign-off runs <first_signoff.rst>`_
- `Clean sign-off of the frozen design <clean_signoff.rst>`_
- `Mutants and coverage <mutants.rst>`_
