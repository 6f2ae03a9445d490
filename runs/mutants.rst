Mutants
=======

The sign-off's mutants check draws 30 mutants over all modules (26 must fail a run) and 20 more in control
logic (14 must fail), and runs the nine bench runs on each. Both runs below used ``--only mutants`` with 12
and 14 jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
     - Time
   * - ``mutants-1``
     - 6fa78d7
     - 21 of 30
     - 14 of 20
     - 33 min
   * - ``mutants-2``
     - 8baaa58
     - 26 of 30
     - 15 of 20 (one proved equivalent and replaced)
     - 28 min
   * - ``mutants-3``
     - 1468456
     - 27 of 30
     - 15 of 20
     - 43 min (6 jobs)

``mutants-1`` left nine survivors in the draw over all modules. Five of them sat in places that the runs
never reached: the loss flag of context 18 (the highest index) in bank 0, the enabled flag of context 17 in
bank 2 at the configuration port, the overflow path of lane 6, the flag gate of one segment in bank 1, and
the test-mode bypass of lane 7's write-side reset synchronizer::

    survivor 1 (all): rtl/context_file.sv:408: u_bank_0.u_contexts.g_context[18].loss_r inverted
    survivor 6 (all): rtl/lane_ingress.sv:135: g_lane[6].u_ingress.dropping stuck at 0 ...

The bench now sets up every context of every bank twice and flushes it in the resets run, gives context 18
of each bank a whole and a lossy packet, requires the frame sampled on the first lane edge after a lane reset
to be dropped, runs the overflow case on lanes 0 and 6, and holds packets of 1 to 8 bytes in the segment
probe, so that a segment flag written by the wrong segment shows in a record's length. Each of the five
mutants, and mutant 98 of the control draw, then failed a run.

Four survivors remain in the draw over all modules, and none shows at the ports under the specification:

- 2: the bank takes a command's context one cycle late, and nothing reads it in that cycle.
- 11: the crossbar's round robin on bank 2 changes order only. The interface states no fairness bound.
- 23: the read enable of lane 3's CDC RAM stuck at 1 at the RAM pin, which the same enable's clock gate
  already covers.
- 28: bit 4 of bank 1's timeout stuck at 1 (16 ns later). The specification bounds only how early a timeout
  may come.

The bench took 209 s of CPU in all after these tests, against 197 s before (run record: Bench run time).

``mutants-3`` ran after the bench gained the review cases and lost half of its map scans. Survivor 11 of
the draw over all modules is now caught, and survivors 2, 23 and 28 remain as above. Five mutants of the
control draw survive, and each is open until a test catches it or a proof shows it invisible at the ports:

- 90: ``fragment_crossbar.sv`` line 116, a lane's high half written on every accepted word
  (``half_pending || is_last`` stuck at 1).
- 94: ``context_file.sv`` line 188, the setup hit of context 14 in bank 2 inverted.
- 103: ``segment_allocator.sv`` line 111, the flag gate of segment 101 in bank 2 always enabled.
- 107: ``lane_ingress.sv`` line 238, lane 4's synchronized overflow flag stuck at 1 in the overflow update.
- 108: ``bank_retire_scan.sv`` line 517, bank 0's retire conflict stuck at 1.

The bank's own mutants check ran with the workload run alone, as the bank's sign-off configuration then
named it, and caught 17 of 30 and 12 of 20 (bank sign-off run of commit 1468456). The bank's configuration
now takes all nine runs of the top's bench.

Commit 3b17065 adds a case at the end of the time run for contexts that the other cases leave idle. Each
mutant was rebuilt from the sign-off's own recipe with the new bench and run alone on ``+test=time``. Bank
mutants 20, 26 and 29 of the draw over all modules and 100 and 107 of the control draw now fail, and so do
top mutants 94 and 108 of the control draw. By that count the bank would catch 24 of 30 and 19 of 20, and
the top 17 of 20 in control logic, but no whole mutants run has been made on this bench yet. The bank's
remaining survivors are:

