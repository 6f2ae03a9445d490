Runs
====

Every run that decided something, newest last. Times are at the slow corner in ``func`` with 5% OCV and the
uncertainty of the constraints, on ideal clocks until the clock tree is built. Placed figures use estimated
wires. Overflow is the placer's density overflow until the design is routed, then global routing's, and a
DRC count needs a route. Routed figures come from extracted parasitics, setup at SS and hold at FF.
Areas are standard cells, then macros, in um2.

.. list-table::
   :header-rows: 1
   :widths: 22 12 9 9 8 9 8 23

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``bank-synth-1`` (medium effort)
     - synthesis
     - -29 (estimate)
     -
     -
     -
     -
     - 15,116 + 11,352
   * - ``bank-synth-2`` (high effort)
     - synthesis
     - -9 (estimate)
     -
     -
     -
     -
     - 15,071 + 11,352
   * - ``bank-floorplan-1`` (186 x 200 um)
     - floorplan
     -
     -
     -
     -
     -
     - 73.7% of the free area
   * - ``bank-place-1`` (186 x 215 um)
     - placement
     - -54.2
     - -1,198
     - 7.0
     - 0.099
     - not routed
     - 18,180 + 11,587
   * - ``bank-place-2``
     - placement
     - 0 (+4.6)
     - 0
     - 7.0
     - 0.099
     - not routed
     - 18,260 + 11,587
   * - ``bank-place-3``
     - placement, abstract
     - 0 (+9.4)
     - 0
     - 7.2
     - 0.099
     - not routed
     - 18,426 + 11,587
   * - ``bank-place-4``
     - placement, abstract
     - 0 (+8.4)
     - 0
     - 7.2
     - 0.100
     - not routed
     - 18,380 + 11,587
   * - ``bank-synth-3`` (19 contexts)
     - synthesis
     - +2 (estimate)
     -
     -
     -
     -
     - 10,677 + 11,352
   * - ``bank-floorplan-2`` (186 x 215 um)
     - floorplan
     -
     -
     -
     -
     -
     - 46.7% of the free area
   * - ``bank-place-5`` (186 x 173 um, abstract for the top)
     - placement, abstract
     - 0 (+26.7)
     - 0
     - 7.1
     - 0.099 (trial global route: 22 edges over)
     - not routed
     - 12,963 + 11,587
   * - ``top-synth-1`` (banks as black boxes)
     - synthesis
     - -13 (estimate)
     -
     -
     -
     -
     - 8,398 + RAMs and banks
   * - ``top-synth-2``
     - synthesis
     - -9 (estimate)
     -
     -
     -
     -
     - 7,420 + RAMs and banks
   * - ``top-synth-3`` (commit 8c4f415)
     - synthesis
     - -12 (estimate)
     -
     -
     -
     -
     - 7,526 + RAMs and banks
   * - ``top-place-1`` (netlist of ``top-synth-2``)
     - placement
     - 0 (+40.4)
     - 0
     - 3.2
     - 0.098
     - not routed
     - 9,080 + RAMs and banks
   * - ``top-place-2`` (406.0 x 392.9 um die)
     - placement
     - 0 (+14.6)
     - 0
     - 2.6
     - 0.099
     - not routed
     - 9,220 + RAMs and banks
   * - ``bank-route-1`` (commit 1afcab9)
     - clock tree, routing, GDS
     - 0 (+27.4)
     - 0
     - 10.2
     - 0 (69 gcell edges over the adjusted capacity)
     - 0
     - 15,005 + 11,587
   * - ``top-route-1``
     - detailed routing
     - 0 (+49.6)
     - 0
     - 10.1
     - 0
     - 6 (scan pins shorted to via stacks)
     - about 10,600 + RAMs and banks
   * - ``top-route-2`` (commit 1afcab9)
     - clock tree, routing, GDS
     - 0 (+44.3)
     - 0
     - 10.2
     - 0 (2,130 gcell edges over the adjusted capacity)
     - 0
     - 10,604 + RAMs and banks
   * - ``top-route-3`` (commit de0d5b1), with the ECO stage
     - clock tree, routing, ECO, GDS
     - 0 (+26.2 before the ECO, +4.6 in sign-off)
     - 0
     - 10.0 (func and shift)
     - 0 (3,863 gcell edges over the adjusted capacity)
     - 0
     - 10,489 + RAMs and banks
   * - ``bank-route-2`` (commit 1864b2a), register files gated by synthesis
     - clock tree, routing, ECO, GDS
     - 0 (+31.9)
     - 0
     - 10.2
     - 0 (144 gcell edges over the adjusted capacity)
     - 0
     - 15,079 + 11,587
   * - ``top-route-4`` (commit 1864b2a), on ``bank-route-2``
     - clock tree, routing, ECO, GDS
     - 0 (+24.0 before the ECO)
     - 0
     - 10.2 (func and shift)
     - 0 (872 gcell edges over the adjusted capacity)
     - 0
     - 10,381 + RAMs and banks
   * - ``top-route-5`` (commit 4b90cb0), func repaired again after the ECO in shift
     - ECO, GDS
     - 0 (+21.8)
     - 0
     - 10.2 (func and shift)
     - 0
     - 0
     - 10,400 + RAMs and banks
   * - ``top-route-6`` (port budgets), a return register per bank and one shared bank copy of ``ptp_time``
     - routing
     - 0 (+31.2)
     - 0
     - 10.0
     - not recorded
     - not recorded
     -
   * - ``top-route-7``, one ``ptp_time`` copy per bank (``flat-14``)
     - routing
     - 0 (+25.2)
     - 0
     - 10.0
     - not recorded
     - not recorded
     -
   * - ``bank-route-3``, the bank against the twelve measured budgets
     - routing, views
     - 0 (+18.8)
     - 0
     - 10.2
     - 0
     - 0
     -
   * - ``top-route-8``, on ``bank-route-3`` (``flat-15``)
     - routing
     - 0 (+23.2)
     - 0
     - 10.1
     - 0
     - 0
     -
   * - ``top-route-9``, a placement region for the crossbar's output registers, dropped (the scan swap
       loses region membership)
     - routing
     - 0 (+22.0)
     - 0
     - 10.0
     - not recorded
     - not recorded
     -
   * - ``bank-route-4`` (scan order), chains reordered along the clock tree, HB delay cells for hold
     - clock tree, routing, ECO, GDS
     - 0 (+37.6)
     - 0
     - 11.5
     - 0
     - 0
     - 14,016 + 11,587
   * - ``top-route-10``, on ``bank-route-4``
     - clock tree, routing, ECO, GDS
     - 0 (+1.7)
     - 0
     - 11.4
     - 0
     - 0
     - 9,622 + RAMs and banks
   * - ``bank-route-5`` (commit f480862), forwarding context pipeline with the wait for slot E, scan order,
       measured budgets
     - synthesis to GDS, views
     - 0 (+20.3)
     - 0
     - 12.0
     - 0 (227 gcell edges over the adjusted capacity)
     - 0
     - 14,021 + 11,587
   * - ``top-route-11`` (commit f480862), on ``bank-route-5``
     - synthesis to GDS
     - 0 (+19.2)
     - 0
     - 10.7 (func and shift)
     - 0 (4,321 gcell edges over the adjusted capacity)
     - 0
     - 9,956 + RAMs and banks
   * - ``top-route-12`` (commit 07d9194 without the split buffers), port registers at the bank pins, on
       ``bank-route-5`` (``flat-17``)
     - floorplan to routing, ECO
     - 0 (+24.0)
     - 0
     - 10.1
     - 0
     - 0
     -
   * - ``bank-route-6``, ``sts_valid`` budget 500 ps; ``top-route-13`` on it (``flat-18``)
     - synthesis to views; synthesis to ECO
     - 0 (top +23.4)
     - 0
     - 10.4 (top)
     - 0
     - 0
     -
   * - ``bank-route-7``, every budget by the rule from ``flat-18``; ``top-route-14`` on it (``flat-19``)
     - synthesis to views; synthesis to ECO
     - 0 (bank +14.8, top +20.8)
     - 0
     - 10.2 (bank), 10.7 (top)
     - 0
     - 0
     - 14,007 + 11,587 (bank)
   * - ``bank-route-8``, budgets from the worst top part of four runs; ``top-route-15`` on it, split buffers
       (``flat-20``), dropped
     - synthesis to views; synthesis to ECO
     - 0 (bank +0.4, top +21.6)
     - 0
     - 11.3 (bank), 10.2 (top)
     - 0
     - 0
     -
   * - ``top-route-16`` (commit 07d9194), on ``bank-route-7`` rebuilt (same SHA-256), split buffers
       (``flat-21``)
     - synthesis to ECO
     - 0 (+0.0; sign-off slack check +2.5)
     - 0
     - 10.4 (func and shift)
     - 0
     - 0
     - 9,926 + RAMs and banks
   * - ``top-route-19`` (commit 16687a1), port nets kept after ``buffer_ports`` (``flat-22``; the sign-off
       runs of this layout and ``bank-route-7`` give ``flat-23``)
     - synthesis to GDS
     - 0 (+21.7; sign-off +19.7)
     - 0
     - 11.2 (flow), 11.9 (sign-off, FF)
     - 0
     - 0
     - 9,852 + RAMs and banks
   * - ``top-route-20`` (commit d217ed7, built again at d55ed7c), rows one row inside the north and south
       edges (the sign-off runs of d55ed7c give ``flat-24``)
     - synthesis to GDS
     - 0 (+6.7; sign-off +13.2)
     - 0
     - 11.2 (flow), 9.9 (sign-off, FF)
     - 0
     - 0
     - 9,785 + RAMs and banks
   * - ``bank-route-9`` (commit 16aa8ea), the repaired bank RTL (8dc2978), scan enable's slew repaired
     - synthesis to GDS
     - 0 (+21.7; sign-off +25.4)
     - 0
     - 11.6 (flow), 7.9 (sign-off, FF)
     - 0
     - 0
     - 14,439 + 11,587
   * - ``top-route-21`` (commit 16aa8ea), on ``bank-route-9`` (the sign-off runs give ``flat-25``)
     - synthesis to GDS
     - 0 (+24.2; sign-off +10.7)
     - 0
     - 10.8 (flow), 10.2 (sign-off, FF)
     - 0
     - 0
     - 9,947 + RAMs and banks
   * - ``bank-route-10`` (commit 526911e), the mended marks (1fc9aed), placement buffering left to repair at a
       fanout of 48, ``wr_valid`` budget 320 ps; placed at 71.1%
     - synthesis to GDS
     - 0 (+4.6; sign-off slack run +13.8)
     - 0
     - 12.2 (flow), 9.2 (sign-off, FF)
     - 0
     - 0
     - placed 13,305 + 11,587
   * - ``top-route-22`` on ``bank-route-10``, timed flat as ``flat-routed-26``
     - synthesis to GDS
     - 0 (+23.2); flat -0.7 inside bank 3
     - 0
     - 11.1 (flow)
     - 0
     - 0
     -
   * - ``bank-route-11`` (commit 04e66ac), ``wr_ready`` 430 ps and ``sts_valid`` 520 ps; placed at 71.4%
     - synthesis to GDS
     - 0 (+18.6)
     - 0
     - 12.9 (flow)
     - 0
     - 0
     - placed 13,358 + 11,587
   * - ``top-route-23`` on ``bank-route-11`` (``flat-routed-27``), ``top-route-24`` with the reply register
       held at the centre of the ``sts_data`` pins (``flat-routed-28``), ``top-route-25`` with the gates before it
       held too (commit 003e622, ``flat-routed-29``)
     - synthesis to GDS
     - 0 (+12.9, +18.3 and +3.2 after routing, the last +21.8 after the ECO stage); flat +21.4, +21.4, +11.9
     - 0
     - 12.0, 10.2, 12.2 (flow)
     - 0
     - 0
     -
   * - ``bank-route-12`` (commit 052d645, layout of 0dee9ef), ``sts_valid`` 540 ps and ``sts_data`` 420 ps;
       placed at 71.1%
     - synthesis to GDS
     - 0 (+21.6; sign-off +23.3)
     - 0
     - 12.3 (flow), 10.3 (sign-off, FF)
     - 0
     - 0
     - 14,190 + 11,587
   * - ``top-route-26`` (commit 052d645) on ``bank-route-12`` (``flat-routed-30``; the sign-off runs give
       ``flat-26``, func +29.2 ps and hold +11.9 ps, every budget met)
     - synthesis to GDS
     - 0 (+22.9; sign-off +22.2)
     - 0
     - 11.8 (flow), 10.9 (sign-off, FF)
     - 0
     - 0
     - 10,144 + RAMs and banks
   * - ``bank-route-13`` (commit c01788e, RTL of 155aac0), the mends of X1, X2 and X4; four synthesis draws,
       fanout 64; placed at 71.9%
     - synthesis to GDS
     - 0 (+15.2; sign-off +21.2)
     - 0
     - 12.7 (flow), 10.5 (sign-off, FF)
     - 0
     - 0
     - 14,333 + 11,587
   * - ``top-route-27`` (commit c01788e) on ``bank-route-13`` (the sign-off runs give ``flat-27``, func +33.0 ps and hold +11.0 ps, every budget met)
     - synthesis to GDS
     - 0 (+18.0; sign-off +22.8)
     - 0
     - 11.1 (flow), 9.4 (sign-off, FF)
     - 0
     - 0
     - 10,057 + RAMs and banks
   * - ``signoff-clean-1``: ``make signoff`` on a clean clone of commit 46cf234 with an empty build folder; both
       levels laid out again, the same as ``bank-route-13`` and ``top-route-27`` in all 101 recorded figures,
       then both whole runs (SIGNOFF OPEN at both levels: the bank's mutants, and with them the top's
       ``levels``) and the project's own checks, all passing (flat timing as ``flat-27``)
     - sign-off
     - 0 (sign-off: bank +21.2, top +22.8, flat +33.0)
     - 0
     - bank 10.5, top 9.4, flat 11.0 (sign-off, FF)
     - 0
     - 0
     - as ``bank-route-13`` and ``top-route-27``
   * - ``bank-route-14`` (commit 3f94bcb, RTL of 947906a), the mends of U1 to U3; placement repair at most
       10% of area for 1% of period; placed at 71.8%
     - synthesis to GDS
     - 0 (+0.9; sign-off +10.4)
     - 0
     - 12.2 (flow), 9.1 (sign-off, FF)
     - 0
     - 0
     - 14,339 + 11,587
   * - ``top-route-28`` (commit 3f94bcb) on ``bank-route-14`` (the sign-off runs give ``flat-28``, func +8.9 ps and hold +9.5 ps, four top-side
       port budgets missed by 2.8 to 26.3 ps)
     - synthesis to GDS
     - 0 (+9.9; sign-off +13.8)
     - 0
     - 11.9 (flow), 11.9 (sign-off, FF)
     - 0
     - 0
     - 9,973 + RAMs and banks
   * - ``signoff-1.4``: ``make signoff FULL_SIGNOFF_JOBS=12`` at commit e7769c2 on the layouts
       ``bank-route-14`` and ``top-route-28`` (built by ``make layout`` at 3f94bcb, unchanged since), with the
       cases of U1 to U3 in the bench; bank SIGNOFF OPEN (mutants, 25 of 30); the top's run
       stopped after 3,590 s with 25 checks passed and ``drc``, ``mutants``, ``levels`` and ``goals`` not
       finished; flat timing and the own checks run beside it on the same outputs
     - sign-off
     - 0 (sign-off: bank +10.4, top +13.8, flat +8.9)
     - 0
     - bank 9.1, top 11.9, flat 9.5 (sign-off, FF)
     - 0
     - 0
     - as ``bank-route-14`` and ``top-route-28``

