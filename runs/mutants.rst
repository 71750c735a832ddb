Mutants and coverage
====================

The first mutant runs on the testbench left 7 of 30 mutants alive at the top (bar 26)
and 1 at the lane. Each survivor was read and, where some input shows it, answered by a
better case; the design was not changed for any of them.

.. list-table:: Survivors caught by a new case
   :header-rows: 1

   * - mutant
     - case that now catches it
   * - lane 0 copies ``solve_shift`` every cycle
     - ``control``: a 3,000-cycle output stall across the block boundary where the output
       shift changes, so the next header arrives while the last solve still writes
   * - merge FIFO entry 0 loaded every cycle
     - ``stalls``: a 5-group block brings the output count to 8 modulo 11, then a drain
       and a stall fill the FIFO with both pointers on entry 0
   * - a bit of the reciprocal's leading-zero count stuck
     - ``singular``: pivots with a squared magnitude of 16 and of 17 to 26, and a zero
       pivot
   * - no 4-cycle gap after a padded beat
     - ``malformed``: a header right after the padding at position 32 x 5 + 29
   * - loading shadow applied at every scaling step
     - ``control``: LAMBDA rewritten with its own value while a header waits behind a
       stall, stepped over the 12-cycle landing window; how much this proves depends on
       today's timing of the transfer
   * - output shift bit 2 stuck
     - ``control``: output shift 7 on a weak block, with ``output_saturation`` checked

.. list-table:: Survivors that no functional case can show
   :header-rows: 1

   * - mutant
     - why no output changes
   * - bank 2's address register loaded in the other banks' slots
     - it holds the right word whenever bank 2 is enabled; only its idle pins differ
   * - ``operand_valid`` of a solver multiplier loses its reset (two draws)
     - its input is 0 throughout reset, which lasts at least two edges
   * - lane 3's capture flag in the merge cleared by lane 1's push
     - it is always cleared before the merge expects lane 3 again
   * - step register 0 loaded while ``step_index`` is 0
     - only between reset and the first step broadcast, which precedes every solve
   * - the status snapshot reloaded while its request is up
     - in a simulation without delays the ring gets a newer snapshot, which the
       specification allows; it is a crossing hazard that only the crossings check sees
   * - the ping macro also enabled on pong reads
     - that read data is never used
   * - the reciprocal's seed register loaded every cycle
     - the seed holds still from its use until the next reciprocal, 16 cycles later

Result at 039ffd8: top 27/30 (control 16/20), lane 30/30 (control 19/20). Lines and
branches: top 99.9% and 99.6%, lane 99.8% and 99.5%. A seed sweep of 1 to 30 with
random gaps and stalls on all 8 run kinds passed (240 runs).
