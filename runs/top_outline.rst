The top's rows inside its outline
=================================

The hand-off views of ``top-route-19`` stood past the top's outline at its north and south edges. Opened
in the layout viewer, the top GDS spanned (0, -0.040) to (406.026, 392.890) um against an outline of
406.026 x 392.850 um, and its LEF obstructions covered the same band. Nothing stood past the east or west
edge. A chip that abuts another block there would have to leave 0.040 um of room, so the release listed it
as open. The layout with the fix is ``top-route-20`` (commit d217ed7).

Cause
-----

The top's core area was its whole die, so the first row stood on y = 0 and the last ended on y = 392.850.
The M1 and M2 followpin rails are centred on the row edges, so half of each edge rail lay outside, and the
grid's via stacks from the M9 straps down to those rails reached 0.040 um past the edge, with the M9 strap
ends drawn over them. The bank had never shown it, because its core stands 1.08 um inside its outline.

Fix
---

The top's core now stops one row (0.27 um) short of the north and south edges (``core_inset_rows`` in the
top's settings). The east and west edges are unchanged, because the rails end there as supply pins. The
strip between each bank's outer edge and the die edge is still 1.35 um. It held one free row under the
keep-out before, and now holds none, so the buffers of the bank chains' scan ports stand elsewhere. They
already did in ``top-route-19``: every one of the 64 scan ports of the bank chains had a pin over 5 um away
in both layouts, and ``shift`` keeps over 1.4 ns of setup slack.

The routing check now holds every routed level to its outline. It reads the block's bounding box, which
spans cells, pins, wires and the supply grid, and fails when any part lies past the die. It fails on the
routed top of ``top-route-19``::

    FAIL  outline: shapes reach 0.040 um past the die (0.000, -0.040) to (406.026, 392.890)

and on a bad copy of the bank with a strap piece carried 0.04 um past its south edge
(``tests/cases/route``). It passes on ``top-route-20`` and ``bank-route-7``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-19``
     - ``top-route-20``
   * - Bounding box of the top GDS (um)
     - (0, -0.040) to (406.026, 392.890)
     - (0, 0) to (406.026, 392.850)
   * - Rows, core area (um2)
     - 1,455, 159,507.3
     - 1,453, 159,288.1
   * - Cells, cell area (um2), after the ECO stage
     - 56,667, 9,851.6
     - 56,536, 9,784.9
   * - Flow's own setup after the ECO stage (ps)
     - +21.7 (``cfg_valid`` to ``u_config.state[0]``)
     - +6.7 (``cfg_valid`` to ``u_config.u_first_word_gate``)
   * - Flow's own hold (ps)
     - +11.2
     - +11.2
   * - Sign-off, setup at SS and hold at FF (ps)
     - +19.7, +11.9 (whole run of 16687a1)
     - +13.2, +9.9 (whole run of d55ed7c)
   * - Sign-off, clock skew and latency of ``core_clk`` (ps)
     - 25.3, 453
     - 33.9, 421
   * - Sign-off, workload power of the block (mW)
     - 254.5
     - 253.7
   * - Flat timing of the sign-off runs, ``func`` setup at SS and hold at FF (ps)
     - +19.4, +8.5 (``flat-23``)
     - +19.4, +8.5 (``flat-24``)
   * - Least port budget margin (ps)
     - 10.3 (the bank's side of ``sts_valid``)
     - 10.4 (the same)

The worst setup path is still the configuration port's, from ``cfg_valid`` through the word decode to a
clock gate's enable. Its slack moves with the placement of the port's logic in the band (the same path had
+42.6 ps in the flow's report of ``top-route-19``), and the ECO stage could not bring it up to its 20 ps
target in ``top-route-20``. It meets timing in the sign-off at every corner. Before the whole run, the
sign-off's timing group alone on the same layout gave the same +13.2 ps and +9.9 ps. Both levels then passed
their whole sign-off at commit d55ed7c (run record: Sign-off excerpts).
