seaspray-lfe release 1.2
========================

Release 1.2 of ``seaspray_lfe`` is the eight-lane A-PHY logger front end as one hard block of
406.026 x 392.850 um in ASAP7 at 1.35 GHz, with four copies of the hardened partition ``reassembly_bank``. It
mends two faults of release 1.1 in the bank's stale and timed-out marks, and lays both levels out again on the
layouts ``bank-route-12`` and ``top-route-26``, which pass the whole sign-off at both levels. It is not signed
off, because one miss stays on ``signoff/pending`` (below).

- Every progress clears a context's stale and timed-out marks, the retire scan's retires included, so a late
  copy after a timeout drops as a duplicate instead of being delivered a second time (plan, Skipping).
- A context that holds something and has its timed-out mark times out at the next visit of the timeout scan,
  whatever the 24-bit age of its last progress, so a long idle no longer lets the quota fill behind a fragment
  lost at E (plan, Skipping).
- The testbench has a case for each of the two, and each fails on release 1.1.
- The bank's placement leaves buffering to the repair after placement, at a fanout of 48, and the placed bank
  fills 71.1% of its free core, inside the floorplan's 66 +- 6% again.
- The port budgets of ``wr_valid``, ``wr_ready``, ``sts_valid`` and ``sts_data`` are set again by the plan's
  rule, and the flow holds the configuration port's reply register at the centre of the banks' status pins.
  Every group keeps both shares in flat timing.
- The documents give the figures of the one-context rate miss as those of the arrangements measured, name every
  anchor among the events that cancel fragments in flight, and state what the design review of the mended
  marks found (design review, X1 to X7, Y1 to Y7).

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
   * - ``make layout``, bank then top
     - 0dee9ef
     - Both levels to GDS in 12 minutes at 8 threads (``bank-route-12``, ``top-route-26``). The routing check
       passes at both levels on the final databases: bank +21.6 ps setup and +12.3 ps hold in ``func``, top
       +22.9 and +11.8 ps, hold in ``shift`` +12.3 and +11.8 ps (the flow's own timing)
   * - Whole sign-off of ``reassembly_bank`` (``--record``, 12 jobs)
     - 052d645
     - SIGNOFF PASS, 28 checks
   * - Whole sign-off of ``seaspray_lfe`` (``--record``, 12 jobs)
     - 052d645
     - SIGNOFF PASS, 29 checks, with the bank's run above in the same build folder for the levels check
   * - The sign-off's bench, coverage and mutants checks of ``reassembly_bank`` (``--only``), after the
       copy-after-timeout case moved to the context of the bank's surviving mutant 106
     - 6e86645
     - PASS in all three: the six runs took 59 s of CPU, coverage stays at 100% of lines and branches, and
       the mutants check catches 27 of 30 and 20 of 20 in control logic, mutant 106 among them
   * - The project's own checks: flat timing, target, scan shift, four-state, routing and equivalence
       checks with their bad cases, the workload's output check and the rate run at full length
     - 052d645 and 6e86645 (one design)
     - All pass. Flat timing (``flat-26``) meets every path and every port budget on both sides, the target
       check finds the bank at 71.1% of its free core, and the rate run at full length passes, with its
       one-context case printed as the miss on the pending list
   * - ``signoff run --release``
     -
     - Not run for release 1.2
   * - ``make handoff``
     - ba78bf8
     - Run after the sign-offs; the integration notes give the sums of its views. The views were not opened in a
       layout viewer
   * - ``.ci/run`` on a clean clone, with an empty HOME and the CI's build cache
     - 859e2a8
     - Passed in 1,888 s, against the aim of 30 minutes. The cache held release 1.1's layouts, so both levels
       were laid out again inside the run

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

- One miss on ``signoff/pending``, and the reason why the release is not signed off: one context fed by eight
  lanes with the lane clocks apart takes 0.431 to 0.474 of the 0.988 beats a cycle offered in the rate run's
  three arrangements, and down to 0.42 in others, and overflows every lane.
- Faults found by the design review of the mended marks that stay in the design, with no directed case: a
  fragment at E in flight across a timeout on a context that several lanes feed can be skipped (X1), with a
  timeout counted twice in one race (X2), and a context below a quota of 64 drops most of a busy stream behind
  a fragment lost for good (X4).
- No directed case for review row W1, and surviving mutants (README).
- The protocol models follow the window rules of release 1.0 and were not run for releases 1.1 and 1.2.
- The bench's six runs took 60.8 s of CPU in the bank's sign-off on a loaded machine, against an aim of 40 s.
- The block's size: 278,852 synthesized cells, 5.2% over the 265,000 of the requirements.
- Two limits stated in the specification: a packet exactly as long as its context's quota, sent over several
  lanes at once, can lose its last fragment as over quota, and capture times are taken late while the output
  is held and back-pressure reaches the decoders.
- No reset is asserted or released in simulation while ``test_mode`` is high, so a reset's path through the
  synchronizers' bypass is checked by static timing alone.
- The top's flow does not see the split of a port budget, so the top's parts move between placements, and flat
  timing judges both sides of every group in every run.
- The kit's delay cells are freed only for the clock tree stage's hold repair.
