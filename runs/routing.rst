Clock trees and routing
=======================

Both levels now go from placement through the clock tree, global routing, detailed routing and fillers to
GDS, in the stages ``cts``, ``groute`` and ``route`` of the flow and a GDS stream of the routed DEF. Each
stage saves its database, and each repair after the tree sees SS for setup and FF for hold in one session.
The bank's LEF and its three Liberty views are written from the routed bank, one corner a session, from the
functional constraints without ``set_driving_cell``. The top is then placed and routed against them.

Figures are from the flow's own reports (``build/LEVEL/reports/STAGE_summary.txt``): extracted parasitics
after detailed routing, estimated ones before.

Bank (``bank-route-1``)
-----------------------

The tree starts at the ``clk`` pin in the port corner and takes all 23,075 flops and the nine RAMs on one
register tree. The tree builder reported::

    [INFO CTS-0901]  Latency 291.2 - 306.8 ps, skew 15.6 ps, largest slew at a register 53.4 ps, wire 58174 um
    [WARNING CTS-0927] core_clk reaches a clock gate or divider 128.7 ps before its last register.

The repair after the tree found 9,820 hold misses at FF, nearly all on the scan inputs of the chains (worst
-45 ps on ``u_contexts...pointer_r[0]/SI``), and inserted 11,504 hold buffers for +3.5% of cell area. The
chains were stitched by location before the tree, so neighbours in a chain can sit on branches of the tree
that differ by up to the 63 ps that the timer reads between registers. Freeing the kit's delay cells
(HB*xp67) for this repair was tried in a scratch run: 10,045 buffers and 264 um2 less, which did not justify
lifting the kit's bar on its smallest cells. Reordering the chains along the tree's leaves is the better
cure, and is left open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack (ps)
     - Hold slack (ps)
     - Cells
     - SLVT
     - Utilization
   * - placement
     - +26.7
     - +7.1
     - 62,482
     - 8.8%
     - 78.3%
   * - clock tree
     - +1.1
     - +10.0
     - 74,902
     - 8.2%
     - 83.6%
   * - global route
     - +18.1
     - +8.5
     - 76,750
     - 10.4%
     - 84.3%
   * - detailed route
     - +27.4
     - +10.2
     - 78,835
     - 10.1%
     - 84.8%

Utilization here is cells and macros over the core. Global routing left 69 gcell edges above the adjusted
capacity (0.25 off every layer), all with free tracks, so it ended with no overflow. The detailed route
converged in eight iterations from 7,763 violations to none, and the router's check of the finished
route found none. The route stage took under two minutes on four threads.

Top (``top-route-1``, ``top-route-2``)
---------------------------------------

``top-route-1`` routed with six router violations left, all on the top's own scan ports at the north and
south ends of the lane column::

    violation type: Short
        srcs: net:scan_out[36] net:VDD
        bbox = (9.3810, 392.8230) - (9.3840, 392.8500) on Layer M5

The grid drops a stack from each M9 strap onto every rail, and the stacks in the edge rows leave M5 pads at
the die edge, at x = 1.35 um and every 2.7 um after. The pin placer had put four of the twelve ports on
those columns. The floorplan now places each of these ports itself, in pairs 0.9 um from the two nearest
stack columns, which also removed the extraction error that the shorts caused.

``top-route-2`` then routed clean. The core tree spans 243 to 447 ps, because it is balanced against the
banks' own insertion delay from their views. The lane trees are local, each about 100 ps with under 6 ps
of skew.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack (ps)
     - Hold slack (ps)
     - Cells
     - Cell area (um2)
   * - placement
     - -17.1
     - +8.2
     - 52,405
     - 8,998
   * - clock tree
     - -67.4
     - +10.0
     - 61,577
     - 9,906
   * - global route
     - +15.6
     - +7.0
     - 65,040
     - 10,286
   * - detailed route
     - +44.3
     - +10.2
     - 68,937
     - 10,604

The placed slack is worse than in ``top-place-2`` (+14.6 ps), since the top now reads the routed bank's
views. The repair after the tree added 8,251 hold buffers and global routing 1,713 more. These figures are
the flow's own; sign-off's timing of the same layouts is in the sign-off excerpts.

GDS of the top
--------------

The top's first GDS was streamed before the stream script named the bank's LEF by its full path. The
layout reader found no LEF for the bank, made an empty stand-in of no size, and so placed the three mirrored
banks (MY, MX, R180) one bank's width or height off. The top's sign-off LVS found it::

    fail gds/cells: 6 cells differ between the GDS and the database: u_bank_1 (reassembly_bank) is not at its place in the GDS, [...]

Streamed again by the committed script, every bank lies at its DEF place (for example ``u_bank_3`` at
219.96, 1.35 to 405.96, 174.35 um, R180).

Not yet done
------------

- The chains are not reordered after the tree, which would save most of the hold buffers.
- The flow's own figures above are not a sign-off result.

Register files gated by synthesis (``bank-route-2``, ``top-route-4``)
-----------------------------------------------------------------------

Commit 1d739ff wrote the bank's slot pointers and segment flags with write enables, and synthesis now puts
in their 1,472 clock gates (run record Bench run time). Both levels were built again from synthesis with
every script and setting as before. The tree builder reported for the bank::

    [INFO CTS-0901]  Latency 303.0 - 315.7 ps, skew 12.7 ps, largest slew at a register 51.4 ps, wire 60034 um

against 291.2 to 306.8 ps and 15.6 ps in ``bank-route-1``. Both levels routed clean with no overflow.
The flow of both levels, from synthesis to GDS with the bank's views, took 7 min 25 s.

.. list-table:: Slack at SS (setup) and FF (hold), before and after, in ps
   :header-rows: 1

   * - Stage
     - Bank, b01ba55
     - ``bank-route-2``
     - Top, b01ba55
     - ``top-route-4``
   * - placement
     - +26.7 / +7.1
     - +23.7 / +7.3
     - -45.3 / +7.2
     - -46.1 / +7.0
   * - clock tree
     - +1.1 / +10.0
     - +23.8 / +9.9
     - -89.5 / +10.0
     - -91.6 / +10.0
   * - global route
     - +18.1 / +8.5
     - +24.3 / +9.4
     - +24.0 / +9.5
     - +3.9 / +2.6
   * - detailed route
     - +27.4 / +10.2
     - +31.9 / +10.2
     - +26.2 / +10.0
     - +24.0 / +10.2

The bank has 79,587 cells after routing against 78,835. These are the flow's own figures; the sign-off's
are in the sign-off excerpts.

The top's whole sign-off of commit 1864b2a then failed in setup at SS by 13.0 ps, on ``cfg_valid`` to
``u_config.cfg_ready_q``::

    fail setup/func/SS: -0.012991 ns (at least 0), cfg_valid to u_config.cfg_ready_q$_SDFF_PP0_/D; 2 of 28539 endpoints miss

The flow had timed that path at +42.7 ps after routing. The ECO stage then repaired hold in ``shift``, where
the core reset port is timed as data, and put a hold buffer (``hold26353``, 21 ps) in front of the register's
D pin, which the func paths share. The ECO stage timed only ``shift`` afterwards, so nothing saw func fall to
-8.8 ps. It now repairs func again in a session of its own after the other modes, setup with 20 ps in hand
and hold (``flow/eco_func.tcl``, commit 4dad35d). In ``top-route-5`` that pass inserted 243 hold buffers and
ended at +21.8 ps setup and +10.2 ps hold in func, and a separate timing session gave +10.2 ps hold in
``shift``. The bank has no other mode, and its final files stayed the same byte for byte.