Records
-------

- ``bank_outline.rst``: the bank's size from its synthesis (``bank-synth-1`` to ``bank-floorplan-2``, ``bank-place-5``).
- ``bank_placement.rst``: placed timing of the bank and its long RTL paths (``bank-place-1`` to ``bank-place-5``).
- ``top_synthesis.rst``: the top's synthesis against the placed bank (``top-synth-1`` to ``top-synth-3``).
- ``top_placement.rst``: the top's floorplan, grid, scan and placement (``top-place-1``, ``top-place-2``).
- ``bench_time.rst``: the bench's CPU time in the sign-off, its cause, the shorter runs (599cf75 to b01ba55) and
  the register files gated by synthesis (``top_quick_cg``).
- ``mutants.rst``: the mutants check before and after the tests for its survivors (``mutants-1``, ``mutants-2``).
- ``routing.rst``: clock trees, routing and GDS of both levels (``bank-route-1``, ``top-route-1``, ``top-route-2``).
- ``flat_timing.rst``: flat timing of both routed levels from their sign-off runs, and the top's part of each
  bank port group.
- ``views_and_eco.rst``: the bank's views written on extracted wires, the reset synchronizer's bypass and the
  ECO stage for hold in ``shift`` (``flat-routed-8``, ``top_xing8``, ``top_slack8``, ``top-route-3``).
