Scan chain order after the clock tree
=====================================

In ``bank-route-2`` the hold repair after the clock tree put 12,465 buffers into each bank, and the bank
ended with 16,370 hold cells, 14,708 of them on the links of its scan chains. That is 1,300 um2 of the bank's
15,079 um2 of cells and most of the rise from 69.2% placed to 80.6% routed. The top (``top-route-5``) carried
13,371 more. The chains are now ordered along the tree after it is built, and the layouts with that order
are ``bank-route-4`` and ``top-route-10``.

Cause
-----

We rebuilt the bank's clock tree from the signed-off placement, stopped before any repair, and timed every
scan link (QN of one flop to SI of the next) at FF with estimated wires. Four links show the pattern. Clock
arrivals are the early ones at FF, and the credit is the common path pessimism that the timer gives back.

.. list-table:: Scan links at FF before hold repair (times in ps)
   :header-rows: 1

   * - Link
     - Leaves
     - Clock at launch, capture
     - Credit
     - Clock to QN
     - SI hold
     - Wire
     - Slack
     - Cells added
   * - ``g_context[17].g_slot[1].pointer_r[5]`` to ``[6]``
     - one gate
     - 162.5, 162.5
     - 27.7
     - 28.0
     - 4.9
     - 0.0
     - +15.1
     - 0
   * - ``g_context[2].g_slot[61].pointer_r[7]`` to ``g_slot[62].pointer_r[7]``
     - two gates, two leaves
     - 165.2, 164.5
     - 13.1
     - 28.7
     - 6.1
     - 0.1
     - +1.1
     - 2
   * - ``g_entry[13].entry_tunnel_r[5]`` to ``send_pointer[1]``
     - two leaves
     - 172.7, 166.2
     - 7.2
     - 28.6
     - 3.9
     - 0.0
     - +3.6
     - 2
   * - ``g_entry[5].entry_capture_r[5]`` to ``g_entry[3].entry_capture_r[5]``
     - two gates, two leaves
     - 163.1, 176.5
     - 7.2
     - 29.4
     - 8.6
     - 0.1
     - -21.9
     - 3

