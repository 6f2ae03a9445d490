Sign-off report excerpts
========================

Short excerpts of the sign-off command's reports, so that the results can be read without a rebuild. None
of these is a whole run: each names the checks it ran.

Function, bank level (commit f6e7c23, ``--only lock,design,bench``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        4 of 4 items passed, 91 s
            note: tested through a level above, as seaspray_tb.dut.u_bank_0, seaspray_tb.dut.u_bank_1, seaspray_tb.dut.u_bank_2, seaspray_tb.dut.u_bank_3

Function, top level (commit f6e7c23, ``--only lock,design,bench``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        20 of 20 items passed, 128 s
            note: the runs took 210 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_ingress_gbps=128 bench_out_beats_per_cycle=0.653 bench_read_latency_bank0=6 bench_read_latency_bank1=6 bench_read_latency_bank2=6 bench_read_latency_bank3=6 bench_cycles=12397

Mutants, top level (commit 8baaa58, ``--only mutants``)::

    FAIL  mutants      2 of 3 items passed, 1702 s
            fail pending/all: nothing fails under the pending row seaspray_lfe:mutants:all: remove the row

Early checks on the placed DEF of each level (commit 83e1d25, ``--early``, the CI build)::

    reassembly_bank
    PASS  placement    2 of 2 items passed, 12 s
    PASS  exceptions   3 of 3 items passed, 221 s
    PASS  constrained  19 of 19 items passed, 221 s
    PASS  sdc          20 of 20 items passed, 222 s
    figures: timed_endpoints=98554 exceptions=4 excepted_endpoints=0

    seaspray_lfe
    PASS  placement    2 of 2 items passed, 15 s
    PASS  constrained  19 of 19 items passed, 191 s
    PASS  exceptions   3 of 3 items passed, 191 s
    PASS  sdc          28 of 28 items passed, 192 s
    figures: timed_endpoints=57440 exceptions=14 excepted_endpoints=1778 max_delays_ns=10.741

The mutants item ``all`` caught 26 of 30 and ``control`` 15 of 20 in that run. Its only failure was the
pending row, which the next commit removed.
