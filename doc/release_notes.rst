seaspray-lfe release 1.0
========================

Release 1.0 of ``seaspray_lfe`` is the eight-lane A-PHY logger front end as one hard block of
406.026 x 392.850 um in ASAP7 at 1.35 GHz, with four copies of the hardened partition ``reassembly_bank``. It
is signed off on the layouts ``top-route-20`` and ``bank-route-7``, both built from a clean checkout of commit
d55ed7c and signed off there, bank first. The commits after d55ed7c change only the records and documents.
Since the first signed-off layouts of this release (``top-route-19`` at 16687a1), the top's rows stop one row
inside its north and south edges, so that nothing of the block stands past its outline, the workload run holds
``test_mode`` high for a stretch of traffic, the GDS streams without timestamps, and CI runs its jobs side by
side.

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
   * - ``make layout`` from a clean checkout and an empty build folder
     - d55ed7c
     - Both levels to GDS in 6 minutes at 8 threads. The bank's routed DEF is the same file as in every
       earlier build of ``bank-route-7``, and the top's is the same file as the working tree's build of
       d217ed7, the commit that moved its rows
   * - Whole sign-off of ``reassembly_bank`` (``--record``, 12 jobs)
     - d55ed7c
     - SIGNOFF PASS, 28 checks
   * - Whole sign-off of ``seaspray_lfe`` (``--record``, 12 jobs)
     - d55ed7c
     - SIGNOFF PASS, 29 checks, with the bank's run above in the same build folder for the levels check
   * - The project's own checks of ``make signoff`` (flat timing, target, scan shift, four-state, routing
       and equivalence checks, each with its bad case, and the workload's output check)
     - d55ed7c
     - All pass. Flat timing of the sign-off runs is ``flat-24``
   * - ``signoff run --release`` at both levels, bank first (10 jobs), on the same build
     - d55ed7c
     - SIGNOFF PASS at both levels, with nothing pending: 29 checks passed at the bank and 30 at the top,
       and the record check found all 35 and 36 figures within 2% of the recorded ones
   * - ``make handoff``, and the views opened with KLayout's Python module
     - d55ed7c
     - See the integration notes, Hand-off views
   * - ``.ci/run`` on a clean clone, with an empty HOME and the CI's build cache
     - 886e263
     - Passed in 851 s, with the top laid out again, against the aim of 30 minutes. CI of the release commit
       281ed66, with its jobs one after another, took 2,932 s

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

- Out-of-order fragments on one context at full lane rate go through the retire scan, which takes 0.492 of
  the 0.988 beats a cycle offered (bench ``+test=rate``, stated in the plan).
- Two limits stated in the specification: a packet exactly as long as its context's quota, sent over several
  lanes at once, can lose its last fragment as over quota, and capture times are taken late while the output
  is held and back-pressure reaches the decoders.
- Mutant survivors without a test: bank 4 and 21, top 3, 23 and 91, each shown without effect at the ports
  (run record Mutants). Both levels are above the bars.
- No reset is asserted or released in simulation while ``test_mode`` is high, so a reset's path through the
  synchronizers' bypass is checked by static timing alone.
- The block's size: 271,756 synthesized cells, 2.5% over the 265,000 of the requirements.
- The port budgets are set from one placement, and the top's ends of ``wr_ready``, ``sts_valid`` and
  ``head_valid`` move by up to 40 ps between placements. Flat timing judges both sides of every group in
  every run. The least margin in the release run is given in the integration notes.
- The kit's delay cells are freed only for the clock tree stage's hold repair, and later stages still use
  buffers for hold.
