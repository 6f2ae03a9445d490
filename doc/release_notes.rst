seaspray-lfe release 1.3
========================

Release 1.3 of ``seaspray_lfe`` is the eight-lane A-PHY logger front end as one hard block of
406.026 x 392.850 um in ASAP7 at 1.35 GHz, with four copies of the hardened partition ``reassembly_bank``. It
mends two faults of the bank's receive window that release 1.2 listed as open, and lays both levels out
again (``bank-route-13``, ``top-route-27``). It is not signed off, because two misses stay on
``signoff/pending``: the rate of one context fed by eight lanes, as in release 1.2, and the bank's mutants
check, which catches 25 of 30 against 26 (below).

- A fragment at E still in flight after a timeout is no longer skipped when another lane's later fragment
  commits first. The second timeout waits while a fragment that may be the one at E is in flight, and a
  commit at E clears the timed-out mark, so the timeout is counted once (plan, Skipping).
- A context no longer waits for fragments that it dropped itself as over quota. The over-quota mark keeps
  the range of such drops, and an empty slot of the range at E is skipped, stopping at a fragment still in
  flight, so one fragment lost on the link no longer costs most of a busy stream below quota 64 (plan,
  Header check and Skipping).
- Two reviews of the changed plan found twelve more faults in the drafts of these rules, each mended before
  layout, and nine gaps in the text (design review, Z, ZZ and GG rows). The testbench has a case for each
  of the two faults, and each fails on release 1.2. Eight of the review's rows have a directed case, each seen
  to fail on an earlier draft's RTL, on release 1.2 or on a one-line mutation of the RTL.
- The bank synthesizes as the best of four draws and buffers at a fanout of 64 after placement, and places
  at 71.9% of its free core, inside the floorplan's 66 +- 6%.
- ``make signoff`` lays both levels out to GDS with the bank's views before its sign-off runs, since the
  sign-off command builds nothing, so it runs from a clean checkout. On a clean clone of commit 46cf234 it
  repeated both layouts in every recorded figure and ended with SIGNOFF OPEN at both levels and every own
  check passing (run table, ``signoff-clean-1``).

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Where
   * - Specification
     - The plan, the interface document and the design review table in ``doc/``
   * - RTL of both levels, RAM and clock-gate models
     - ``rtl/``, ``macros/``
   * - Reference model and testbench (six runs)
     - ``model/``, ``tb/``
   * - Protocol models of the window rules and the bank pipeline
     - ``protocol/``
   * - Constraints of both levels in ``func`` and ``shift``, with the bank's port budgets
     - ``constraints/``
   * - Synthesis, layout flow and the project's own checks
     - ``tools/``, ``flow/``, ``scripts/``, ``tests/``
   * - Sign-off configuration and locked limits
     - ``designs/``, ``signoff/``
   * - Integration notes (hand-off views, pins, supply, clocks, port timing, partition budgets, scan) and
       floorplan note (regions, layers, read latency of each bank)
     - ``doc/``
   * - Run table, run records and sign-off excerpts
     - ``runs/``

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF and the constraints of both
modes, for both levels) are not committed. ``make layout`` and then ``make handoff`` build them from the
committed files, and the integration notes list each with its SHA-256.

What was run
------------

