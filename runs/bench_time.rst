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
