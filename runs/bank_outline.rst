Bank outline from its synthesis
===============================

The bank's outline starts from the plan's 186 x 200 um, which holds the RAM row and 106 um of logic above it,
and is set so that the standard cells fill 66% of the free area at the start. We place the RAM row in the
outline and count the cells as they will be after the scan swap, every plain flop as its scan twin. The
width stays at 186 um because the RAM row sets it, and only the height moves.

At 32 contexts
--------------

The first full synthesis at 32 contexts came out a third larger than planned.

.. list-table::
   :header-rows: 1

   * - Run
     - Contexts
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT
     - Slack by the estimate
   * - ``bank-synth-1``, medium effort
     - 32
     - 77,246
     - 32,617
     - 15,116
     - 4.0%
     - -29 ps
   * - ``bank-synth-2``, high effort
     - 32
     - 76,238
     - 32,617
     - 15,071
     - 6.7%
     - -9 ps
   * - scratch copy with ``CONTEXTS = 24``
     - 24
     - 63,353
     - 26,649
     - 12,370
     - 4.2%
     - +2 ps

Each context cost about 1,740 cells, 750 flops and 340 um2. High effort took 83 s of CPU against 28 s and
came 20 ps closer to the clock, so the flow synthesizes at high effort. From the floorplan summary of
``bank-floorplan-1``::

    die_um 186.00 x 200.00
    free_um2 23682.2
    cell_um2_with_scan 17448.9
    utilization_pct 73.7
    die_height_at_66_pct 214.8

So the bank went to 186 x 215 um for ``bank-place-1`` to ``bank-place-4``.

At 19 contexts
--------------

With ``CONTEXTS`` set to 19, ``bank-synth-3`` gave 55,187 cells, 23,075 flops and 10,677 um2 (12,359 um2
with the scan flops), and the outline of 186 x 215 um was only 46.7% full (``bank-floorplan-2``). The height
for 66% is 172.8 um, so the bank is now 186 x 173 um. The region above the RAM row shrinks to about 75 um,
which still holds the link RAM (42 um) on top of the row.

.. list-table::
   :header-rows: 1

   * - Outline
     - Contexts
     - Free area (um2)
     - Cells with scan (um2)
     - Utilization at the start
   * - 186 x 200 um
     - 32
     - 23,682
     - 17,449
     - 73.7%
   * - 186 x 215 um
     - 32
     - 26,462
     - 17,524
     - 66.2%
   * - 186 x 215 um
     - 19
     - 26,462
     - 12,359
     - 46.7%
   * - 186 x 173 um
     - 19
     - 18,719
     - 12,359
     - 66.0%

``bank-place-5`` placed the 186 x 173 um bank with 26.7 ps to spare, at 78.3% of the core with the RAMs and
the repair's cells. A trial global route of that placement on M2 to M6, with a 25% layer adjustment, used
31% of the tracks and was left with 22 gcell edges over capacity after six rounds of rip-up. Detailed routing
has not been tried, so the outline is not yet shown to route.

Note that the top's die follows the bank: with banks of 186 x 173 um it is 406 x 390 um instead of 406 x
444 um.