- 3, 15 and 30: they change only when the ingress queue pushes back or which context the scan claims, not
  what leaves the bank.
- 14: bit 1 of the bitmap is inverted on each stall cycle of I2, so it shows only with a quota-reserve header
  held in I2 for an odd number of cycles.
- 16: it changes the window test only while slot E is full and not yet retired, a few cycles at a time.
- 21: it moves the reset clear of context 8's timeout flag to a context that does not exist, and shows only if
  that flag is set when the reset comes.

``mutants-4`` is the bank's mutants check with the bench of commit 84ea0ae (bank sign-off run ``bank_mut8``,
``--only design,bench,coverage,mutants``). It catches 27 of 30 over all modules (bar 26) and 19 of 20 in
control logic (bar 14), so the pending row for the bank's mutants goes. The three new cases catch mutants 15,
16 and 30, and the idle-context cases of 3b17065 catch 20, 26 and 29, as the single rebuilds had shown.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
   * - Bank sign-off of ef85736
     - nine runs, before 3b17065
     - 21
     - 17
   * - ``mutants-4`` (``bank_mut8``)
     - nine runs of 84ea0ae
     - 27
     - 19

The survivors are 3, 14 and 21 over all modules and 92 in control logic:

- 3: the ingress queue reads one entry fuller whenever its pop pointer is odd. It changes only how early the
  write port pushes back, and bursts of 8 and 128 bytes into one bank gave the same header delays with it.
- 14: bit 1 of the bitmap flips on each cycle that a header is held in the read stage of the context
  pipeline, which the whole ``one_bank`` run does only twice.
- 21: context 8's timeout flag keeps its start value through reset. A set flag is cleared by the retire scan's
  first visit, within about 7 cycles, before any command can reach the bank.
- 92: ``i2_command`` stuck at 1 in the window verdict, which has not been analysed yet.

Register files gated by synthesis
---------------------------------

Commit 1d739ff wrote the bank's slot pointers and segment flags with write enables, and the draw, which
comes from each expression's text, took in the new enables. In the whole sign-off runs of commit 1864b2a
one of them survived at each level: at the top mutant 100, the enable of the slot pointer of bank 1,
context 11, slot 33 inverted, and in the bank mutant 107, the enable of segment 101's end flag inverted. No
run used that slot, or gave that segment a fragment whose end flag differed from the flag write before it.
The register-file group of ``+test=window+framing`` (commit 629e79c, plan, Verification) fills every slot
of every context in every bank and holds all 256 segments of every bank in four fills. Built by hand on
copies of the RTL, both mutants and eight more on other slots and segments fail that run; an inverted enable
of the start flag of segment 255 of bank 2, the last segment of its fill, survives, as the plan says.

.. list-table::
   :header-rows: 1

   * - Whole sign-off run
     - Bench
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - Bank, 1864b2a
     - five runs of b01ba55
     - 26
     - 19
     - 4, 14, 21, 22; 107
   * - Bank, 629e79c
     - five runs with the register-file group
     - 26
     - 20
     - 4, 14, 21, 22
   * - Top, 1864b2a
     - five runs of b01ba55
     - 26
     - 16
     - 2, 22, 23, 28; 91, 93, 100, 107
   * - Top, 629e79c
     - five runs with the register-file group
     - 26
     - 17
     - 2, 22, 23, 28; 91, 93, 107

Numbers before the semicolon are over all modules, after it in control logic. The other survivors were not
analysed by runs for this change, only read from their text. Bank mutant 4 (the ingress queue's pop pointer bit 0 stuck at 0 in its
occupancy) changes only how early the write port pushes back, as mutant 3 did before; 22 moves a reset write
of the timeout flags to a context that does not exist. At the top, 91 (the crossbar's high half written on
every accepted word of lane 0), 93 (lane 0's cancelled flag kept through its lane reset) and 107 (lane 4's
overflow flag always seen as changed) are new in the draw and have no test yet.
