Bench run time
==============

The sign-off builds the testbench in Verilator at -O1 and asks that all runs together stay under 40 s of
CPU, because gate-level runs and mutants repeat them. The first sign-off bench run of the complete design
(commit 599cf75) took 895 s, and the mutants check could not have run in CI at that cost.

Cause
-----

The workload simulated 46 us in 72 s, about 850 core cycles a second. A profile of that run
(``perf record`` on the sign-off's own binary) put the time in the design's own evaluation, not in the
testbench::

    32.0%  reassembly_bank  nba_comb       (the banks' combinational logic)
    24.6%  reassembly_bank  act_sequent    (clock-gate latches and gated-clock logic)
    18.5%  root             eval_triggers  (about 14,000 triggers, 218 words of 64)
    11.9%  root             eval_act
     0.4%  bench            lane_generator

Each bank has 1,652 clock gates, 1,216 of them on the slot pointers of the context file, and every gated
clock is a trigger that Verilator evaluates at each time step. With eight lane clocks at slightly different
periods and phases, a core cycle held about five time steps. The design is as intended, so the runs had to
cost fewer time steps and fewer cycles.

Fix
---

The lanes run in phase at 4.000 ns in every run except ``+test=resets``, which keeps its distinct periods
and phases for the clock-crossing cases. Windows, waits and timeouts are shorter, disables are shared
between cases (each CTX_DISABLE of an enabled context costs about 2,580 cycles of map scan), and the
segment probe reuses the run's own contexts. No case was dropped, and four new checks make sure that the
shorter runs still reach their cases (reordered, retransmitted and duplicated fragments in the workload
window, equal completion times in the equal-times case, one tunnel per enabled context, and probe quotas
that fill every bank).

.. list-table:: CPU time of each run in the sign-off bench (s)
   :header-rows: 1

   * - Run
     - Before (599cf75)
     - After (6fa78d7)
     - Cycles after
   * - workload
     - 72
     - 9.1
     - 12,397
   * - one_bank
     - 116
     - 23.6
     - 33,493
   * - resets
     - 115
     - 41.1
     - 33,586
   * - window
     - 67
     - 17.6
     - 24,796
   * - quota
     - 194
     - 35.2
     - 58,344
   * - remap
     - 107
     - 30.9
     - 47,922
   * - order
     - 87
     - 16.5
     - 22,200
   * - framing
     - 42
     - 11.8
     - 17,791
   * - time
     - 95
     - 11.1
     - 16,705
   * - All
     - 895
     - 197
     -

Still open
----------

197 s is five times the 40 s that the sign-off asks, and the item stays in the pending list. The tests
added for surviving mutants (8baaa58) brought the bench to 209 s. About 70 s of
it is map scans of CTX_DISABLE that the V5 and remap cases need. The first mutants run on this bench
(``--only mutants``, 12 jobs) took 33 minutes.

Second reduction
----------------

The bench of de0d5b1 still took 183 s in the sign-off of that commit, and 164 s to 181 s in our own runs of
the same bench. With the lanes in phase a core cycle costs 0.55 to 0.75 ms whatever the bench does, so the
time follows the cycles, and three things made more of them than the cases need.

- The reset run kept its eight lanes at their own periods and phases for its first 14,500 cycles, although
  only the transfer case needs them. Each lane edge at a time of its own is a time step of the whole design,
  and the run took 40 to 43 s for 37,716 cycles.
- Every run ends with the segment probe and the counter reads, 5,400 to 6,700 cycles, or about 50,000 cycles
  over the nine runs.
- The generation wrap in the quota run takes 16 map scans, about 41,000 cycles, and the lane cases beside it
  were done by 16 us, so the wrap ran alone for its last 19 us (26,000 cycles). The configuration port is
  the wrap's bottleneck, so only cases that are mostly lane traffic gain by running beside it (putting the
  command results beside it gained nothing).

Fix
~~~

Every lane now runs at 4.000 ns in phase, also at the start of the reset run. Only the transfer case gives
lane 1 its own clock (3.998 ns, 0.7 ns after lane 0), and lanes 2 to 7, which it does not use, wait in reset
with their clocks stopped meanwhile. The stopped-clock case keeps its restart phases on lane 5. Built as the
sign-off builds it and run alone, the reset run then took 23.9 s instead of 39.6 s, at 37,493 cycles.

The nine runs became five, so that four probes go. The one-bank cases run beside the generation wrap, after
the quota run's own lane cases. The wrap starts each scan only once the cases beside it have left the
configuration port alone for 200 cycles, so a burst of their commands waits for one scan at most. The quota
cases moved from bank 0 to bank 3 for this, since the one-bank cases need bank 0 to themselves. The other
runs follow one another without a core reset between them, with contexts renumbered where two of them met.

.. list-table:: Runs and the cases they hold
   :header-rows: 1

   * - Run
     - Cases, in order
     - Contexts renumbered
   * - ``+test=workload``
     - unchanged
     -
   * - ``+test=resets+order``
     - reset cases, then order cases after the last core reset
     - order's status case, bank 2 context 6 to 8
   * - ``+test=window+framing``
     - window cases, then framing cases
     - in-order case, bank 0 context 1 to 0
   * - ``+test=quota+one_bank``
     - command results, then the wrap with the quota and one-bank cases beside it
     - quota cases, bank 0 to bank 3
   * - ``+test=time+remap``
     - time cases, then remap cases (time first, so that its traffic meets the first 2^32 boundary)
     - remap cases, bank 2 contexts 1, 3 and 4 to 5, 6 and 7, bank 3 context 1 to 6, bank 2 context 2 to
       bank 1 context 5, bank 3 context 2 to 7, bank 1 context 0 to 6

Two cases were longer than their conditions need. The overflow case sent 36 victims behind a 1,500 ns hold
of the output, and lost 20 of them. It now sends 24 behind 1,000 ns and loses 13 (4 to 16). A new check
fails the run if the last victim is lost, because the lane must be seen to take fragments again after the
loss. The time wrap ran two windows of 1,500 ns of traffic, and now runs 1,000 ns. A new check fails the
run unless some packet is captured before each boundary (2^32 and 2^33) and completes after it, and 11 do
at each. Each new check failed once on a bad input in a bench built for the purpose: 16 victims gave ::

    overflow on lane 0: fragments 4 to 15 of 16 lost, 12 in all
    BENCH ERROR overflow case: the lane lost its last fragment, so it never took one again

and traffic started 1,000 ns later, past the boundary, gave ::

    0 packets captured before ptp_time 100000000 and completed after it
    BENCH ERROR ptp_time wrap: no packet was on its way across 100000000

We also balanced the probe's lanes per pair of banks, which saved up to 0.7 us in a run. It changed the
workload run's probe, and with it that run's cycle count and activity, so we left it out. The workload run
is the same as before, at 14,486 cycles.

Load on the machine moves the CPU time of one run by 10% or more from hour to hour, so we ran the bench of
de0d5b1 and the new one side by side, each with two jobs (``bench_pair_base_top`` and
``bench_pair_after_top``). The cycle counts do not depend on the load.

.. list-table:: CPU time (s) and cycles of each run, top-level sign-off bench, runs made side by side
   :header-rows: 1

   * - Run
     - Runs before
     - CPU before
     - Cycles before
     - CPU after
     - Cycles after
   * - workload
     - workload
     - 8.8
     - 14,486
     - 9.9
     - 14,486
   * - resets+order
     - resets, order
     - 41.3 + 14.0
     - 37,716 + 21,729
     - 38.6
     - 53,899
   * - window+framing
     - window, framing
     - 16.9 + 17.0
     - 26,723 + 25,767
     - 27.7
     - 44,280
   * - quota+one_bank
     - quota, one_bank
     - 30.3 + 14.7
     - 53,420 + 22,866
     - 35.7
     - 57,796
   * - time+remap
     - time, remap
     - 12.7 + 16.4
     - 19,917 + 25,408
     - 25.7
     - 40,306
   * - All
     - nine runs
     - 172
     - 248,032
     - 138
     - 210,767

Run one at a time, the top's sign-off of the new bench (``bench_merge2_top``) measured 131 s, against
164 s and 181 s for the old bench (``bench_base_top``, ``bench_base2_top``), and the bank's
(``bench_merge2_bank``) 139 s against 158 s (``bench_base2_bank``). Coverage is unchanged, 99.6% of lines
and 99.7% of branches at the top and 100% of both in the bank, and every run ends in ``BENCH PASS``.

Still open
~~~~~~~~~~

131 to 138 s is still more than three times the 40 s that the sign-off asks, and the item stays in the
pending list. What remains is mostly fixed by the design and the cases.

- The generation wrap holds the ``quota+one_bank`` run at about 50,000 cycles before its probe. Its cases
  beside it end at 29.5 us and the wrap at 37.4 us, so about 8 us could take more lane traffic, but every
  bank is full there.
- The five probes and counter reads take about 30,000 cycles.
- The remap and window cases still make four map scans of their own, about 10,000 cycles.

At 0.55 to 0.75 ms a core cycle, 40 s holds 53,000 to 73,000 cycles for every run together. The sixteen
map scans of the generation wrap take 41,000 of them, and one segment probe about 6,000, so the bench cannot
reach 40 s with every case it holds while the design costs what it does in simulation. Two changes to the
frozen RTL would lower that cost: a map scan that does not wait for each read's answer before the next read
(the scan takes 5 cycles an entry, Interface, Configuration port), and fewer clock gates in the context file,
whose slot pointers have one gate each (1,216 of each bank's 1,652). Neither is made.

The mutants check was run on this bench at both levels with eight and six jobs (``mut_top_new`` and
``mut_bank_new``, ``--only mutants``, bench of commit 4881a46). At the top it catches 26 of 30 and 17 of 20
in control logic, with the same survivors as in the top's sign-off of ce262ea (2, 22, 23, 28, 90, 103 and
107), in 1,641 s against 2,770 s there with the same eight jobs. The bank catches 27 of 30 and now all 20 in
control logic, since mutant 92 fails a run of the new bench, in 645 s. No crossing mutant of the draw that
the nine runs caught survives the runs with lanes in phase. Mutants outside the draw were not tried.

Third reduction
---------------

The runs could not lose enough cycles, so the cost of a cycle had to come down. Of the 1,652 clock gates in
each bank, 1,472 sat on two register files, one gate for each of the context file's 1,216 slot pointers and
one for each of the segment allocator's 256 segment flags. In Verilator each gate's output is a clock of its
own, and every such clock is a trigger that is evaluated at each time step, whether it toggles or not.

Fix
~~~

The two register files are now written as registers that load under their write enable (commit 1d739ff),
and synthesis puts in one gate for each entry from that enable (``SEQ-011: 1472 clock gates for 12032
bits, of which 0 keep a multiplexer``). The netlist therefore holds the same gates on the same enables as
before, and the bank's synthesized cell count went from 55,187 to 55,026. Synthesis ties the test pins of
these gates low, and the scan swap connects them to ``scan_en``::

    scan swap: 23075 flops swapped, 0 kept off the chains
    scan swap: 1472 inferred clock gates put on the scan enable, 0 tie cells and buffers removed

No tie cell went, because the bank's tie cell also holds ``scan_out`` low until the chains are stitched.

The bench did not change, and every run kept its cycle count. The ``window+framing`` run of the new build
took 5.7 s of CPU against 23.8 s for the sign-off build of b01ba55, run side by side
(``speed_pair_wf``). With only the slot pointers changed it took 8.9 s.

.. list-table:: CPU time of each run in the top's sign-off bench (s)
   :header-rows: 1

   * - Run
     - Cycles
     - Sign-off of b01ba55
     - ``top_quick_cg``
   * - workload
     - 14,486
     - 7.9
     - 2.0
   * - resets+order
     - 53,899
     - 32.7
     - 8.0
   * - window+framing
     - 44,280
     - 22.5
     - 5.9
   * - quota+one_bank
     - 57,796
     - 31.3
     - 7.9
   * - time+remap
     - 40,306
     - 21.8
     - 5.5
   * - All
     - 210,767
     - 116.2
     - 29.4

A core cycle now costs about 0.14 ms. ``top_quick_cg`` is ``signoff run --only lock,design,bench,coverage``
of the top at commit 1864b2a, with four jobs. Coverage is 99.6% of lines and 99.7% of branches, as before.

The register-file group that the window run gained afterwards (commit 629e79c, plan, Verification) takes the
run from 44,280 to 64,442 cycles. In the bank's whole sign-off of that commit the five runs took 28.2 s of
CPU (workload 1.7 s, resets+order 7.1 s, window+framing 7.7 s, quota+one_bank 6.9 s, time+remap 4.8 s).
In the top's whole sign-off of the same commit they took 28.1 s (workload 1.7 s, resets+order 6.9 s,
window+framing 7.9 s, quota+one_bank 6.8 s, time+remap 4.7 s), and neither level's bench check notes the
runs as over 40 s any more.