- ``signoff_excerpts.rst``: short excerpts of the sign-off reports of both levels, newest first
  (``signoff-clean-1`` at the head).
- ``bank_rate.rst``: the bank's ingress rate at every fragment size, from the failing rate run to the forwarding
  context pipeline (``+test=rate``, ``bank-route-5``).
- ``port_budgets.rst``: the read return and ``ptp_time`` at the top, the budgets from measurement, and the
  fixed places of the top's port registers and the port buffers (``top-route-6`` to ``top-route-19``,
  ``bank-route-3`` to ``bank-route-8``, ``flat-14`` to ``flat-23``).
- ``scan_order.rst``: scan chains reordered along the clock tree and hold repaired with delay cells
  (``bank-route-4``, ``top-route-10``).
- ``top_outline.rst``: the top's rows inside its outline, and the routing check on the outline
  (``top-route-19``, ``top-route-20``).
- ``bank_repairs.rst``: the bank's repairs of release 1.1 and the scan enable's slew (``bank-route-9``,
  ``top-route-21``).
- ``release_1_2.rst``: the mend of the bank's stale and timed-out marks, the bank's placed utilization and the
  port budgets set again (``bank-route-10`` to ``bank-route-12``, ``top-route-22`` to ``top-route-26``,
  ``flat-routed-26`` to ``flat-routed-30``, ``flat-26``).
- ``release_1_3.rst``: the mends of the wait at E after a timeout and after over-quota drops, their reviews and
  cases, and the bank's area (``bank-route-13``, ``top-route-27``, ``flat-27``).
- ``release_1_4.rst``: the mends of the over-quota skip's end, the first timeout's stop at a fragment in flight
  and L following E, their cases, and the new layouts (``bank-route-14``, ``top-route-28``, ``signoff-1.4``).