The figures below come from these runs. The README's targets table gives every figure with its run.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Run
     - Commit
     - Result
   * - The six bench runs in our own Verilator build, after each RTL step
     - cfc3919 to 155aac0, 07835b5
     - All pass at 155aac0 with the two cases of X1 and X4, and at 07835b5 with the eight cases of the review
       rows. Each case was seen to fail on release 1.2, on cfc3919 or fde50e1, or on a one-line mutation of
       the RTL (design review)
   * - ``make layout``, bank then top
     - c01788e
     - Both levels to GDS (``bank-route-13``, ``top-route-27``). The routing check passes at both levels:
       bank +15.2 ps setup and +12.7 ps hold in ``func``, top +18.0 and +11.1 ps (the flow's own timing).
       The target check finds the bank at 71.9% of its free core
   * - Whole sign-off of ``reassembly_bank`` (``--record``, 12 jobs, 32 min)
     - c01788e
     - SIGNOFF FAIL: 27 checks pass, and the mutants check catches 24 of 30 against 26 (19 of 20 in control
       logic), on the bench before the review's cases
   * - The bank's bench, coverage and mutants checks (``--only``, 4 and 12 jobs) with the review's cases, and
       then with ``quota_range_long_after``
     - 0d75eb5, b1ba369
     - Bench and coverage pass; the mutants check catches 25 of 30 in both (19 and 18 of 20 in control logic)
   * - Whole sign-off of ``seaspray_lfe`` (``--record``, 14 jobs)
     - c01788e and 07835b5 (one design; the bench of 07835b5)
     - SIGNOFF FAIL: 28 checks pass, the mutants check among them (26 of 30, 18 of 20 in control logic);
       the ``levels`` check fails because the bank's run failed its mutants check
   * - The project's own checks: flat timing, target, scan shift, four-state, routing and equivalence checks
       with their bad cases, the workload's output check and the rate run at full length
     - c01788e
     - All pass. Flat timing (``flat-27``) meets every path and every port budget on both sides, the least by
       14.7 ps, and the rate run at full length passes, with its one-context case printed as the miss on the
       pending list, at the figures of release 1.2
   * - ``make signoff FULL_SIGNOFF_JOBS=12`` on a clean clone with an empty build folder (``signoff-clean-1``,
       143 min)
     - 46cf234
     - Both levels laid out again, the same as ``bank-route-13`` and ``top-route-27`` in all 101 recorded
       figures. Bank: SIGNOFF OPEN, 26 checks pass and the listed mutants miss (25 of 30) is open. Top:
       SIGNOFF OPEN, 27 checks pass and ``levels`` is open because the bank's run is. ``lock`` found no locked
       limits outside the workspace and ran apart there (``--only lock``, both levels pass). Every own check
       passes, flat timing as in ``flat-27``
   * - ``signoff run --release``
     -
     - Not run for release 1.3
   * - ``make handoff``
     - c01788e
     - Run after the bank's sign-off; the integration notes give the sums of its views. The views were not
       opened in a layout viewer
   * - ``.ci/run`` on a clean clone, with an empty HOME and the CI's build cache
     - ccfa618
     - Passed in 1,224 s. The cache held release 1.2's layouts, so both levels were laid out again inside the
       run. The later commits change only the testbench and the documents
   * - ``.ci/run`` on a clean clone, with an empty HOME and an empty CI build cache
     - 336fc54
     - Passed in 1,765 s, with both levels laid out from synthesis inside the run. The later commits change
       only the documents

What was not run
----------------

- Gate-level simulation with cell and wire delays. The sign-off's gate-level runs use the kit's cell models
  without delays, and timing rests on static timing alone.
- A DRC deck beyond the kit's, metal fill and density rules, antenna rules (the kit has none) and LVS with
  device extraction (the kit has no LVS deck, so the sign-off traces metal and vias to the cells' pins).
- Dynamic IR drop and electromigration. Static IR drop and workload power were run, with the RAMs at the
  figures that the plan gives where their views have no power data.
- The block inside a chip: its pins were checked in the LEF and GDS, not in a chip router.

Known limits and open points
----------------------------

The README lists every open point with its figures. In short:

- Two misses on ``signoff/pending``, the reasons why the release is not signed off: the bank's mutants (below)
  and the rate of one context. One context fed by eight
  lanes with the lane clocks apart takes 0.431 to 0.474 of the 0.988 beats a cycle offered in the rate run's
  three arrangements, and down to 0.42 in others, and overflows every lane. The figures of release 1.2 came
  out again on the RTL of this release.
- Limits of the new window rules, stated in the plan (Skipping): inside the over-quota range, a slot whose
  fragment was lost on the link, or whose header reaches the bank after E has passed, is skipped too, and a
  retransmission of the fragment at E that comes after a later fragment has committed is still skipped by the
  second timeout.
- The bank places within 19 um2 of the top of its utilization band, so further logic in the bank needs a
  larger die or smaller register files.
- No directed case for review row W1, and surviving mutants (README).
- The protocol models follow the window rules of release 1.0 and were not changed or run for releases 1.1 to
  1.3.
- The bench's six runs take more CPU than the aim of 40 s (README).
- The block's size: 284,495 synthesized cells, 7.4% over the 265,000 of the requirements.
- The bank's mutants check catches 25 of 30 against 26 (``signoff/pending``, README).
- Two limits stated in the specification: a packet exactly as long as its context's quota, sent over several
  lanes at once, can lose its last fragment as over quota, and capture times are taken late while the output
  is held and back-pressure reaches the decoders.
- No reset is asserted or released in simulation while ``test_mode`` is high, so a reset's path through the
  synchronizers' bypass is checked by static timing alone.
- The top's flow does not see the split of a port budget, so the top's parts move between placements, and flat
  timing judges both sides of every group in every run.
- The kit's delay cells are freed only for the clock tree stage's hold repair.
