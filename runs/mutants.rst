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

Survivors of the sign-off of 629e79c
------------------------------------

The whole sign-off runs of commit 629e79c left seven survivors at the top (2, 22, 23 and 28 over all
modules, 91, 93 and 107 in control logic) and four in the bank (4, 14, 21 and 22, all over all modules). We
applied each one by hand to a copy of the RTL, only in the instance that the draw names, and built the bench
on that copy as both sign-off configurations build it. Where we claim a mutant cannot be seen, the copy also
holds the original register beside the mutated one and counts every cycle in which a reader of the mutated
signal would see another value. The copy's own assertions keep their original signals, because the sign-off
runs its mutants without assertions.

Three survivors and the register-file case now fail a run, and the same runs pass on the unchanged RTL:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - New case, and how it failed on the mutant
   * - Top 28
     - Bit 4 of bank 1's timeout stuck at 1 when ``SET_TIMEOUT`` loads it (16 ns late)
     - ``+test=time+remap``, the same timeouts in every bank. Context 9's timeout record in bank 1 came
       28 ns after bank 0's, against a bound of 15.6 ns. Unchanged, the pairs are 0 ns apart
   * - Top 107
     - Lane 4's synchronized overflow toggle taken as 1 at each overflow
     - ``+test=window+framing``, the third overflow round (lane 4 again). The lane stops reading after its
       second overflow: ``expected output did not arrive``
   * - Bank 21
     - Context 13's enable set in every cycle without a retire write
     - ``+test=resets+order``, a fragment for every disabled context. Counter 67 read 18 against 19 and
       counter 68 read 1 against 0, because context 13 took its fragment as over quota instead of dropping
       it as disabled
   * - Register files
     - The start flag of segment 255 of bank 2 written with an inverted enable, which the register-file group used to miss
     - ``+test=window+framing``, the register-file group. Records of tunnels 301 and 309 did not match, and
       fills 0 and 2 of bank 2 held 255 segments

The new cases cost 1.2 s of CPU over the five runs, measured with ``/usr/bin/time`` for both benches in one
session, four runs at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Bench of 629e79c (s)
     - With the new cases (s)
   * - ``+test=workload``
     - 1.95
     - 1.91
   * - ``+test=resets+order``
     - 7.61
     - 8.03
   * - ``+test=window+framing``
     - 8.57
     - 9.24
   * - ``+test=quota+one_bank``
     - 7.52
     - 7.42
   * - ``+test=time+remap``
     - 5.21
     - 5.42
   * - All
     - 30.86
     - 32.02

Six survivors cannot be seen at the ports, and the counts below come from all five runs on the mutant:

- Top 2 (bank 0 loads ``command_context`` in every cycle except the one in which it takes the command). The
  configuration port holds ``cmd_context`` from ``cmd_valid`` until the bank's ``sts_valid`` and sends the
  next command only after it (plan, Unit interfaces). The register therefore differs only in ``ACCEPT``, and
  the bank reads it from ``INSERT`` on. No cycle read a different value.