The rate run and the forwarding pipeline
----------------------------------------

The bench gained a sixth run, ``+test=rate`` (about 1.5 s), tests for the mutants' survivors (about 1.2 s),
and the bank's context pipeline grew by its forwarding logic, which Verilator evaluates in every cycle. The
bank's whole sign-off of commit 5b75a13 gives the six runs 33.5 s of CPU (``rtl_simulation_s``), against
28.2 s for five runs at 629e79c and the limit of 40 s. Run one at a time under ``/usr/bin/time`` on a machine
loaded with twelve other jobs, the same runs took 2.2, 9.2, 10.9, 8.6, 6.4 and 1.5 s, 38.8 s in all, so the
margin is about 6 s in the sign-off's build and little on a busy machine.

Test mode in the workload run
-----------------------------

The workload run now holds ``test_mode`` high for 1,352 core cycles of its traffic (run record: Mutants,
Test mode in the workload run). The run takes no more simulated time, but once ``test_mode`` is a variable
rather than a constant 0, each reset synchronizer's output depends on its reset port in simulation, and the
simulator evaluates the logic behind those ports more often in every run. The six runs, one after another on
the sign-off's build of the bench, took 33.93 s of CPU before the change and 35.88 s after. The whole sign-off
runs of d55ed7c gave 36.0 s in the bank and 36.7 s at the top (``rtl_simulation_s``), against the limit of
40 s.