The first link shows the intrinsic case. Its capture clock is timed late (+5%) and its launch early (-5%),
which puts the capture edge 27.7 ps after the launch edge, and the whole 27.7 ps comes back as credit
because both flops hang on one net::

   0.2  190.2 ^ u_contexts.g_context[17].g_slot[1].pointer_r[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   8.0  198.2   clock uncertainty
 -27.7  170.5   clock reconvergence pessimism
   4.9  175.4   library hold time
         15.1   slack (MET)

The 28 ps from clock to QN then covers the hold time and the 8 ps uncertainty with 15 ps to spare, and needs
no delay. The other three differ by only 0.7 to 13.4 ps in their early arrivals, but they share the tree only
down to a branch point. The credit falls to 7 to 13 ps, and 13 to 35 ps of the gap between the late capture
edge and the early launch edge stays in the check. Over the whole bank the split is clear.

.. list-table:: All 23,067 scan links of the bank before hold repair
   :header-rows: 1

   * - Order
     - Links on one leaf
     - Their worst slack at FF
     - Links across leaves
     - Their median slack at FF
     - Links under the 10 ps margin
   * - By location (``bank-route-2``)
     - 6,437
     - +10.6 ps
     - 16,630
     - +8.1 ps
     - 10,146, all across leaves
   * - Along the tree
     - 20,160
     - +9.5 ps
     - 2,907
     - +16.0 ps
     - 133

So the buffers were paid for the order, not for an intrinsic need of the scan flops. A link on one leaf
meets hold at FF without any delay in all but a handful of cases, and the stitch by location put three
quarters of the links across leaves because it cuts through the leaf clusters band by band, for example
from bit 7 of one slot pointer to bit 7 of the next, whose clock gates hang on different leaves.

Fix
---

``flow/scan_order.tcl`` runs in the clock tree stage, after the tree and before any repair. For each chain
of the level's scan groups it walks the chain as stitched, sorts its flops by the leaf that clocks them, with
the leaves in depth-first order through the tree, and keeps the stitch's order within a leaf. It then cuts
that sequence at the leaf boundary, and runs it in the direction, that put both ends nearest the chain's scan
pins, and stitches it again. Every chain keeps its flops, so the lengths (2,884 and 2,885 in the bank, 3,122,
3,123 and 91 at the top) and the polarities of the scan shift test stay as they were. The first flop takes
the old first flop's input net, each other flop its predecessor's QN net, and only the buffer that drives
``scan_out`` moves to the new last flop. Buffers and inverters that fed nothing but scan inputs of the old
order are removed (17 in the bank, 21 at the top). ``scan_order.txt`` in each level's build folder lists
every chain with its length, its leaf changes and the distance of its ends from its pins.

The hold repair of that stage then runs with the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (LVT and SLVT)
taken off the dont-use list, and puts them back right after it. The margin stays 10 ps beyond the 8 ps
uncertainty (seaspray-lfe plan, Timing).

The first version moved the last buffer in front of ``scan_out`` whatever else it drove. In the top, repair
had shared some of those buffers with functional loads (``rebuffer1128``, ``load_slew6274`` and five more),
and equivalence failed with 8,012 differing points. It now moves only the buffer on the port net and checks
that the rest of the path leads back to the chain's last flop. A scratch run that gave two flops one scan
input stopped the stage with ``scan order: scan_out[0] is not reached from the last flop of its chain``,
which is how a broken chain ends it.

Results
-------

The bank's placement is the same as in ``bank-route-2``. The bank's new views moved the top's synthesis and
placement, so the top is also compared with a scratch run of the old clock tree stage on the new placement.
Figures are from the flow's final reports, ``reports/route_summary.txt`` for the bank and
``reports/eco_summary.txt`` for the top, setup at SS and hold at FF on extracted wires. Hold cells are the
cells named ``hold*`` in ``final.v``. Power is not in the flow's reports, so it was read in a scratch session
on ``route.odb`` with extracted wires at TT, the sign-off's power corner, with every net at an activity of
0.1 and a duty of 0.5. The propagated default activity moved the bank's total by 20% between two layouts of
the same netlist, so it is no basis for a comparison.

.. list-table:: reassembly_bank
   :header-rows: 1

   * - 
     - ``bank-route-2``
     - ``bank-route-4``
   * - Hold cells
     - 16,370 (BUFx2 12,701, BUFx4 3,646, 23 SLVT buffers)
     - 2,150 (BUFx2 1,286, BUFx4 140, HB1 296, HB2 146, HB3 168, HB4 113, 1 SLVT buffer)
   * - Hold cells added by the tree, global route, route stages
     - 12,465, 1,859, 2,049
     - 758, 469, 923
   * - Hold cells on scan links
     - 14,708
     - 1,087
   * - Cells
     - 79,587
     - 65,483
   * - Cell area
     - 15,079.0 um2
     - 14,016.5 um2
   * - Cells in the free area (18,719 um2)
     - 80.6%
     - 74.9%
   * - SLVT share
     - 6.9%
     - 12.8%
   * - Leakage at TT, cells and RAMs
     - 0.163 + 1.16 mW
     - 0.176 + 1.16 mW
   * - Total power at TT, activity 0.1
     - 124 mW
     - 122 mW
   * - Worst setup at SS, hold at FF
     - +31.9 ps, +10.2 ps
     - +37.6 ps, +11.5 ps

.. list-table:: seaspray_lfe (cells of the top only)
   :header-rows: 1

   * - 
     - ``top-route-5``
     - Old tree stage, new placement
     - ``top-route-10``
   * - Hold cells
     - 13,371 (BUFx2 9,227, BUFx4 4,134, 10 SLVT buffers)
     - 14,383 (BUFx2 9,857, BUFx4 4,526)
     - 3,141 (BUFx2 1,480, BUFx4 249, HB1 189, HB2 196, HB3 458, HB4 569)
   * - Hold cells on scan links
     - 7,937
     - 8,950
     - 173
   * - Cells
     - 65,909
     - 68,784
     - 57,709
   * - Cell area
     - 10,400.0 um2
     - 10,541.4 um2
     - 9,621.6 um2
   * - Cells in the free area (24,509 um2)
     - 42.4%
     - 43.0%
     - 39.3%
   * - Leakage at TT, cells and macros (RAMs, banks' views)
     - 0.110 + 1.29 mW
     -
     - 0.112 + 1.29 mW
   * - Total power at TT, activity 0.1
     - 93.6 mW
     -
     - 92.9 mW
   * - Worst setup at SS, hold at FF
     - +21.8 ps, +10.2 ps
     - +1.4 ps, +10.0 ps
     - +1.7 ps, +11.4 ps

From the bank's final report::

   worst_setup_slack_ps 37.6
   worst_hold_slack_ps 11.5
   cells 65483
   slvt_pct 12.8
   cell_area_um2 14016.5

The bank lost 14,104 cells and 1,063 um2, and the top 8,200 cells and 778 um2 (11,075 cells and 920 um2
against the old tree stage on the same placement), so the block as a whole holds about 64,600 cells and
5,000 um2 fewer. Leakage of the bank's cells rose by 8% all the same. The new order has 75,000 um of
flop-to-flop distance in the bank, against 29,500 um by location, and the extra load on the flops' QN nets
gave the setup repair after the tree 275 failing ends instead of 109. It swapped more cells to SLVT (12.8%
against 6.9%, under the 28% limit). A greedier order with 20% less scan
wire did no better in a scratch run (65,934 cells, 13.4% SLVT).

One class of the top's hold cells grew. The write data pins of the lane CDC RAMs took 913 of them, against
54 with the old tree stage on the same placement, while the top's other functional ends took 1,903 against
5,286. We have not found why the repair with delay cells spends more on those RAM pins.

The top's worst setup is the configuration input ``cfg_last`` into ``u_config.state[1]``, +1.7 ps, and the
old tree stage on the same placement ends at +1.4 ps on ``cfg_last`` into ``cfg_ready_q``. The margin that
``top-route-5`` had there (+21.8 ps) went with the new placement, not with the chains.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - PASS, 8 of 8 bank chains and 44 of 44 top chains, lengths and polarities as before
   * - ``make scan-shift-case``
     - each of the three bad netlists fails on its own chain
   * - ``make check-targets``
     - all 13 bank and 16 top checks pass, the bad cases fail
   * - ``make check-route``
     - PASS at both levels (0 unrouted nets, 0 DRC markers), the bad cases fail
   * - ``make equivalence``
     - EQUIVALENT at both levels
   * - Sign-off, slack group alone, bank
     - PASS, setup +37.7 ps at SS, hold +12.2 ps at FF in ``func`` and ``shift``
   * - Sign-off, slack group alone, top
     - PASS, setup +7.4 ps at SS (``cfg_valid`` into ``u_config.state[0]``), hold +9.7 ps at FF

Both runs read the routed DEFs of this build, and the top's run times the banks by their new views. The worst
hold in the bank is a scan link (``entry_lane_r[0]`` into ``entry_command_r`` of ingress entry 3, +12.2 ps),
and in the top an input port path (``lane3_data[28]``, +9.7 ps).

Not run
-------

- The whole sign-off was not run on these layouts, only its slack group. The top's configuration inputs
  keep +7.4 ps at sign-off, well under the 20 ps that the top's ECO stage aims to leave there.
- Flat timing was not rerun.
- Power with the workload's activity was not measured.
- The global route and route stages still repair hold with buffers, because they keep the kit's bar on its
  delay cells. They added 1,392 of the bank's 2,150 hold cells and 1,564 of the top's 3,141, and 880 of the
  bank's 1,087 cells on scan links, where links that met the margin on the tree stage's estimated wires fell
  below it on routed ones.