- Top 23 (lane 3's CDC RAM read enable stuck at 1 at the macro pin). The same enable gates the RAM's read
  clock, so with ``scan_en`` at 0 the macro sees a clock edge only when the enable is high. No edge came
  with the enable low. With ``scan_en`` at 1 only the RAM's read data changes, which no scan flop captures
  in shift.
- Top 91 (lane 0's high half written on every accepted word). The high half takes zero on the first word of
  a pair and its value on the second, before the beat is complete. Only an abort beat, whose data the bank
  never uses (plan, Unit interfaces), leaves with another high half: once each in two runs.
- Top 93 (bank 0's cancelled flags kept through a core reset; we removed the reset of all eight lanes, which
  covers the one drawn). The flag is read only while the lane's ``lane_taken`` is set, and the header that
  sets ``lane_taken`` clears the flag in the same cycle. No cycle read a different value.
- Bank 4 (the ingress queue counts its pop pointer as even). The queue then reads one entry fuller while
  the pop pointer is odd, which changes only when the write port pushes back. The specification fixes no
  cycle for that, and the capture time, which moves with it, is checked only within the back-pressure that
  the plan allows. The write port did push back earlier (table below), and every record still matched.
- Bank 22 (a reset clear of the timeout flags writes a context that does not exist; we removed the reset
  clear of every context). A flag set at the reset is cleared by the retire scan's first visit, and the
  bitmap and open flag are reset, so that visit takes no timeout. No context left reset with its flag set.

Two survivors remain without a test:

- Top 22 (``test_mode`` stuck at 0 in lane 3's write-side lane reset synchronizer) shows only with
  ``test_mode`` high and ``scan_en`` low. A bench case that raised ``test_mode`` with every reset released
  was written, but with ``test_mode`` driven from the bench instead of tied to 0 Verilator stopped at time 0
  with ``NBA region did not converge after '--converge-limit' of 100 tries`` in every run, so it was taken
  out. The scan shift simulation cannot show it either, because a shift ignores the synchronous reset.
- Bank 14 (bit 1 of the bitmap in I2 inverted on each stall cycle). It shows only when a header or last beat
  of a fragment in slot 1 waits in I2 for an odd number of cycles, or when such a header is settled against
  the reserve. Stalls are common (25 cycles in the workload run, 226 in ``quota+one_bank`` and 461 in
  ``window+framing``), but none met a slot-1 fragment in I2, and the length of a stall is set by the
  pipeline, which is being changed. We tried a case in the time run that held the output while bank 0 took
  records and then fragments for slot 1 of eleven contexts. The run counted 55 stall cycles of I2 with 24
  records ahead and 56 with 48, so the held output did not stall the commits that the fragments were to wait
  behind, and the case was taken out.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs passed
     - Cycles in which the mutant's value was read
   * - Top 2
     - 5 of 5
     - 0
   * - Top 23
     - 5 of 5
     - 0 of 12,694 reads of lane 3's RAM
   * - Top 91
     - 5 of 5
     - 0 on header and payload beats, 2 on abort beats
   * - Top 93
     - 5 of 5
     - 0
   * - Bank 4
     - 5 of 5
     - ``wr_ready`` low where the original is high in 726 cycles of ``quota+one_bank`` and 14 of
       ``window+framing``. ``ingress_gbps`` stays 128.0 in the one-bank run
   * - Bank 22
     - 5 of 5
     - 0 (no flag was set at a reset)

The forwarding context pipeline
-------------------------------

The bank's RTL changed in its context pipeline (run record Bank ingress rate), and the draw, which comes from
each expression's text, took in the new lines. The bank's whole sign-off runs of commits f480862 and 5b75a13
(same RTL, the second with the ``8byte_pairs_reversed`` case) both catch 25 of 30 over all modules, one short
of the bar of 26, and 20 of 20 in control logic. The survivors:

- 4: the ingress queue's pop pointer bit 0 stuck at 0 in its occupancy, as before. It changes only how early
  the write port pushes back.
- 14: ``issue_kind[0]`` stuck at 0 in the issue stage's header decode. Not analysed yet.
- 15: bit 1 of the bitmap flips on each stall cycle of I2 (survivor 14 of the draw before).
- 21: a reset write of the timeout flags moved to a context that does not exist (survivor 22 before).
- 23: ``i3_commit`` inverted in ``completion_reserve``, so the retire scan is held back when I3 holds anything
  but a retiring commit and is not held back when it does. Built by hand on a copy of the RTL, it fails
  ``+test=rate`` in the ``8byte_pairs_reversed`` case on the completion queue's assertion (completion into
  a full queue), but with the assertions turned off the run passes, and the mutants check runs the RTL
  without assertions. No case has yet made the two pushes meet where a record is lost at the output.

The bank's mutants check therefore fails, and the miss stands in ``signoff/pending``.

At the top, the whole sign-off run of 5b75a13 catches 24 of 30 over all modules (bar 26) and 18 of 20 in
control logic. Survivors 2 (``verdict_retire`` with the lane-taken test's constant bit inverted, bank 1),
28 (``!seen_slot_full`` stuck at 1 in the quota reserve, bank 2) and 105 (the quota verdict's term stuck at
0, bank 0) are new lines of the forwarding pipeline and have no test yet. Survivors 3 (the command context
taken a cycle late), 22 (test mode only), 23 (a CDC RAM's read enable at its pin) and 91 (the crossbar's
high half on abort beats) were shown without effect at the ports or out of the bench's reach before (see
above), and 10 changes only the crossbar's round robin on bank 2, whose order the interface leaves free.

Survivors of the sign-off of 5b75a13
------------------------------------

Every mutant below was run alone on the sign-off's own mutant build (the Yosys netlist that holds the whole
draw, built without assertions, with the bench of commit 9880b89), on the run named. The unmutated selection of
that build is ``+signoff_mutant=150``, and it passes every run.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Mutant
     - Change
     - New case, and how it failed
   * - Bank 23
     - ``completion_reserve`` never set
     - ``+test=rate``, the output held back to 25% of cycles with bank 0's completion queue full. When one
       entry frees, the retire scan and a retire at commit both push, the queue reaches 17 entries, and the
       stall test (``occupancy == 16``) no longer holds the retires at commit, which overwrite an entry that
       was sent but not yet read. ``packet record of tunnel 302 does not match the model``
   * - Bank 15
     - bit 1 of the bitmap inverted on each stall cycle of I2
     - The same held-output rounds, in order. A retire at commit of slot 0 that waits in I2 for an odd number
       of cycles writes slot 1 back as empty, and the fragment there waits for a timeout.
       ``8byte_held_output_25: 10 of 96 fragments were not delivered exactly once``
   * - Bank 14
     - ``issue_kind[0]`` stuck at 0 in ``issue_header``
     - Context 1 flushed with its close stepping through 63 empty slots, while seven lanes send 24-byte
       fragments whose payload carries 1 where a header names its context. A payload beat taken as a header
       of context 1 waits for the close and holds the write port. ``flush under traffic: 15 of 70 headers
       taken more than 32 ns after the lane sampled them``
   * - Top 2
     - no retire at commit in bank 1 (``BEAT_LAST`` read as ``BEAT_ABORT``)
     - The in-order shared case on bank 1. ``8byte_one_context_bank1: 16 of 56 headers taken more than 32 ns
       after the lane sampled them, up to 72 ns``, and 0.476 of 0.988 beats a cycle
   * - Top 10
     - ``last_grant[1]`` of bank 2's round robin stuck at 1
     - Eight lanes of one-word fragments on eight contexts of bank 2. Some lanes wait several turns.
       ``8byte_bank2: 28 of 208 headers taken more than 32 ns after the lane sampled them, up to 133 ns``
   * - Top 28
     - a duplicate at the quota reserve also reserves (bank 2)
     - ``+test=window+framing``, context 14 of every bank at a quota of 2, a duplicate of a fragment held
       behind a gap at E. ``counter 84 reads 2, expected 1 to 1`` (bank 2's over-quota counter)
   * - Top 105
     - a fragment over quota inside the window neither taken nor counted (bank 0)
     - The same group, a third fragment of an open packet at a quota of 2. ``counter 68 reads 0, expected 1
       to 1``

The catch of bank mutant 15 depends on how long the slot-0 commits wait, which the output's pattern sets. A
copy of the RTL that counted the waits showed about one odd wait in eight, and two of the three held-output
rounds catch it with the present bench. Cases added to the rate run ahead of these rounds would move those
waits, so the mutant must be checked again after such a change.

The two mutant survivors that remain at the bank, 4 and 21, and at the top 3, 22, 23 and 91, are those
described above. The new cases cost 0.46 s (bank) and 0.56 s (top) of CPU over the six runs, measured with
``/usr/bin/time`` before and after on a loaded machine (37.5 s and 38.2 s for all runs there).

Test mode in the workload run
-----------------------------

Top mutant 22 (``test_mode`` stuck at 0 in the bypass arm of lane 3's write-side lane reset synchronizer)
holds that lane's write side in reset whenever ``test_mode`` is high, and the bench tied ``test_mode`` to 0.
The earlier attempt stopped at time 0 because ``test_mode`` was driven from the bench's interface. We found a
second hazard on the way: with ``test_mode`` raised before the core reset was released by the bench class,
the simulator never carried the release through the bypass arm (the generated code computes that net only
when the model settles), so the block stayed in reset. ``test_mode`` is now a variable of the testbench
module, raised and lowered at a core clock edge by an initial process on the bench's request, with every
reset input stable, and the driver fails the run if a reset input is low while it is high.

The workload run holds ``test_mode`` high from 100 ns to 1,100 ns into its traffic, ahead of the measured
window, and requires at least 1,300 core cycles in test mode and at least 8 fragments from each lane sampled
whole in that stretch and delivered once. The run on the RTL prints::

    test mode high for 1351 core cycles, fragments delivered from it by lane: 13 13 13 13 12 13 14 14

Every figure of the run is unchanged (``FIGURE cycles`` too). On a copy of the RTL with the mutant written
into lane 3 alone, the workload run fails first on ``packet record of tunnel 115 does not match the model``
(lane 3's tunnel, received with loss) and then on ``bench: lane 3 delivered 0 fragments sampled in test
mode, fewer than 8``. With ``test_mode`` never raised, the run fails on ``test mode high for 0 core cycles,
fewer than 1300``, and with a lane reset pulsed in the stretch on ``a reset input is low while test mode is
high``.

The sign-off's mutants check on this bench (``--only mutants``, 6 jobs) caught 28 of 30 over all modules
and 19 of 20 in control logic, mutant 22 by ``+test=workload``. The survivors are 3, 23 and 91, described
above. The bench takes 35.9 s of CPU for the six runs on the sign-off's build, against 33.9 s before, because
the reset synchronizers' outputs now depend on the reset ports in simulation and the simulator evaluates the
logic behind them more often.
