seaspray-lfe release 1.1
========================

Release 1.1 of ``seaspray_lfe`` is the eight-lane A-PHY logger front end as one hard block of
406.026 x 392.850 um in ASAP7 at 1.35 GHz, with four copies of the hardened partition ``reassembly_bank``. It
repairs three faults of release 1.0 in the bank that lost, spliced or doubled data on legal input, and is
signed off on the layouts ``bank-route-9`` and ``top-route-21`` built from the repaired RTL.

- The payload write buffer has eight entries, so one-word packets from eight lanes no longer stall the bank's
  write port (plan, Merger read).
- Only setup, flush, disable and an anchor or re-anchor cancel a context's fragments in flight, each by a mark
  in the lane's record. A timeout cancels nothing and sets no anchor flag, and a timed-out mark lets a fragment
  lost at E be skipped at the next visit of the timeout scan (plan, Commit, Skipping and Bank pipeline).
- A fragment more than 64 behind re-anchors an empty context only when the context is stale, so a late copy
  within the timeout drops as a duplicate. The interface states the copy rule with its input constraint
  (Interface, Output stream).
- The routing check times each level's final database, after the ECO stage, in ``func`` and ``shift``.
- The rate run drives the lane clocks apart in three arrangements, and ``make sim-rate-long`` runs it at 600
  packets a lane, which shows one context fed by eight lanes missing the rate target (listed in
  ``signoff/pending``).
- The flow repairs the scan enable's slew, which the func constraints had hidden from it.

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
     - 16aa8ea
     - Both levels to GDS in 10 minutes at 8 threads (``bank-route-9``, ``top-route-21``). The routing check
       passes at both levels on the final databases: bank +21.7 ps setup and +11.6 ps hold in ``func``, top
       +24.2 and +10.8 ps, hold in ``shift`` +11.6 and +10.8 ps (the flow's own timing)
   * - Whole sign-off of ``reassembly_bank`` (``--record``, 14 jobs)
     - 777cec5
     - SIGNOFF PASS, 28 checks. An earlier whole run of 9eac6c9 failed the coverage check on an exclusion that
       matched no point, and was stopped
   * - Whole sign-off of ``seaspray_lfe`` (``--record``, 14 jobs)
     - d8225f5
     - SIGNOFF PASS, 29 checks, with the bank's run above in the same build folder for the levels check
   * - The project's own checks: flat timing, target, scan shift, four-state, routing and equivalence
       checks with their bad cases, the workload's output check and the rate run at full length
     - d8225f5
     - All pass, with the misses that stay open: flat timing (``flat-25``) meets every path but fails two port-budget items on the top's side of ``wr_valid``, and the target check leaves the bank's utilization open; both are on the pending list. The rate run at full length passes
   * - ``signoff run --release``
     -
     - Not run for release 1.1
   * - ``make handoff``
     - d8225f5
     - Run after the sign-offs; the integration notes give the sums of its views. The views were not opened in a layout viewer
   * - ``.ci/run`` on a clean clone, with an empty HOME and the CI's build cache
     - 1310b53
     - Passed in 1,745 s, against the aim of 30 minutes. The cache held the layouts of the same flow inputs,
       so the flow was not run again. An earlier run on 9a28585 was stopped part way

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

- Two misses on ``signoff/pending``: one context fed by eight lanes with the lane clocks apart takes 0.426
  to 0.526 of the 0.988 beats a cycle offered and overflows every lane, and the placed bank fills 72.5% of its
  free core against a band of 66 +- 6%.
- No directed case yet for two repairs (design review, W1 and W2), and surviving mutants in the new logic.
- The protocol models follow the window rules of release 1.0 and were not run for release 1.1.
- The bench's six runs took 55.3 s of CPU in the bank's sign-off on a loaded machine, against an aim of 40 s.
- The block's size: 279,074 synthesized cells, 5.3% over the 265,000 of the requirements.
- Two limits stated in the specification: a packet exactly as long as its context's quota, sent over several
  lanes at once, can lose its last fragment as over quota, and capture times are taken late while the output
  is held and back-pressure reaches the decoders.
- No reset is asserted or released in simulation while ``test_mode`` is high, so a reset's path through the
  synchronizers' bypass is checked by static timing alone.
- The port budgets are set from one placement, and flat timing judges both sides of every group in every run.
- The kit's delay cells are freed only for the clock tree stage's hold repair.
