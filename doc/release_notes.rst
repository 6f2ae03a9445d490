seaspray-lfe release 1.4
========================

Release 1.4 of ``seaspray_lfe`` is the eight-lane A-PHY logger front end as one hard block of
406.026 x 392.850 um in ASAP7 at 1.35 GHz, with four copies of the hardened partition ``reassembly_bank``. It
mends three faults of the bank's receive window that lose data on legal input, found in simulation of release
1.3, and lays both levels out again (``bank-route-14``, ``top-route-28``). It is not signed off: three misses stay on ``signoff/pending`` (the
bank's mutants check, 25 of 30 against 26, the top's side of four bank port budgets in flat timing, and the rate
of one context fed by eight lanes), and the top's whole sign-off run was stopped before its DRC and mutants checks
had finished.

- The over-quota skip ends when the write-back of the retire scan clears the over-quota mark. A scan let go
  in the cycle in which E reached D used to keep the skip and read the range's low bytes as a 16-bit end, and
  E was thrown thousands of sequence numbers ahead (plan, Skipping).
- Every timeout's skip stops at an empty slot whose fragment is in flight and completes the open packet with
  loss 1 there, so the fragment at E on its way commits in a packet of its own also at the first timeout,
  when another lane's later fragment has committed before the context falls due (plan, Skipping).
- Once E is inside the over-quota range, L follows E, so L stays less than a window behind E and the 8-bit
  compare of a new drop cannot misread it. A context no longer waits at slots that it dropped itself after
  a long walk through one range (plan, Header check).
- The testbench has a case for each fault, and each fails on release 1.3 (design review, U1 to U3). The
  reference model's timeout stops at the fragment at E in flight too.
- A review of the mended plan found two further faults that lose data (K1, K2) and one minor one (K3), with
  seven gaps in the text. They are open in this release.
- The bank's placement repair pays at most 10% of area for 1% of period, and the bank places at 71.8% of its
  free core, inside the floorplan's 66 +- 6%.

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
   * - The bench runs in our own Verilator build, with each new case on the retire scan of release 1.3
     - 00560ec to e7769c2
     - Each case fails on the retire scan of c01788e and passes on the current RTL. The quota run with both
       quota cases passes at 75ec557, and all six runs pass with the model's timeout change and the timeout
       case, without the two quota cases
   * - ``make layout``, bank then top, 8 threads, from synthesis
     - 3f94bcb
     - Both levels to GDS (``bank-route-14``, ``top-route-28``). The routing check passes at both levels: bank
       +0.9 ps setup and +12.2 ps hold in ``func``, top +9.9 and +11.9 ps (the flow's own timing). The target
       check finds the bank at 71.8% of its free core, and ``make equivalence`` proves both levels
   * - ``make signoff FULL_SIGNOFF_JOBS=12`` (``signoff-1.4``), on the layouts above
     - e7769c2
     - Bank: SIGNOFF OPEN, 27 checks pass and the listed mutants miss (25 of 30, 19 of 20 in control logic)
       is open. Top: stopped after 3,590 s with 25 checks
       passed (among them ``slack``, ``lvs``, ``routing``, ``bench``, ``coverage`` and ``equiv``), and ``drc``,
       ``mutants``, ``levels`` and ``goals`` not finished. The project's own checks, run on these sign-off
       outputs beside the top's run (``flat-28``): flat timing meets every path (func +8.9 ps setup, +9.5 ps
       hold) but fails on four top-side port budgets; the target check of the sign-off's figures, scan shift,
       four-state and the workload's output check pass. The bad cases of the target, scan shift and four-state
       checks fail as they must, and the rate run at full length passes, its one-context case printed at 0.474
       in the report arrangement as before. The bad cases of flat timing were stopped before they finished
   * - ``signoff run --release``
     -
     - Not run for release 1.4
   * - ``make handoff``
     - e7769c2
     - Run on ``bank-route-14`` and ``top-route-28``; the integration notes give the sums of its views. The
       views were not opened in a layout viewer
   * - ``.ci/run`` on a clean clone, with an empty HOME
     - 3f94bcb
     - Passed in 1,376 s. The later commits change the testbench, the reference model and the documents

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
- Two faults of the window rules found by the review of the mended plan, open with no case and no mend
  (design review, K1 and K2): a beyond-window header on a context with the over-quota mark can set L back
  over a slot lost on the link, and a dropped second copy of the fragment at E can widen the range back to
  E.
- Limits of the window rules, stated in the plan (Skipping): inside the over-quota range, a slot whose
  fragment was lost on the link, or whose header reaches the bank after E has passed, is skipped too, and a
  retransmission of the fragment at E that comes after a later fragment has committed is still skipped by the
  second timeout.
- The bank places within 34 um2 of the top of its utilization band, so further logic in the bank needs a
  larger die or smaller register files.
- No directed case for review rows W1 and Z2, and surviving mutants (README).
- The protocol models follow the window rules of release 1.0 and were not changed or run for releases 1.1 to
  1.4.
- The bench's six runs take more CPU than the aim of 40 s (README).
- The block's size: 282,248 synthesized cells, 6.5% over the 265,000 of the requirements.
- The bank's mutants check catches 25 of 30 against 26 (``signoff/pending``, README).
- Two limits stated in the specification: a packet exactly as long as its context's quota, sent over several
  lanes at once, can lose its last fragment as over quota, and capture times are taken late while the output
  is held and back-pressure reaches the decoders.
- No reset is asserted or released in simulation while ``test_mode`` is high, so a reset's path through the
  synchronizers' bypass is checked by static timing alone.
- The top's flow does not see the split of a port budget, so the top's parts move between placements, and flat
  timing judges both sides of every group in every run.
- The kit's delay cells are freed only for the clock tree stage's hold repair.
